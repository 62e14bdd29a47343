// Configuration registers and counters

module mdp_config_status #(
  parameter int STARTS_PER_BEAT = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         config_write,
  input  logic [3:0]   config_mask,
  input  logic [7:0]   config_header_length,
  input  logic [15:0]  config_min_length,
  input  logic [15:0]  config_max_length,
  input  logic [1:0]   config_enables,
  input  logic         config_end,
  input  logic         ev_packet,
  input  logic [1:0]   ev_messages,
  input  logic [1:0]   ev_errors,
  input  logic [2:0]   ev_lost,
  input  logic         ev_dropped,
  input  logic         status_write,
  output logic [6:0]   header_length,
  output logic [15:0]  min_length,
  output logic [15:0]  max_length,
  output logic         parse_enable,
  output logic         record_enable,
  output logic [191:0] status_msg,
  output logic [63:0]  status_seq
);

  localparam int SHORTEST_LENGTH = (32 + STARTS_PER_BEAT - 1) / STARTS_PER_BEAT - 2;

  // The status is formed at stage 6, and reports the registers as they stood at stage 1 of the same beat
  localparam int STATUS_DELAY = 4;

  logic [6:0]  header_clamped;
  logic [15:0] min_raised;
  logic        record_enable_now;
  logic        clear_armed;
  logic [STATUS_DELAY:0]   clear_pipe;
  logic [STATUS_DELAY-1:0] parse_pipe;
  logic [STATUS_DELAY-1:0] record_pipe;
  logic [6:0]  header_pipe [STATUS_DELAY];
  logic [15:0] min_pipe [STATUS_DELAY];
  logic [15:0] max_pipe [STATUS_DELAY];
  logic [31:0] packets;
  logic [31:0] messages;
  logic [31:0] errors;
  logic [31:0] lost;
  logic [31:0] dropped;
  logic [31:0] packets_next;
  logic [31:0] messages_next;
  logic [31:0] errors_next;
  logic [31:0] lost_next;
  logic [31:0] dropped_next;
  logic        clear_now;

  // Clamp the written values
  always_comb begin
    if (config_header_length < 8'd16) begin
      header_clamped = 7'd16;
    end else if (config_header_length > 8'd64) begin
      header_clamped = 7'd64;
    end else begin
      header_clamped = config_header_length[6:0];
    end
  end

  assign min_raised = (config_min_length < 16'(SHORTEST_LENGTH)) ? 16'(SHORTEST_LENGTH) : config_min_length;

  // Write the registers
  always_ff @(posedge clk) begin
    if (rst) begin
      header_length <= 7'd20;
      min_length <= 16'(SHORTEST_LENGTH);
      max_length <= 16'hffff;
      parse_enable <= 1'b1;
      record_enable_now <= 1'b1;
      clear_armed <= 1'b0;
    end else if (config_write) begin
      if (config_mask[0]) begin
        header_length <= header_clamped;
      end
      if (config_mask[1]) begin
        min_length <= min_raised;
        max_length <= config_max_length;
      end
      if (config_mask[2]) begin
        parse_enable <= config_enables[0];
        record_enable_now <= config_enables[1];
      end
      clear_armed <= config_mask[3];
    end
  end

  // Mark a clear at the last beat of its packet
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pipe[0] <= 1'b0;
    end else begin
      clear_pipe[0] <= config_end & (config_write ? config_mask[3] : clear_armed);
    end
  end

  // Delay the registers to stage 6
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pipe[STATUS_DELAY:1] <= '0;
      parse_pipe <= '1;
      record_pipe <= '1;
    end else begin
      clear_pipe[STATUS_DELAY:1] <= clear_pipe[STATUS_DELAY-1:0];
      parse_pipe <= {parse_pipe[STATUS_DELAY-2:0], parse_enable};
      record_pipe <= {record_pipe[STATUS_DELAY-2:0], record_enable_now};
    end
  end

  always_ff @(posedge clk) begin
    header_pipe[0] <= header_length;
    min_pipe[0] <= min_length;
    max_pipe[0] <= max_length;
    for (int i = 1; i < STATUS_DELAY; i++) begin
      header_pipe[i] <= header_pipe[i-1];
      min_pipe[i] <= min_pipe[i-1];
      max_pipe[i] <= max_pipe[i-1];
    end
  end

  assign record_enable = record_pipe[STATUS_DELAY-1];

  // Count events
  assign packets_next = packets + 32'(ev_packet);
  assign messages_next = messages + 32'(ev_messages);
  assign errors_next = errors + 32'(ev_errors);
  assign lost_next = lost + 32'(ev_lost);
  assign dropped_next = dropped + 32'(ev_dropped);
  assign clear_now = status_write & clear_pipe[STATUS_DELAY];

  always_ff @(posedge clk) begin
    if (rst || clear_now) begin
      packets <= '0;
      messages <= '0;
      errors <= '0;
      lost <= '0;
      dropped <= '0;
    end else begin
      packets <= packets_next;
      messages <= messages_next;
      errors <= errors_next;
      lost <= lost_next;
      dropped <= dropped_next;
    end
  end

  // Form the status record
  always_comb begin
    status_msg = '0;
    status_msg[31:0] = errors_next;
    status_msg[63:32] = lost_next;
    status_msg[95:64] = dropped_next;
    status_msg[102:96] = header_pipe[STATUS_DELAY-1];
    status_msg[103] = parse_pipe[STATUS_DELAY-1];
    status_msg[104] = record_pipe[STATUS_DELAY-1];
    status_msg[127:112] = min_pipe[STATUS_DELAY-1];
    status_msg[143:128] = max_pipe[STATUS_DELAY-1];
  end

  assign status_seq = {messages_next, packets_next};

endmodule
