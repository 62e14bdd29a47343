// Chain resolver

module mdp_chain_resolver #(
  parameter int STARTS_PER_BEAT = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         s1_valid,
  input  logic         s1_sop,
  input  logic         s1_eop,
  input  logic         s1_cfg,
  input  logic         s1_parsed,
  input  logic [5:0]   s1_bytes,
  input  logic [255:0] s1_data,
  input  logic [7:0]   s1_previous_byte,
  input  logic [63:0]  s1_time,
  input  logic [6:0]   s1_header_length,
  input  logic [15:0]  min_length,
  input  logic [15:0]  max_length,
  output logic         s5_valid,
  output logic         s5_sop,
  output logic         s5_eop,
  output logic         s5_cfg,
  output logic [255:0] s5_data,
  output logic [63:0]  s5_seq,
  output logic [63:0]  s5_time,
  output logic         s5_parsed,
  output logic         s5_cut,
  output logic         s5_lead_write,
  output logic [3:0]   s5_rec_valid,
  output logic [11:0]  s5_rec_offset,
  output logic         s5_lead_valid,
  output logic [1:0]   s5_lead_group,
  output logic [2:0]   s5_lead_offset,
  output logic         s5_end,
  output logic [1:0]   s5_end_code,
  output logic [15:0]  s5_end_length
);

  // Shortest message in bytes, prefix included. A chain holds at most three nodes, so only 2 and 3
  // starts per beat are supported.
  localparam int STEP = (32 + STARTS_PER_BEAT - 1) / STARTS_PER_BEAT;

  // A record that is complete in its beat needs min(24, length + 2) bytes of
  // it, and every accepted message takes at least STEP, so no record starts
  // after this offset. Group 3 never holds one while STEP is 11 or more.
  localparam int RECORD_LAST = 32 - STEP;

  // A next start in the beat needs a length below 30 - offset, and every
  // accepted length is at least STEP - 2, so no start after this offset
  // chains within its beat.
  localparam int CHAIN_LAST = 31 - STEP;

  // Groups that hold an offset from low up to RECORD_LAST
  function automatic logic [3:0] record_groups(int low);
    logic [3:0] groups;
    groups = 4'b0;
    for (int g = 0; g < 4; g++) begin
      if (low <= RECORD_LAST && 8 * g + 7 >= low && 8 * g <= RECORD_LAST) begin
        groups[g] = 1'b1;
      end
    end
    return groups;
  endfunction

  // Decoder outputs that a position never raises, as the offset decoder
  // ties them off
  localparam int CHAIN = 0;
  localparam int LEAD = 1;
  localparam int LINK = 2;
  localparam int BAD = 3;
  localparam int BEYOND = 4;
  localparam int VALUE = 5;

  function automatic logic [5:0] never_raised(int position);
    logic [5:0] never;
    never[CHAIN] = position > CHAIN_LAST;
    never[LEAD] = position <= 8;
    never[LINK] = position == 31;
    never[BAD] = position <= 8 || position == 31;
    never[BEYOND] = position <= 0;
    never[VALUE] = position == 31;
    return never;
  endfunction

  // Outputs that no position from low to 31 raises
  function automatic logic [5:0] never_raised_from(int low);
    logic [5:0] never;
    never = '1;
    for (int j = low; j < 32; j++) begin
      never &= never_raised(j);
    end
    return never;
  endfunction

  // Entry 32 stands for a start at offset 31 of the previous beat, at position -1 of this one
  localparam int ENTRIES = 33;
  localparam int LEAD_ENTRY = 32;

  // Decoder outputs
  logic        d_record [ENTRIES];
  logic        d_chain [ENTRIES];
  logic        d_lead [ENTRIES];
  logic        d_stop [ENTRIES];
  logic [1:0]  d_code [ENTRIES];
  logic        d_exit_link [ENTRIES];
  logic        d_exit_near [ENTRIES];
  logic        d_exit_bad [ENTRIES];
  logic        d_beyond [ENTRIES];
  logic [16:0] d_value [ENTRIES];

  // Stage 3 copies
  logic        n_record [ENTRIES];
  logic        n_chain [ENTRIES];
  logic        n_lead [ENTRIES];
  logic        n_stop [ENTRIES];
  logic [1:0]  n_code [ENTRIES];
  logic        n_exit_link [ENTRIES];
  logic        n_exit_near [ENTRIES];
  logic        n_exit_bad [ENTRIES];
  logic        n_beyond [ENTRIES];
  logic [16:0] n_value [ENTRIES];

  // Results per entry
  logic [3:0]  r_rec_valid [ENTRIES];
  logic [11:0] r_rec_offset [ENTRIES];
  logic        r_lead [ENTRIES];
  logic [4:0]  r_index [ENTRIES];
  logic        r_stop [ENTRIES];
  logic [1:0]  r_code [ENTRIES];
  logic        r_link [ENTRIES];
  logic        r_at [ENTRIES];
  logic        r_bad [ENTRIES];
  logic        r_pass [ENTRIES];
  logic [16:0] r_value [ENTRIES];

  // Beat delay line
  logic         s2_valid;
  logic         s2_sop;
  logic         s2_eop;
  logic         s2_cfg;
  logic         s2_parsed;
  logic [5:0]   s2_bytes;
  logic [255:0] s2_data;
  logic [63:0]  s2_time;
  logic [6:0]   s2_header_length;
  logic         s3_valid;
  logic         s3_sop;
  logic         s3_eop;
  logic         s3_cfg;
  logic         s3_parsed;
  logic [5:0]   s3_bytes;
  logic [255:0] s3_data;
  logic [63:0]  s3_time;
  logic [6:0]   s3_header_length;
  logic         s4_valid;
  logic         s4_sop;
  logic         s4_eop;
  logic         s4_cfg;
  logic         s4_parsed;
  logic [5:0]   s4_bytes;
  logic [255:0] s4_data;
  logic [63:0]  s4_time;

  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;
  logic stage5_clk;
  logic carry_clk;
  logic sequence_clk;

  // The carry names the entry of the next beat. A start beyond that beat is held in carry_value as its
  // position from the start of the beat that set it (64 or more), and a length that fails at the next beat
  // is held there too.
  logic [ENTRIES-1:0] carry_entry;
  logic               carry_far;
  logic               carry_bad;
  logic               carry_lead;
  logic [16:0]        carry_value;
  logic               packet_open;

  // Gate the stage clocks
  mdp_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (s1_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  mdp_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (s2_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  mdp_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (s3_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  mdp_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (s4_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  mdp_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (s4_valid | (s3_valid & s3_sop) | rst),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  mdp_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      ((s4_valid & s4_sop) | rst),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  // Advance the valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // Advance the flags
  always_ff @(posedge stage2_clk) begin
    if (rst) begin
      s2_sop <= 1'b0;
      s2_eop <= 1'b0;
      s2_cfg <= 1'b0;
      s2_parsed <= 1'b0;
    end else begin
      s2_sop <= s1_sop;
      s2_eop <= s1_eop;
      s2_cfg <= s1_cfg;
      s2_parsed <= s1_parsed;
    end
  end

  always_ff @(posedge stage3_clk) begin
    if (rst) begin
      s3_sop <= 1'b0;
      s3_eop <= 1'b0;
      s3_cfg <= 1'b0;
      s3_parsed <= 1'b0;
    end else begin
      s3_sop <= s2_sop;
      s3_eop <= s2_eop;
      s3_cfg <= s2_cfg;
      s3_parsed <= s2_parsed;
    end
  end

  always_ff @(posedge stage4_clk) begin
    if (rst) begin
      s4_sop <= 1'b0;
      s4_eop <= 1'b0;
      s4_cfg <= 1'b0;
      s4_parsed <= 1'b0;
    end else begin
      s4_sop <= s3_sop;
      s4_eop <= s3_eop;
      s4_cfg <= s3_cfg;
      s4_parsed <= s3_parsed;
    end
  end

  // Advance the beat data
  always_ff @(posedge stage2_clk) begin
    s2_bytes <= s1_bytes;
    s2_data <= s1_data;
    s2_time <= s1_time;
    s2_header_length <= s1_header_length;
  end

  always_ff @(posedge stage3_clk) begin
    s3_bytes <= s2_bytes;
    s3_data <= s2_data;
    s3_time <= s2_time;
    s3_header_length <= s2_header_length;
  end

  always_ff @(posedge stage4_clk) begin
    s4_bytes <= s3_bytes;
    s4_data <= s3_data;
    s4_time <= s3_time;
  end

  // Decode every position
  for (genvar e = 0; e < ENTRIES; e++) begin : g_decoder
    localparam int POSITION = (e == LEAD_ENTRY) ? -1 : e;

    logic [7:0] length_high;
    logic [7:0] length_low;

    if (e == LEAD_ENTRY) begin : g_lead
      assign length_high = s1_previous_byte;
      assign length_low = s1_data[7:0];
    end else if (e == 31) begin : g_last
      assign length_high = s1_data[255:248];
      assign length_low = 8'h00;
    end else begin : g_inner
      assign length_high = s1_data[8*e+7:8*e];
      assign length_low = s1_data[8*e+15:8*e+8];
    end

    mdp_offset_decoder #(
      .STARTS_PER_BEAT (STARTS_PER_BEAT),
      .POSITION        (POSITION)
    ) u_decoder (
      .clk         (stage2_clk),
      .length_high (length_high),
      .length_low  (length_low),
      .end_beat    (s1_eop),
      .bytes       (s1_bytes),
      .min_length  (min_length),
      .max_length  (max_length),
      .record      (d_record[e]),
      .chain       (d_chain[e]),
      .lead        (d_lead[e]),
      .stop        (d_stop[e]),
      .code        (d_code[e]),
      .exit_link   (d_exit_link[e]),
      .exit_near   (d_exit_near[e]),
      .exit_bad    (d_exit_bad[e]),
      .beyond      (d_beyond[e]),
      .value       (d_value[e])
    );
  end

  // Follow the chain from every entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int POSITION = (e == LEAD_ENTRY) ? -1 : e;
    localparam int SECOND_LOW = POSITION + STEP;
    localparam int THIRD_LOW = POSITION + 2 * STEP;

    // Groups in which this entry can find a record: its own start's, and
    // those of the second and third nodes, which lie at SECOND_LOW and
    // THIRD_LOW or later because every accepted length is at least STEP - 2
    localparam logic [3:0] OWN_GROUPS = (POSITION >= 0 && POSITION <= RECORD_LAST) ? 4'(1 << (POSITION / 8)) : 4'b0;
    localparam logic [3:0] SECOND_GROUPS = record_groups(SECOND_LOW);
    localparam logic [3:0] THIRD_GROUPS = record_groups(THIRD_LOW);

    // Outputs that the own, second, third and last node never raise
    localparam logic [5:0] OWN_NEVER = never_raised(POSITION);
    localparam logic [5:0] SECOND_NEVER = never_raised_from(SECOND_LOW);
    localparam logic [5:0] THIRD_NEVER = never_raised_from(THIRD_LOW);
    localparam logic [5:0] LAST_NEVER = OWN_NEVER & SECOND_NEVER & THIRD_NEVER;

    // Second and third nodes
    logic        second_record;
    logic        second_chain;
    logic        second_lead;
    logic        second_stop;
    logic [1:0]  second_code;
    logic        second_exit_link;
    logic        second_exit_near;
    logic        second_exit_bad;
    logic [16:0] second_value;
    logic        third_record;
    logic        third_lead;
    logic        third_stop;
    logic [1:0]  third_code;
    logic        third_exit_link;
    logic        third_exit_near;
    logic        third_exit_bad;
    logic [16:0] third_value;

    logic        first_chain;
    logic        both_chain;
    logic [4:0]  second_index;
    logic [4:0]  third_index;
    logic [3:0]  rec_valid_d;
    logic [11:0] rec_offset_d;
    logic        lead_d;
    logic [4:0]  index_d;
    logic        stop_d;
    logic [1:0]  code_d;
    logic        link_d;
    logic        at_d;
    logic        bad_d;
    logic        pass_d;
    logic [16:0] value_d;

    // Copy the own node
    always_ff @(posedge stage3_clk) begin
      n_record[e] <= d_record[e];
      n_stop[e] <= d_stop[e];
      n_code[e] <= d_code[e];
    end

    // A register that a position may leave out is declared in its own
    // branch and drives the array element by an assignment, so that no
    // array mixes procedural and continuous drivers, which one RTL reader
    // merged across elements.
    if (OWN_NEVER[CHAIN]) begin : g_no_chain
      assign n_chain[e] = 1'b0;
    end else begin : g_chain
      logic n_chain_q;
      always_ff @(posedge stage3_clk) begin
        n_chain_q <= d_chain[e];
      end
      assign n_chain[e] = n_chain_q;
    end

    if (OWN_NEVER[LEAD]) begin : g_no_lead
      assign n_lead[e] = 1'b0;
    end else begin : g_lead
      logic n_lead_q;
      always_ff @(posedge stage3_clk) begin
        n_lead_q <= d_lead[e];
      end
      assign n_lead[e] = n_lead_q;
    end

    if (OWN_NEVER[LINK]) begin : g_no_link
      assign n_exit_link[e] = 1'b0;
      assign n_exit_near[e] = 1'b0;
    end else begin : g_link
      logic n_exit_link_q;
      logic n_exit_near_q;
      always_ff @(posedge stage3_clk) begin
        n_exit_link_q <= d_exit_link[e];
        n_exit_near_q <= d_exit_near[e];
      end
      assign n_exit_link[e] = n_exit_link_q;
      assign n_exit_near[e] = n_exit_near_q;
    end

    if (OWN_NEVER[BAD]) begin : g_no_bad
      assign n_exit_bad[e] = 1'b0;
    end else begin : g_bad
      logic n_exit_bad_q;
      always_ff @(posedge stage3_clk) begin
        n_exit_bad_q <= d_exit_bad[e];
      end
      assign n_exit_bad[e] = n_exit_bad_q;
    end

    if (OWN_NEVER[BEYOND]) begin : g_no_beyond
      assign n_beyond[e] = 1'b0;
    end else begin : g_beyond
      logic n_beyond_q;
      always_ff @(posedge stage3_clk) begin
        n_beyond_q <= d_beyond[e];
      end
      assign n_beyond[e] = n_beyond_q;
    end

    if (OWN_NEVER[VALUE]) begin : g_no_value
      assign n_value[e] = '0;
    end else begin : g_value
      logic [16:0] n_value_q;
      always_ff @(posedge stage3_clk) begin
        n_value_q <= d_value[e];
      end
      assign n_value[e] = n_value_q;
    end

    // Select the second node
    if (SECOND_LOW <= 31) begin : g_second
      logic        pick_record;
      logic        pick_chain;
      logic        pick_lead;
      logic        pick_stop;
      logic [1:0]  pick_code;
      logic        pick_exit_link;
      logic        pick_exit_near;
      logic        pick_exit_bad;
      logic [16:0] pick_value;

      always_comb begin
        pick_record = 1'b0;
        pick_chain = 1'b0;
        pick_lead = 1'b0;
        pick_stop = 1'b0;
        pick_code = 2'd0;
        pick_exit_link = 1'b0;
        pick_exit_near = 1'b0;
        pick_exit_bad = 1'b0;
        pick_value = '0;
        for (int j = SECOND_LOW; j < 32; j++) begin
          if (d_value[e][4:0] == 5'(j)) begin
            pick_record |= (j <= RECORD_LAST) && d_record[j];
            pick_chain |= d_chain[j];
            pick_lead |= d_lead[j];
            pick_stop |= d_stop[j];
            pick_code |= d_code[j];
            pick_exit_link |= d_exit_link[j];
            pick_exit_near |= d_exit_near[j];
            pick_exit_bad |= d_exit_bad[j];
            pick_value |= d_value[j];
          end
        end
      end

      if (SECOND_LOW <= RECORD_LAST) begin : g_second_record
        always_ff @(posedge stage3_clk) begin
          second_record <= pick_record;
        end
      end else begin : g_no_second_record
        assign second_record = 1'b0;
      end

      always_ff @(posedge stage3_clk) begin
        second_lead <= pick_lead;
        second_stop <= pick_stop;
        second_code <= pick_code;
      end

      if (SECOND_NEVER[CHAIN]) begin : g_no_second_chain
        assign second_chain = 1'b0;
      end else begin : g_second_chain
        always_ff @(posedge stage3_clk) begin
          second_chain <= pick_chain;
        end
      end

      if (SECOND_NEVER[LINK]) begin : g_no_second_link
        assign second_exit_link = 1'b0;
        assign second_exit_near = 1'b0;
      end else begin : g_second_link
        always_ff @(posedge stage3_clk) begin
          second_exit_link <= pick_exit_link;
          second_exit_near <= pick_exit_near;
        end
      end

      if (SECOND_NEVER[BAD]) begin : g_no_second_bad
        assign second_exit_bad = 1'b0;
      end else begin : g_second_bad
        always_ff @(posedge stage3_clk) begin
          second_exit_bad <= pick_exit_bad;
        end
      end

      if (SECOND_NEVER[VALUE]) begin : g_no_second_value
        assign second_value = '0;
      end else begin : g_second_value
        always_ff @(posedge stage3_clk) begin
          second_value <= pick_value;
        end
      end

      assign first_chain = n_chain[e];
    end else begin : g_no_second
      assign second_record = 1'b0;
      assign second_chain = 1'b0;
      assign second_lead = 1'b0;
      assign second_stop = 1'b0;
      assign second_code = 2'd0;
      assign second_exit_link = 1'b0;
      assign second_exit_near = 1'b0;
      assign second_exit_bad = 1'b0;
      assign second_value = '0;
      assign first_chain = 1'b0;
    end

    // Select the third node
    if (THIRD_LOW <= 31) begin : g_third
      always_comb begin
        third_record = 1'b0;
        third_lead = 1'b0;
        third_stop = 1'b0;
        third_code = 2'd0;
        third_exit_link = 1'b0;
        third_exit_near = 1'b0;
        third_exit_bad = 1'b0;
        third_value = '0;
        for (int j = THIRD_LOW; j < 32; j++) begin
          if (second_value[4:0] == 5'(j)) begin
            third_record |= (j <= RECORD_LAST) && n_record[j];
            third_lead |= n_lead[j];
            third_stop |= n_stop[j];
            third_code |= n_code[j];
            third_exit_link |= n_exit_link[j];
            third_exit_near |= n_exit_near[j];
            third_exit_bad |= n_exit_bad[j];
            third_value |= n_value[j];
          end
        end
      end
    end else begin : g_no_third
      assign third_record = 1'b0;
      assign third_lead = 1'b0;
      assign third_stop = 1'b0;
      assign third_code = 2'd0;
      assign third_exit_link = 1'b0;
      assign third_exit_near = 1'b0;
      assign third_exit_bad = 1'b0;
      assign third_value = '0;
    end

    assign both_chain = first_chain & second_chain;
    assign second_index = n_value[e][4:0];
    assign third_index = second_value[4:0];

    // Collect records by group
    always_comb begin
      rec_valid_d = 4'd0;
      rec_offset_d = 12'd0;
      for (int g = 0; g < 4; g++) begin
        if (OWN_GROUPS[g] && n_record[e]) begin
          rec_valid_d[g] = 1'b1;
          rec_offset_d[3*g+:3] |= 3'(POSITION % 8);
        end
        if (SECOND_GROUPS[g] && first_chain && second_record && second_index[4:3] == 2'(g)) begin
          rec_valid_d[g] = 1'b1;
          rec_offset_d[3*g+:3] |= second_index[2:0];
        end
        if (THIRD_GROUPS[g] && both_chain && third_record && third_index[4:3] == 2'(g)) begin
          rec_valid_d[g] = 1'b1;
          rec_offset_d[3*g+:3] |= third_index[2:0];
        end
      end
    end

    // Take the last node
    always_comb begin
      if (both_chain) begin
        lead_d = third_lead;
        index_d = third_index;
        stop_d = third_stop;
        code_d = third_code;
        link_d = third_exit_link;
        at_d = third_exit_near;
        bad_d = third_exit_bad;
        value_d = third_value;
      end else if (first_chain) begin
        lead_d = second_lead;
        index_d = second_index;
        stop_d = second_stop;
        code_d = second_code;
        link_d = second_exit_link;
        at_d = second_exit_near;
        bad_d = second_exit_bad;
        value_d = second_value;
      end else begin
        lead_d = n_lead[e];
        index_d = 5'(POSITION);
        stop_d = n_stop[e];
        code_d = n_code[e];
        link_d = n_exit_link[e];
        at_d = n_exit_near[e];
        bad_d = n_exit_bad[e];
        value_d = n_value[e];
      end
    end

    // Check a pending record against the end of the packet
    assign pass_d = (e == LEAD_ENTRY) ? n_record[e] : ~n_beyond[e];

    // Register the records of the groups that the entry can reach
    // The offset of the entry's own start is a constant, and it is read
    // only with its valid bit, so it is not registered.
    for (genvar g = 0; g < 4; g++) begin : g_group
      logic       valid_q;
      logic [2:0] offset_q;

      if (SECOND_GROUPS[g] || THIRD_GROUPS[g]) begin : g_chained
        always_ff @(posedge stage4_clk) begin
          valid_q <= rec_valid_d[g];
          offset_q <= rec_offset_d[3*g+:3];
        end
      end else if (OWN_GROUPS[g]) begin : g_own
        always_ff @(posedge stage4_clk) begin
          valid_q <= rec_valid_d[g];
        end
        assign offset_q = 3'(POSITION % 8);
      end else begin : g_none
        assign valid_q = 1'b0;
        assign offset_q = 3'd0;
      end

      assign r_rec_valid[e][g] = valid_q;
      assign r_rec_offset[e][3*g+:3] = offset_q;
    end

    // Register the last node's index where the chain can move it
    if (SECOND_LOW <= 31) begin : g_index
      logic [4:0] r_index_q;
      always_ff @(posedge stage4_clk) begin
        r_index_q <= index_d;
      end
      assign r_index[e] = r_index_q;
    end else begin : g_fixed_index
      assign r_index[e] = 5'(POSITION);
    end

    // Register the last node, leaving out what it never raises
    always_ff @(posedge stage4_clk) begin
      r_stop[e] <= stop_d;
      r_code[e] <= code_d;
    end

    if (LAST_NEVER[LEAD]) begin : g_no_last_lead
      assign r_lead[e] = 1'b0;
    end else begin : g_last_lead
      logic r_lead_q;
      always_ff @(posedge stage4_clk) begin
        r_lead_q <= lead_d;
      end
      assign r_lead[e] = r_lead_q;
    end

    if (LAST_NEVER[LINK]) begin : g_no_last_link
      assign r_link[e] = 1'b0;
      assign r_at[e] = 1'b0;
    end else begin : g_last_link
      logic r_link_q;
      logic r_at_q;
      always_ff @(posedge stage4_clk) begin
        r_link_q <= link_d;
        r_at_q <= at_d;
      end
      assign r_link[e] = r_link_q;
      assign r_at[e] = r_at_q;
    end

    if (LAST_NEVER[BAD]) begin : g_no_last_bad
      assign r_bad[e] = 1'b0;
    end else begin : g_last_bad
      logic r_bad_q;
      always_ff @(posedge stage4_clk) begin
        r_bad_q <= bad_d;
      end
      assign r_bad[e] = r_bad_q;
    end

    if (e != LEAD_ENTRY && OWN_NEVER[BEYOND]) begin : g_always_pass
      assign r_pass[e] = 1'b1;
    end else begin : g_pass
      logic r_pass_q;
      always_ff @(posedge stage4_clk) begin
        r_pass_q <= pass_d;
      end
      assign r_pass[e] = r_pass_q;
    end

    if (LAST_NEVER[VALUE]) begin : g_no_last_value
      assign r_value[e] = '0;
    end else begin : g_last_value
      logic [16:0] r_value_q;
      always_ff @(posedge stage4_clk) begin
        r_value_q <= value_d;
      end
      assign r_value[e] = r_value_q;
    end

  end

  // Select the entry
  logic [3:0]  sel_rec_valid;
  logic [11:0] sel_rec_offset;
  logic        sel_lead;
  logic [4:0]  sel_index;
  logic        sel_stop;
  logic [1:0]  sel_code;
  logic        sel_link;
  logic        sel_at;
  logic        sel_bad;
  logic        sel_pass;
  logic [16:0] sel_value;

  always_comb begin
    sel_rec_valid = '0;
    sel_rec_offset = '0;
    sel_lead = 1'b0;
    sel_index = '0;
    sel_stop = 1'b0;
    sel_code = '0;
    sel_link = 1'b0;
    sel_at = 1'b0;
    sel_bad = 1'b0;
    sel_pass = 1'b0;
    sel_value = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      sel_rec_valid |= {4{carry_entry[e]}} & r_rec_valid[e];
      sel_rec_offset |= {12{carry_entry[e]}} & r_rec_offset[e];
      sel_lead |= carry_entry[e] & r_lead[e];
      sel_index |= {5{carry_entry[e]}} & r_index[e];
      sel_stop |= carry_entry[e] & r_stop[e];
      sel_code |= {2{carry_entry[e]}} & r_code[e];
      sel_link |= carry_entry[e] & r_link[e];
      sel_at |= carry_entry[e] & r_at[e];
      sel_bad |= carry_entry[e] & r_bad[e];
      sel_pass |= carry_entry[e] & r_pass[e];
      sel_value |= {17{carry_entry[e]}} & r_value[e];
    end
  end

  // Step a far start by one beat
  logic               far_step;
  logic               far_near;
  logic               far_end;
  logic               far_clean;
  logic [ENTRIES-1:0] next_entry;
  logic               next_far;
  logic               next_open;
  logic [16:0]        next_value;

  assign far_step = carry_far & ~s4_eop;
  assign far_near = carry_value[16:5] == 12'd2;
  assign far_end = carry_far & s4_eop;
  assign far_clean = (carry_value == 17'd64) & (s4_bytes == 6'd32);

  always_comb begin
    for (int x = 0; x < 32; x++) begin
      next_entry[x] = (sel_at & (sel_value[4:0] == 5'(x))) | (far_step & far_near & (carry_value[4:0] == 5'(x)));
    end
    next_entry[LEAD_ENTRY] = sel_lead & ~sel_link & ~sel_bad;
  end

  assign next_far = (sel_link & ~sel_at) | (far_step & ~far_near);
  assign next_open = sel_link | sel_lead | far_step;
  assign next_value = carry_far ? carry_value - 17'd32 : sel_value;

  // Start a packet at its header length
  logic [ENTRIES-1:0] header_entry;
  logic               header_near;

  assign header_near = s3_header_length < 7'd32;

  always_comb begin
    header_entry = '0;
    header_entry[{1'b0, s3_header_length[4:0]}] = s3_parsed & header_near;
  end

  always_ff @(posedge carry_clk) begin
    if (rst) begin
      carry_entry <= '0;
      carry_far <= 1'b0;
      carry_bad <= 1'b0;
      carry_lead <= 1'b0;
    end else if (s3_valid & s3_sop) begin
      carry_entry <= header_entry;
      carry_far <= s3_parsed & ~header_near;
      carry_bad <= 1'b0;
      carry_lead <= 1'b0;
    end else begin
      carry_entry <= next_entry;
      carry_far <= next_far;
      carry_bad <= sel_bad;
      carry_lead <= sel_lead;
    end
  end

  always_ff @(posedge carry_clk) begin
    if (s3_valid & s3_sop) begin
      carry_value <= 17'(s3_header_length) + 17'd32;
    end else begin
      carry_value <= next_value;
    end
  end

  always_ff @(posedge stage5_clk) begin
    if (rst) begin
      packet_open <= 1'b0;
    end else begin
      packet_open <= next_open;
    end
  end

  // Find an end-of-session packet in its first beat. The header length is
  // 20 or more while the carry value, loaded with it plus 32 at the first
  // beat, is 52 or more.
  logic session_end;

  assign session_end = s4_sop & s4_parsed & (carry_value >= 17'd52) & (s4_data[159:144] == 16'hffff)
                     & (~s4_eop | (s4_bytes >= 6'd20));

  // Register the bundle
  // The parse codes are 0 to 2, so the end code 3 is free and marks the
  // end of the session. It replaces any parse error of the first beat.
  logic       end_d;
  logic [1:0] end_code_d;
  logic       lead_write_d;

  assign end_d = sel_stop | far_end | carry_bad | session_end;
  assign end_code_d = sel_code | ((far_end & ~far_clean) ? 2'd2 : 2'd0) | (carry_bad ? 2'd1 : 2'd0);
  assign lead_write_d = carry_lead & (sel_pass | (carry_far & ~(s4_eop & ~far_clean)));

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
      s5_sop <= 1'b0;
      s5_eop <= 1'b0;
      s5_cfg <= 1'b0;
      s5_parsed <= 1'b0;
      s5_cut <= 1'b0;
      s5_lead_write <= 1'b0;
      s5_lead_valid <= 1'b0;
      s5_end <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_sop <= s4_valid & s4_sop;
      s5_eop <= s4_valid & s4_eop;
      s5_cfg <= s4_valid & s4_cfg;
      s5_parsed <= s4_valid & s4_parsed;
      s5_cut <= s4_valid & s4_sop & packet_open;
      s5_lead_write <= s4_valid & lead_write_d;
      s5_lead_valid <= s4_valid & sel_lead;
      s5_end <= s4_valid & end_d;
    end
  end

  always_ff @(posedge stage5_clk) begin
    s5_data <= s4_data;
    s5_time <= s4_time;
    s5_lead_group <= sel_index[4:3];
    s5_lead_offset <= sel_index[2:0];
    s5_end_code <= session_end ? 2'd3 : end_code_d;
    s5_end_length <= (end_code_d == 2'd1) ? (sel_value[15:0] | (carry_bad ? carry_value[15:0] : 16'd0)) : 16'd0;
  end

  // Register the records of the groups that can hold one
  for (genvar g = 0; g < 4; g++) begin : g_record_group
    if (8 * g <= RECORD_LAST) begin : g_reached
      logic       valid_q;
      logic [2:0] offset_q;

      always_ff @(posedge clk) begin
        if (rst) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= s4_valid & sel_rec_valid[g] & ~session_end;
        end
      end

      always_ff @(posedge stage5_clk) begin
        offset_q <= sel_rec_offset[3*g+:3];
      end

      assign s5_rec_valid[g] = valid_q;
      assign s5_rec_offset[3*g+:3] = offset_q;
    end else begin : g_unreached
      assign s5_rec_valid[g] = 1'b0;
      assign s5_rec_offset[3*g+:3] = 3'd0;
    end
  end

  // The parse codes never reach the value that marks the end of the session
  assert property (@(posedge clk) disable iff (rst !== 1'b0) s4_valid |-> end_code_d != 2'd3);

  // Capture the sequence number. Bytes past the end of a short first beat read as 0.
  always_ff @(posedge sequence_clk) begin
    for (int k = 0; k < 8; k++) begin
      s5_seq[63-8*k-:8] <= (!s4_eop || 6'(10 + k) < s4_bytes) ? s4_data[8*(10+k)+:8] : 8'h00;
    end
  end

endmodule
