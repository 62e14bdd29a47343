// Payload ingress and framing

module mdp_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pl_valid,
  input  logic         pl_sop,
  input  logic         pl_eop,
  input  logic         pl_cfg,
  input  logic [5:0]   pl_bytes,
  input  logic [255:0] pl_data,
  input  logic [63:0]  time_binary,
  input  logic         parse_enable,
  input  logic [6:0]   header_length,
  output logic         config_write,
  output logic [3:0]   config_mask,
  output logic [7:0]   config_header_length,
  output logic [15:0]  config_min_length,
  output logic [15:0]  config_max_length,
  output logic [1:0]   config_enables,
  output logic         config_end,
  output logic         s1_valid,
  output logic         s1_sop,
  output logic         s1_eop,
  output logic         s1_cfg,
  output logic         s1_parsed,
  output logic [5:0]   s1_bytes,
  output logic [255:0] s1_data,
  output logic [7:0]   s1_previous_byte,
  output logic [63:0]  s1_time,
  output logic [6:0]   s1_header_length
);

  logic         port_valid;
  logic         port_sop;
  logic         port_eop;
  logic         port_cfg;
  logic [5:0]   port_bytes;
  logic [255:0] port_data;
  logic         in_packet;
  logic         packet_cfg;
  logic         packet_parsed;
  logic         accept;
  logic         beat_cfg;
  logic         beat_parsed;
  logic         beat_clk;
  logic         first_beat_clk;

  // Register the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= pl_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_sop <= pl_sop;
    port_eop <= pl_eop;
    port_cfg <= pl_cfg;
    port_bytes <= pl_bytes;
    port_data <= pl_data;
  end

  // Track the packet
  assign accept = port_valid & (port_sop | in_packet);
  assign beat_cfg = port_sop ? port_cfg : packet_cfg;
  assign beat_parsed = port_sop ? (~port_cfg & parse_enable) : packet_parsed;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      packet_cfg <= 1'b0;
      packet_parsed <= 1'b0;
    end else if (accept) begin
      in_packet <= ~port_eop;
      packet_cfg <= beat_cfg;
      packet_parsed <= beat_parsed;
    end
  end

  // Decode a configuration beat
  // A field that an end beat cuts at pl_bytes is not written. Header
  // length is byte 1, the bounds bytes 2 to 5 and the enables byte 6.
  assign config_write = port_valid & port_sop & port_cfg;
  assign config_mask[0] = port_data[0] & (~port_eop | (port_bytes >= 6'd2));
  assign config_mask[1] = port_data[1] & (~port_eop | (port_bytes >= 6'd6));
  assign config_mask[2] = port_data[2] & (~port_eop | (port_bytes >= 6'd7));
  assign config_mask[3] = port_data[3];
  assign config_header_length = port_data[15:8];
  assign config_min_length = {port_data[23:16], port_data[31:24]};
  assign config_max_length = {port_data[39:32], port_data[47:40]};
  assign config_enables = port_data[49:48];
  assign config_end = accept & port_eop & beat_cfg;

  // Gate the stage clock
  mdp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  mdp_clock_gate u_first_beat_gate (
    .clk         (clk),
    .enable      ((accept & port_sop) | rst),
    .test_enable (scan_en),
    .gated_clk   (first_beat_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
    end
  end

  always_ff @(posedge beat_clk) begin
    if (rst) begin
      s1_sop <= 1'b0;
      s1_eop <= 1'b0;
      s1_cfg <= 1'b0;
      s1_parsed <= 1'b0;
    end else begin
      s1_sop <= port_sop;
      s1_eop <= port_eop;
      s1_cfg <= beat_cfg;
      s1_parsed <= beat_parsed;
    end
  end

  // Keep the last byte of the previous beat for a length that straddles two beats
  always_ff @(posedge beat_clk) begin
    s1_bytes <= port_bytes;
    s1_data <= port_data;
    s1_previous_byte <= s1_data[255:248];
    s1_header_length <= header_length;
  end

  // Sample the arrival time at the first beat
  always_ff @(posedge first_beat_clk) begin
    s1_time <= time_binary;
  end

endmodule
