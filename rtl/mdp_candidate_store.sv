// Candidate store

module mdp_candidate_store #(
  parameter int STARTS_PER_BEAT = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Stage-5 bundle
  input  logic         s5_valid,
  input  logic         s5_sop,
  input  logic         s5_eop,
  input  logic         s5_cfg,
  input  logic         s5_parsed,
  input  logic         s5_cut,
  input  logic         s5_lead_write,
  input  logic         s5_lead_valid,
  input  logic         s5_end,
  input  logic [255:0] s5_data,
  input  logic [63:0]  s5_seq,
  input  logic [63:0]  s5_time,
  input  logic [3:0]   s5_rec_valid,
  input  logic [11:0]  s5_rec_offset,
  input  logic [1:0]   s5_lead_group,
  input  logic [2:0]   s5_lead_offset,
  input  logic [1:0]   s5_end_code,
  input  logic [15:0]  s5_end_length,

  // Configuration and counters
  input  logic         record_enable,
  input  logic [143:0] status_msg,
  input  logic [63:0]  status_seq,
  output logic         ev_packet,
  output logic [1:0]   ev_errors,
  output logic         ev_dropped,
  output logic [1:0]   ev_messages,
  output logic [2:0]   ev_lost,
  output logic         status_write,

  // Merge lanes to the aligner
  output logic [1:0]   merge_valid,
  output logic [511:0] merge_word,
  input  logic         stall
);

  // Store word, 256 bits, unused bits 0
  //
  //   all       [255:254] kind: 0 message, 1 status, 2 error, 3 header
  //   message   [247:0] 31-byte window, byte k in bits 8k+7:8k
  //             [250:248] offset of the start in the window
  //   header    [127:64] sequence number, [191:128] arrival time
  //   error     [7:0] code, [31:16] lost or refused count,
  //             [47:32] failed length, [127:64] sequence number,
  //             [191:128] arrival time
  //   status    [143:0] record bytes 0 to 17 (counters and registers)
  //
  // A status record is written as a header word with its sequence and time
  // fields followed by the status word, because its counters, registers and
  // time take 265 bits. Both words are written or neither.
  localparam logic [1:0] KIND_MESSAGE = 2'd0;
  localparam logic [1:0] KIND_STATUS = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;
  localparam logic [1:0] KIND_HEADER = 2'd3;

  localparam logic [7:0] CODE_CUT_BY_SOP = 8'd3;
  localparam logic [7:0] CODE_DROPPED = 8'd4;
  localparam logic [7:0] CODE_LOST = 8'd5;
  localparam logic [7:0] CODE_END_OF_SESSION = 8'd6;
  localparam logic [1:0] END_SESSION = 2'd3;

  // Word sources in beat order
  localparam int SOURCE_CUT = 0;
  localparam int SOURCE_LEAD = 1;
  localparam int SOURCE_HEAD = 2;
  localparam int SOURCE_GROUP = 3;
  localparam int SOURCE_STATUS = 7;
  localparam int SOURCES = 8;

  // Packet and beat state
  logic         packet_open;
  logic [15:0]  packet_lost;
  logic         lead_pending;
  logic [1:0]   lead_group;
  logic [2:0]   lead_offset;
  logic [255:0] previous_data;
  logic [63:0]  previous_seq;
  logic [63:0]  previous_time;
  logic         drop_pending;
  logic [15:0]  drop_count;
  logic [63:0]  drop_seq;
  logic [63:0]  drop_time;
  logic         drop_clk;

  // Records and words of one beat
  // A beat completes at most STARTS_PER_BEAT records, a lead record
  // included. With two, a beat writes at most three words, because the
  // header of a first beat leaves room for only one record in it and that
  // record ends the beat, and with three it writes at most four.
  localparam int RECORDS_PER_BEAT = STARTS_PER_BEAT;
  localparam int WORDS_PER_BEAT = (STARTS_PER_BEAT <= 2) ? 3 : 4;
  localparam int MESSAGE_TOP = 8 + RECORDS_PER_BEAT;
  localparam int SHIFT_TOP = WORDS_PER_BEAT + 2;
  localparam int LEVEL_TOP = SHIFT_TOP + 16;

  // Space and pointers
  logic [10:0]  free_count;
  logic [2:1]   room_word;
  logic [MESSAGE_TOP:9] room_message;
  logic [17:16] room_header;
  logic [1:0]   write_bank;
  logic [1:0]   read_bank;

  // Stage 6
  logic         first_beat;
  logic         data_first;
  logic         parsed_first;
  logic         cut_write;
  logic         header_want;
  logic         header_write;
  logic         refused;
  logic         dropped_write;
  logic         report_write;
  logic         head_write;
  logic         status_want;
  logic         status_pair;
  logic         status_lost;
  logic         admitted;
  logic         records_on;
  logic         lead_want;
  logic         lead_write;
  logic         lead_lost;
  logic [3:0]   message_want;
  logic [3:0]   message_fit;
  logic [3:0]   message_write;
  logic [3:0]   message_lost;
  logic [1:0]   rank [4];
  logic [2:0]   message_count;
  logic [2:0]   message_lost_count;
  logic [2:0]   beat_lost;
  logic [15:0]  lost_before;
  logic [16:0]  lost_sum;
  logic [15:0]  end_lost_count;
  logic         end_write;
  logic [7:0]   end_code;
  logic [15:0]  end_length;
  logic [16:0]  drop_sum;
  logic [15:0]  drop_total;
  logic         drop_report_old;

  // Word forming and steering
  logic [511:0] beat_pair;
  logic [439:0] beat_alone;
  logic [255:0] source_word [SOURCES];
  logic         source_candidate [SOURCES];
  logic [1:0]   source_slot [SOURCES];
  logic [255:0] late_word;
  logic [1:0]   message_base;
  logic [1:0]   head_slot;
  logic [1:0]   end_slot;
  logic [2:0]   written_count;
  logic [3:0]   bank_of_slot [4];
  logic [3:0]   bank_early [SOURCES];
  logic [3:0]   bank_write;
  logic [3:0]   bank_late;
  logic [255:0] bank_early_word [4];
  logic [255:0] bank_word [4];

  // Space update
  logic [1:0]   pop_count;
  logic [3:0]   space_shift;
  logic [LEVEL_TOP:0] free_at_least;
  logic [10:0]  free_option [SHIFT_TOP+1];
  logic [10:0]  free_next;
  logic [2:1]   room_word_next;
  logic [MESSAGE_TOP:9] room_message_next;
  logic [17:16] room_header_next;

  // Banks and merge
  logic [3:0]   head_valid;
  logic [255:0] head_word [4];
  logic [3:0]   pop;
  logic [1:0]   next_bank;
  logic         take_first;
  logic         take_second;
  logic         merge_clk;
  logic         beat_clk;

  // Classify the beat
  assign first_beat = s5_valid && s5_sop;
  assign data_first = first_beat && !s5_cfg;
  assign parsed_first = data_first && s5_parsed;

  // An open packet leaves at least 8 words free, because its own records
  // need 9 at their point and nothing else is written while it is open. Its
  // CUT_BY_SOP and end words, and a status or DROPPED word behind that
  // CUT_BY_SOP, therefore always find a word and are never lost.
  assign cut_write = first_beat && s5_cut && packet_open;

  // Admit or refuse a new data packet
  assign header_want = parsed_first;
  assign header_write = header_want && (cut_write ? room_header[17] : room_header[16]);
  assign refused = parsed_first && !header_write;
  assign dropped_write = refused && (cut_write || room_word[1]);

  // Write a waiting DROPPED report at the first word that frees up. It
  // goes ahead of a status record in the same beat. A waiting report keeps
  // at most 2 words free, so no packet can be admitted before it.
  assign report_write = drop_pending && room_word[1] && !parsed_first;

  // Status record at the last beat of a configuration packet
  assign status_want = s5_valid && s5_cfg && s5_eop;
  assign status_pair = status_want && !report_write && (cut_write || room_word[2]);
  assign status_lost = status_want && !status_pair;
  assign head_write = header_write || dropped_write || report_write || status_pair;

  // Message records of an admitted packet
  assign admitted = s5_sop ? header_write : packet_open;
  assign records_on = s5_valid && admitted && record_enable;
  assign lead_want = records_on && !s5_sop && s5_lead_write && lead_pending;
  assign lead_write = lead_want && room_message[9];
  assign lead_lost = lead_want && !lead_write;
  assign message_want = {4{records_on}} & s5_rec_valid;

  // Rank each group among the beat's records
  assign rank[0] = 2'd0;
  assign rank[1] = {1'b0, s5_rec_valid[0]};
  assign rank[2] = {1'b0, s5_rec_valid[0]} + {1'b0, s5_rec_valid[1]};
  assign rank[3] = {1'b0, s5_rec_valid[0]} + {1'b0, s5_rec_valid[1]} + {1'b0, s5_rec_valid[2]};

  // Record n of a later beat needs 9 + n words free, one more behind a lead
  // record. A lead record that did not fit leaves fewer than 9, so testing
  // the wanted lead gives the same answer. The header of a first beat took
  // 16, so its records always fit.
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      message_fit[group] = 1'b0;
      for (int level = 0; level < RECORDS_PER_BEAT; level++) begin
        if ({2'b0, lead_want} + {1'b0, rank[group]} == 3'(level)) begin
          message_fit[group] = room_message[9+level];
        end
      end
    end
  end

  assign message_write = message_want & (message_fit | {4{s5_sop}});
  assign message_lost = message_want & ~message_write;
  assign message_count = {2'b0, message_write[0]} + {2'b0, message_write[1]} + {2'b0, message_write[2]} + {2'b0, message_write[3]};
  assign message_lost_count = {2'b0, message_lost[0]} + {2'b0, message_lost[1]} + {2'b0, message_lost[2]} + {2'b0, message_lost[3]};
  assign beat_lost = message_lost_count + {2'b0, lead_lost};

  // Packet end: parse error, or a clean end after lost records
  assign lost_before = s5_sop ? 16'd0 : packet_lost;
  assign lost_sum = {1'b0, lost_before} + {14'b0, beat_lost};
  assign end_lost_count = lost_sum[16] ? 16'hffff : lost_sum[15:0];
  assign end_write = s5_valid && admitted && s5_end && (s5_end_code != 2'd0 || end_lost_count != 16'd0);
  assign end_code = (s5_end_code == 2'd0) ? CODE_LOST : (s5_end_code == END_SESSION) ? CODE_END_OF_SESSION : {6'b0, s5_end_code};
  assign end_length = (s5_end_code == 2'd1) ? s5_end_length : 16'd0;

  // DROPPED report, of this packet and those still waiting
  assign drop_sum = {1'b0, drop_count} + 17'd1;
  assign drop_total = drop_sum[16] ? 16'hffff : drop_sum[15:0];
  assign drop_report_old = drop_pending;

  // Events
  assign ev_packet = data_first;
  assign ev_dropped = refused;
  assign ev_messages = message_count[1:0] + {1'b0, lead_write};
  assign ev_errors = {1'b0, cut_write} + {1'b0, end_write && s5_end_code != 2'd0 && s5_end_code != END_SESSION};
  assign ev_lost = beat_lost + {2'b0, status_lost};
  assign status_write = status_pair;

  // Message windows
  assign beat_pair = {s5_data, previous_data};
  assign beat_alone = {184'b0, s5_data};

  // Form the words
  assign source_word[SOURCE_CUT] = {KIND_ERROR, 62'b0, previous_time, previous_seq, 16'b0, 16'b0, packet_lost, 8'b0, CODE_CUT_BY_SOP};
  assign source_word[SOURCE_LEAD] = {KIND_MESSAGE, 3'b0, lead_offset, beat_pair[64*lead_group +: 248]};
  assign source_word[SOURCE_HEAD] = {KIND_HEADER, 62'b0, s5_time, s5_cfg ? status_seq : s5_seq, 64'b0};
  assign source_word[SOURCE_STATUS] = {KIND_STATUS, 110'b0, status_msg};

  for (genvar group = 0; group < 4; group++) begin : g_group_word
    assign source_word[SOURCE_GROUP+group] = {KIND_MESSAGE, 3'b0, s5_rec_offset[3*group +: 3], beat_alone[64*group +: 248]};
  end

  // The end and DROPPED words replace whatever the early selection put in
  // their bank, so the free space reaches only these narrow words and the
  // write enables.
  always_comb begin
    if (refused || report_write) begin
      late_word = {KIND_ERROR, 62'b0, drop_report_old ? drop_time : s5_time, drop_report_old ? drop_seq : s5_seq, 16'b0, 16'b0, refused ? drop_total : drop_count, 8'b0, CODE_DROPPED};
    end else begin
      late_word = {KIND_ERROR, 62'b0, s5_time, s5_seq, 16'b0, end_length, end_lost_count, 8'b0, end_code};
    end
  end

  // Slots in the beat. Every slot but the end word's follows from the
  // bundle alone, because a record that is lost leaves no later record.
  assign head_slot = {1'b0, cut_write};
  assign message_base = s5_sop ? head_slot + 2'd1 : {1'b0, lead_want};
  assign end_slot = s5_sop ? message_base + message_count[1:0] : {1'b0, lead_write} + message_count[1:0];

  assign source_candidate[SOURCE_CUT] = cut_write;
  assign source_candidate[SOURCE_LEAD] = lead_want;
  assign source_candidate[SOURCE_HEAD] = header_want || status_want;
  assign source_candidate[SOURCE_STATUS] = status_want;
  assign source_slot[SOURCE_CUT] = 2'd0;
  assign source_slot[SOURCE_LEAD] = 2'd0;
  assign source_slot[SOURCE_HEAD] = head_slot;
  assign source_slot[SOURCE_STATUS] = head_slot + 2'd1;

  for (genvar group = 0; group < 4; group++) begin : g_group_slot
    assign source_candidate[SOURCE_GROUP+group] = s5_valid && s5_rec_valid[group] && record_enable && (s5_sop ? header_want : packet_open);
    assign source_slot[SOURCE_GROUP+group] = message_base + rank[group];
  end

  // Slot j goes to bank write_bank + j
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_of_slot[slot][bank] = (slot < WORDS_PER_BEAT) && (write_bank + 2'(slot) == 2'(bank));
      end
    end
  end

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      bank_early[source] = source_candidate[source] ? bank_of_slot[source_slot[source]] : 4'b0;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_early_word[bank] = '0;
      for (int source = 0; source < SOURCES; source++) begin
        if (bank_early[source][bank]) begin
          bank_early_word[bank] = bank_early_word[bank] | source_word[source];
        end
      end
    end
  end

  // Written words and their banks
  assign bank_late = (refused || report_write) ? bank_of_slot[head_slot] : (end_write ? bank_of_slot[end_slot] : 4'b0);

  always_comb begin
    bank_write = 4'b0;
    if (cut_write || lead_write) begin
      bank_write = bank_write | bank_of_slot[0];
    end
    if (head_write) begin
      bank_write = bank_write | bank_of_slot[head_slot];
    end
    if (status_pair) begin
      bank_write = bank_write | bank_of_slot[head_slot + 2'd1];
    end
    for (int group = 0; group < 4; group++) begin
      if (message_write[group]) begin
        bank_write = bank_write | bank_of_slot[message_base + rank[group]];
      end
    end
    if (end_write) begin
      bank_write = bank_write | bank_of_slot[end_slot];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_word[bank] = bank_late[bank] ? late_word : bank_early_word[bank];
    end
  end

  assign written_count = {2'b0, cut_write} + {2'b0, lead_write} + {2'b0, head_write} + message_count + {2'b0, end_write} + {2'b0, status_pair};

  // Previous beat for records that span two beats
  mdp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (s5_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    previous_data <= s5_data;
    previous_seq <= s5_seq;
    previous_time <= s5_time;
    lead_group <= s5_lead_group;
    lead_offset <= s5_lead_offset;
  end

  // Packet state
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
      packet_lost <= 16'd0;
      lead_pending <= 1'b0;
    end else if (s5_valid) begin
      packet_open <= admitted && !s5_end && !s5_eop;
      packet_lost <= end_lost_count;
      lead_pending <= s5_lead_valid;
    end
  end

  // Refused packets waiting to be reported
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_pending <= 1'b0;
      drop_count <= 16'd0;
    end else if (refused) begin
      drop_pending <= !dropped_write;
      drop_count <= dropped_write ? 16'd0 : drop_total;
    end else if (report_write) begin
      drop_pending <= 1'b0;
      drop_count <= 16'd0;
    end
  end

  mdp_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (refused && !drop_pending),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    drop_seq <= s5_seq;
    drop_time <= s5_time;
  end

  // Free words: room bit k is set while at least k words are free, and
  // free_at_least bit m + 1 while at least m are. The next values are
  // picked late from this cycle's pops and writes.
  assign pop_count = {1'b0, take_first} + {1'b0, take_second};
  assign space_shift = 4'd2 + {1'b0, written_count} - {2'b0, pop_count};

  always_comb begin
    free_at_least[1:0] = 2'b11;
    for (int level = 1; level < LEVEL_TOP; level++) begin
      free_at_least[level+1] = (free_count >= 11'(level));
    end
  end

  always_comb begin
    for (int step = 0; step <= SHIFT_TOP; step++) begin
      free_option[step] = free_count + 11'(2 - step);
    end
  end

  always_comb begin
    free_next = free_option[0];
    room_word_next = free_at_least[1:0];
    room_message_next = free_at_least[MESSAGE_TOP-1:8];
    room_header_next = free_at_least[16:15];
    for (int step = 1; step <= SHIFT_TOP; step++) begin
      if (space_shift == 4'(step)) begin
        free_next = free_option[step];
        room_word_next = free_at_least[step+1 -: 2];
        room_message_next = free_at_least[step+MESSAGE_TOP-1 -: RECORDS_PER_BEAT];
        room_header_next = free_at_least[step+16 -: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 11'd1024;
      room_word <= '1;
      room_message <= '1;
      room_header <= '1;
      write_bank <= 2'd0;
    end else begin
      free_count <= free_next;
      room_word <= room_word_next;
      room_message <= room_message_next;
      room_header <= room_header_next;
      write_bank <= write_bank + written_count[1:0];
    end
  end

  // Banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    mdp_store_bank u_bank (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .write_valid (bank_write[bank]),
      .write_word  (bank_word[bank]),
      .pop         (pop[bank]),
      .head_valid  (head_valid[bank]),
      .head_word   (head_word[bank])
    );
  end

  // Merge the two oldest words
  assign next_bank = read_bank + 2'd1;
  assign take_first = !stall && head_valid[read_bank];
  assign take_second = take_first && head_valid[next_bank];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      pop[bank] = (take_first && read_bank == 2'(bank)) || (take_second && next_bank == 2'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= 2'd0;
      merge_valid <= 2'b00;
    end else if (!stall) begin
      read_bank <= read_bank + pop_count;
      merge_valid <= {take_second, take_first};
    end
  end

  mdp_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (take_first || rst),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_word[255:0] <= head_word[read_bank];
    merge_word[511:256] <= head_word[next_bank];
  end

  // A beat writes at most four words, three of them messages, and an open
  // packet leaves at least 8 words free
  assert property (@(posedge clk) disable iff (rst !== 1'b0) written_count <= 3'd4);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) message_count + {2'b0, lead_write} <= 3'd3);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) packet_open |-> free_count >= 11'd8);

  // A waiting DROPPED report leaves no room for a packet header
  assert property (@(posedge clk) disable iff (rst !== 1'b0) drop_pending |-> free_count <= 11'd2);

endmodule
