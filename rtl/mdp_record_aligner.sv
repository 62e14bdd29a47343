// Record aligner

module mdp_record_aligner (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Merge lanes from the store
  input  logic [1:0]   merge_valid,
  input  logic [511:0] merge_word,
  output logic         stall,

  // Record link
  input  logic         rec_ready,
  output logic         rec_valid,
  output logic [1:0]   rec_lane_valid,
  output logic [3:0]   rec_kind,
  output logic [383:0] rec_msg,
  output logic [31:0]  rec_length,
  output logic [127:0] rec_seq,
  output logic [127:0] rec_time
);

  localparam logic [1:0] KIND_MESSAGE = 2'd0;
  localparam logic [1:0] KIND_STATUS = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;
  localparam logic [1:0] KIND_HEADER = 2'd3;

  // Packed lane: kind, message bytes, length, sequence number, time
  localparam int LANE = 338;

  logic         advance;

  // Edge 9
  logic [255:0] word_first;
  logic [255:0] word_second;
  logic         header_first;
  logic         header_second;
  logic         record_first;
  logic         record_second;
  logic         arrival_clk;
  logic [1:0]   arrival_valid;
  logic [255:0] arrival_word [2];
  logic [63:0]  arrival_seq;
  logic [63:0]  arrival_time;
  logic [63:0]  current_seq;
  logic [63:0]  current_time;
  logic [15:0]  word_length [2];
  logic [15:0]  arrival_length [2];
  logic [21:0]  arrival_keep [2];

  // Edge 10
  logic [LANE-1:0] packed_lane [2];
  logic         pack_clk;
  logic [1:0]   pack_valid;
  logic [2*LANE-1:0] pack_data;

  // Edge 11
  logic         output_free;
  logic         skid_clk;
  logic [1:0]   skid_valid;
  logic [2*LANE-1:0] skid_data;
  logic [1:0]   output_valid;
  logic [2*LANE-1:0] output_data;
  logic [2*LANE-1:0] skid_masked;
  logic [2*LANE-1:0] pack_masked;
  logic [LANE-1:0] output_lane [2];

  // The pipeline moves while the skid buffer is empty
  assign advance = !stall;

  // Take header words out of the pair
  assign word_first = merge_word[255:0];
  assign word_second = merge_word[511:256];
  assign header_first = merge_valid[0] && (word_first[255:254] == KIND_HEADER);
  assign header_second = merge_valid[1] && (word_second[255:254] == KIND_HEADER);
  assign record_first = merge_valid[0] && !header_first;
  assign record_second = merge_valid[1] && !header_second;

  // Read each word's length at its start offset
  assign word_length[0] = {word_first[8*word_first[250:248] +: 8], word_first[8*word_first[250:248] + 8 +: 8]};
  assign word_length[1] = {word_second[8*word_second[250:248] +: 8], word_second[8*word_second[250:248] + 8 +: 8]};

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 2'b00;
    end else if (advance) begin
      arrival_valid <= {record_first && record_second, record_first || record_second};
    end
  end

  mdp_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      ((advance && merge_valid[0]) || rst),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  // Records of one pair share their sequence number and time, because a
  // header between them would take one of the two lanes.
  always_ff @(posedge arrival_clk) begin
    arrival_word[0] <= record_first ? word_first : word_second;
    arrival_word[1] <= word_second;
    arrival_length[0] <= record_first ? word_length[0] : word_length[1];
    arrival_length[1] <= word_length[1];
    // Bit k keeps record byte k + 2, which lies inside a message of length k + 1 or more
    for (int index = 0; index < 22; index++) begin
      arrival_keep[0][index] <= (record_first ? word_length[0] : word_length[1]) >= 16'(index + 1);
      arrival_keep[1][index] <= word_length[1] >= 16'(index + 1);
    end
    arrival_seq <= header_first ? word_first[127:64] : current_seq;
    arrival_time <= header_first ? word_first[191:128] : current_time;
    if (header_second) begin
      current_seq <= word_second[127:64];
      current_time <= word_second[191:128];
    end else if (header_first) begin
      current_seq <= word_first[127:64];
      current_time <= word_first[191:128];
    end
  end

  // Rotate, trim and pack each lane
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [255:0] word;
    logic [1:0]   kind;
    logic [191:0] rotated;
    logic [191:0] trimmed;
    logic [191:0] message;
    logic [15:0]  message_length;
    logic [63:0]  seq;
    logic [63:0]  time_value;

    assign word = arrival_word[lane];
    assign kind = word[255:254];
    assign rotated = word[8*word[250:248] +: 192];

    // Clear the bytes at and past length + 2
    always_comb begin
      trimmed[15:0] = rotated[15:0];
      for (int index = 2; index < 24; index++) begin
        trimmed[8*index +: 8] = arrival_keep[lane][index - 2] ? rotated[8*index +: 8] : 8'd0;
      end
    end

    always_comb begin
      case (kind)
        KIND_MESSAGE: begin
          message = trimmed;
          message_length = arrival_length[lane];
        end
        KIND_STATUS: begin
          message = {48'b0, word[143:0]};
          message_length = 16'd0;
        end
        default: begin
          message = {144'b0, word[47:0]};
          message_length = 16'd0;
        end
      endcase
    end

    assign seq = (kind == KIND_ERROR) ? word[127:64] : arrival_seq;
    assign time_value = (kind == KIND_ERROR) ? word[191:128] : arrival_time;
    assign packed_lane[lane] = {kind, message, message_length, seq, time_value};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_valid <= 2'b00;
    end else if (advance) begin
      pack_valid <= arrival_valid;
    end
  end

  mdp_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      ((advance && arrival_valid[0]) || rst),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_data <= {packed_lane[1], packed_lane[0]};
  end

  // rec_ready drives only the selects below. The skid buffer takes the pair
  // that moves while the output is blocked, and its valid bit is the stall.
  assign output_free = !output_valid[0] || rec_ready;
  assign stall = skid_valid[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 2'b00;
    end else if (stall) begin
      if (output_free) begin
        skid_valid <= 2'b00;
      end
    end else if (!output_free) begin
      skid_valid <= pack_valid;
    end
  end

  mdp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((advance && pack_valid[0]) || rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= pack_data;
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 2'b00;
    end else if (output_free) begin
      output_valid <= stall ? skid_valid : pack_valid;
    end
  end

  // Clear lanes without a record before the output register, so that every
  // record pin comes straight from a flip-flop and reads 0 when its lane is empty.
  assign skid_masked = {skid_data[2*LANE-1:LANE] & {LANE{skid_valid[1]}}, skid_data[LANE-1:0] & {LANE{skid_valid[0]}}};
  assign pack_masked = {pack_data[2*LANE-1:LANE] & {LANE{pack_valid[1]}}, pack_data[LANE-1:0] & {LANE{pack_valid[0]}}};

  // Clear the data with the valid bits too, because the pins must read 0
  // from the edge at which the reset takes effect.
  always_ff @(posedge clk) begin
    if (rst) begin
      output_data <= '0;
    end else if (output_free) begin
      output_data <= stall ? skid_masked : pack_masked;
    end
  end

  assign output_lane[0] = output_data[LANE-1:0];
  assign output_lane[1] = output_data[2*LANE-1:LANE];

  assign rec_valid = output_valid[0];
  assign rec_lane_valid = output_valid;

  for (genvar lane = 0; lane < 2; lane++) begin : g_pin
    assign rec_kind[2*lane +: 2] = output_lane[lane][337:336];
    assign rec_msg[192*lane +: 192] = output_lane[lane][335:144];
    assign rec_length[16*lane +: 16] = output_lane[lane][143:128];
    assign rec_seq[64*lane +: 64] = output_lane[lane][127:64];
    assign rec_time[64*lane +: 64] = output_lane[lane][63:0];
  end

endmodule
