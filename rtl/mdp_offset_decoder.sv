// Offset decoder

module mdp_offset_decoder #(
  parameter int STARTS_PER_BEAT = 2,
  parameter int POSITION = 0
) (
  input  logic        clk,
  input  logic [7:0]  length_high,
  input  logic [7:0]  length_low,
  input  logic        end_beat,
  input  logic [5:0]  bytes,
  input  logic [15:0] min_length,
  input  logic [15:0] max_length,
  output logic        record,
  output logic        chain,
  output logic        lead,
  output logic        stop,
  output logic [1:0]  code,
  output logic        exit_link,
  output logic        exit_near,
  output logic        exit_bad,
  output logic        beyond,
  output logic [16:0] value
);

  // Length limits for a next start in this beat or the next
  localparam int IN_BEAT_LIMIT = (POSITION < 30) ? 30 - POSITION : 0;
  localparam int NEAR_LIMIT = 62 - POSITION;

  // Record limits
  localparam bit ALWAYS_COMPLETE = (POSITION <= 8);
  localparam int COMPLETE_LIMIT = (POSITION < 31) ? 30 - POSITION : 0;

  localparam bit LAST_OFFSET = (POSITION == 31);
  localparam bit LEAD_NODE = (POSITION < 0);
  localparam int BYTE_INDEX = LEAD_NODE ? 0 : POSITION;

  // Every accepted length is at least STEP - 2, since min_length never falls
  // below it, so a next start in this beat needs POSITION below 32 - STEP.
  localparam int STEP = (32 + STARTS_PER_BEAT - 1) / STARTS_PER_BEAT;

  // Outputs that this position never raises
  localparam bit CHAIN_NEVER = (POSITION >= 32 - STEP);
  localparam bit LEAD_NEVER = !LAST_OFFSET && (LEAD_NODE || ALWAYS_COMPLETE);
  localparam bit EXIT_LINK_NEVER = LAST_OFFSET;
  localparam bit EXIT_BAD_NEVER = LAST_OFFSET || LEAD_NODE || ALWAYS_COMPLETE;
  localparam bit BEYOND_NEVER = LEAD_NODE || (POSITION == 0);

  logic [15:0] length;
  logic        length_ok;
  logic [16:0] next_start;
  logic        in_beat;
  logic        near;
  logic        complete;
  logic [7:0]  low_next;
  logic        at_end;
  logic        past_end;
  logic        prefix_cut;
  logic        runs_past;

  logic        record_d;
  logic        chain_d;
  logic        lead_d;
  logic        stop_d;
  logic [1:0]  code_d;
  logic        exit_link_d;
  logic        exit_bad_d;
  logic        beyond_d;

  // Read the length
  // The low length byte of the last offset lies in the next beat
  assign length = LAST_OFFSET ? {length_high, 8'h00} : {length_high, length_low};
  assign length_ok = (length >= min_length) && (length <= max_length);
  assign next_start = {1'b0, length} + 17'(POSITION + 2);
  assign in_beat = (IN_BEAT_LIMIT > 0) && (length < 16'(IN_BEAT_LIMIT));
  assign near = length < 16'(NEAR_LIMIT);
  assign complete = LEAD_NODE || ALWAYS_COMPLETE || (!LAST_OFFSET && (length <= 16'(COMPLETE_LIMIT)));

  // Check against the end of the packet
  assign at_end = !LEAD_NODE && (bytes == 6'(BYTE_INDEX));
  assign past_end = !LEAD_NODE && !at_end && !(bytes > 6'(BYTE_INDEX));
  assign prefix_cut = !LEAD_NODE && (bytes == 6'(BYTE_INDEX + 1));
  assign low_next = {2'b00, length[5:0]} + 8'(POSITION + 2);
  assign runs_past = (length[15:6] != 10'd0) || (low_next > {2'b00, bytes});

  // Classify the position
  always_comb begin
    record_d = 1'b0;
    chain_d = 1'b0;
    lead_d = 1'b0;
    stop_d = 1'b0;
    code_d = 2'd0;
    exit_link_d = 1'b0;
    exit_bad_d = 1'b0;
    beyond_d = 1'b0;
    if (end_beat) begin
      if (at_end) begin
        stop_d = 1'b1;
      end else if (past_end) begin
        stop_d = 1'b1;
        code_d = 2'd2;
        beyond_d = 1'b1;
      end else if (prefix_cut) begin
        stop_d = 1'b1;
        code_d = 2'd2;
      end else if (!length_ok) begin
        stop_d = 1'b1;
        code_d = 2'd1;
      end else if (runs_past) begin
        stop_d = 1'b1;
        code_d = 2'd2;
      end else if (in_beat) begin
        record_d = 1'b1;
        chain_d = 1'b1;
      end else begin
        record_d = 1'b1;
        stop_d = 1'b1;
      end
    end else if (LAST_OFFSET) begin
      lead_d = 1'b1;
    end else if (complete) begin
      if (!length_ok) begin
        stop_d = 1'b1;
        code_d = 2'd1;
      end else if (in_beat) begin
        record_d = 1'b1;
        chain_d = 1'b1;
      end else begin
        record_d = 1'b1;
        exit_link_d = 1'b1;
      end
    end else begin
      lead_d = 1'b1;
      exit_link_d = length_ok;
      exit_bad_d = !length_ok;
    end
  end

  // Register the result
  // An output that the position never raises is tied off instead.
  always_ff @(posedge clk) begin
    record <= record_d;
    stop <= stop_d;
    code <= code_d;
  end

  if (CHAIN_NEVER) begin : g_no_chain
    assign chain = 1'b0;
  end else begin : g_chain
    always_ff @(posedge clk) begin
      chain <= chain_d;
    end
  end

  if (LEAD_NEVER) begin : g_no_lead
    assign lead = 1'b0;
  end else begin : g_lead
    always_ff @(posedge clk) begin
      lead <= lead_d;
    end
  end

  if (EXIT_LINK_NEVER) begin : g_no_exit_link
    assign exit_link = 1'b0;
    assign exit_near = 1'b0;
  end else begin : g_exit_link
    always_ff @(posedge clk) begin
      exit_link <= exit_link_d;
      exit_near <= exit_link_d & near;
    end
  end

  if (EXIT_BAD_NEVER) begin : g_no_exit_bad
    assign exit_bad = 1'b0;
  end else begin : g_exit_bad
    always_ff @(posedge clk) begin
      exit_bad <= exit_bad_d;
    end
  end

  if (BEYOND_NEVER) begin : g_no_beyond
    assign beyond = 1'b0;
  end else begin : g_beyond
    always_ff @(posedge clk) begin
      beyond <= beyond_d;
    end
  end

  // The last offset's next start is decoded in the next beat by the lead
  // entry. Here it never raises a link or a length error, so no output
  // depends on its value and the value is not registered.
  if (LAST_OFFSET) begin : g_no_value
    assign value = '0;
  end else begin : g_value
    always_ff @(posedge clk) begin
      value <= length_ok ? next_start : {1'b0, length};
    end
  end

endmodule
