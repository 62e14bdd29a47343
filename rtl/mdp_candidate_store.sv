// Candidate store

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
// A status record is written as two words, a header word that holds its
// sequence and time fields and then the status word, because its counters,
// registers and time take 265 bits. Both words are written or neither.

module mdp_candidate_store (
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

  localparam logic [1:0] KIND_MESSAGE = 2'd0;
  localparam logic [1:0] KIND_STATUS = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;
  localparam logic [1:0] KIND_HEADER = 2'd3;

  localparam logic [7:0] CODE_CUT_BY_SOP = 8'd3;
  localparam logic [7:0] CODE_DROPPED = 8'd4;
  localparam logic [7:0] CODE_LOST = 8'd5;

  // Word sources in beat order
  localparam int SOURCE_CUT = 0;
  localparam int SOURCE_LEAD = 1;
  localparam int SOURCE_HEAD = 2;
  localparam int SOURCE_GROUP = 3;
  localparam int SOURCE_END = 7;
  localparam int SOURCE_STATUS = 8;
  localparam int SOURCES = 9;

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

  // Space and pointers
  logic [10:0]  free_count;
  logic [3:1]   room_word;
  logic [17:9]  room_record;
  logic [1:0]   write_bank;
  logic [1:0]   read_bank;

  // Stage 6
  logic         first_beat;
  logic         data_first;
  logic         parsed_first;
  logic         cut_want;
  logic         cut_write;
  logic         cut_lost;
  logic         header_want;
  logic         header_write;
  logic         refused;
  logic         dropped_write;
  logic         status_want;
  logic         status_pair;
  logic         status_lost;
  logic         admitted;
  logic         records_on;
  logic         lead_want;
  logic         lead_write;
  logic         lead_lost;
  logic [3:0]   message_want;
  logic [3:0]   message_write;
  logic [3:0]   message_lost;
  logic [1:0]   rank [4];
  logic [1:0]   room_extra;
  logic [7:0]   message_room;
  logic [2:0]   message_count;
  logic [2:0]   message_lost_count;
  logic [2:0]   beat_lost;
  logic [15:0]  lost_before;
  logic [16:0]  lost_sum;
  logic [15:0]  end_lost_count;
  logic         end_want;
  logic         end_write;
  logic         end_lost;
  logic [7:0]   end_code;
  logic [15:0]  end_length;
  logic [16:0]  drop_sum;
  logic [15:0]  drop_total;
  logic         drop_report_old;

  // Word forming and steering
  logic [511:0] beat_pair;
  logic [439:0] beat_alone;
  logic [255:0] source_word [SOURCES];
  logic         source_write [SOURCES];
  logic [1:0]   source_slot [SOURCES];
  logic [1:0]   before_messages;
  logic [2:0]   written_count;
  logic [3:0]   bank_write;
  logic [255:0] bank_word [4];

  // Space update
  logic [1:0]   pop_count;
  logic [10:0]  free_after_pop;
  logic [7:1]   room_word_after_pop;
  logic [21:9]  room_record_after_pop;
  logic [10:0]  free_next;
  logic [3:1]   room_word_next;
  logic [17:9]  room_record_next;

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

  // Close the open packet with CUT_BY_SOP
  assign cut_want = first_beat && s5_cut && packet_open;
  assign cut_write = cut_want && room_word[1];
  assign cut_lost = cut_want && !cut_write;

  // Admit or refuse a new data packet
  assign header_want = parsed_first && !drop_pending;
  assign header_write = header_want && (cut_want ? room_record[17] : room_record[16]);
  assign refused = parsed_first && !header_write;
  assign dropped_write = refused && (cut_want ? room_word[2] : room_word[1]);

  // Status record at the last beat of a configuration packet
  assign status_want = s5_valid && s5_cfg && s5_eop;
  assign status_pair = status_want && (cut_want ? room_word[3] : room_word[2]);
  assign status_lost = status_want && !status_pair;

  // Message records of an admitted packet
  assign admitted = s5_sop ? header_write : packet_open;
  assign records_on = s5_valid && admitted && record_enable;
  assign lead_want = records_on && !s5_sop && s5_lead_write && lead_pending;
  assign lead_write = lead_want && room_record[9];
  assign lead_lost = lead_want && !lead_write;
  assign message_want = {4{records_on}} & s5_rec_valid;

  // Rank each group among the beat's records
  assign rank[0] = 2'd0;
  assign rank[1] = {1'b0, s5_rec_valid[0]};
  assign rank[2] = {1'b0, s5_rec_valid[0]} + {1'b0, s5_rec_valid[1]};
  assign rank[3] = {1'b0, s5_rec_valid[0]} + {1'b0, s5_rec_valid[1]} + {1'b0, s5_rec_valid[2]};

  // Record n after the words ahead of it needs 9 + ahead + n words free.
  // A word ahead that was not written means less than 9 are free, so the
  // wanted words ahead give the same answer as the written ones.
  assign room_extra = s5_sop ? (cut_want ? 2'd2 : 2'd1) : (lead_want ? 2'd1 : 2'd0);
  assign message_room = room_record[16:9];

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      message_write[group] = message_want[group] && message_room[{1'b0, room_extra} + {1'b0, rank[group]}];
    end
  end

  assign message_lost = message_want & ~message_write;
  assign message_count = {2'b0, message_write[0]} + {2'b0, message_write[1]} + {2'b0, message_write[2]} + {2'b0, message_write[3]};
  assign message_lost_count = {2'b0, message_lost[0]} + {2'b0, message_lost[1]} + {2'b0, message_lost[2]} + {2'b0, message_lost[3]};
  assign beat_lost = message_lost_count + {2'b0, lead_lost};

  // Packet end: parse error, or a clean end after lost records
  assign lost_before = s5_sop ? 16'd0 : packet_lost;
  assign lost_sum = {1'b0, lost_before} + {14'b0, beat_lost};
  assign end_lost_count = lost_sum[16] ? 16'hffff : lost_sum[15:0];
  assign end_want = s5_valid && admitted && s5_end && (s5_end_code != 2'd0 || end_lost_count != 16'd0);
  assign end_write = end_want && room_word[1];
  assign end_lost = end_want && !end_write;
  assign end_code = (s5_end_code == 2'd0) ? CODE_LOST : {6'b0, s5_end_code};
  assign end_length = (s5_end_code == 2'd1) ? s5_end_length : 16'd0;

  // DROPPED report
  assign drop_sum = {1'b0, drop_count} + 17'd1;
  assign drop_total = drop_sum[16] ? 16'hffff : drop_sum[15:0];
  assign drop_report_old = refused && drop_pending;

  // Events
  assign ev_packet = data_first;
  assign ev_dropped = refused;
  assign ev_messages = message_count[1:0] + {1'b0, lead_write};
  assign ev_errors = {1'b0, cut_write} + {1'b0, end_write && s5_end_code != 2'd0};
  assign ev_lost = beat_lost + {2'b0, cut_lost} + {2'b0, end_lost} + {2'b0, status_lost};
  assign status_write = status_pair;

  // Message windows
  assign beat_pair = {s5_data, previous_data};
  assign beat_alone = {184'b0, s5_data};

  // Form the words
  assign source_word[SOURCE_CUT] = {KIND_ERROR, 62'b0, previous_time, previous_seq, 16'b0, 16'b0, packet_lost, 8'b0, CODE_CUT_BY_SOP};
  assign source_word[SOURCE_LEAD] = {KIND_MESSAGE, 3'b0, lead_offset, beat_pair[64*lead_group +: 248]};

  always_comb begin
    if (refused) begin
      source_word[SOURCE_HEAD] = {KIND_ERROR, 62'b0, drop_report_old ? drop_time : s5_time, drop_report_old ? drop_seq : s5_seq, 16'b0, 16'b0, drop_total, 8'b0, CODE_DROPPED};
    end else if (s5_cfg) begin
      source_word[SOURCE_HEAD] = {KIND_HEADER, 62'b0, s5_time, status_seq, 64'b0};
    end else begin
      source_word[SOURCE_HEAD] = {KIND_HEADER, 62'b0, s5_time, s5_seq, 64'b0};
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_group_word
    assign source_word[SOURCE_GROUP+group] = {KIND_MESSAGE, 3'b0, s5_rec_offset[3*group +: 3], beat_alone[64*group +: 248]};
  end

  assign source_word[SOURCE_END] = {KIND_ERROR, 62'b0, s5_time, s5_seq, 16'b0, end_length, end_lost_count, 8'b0, end_code};
  assign source_word[SOURCE_STATUS] = {KIND_STATUS, 110'b0, status_msg};

  // Written words and their slots in the beat
  assign before_messages = s5_sop ? ({1'b0, cut_write} + {1'b0, header_write}) : {1'b0, lead_write};

  assign source_write[SOURCE_CUT] = cut_write;
  assign source_write[SOURCE_LEAD] = lead_write;
  assign source_write[SOURCE_HEAD] = header_write || dropped_write || status_pair;
  assign source_write[SOURCE_END] = end_write;
  assign source_write[SOURCE_STATUS] = status_pair;

  assign source_slot[SOURCE_CUT] = 2'd0;
  assign source_slot[SOURCE_LEAD] = 2'd0;
  assign source_slot[SOURCE_HEAD] = {1'b0, cut_write};
  assign source_slot[SOURCE_END] = before_messages + message_count[1:0];
  assign source_slot[SOURCE_STATUS] = {1'b0, cut_write} + 2'd1;

  for (genvar group = 0; group < 4; group++) begin : g_group_slot
    assign source_write[SOURCE_GROUP+group] = message_write[group];
    assign source_slot[SOURCE_GROUP+group] = before_messages + rank[group];
  end

  always_comb begin
    written_count = 3'd0;
    for (int source = 0; source < SOURCES; source++) begin
      written_count = written_count + {2'b0, source_write[source]};
    end
  end

  // Steer slot j to bank write_bank + j
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank] = 1'b0;
      bank_word[bank] = '0;
      for (int source = 0; source < SOURCES; source++) begin
        if (source_write[source] && (write_bank + source_slot[source] == 2'(bank))) begin
          bank_write[bank] = 1'b1;
          bank_word[bank] = bank_word[bank] | source_word[source];
        end
      end
    end
  end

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
    end
  end

  always_ff @(posedge clk) begin
    if (refused && !drop_pending) begin
      drop_seq <= s5_seq;
      drop_time <= s5_time;
    end
  end

  // Free words: room bit k is set while at least k words are free
  assign pop_count = {1'b0, take_first} + {1'b0, take_second};
  assign free_after_pop = free_count + {9'b0, pop_count};

  always_comb begin
    for (int level = 1; level <= 7; level++) begin
      room_word_after_pop[level] = (free_after_pop >= 11'(level));
    end
    for (int level = 9; level <= 21; level++) begin
      room_record_after_pop[level] = (free_after_pop >= 11'(level));
    end
  end

  always_comb begin
    case (written_count)
      3'd0: free_next = free_after_pop;
      3'd1: free_next = free_after_pop - 11'd1;
      3'd2: free_next = free_after_pop - 11'd2;
      3'd3: free_next = free_after_pop - 11'd3;
      default: free_next = free_after_pop - 11'd4;
    endcase
  end

  always_comb begin
    case (written_count)
      3'd0: room_word_next = room_word_after_pop[3:1];
      3'd1: room_word_next = room_word_after_pop[4:2];
      3'd2: room_word_next = room_word_after_pop[5:3];
      3'd3: room_word_next = room_word_after_pop[6:4];
      default: room_word_next = room_word_after_pop[7:5];
    endcase
  end

  always_comb begin
    case (written_count)
      3'd0: room_record_next = room_record_after_pop[17:9];
      3'd1: room_record_next = room_record_after_pop[18:10];
      3'd2: room_record_next = room_record_after_pop[19:11];
      3'd3: room_record_next = room_record_after_pop[20:12];
      default: room_record_next = room_record_after_pop[21:13];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 11'd1024;
      room_word <= '1;
      room_record <= '1;
      write_bank <= 2'd0;
    end else begin
      free_count <= free_next;
      room_word <= room_word_next;
      room_record <= room_record_next;
      write_bank <= write_bank + written_count[1:0];
    end
  end

  // Banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    mdp_store_bank u_bank (
      .clk         (clk),
      .rst         (rst),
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

  // A beat writes at most four words, three of them messages
  assert property (@(posedge clk) disable iff (rst) written_count <= 3'd4);
  assert property (@(posedge clk) disable iff (rst) message_count + {2'b0, lead_write} <= 3'd3);

endmodule
