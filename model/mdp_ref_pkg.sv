// MoldUDP64 parser reference model

package mdp_ref_pkg;

  // Store and link
  localparam int STORE_WORDS = 1024;
  localparam int HEADER_FREE = 16;
  localparam int MESSAGE_FREE = 9;
  localparam int RECORD_FREE = 1;
  localparam int STATUS_FREE = 2;
  localparam int STORE_ARRIVAL = 7;
  localparam int LATENCY_ONE_DRAIN = 12;
  localparam int LATENCY_BOUND = 13;

  // Up to five pairs sit between the store and the pins, so ten records, and the
  // headers ahead of them, can have left the store before the link takes them.
  localparam int ALIGNER_RECORDS = 10;

  // After this many edges without a take the aligner is full and no word leaves the store.
  localparam int QUIET_EDGES = 12;

  // The store decides at edge 6 of a beat and the model at edge 7, so takes of the last
  // few edges may not have been seen by the store yet.
  localparam int DECISION_SLACK = 4;

  // Registers; the shortest length follows from the starts resolved per beat
`ifdef MDP_STARTS_PER_BEAT
  localparam int STARTS_PER_BEAT = `MDP_STARTS_PER_BEAT;
`else
  localparam int STARTS_PER_BEAT = 2;
`endif
  localparam int SHORTEST_LENGTH = (32 + STARTS_PER_BEAT - 1) / STARTS_PER_BEAT - 2;
  localparam int HEADER_MIN = 16;
  localparam int HEADER_MAX = 64;

  // Record kinds and error codes
  localparam logic [1:0] KIND_MESSAGE = 2'd0;
  localparam logic [1:0] KIND_STATUS = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;
  localparam int CODE_LENGTH = 1;
  localparam int CODE_TRUNCATED = 2;
  localparam int CODE_CUT = 3;
  localparam int CODE_DROPPED = 4;
  localparam int CODE_LOST = 5;
  localparam int CODE_END_OF_SESSION = 6;

  // End-of-session packet: message count 0xFFFF, read from a header of 20 bytes or more
  localparam int COUNT_HEADER = 20;
  localparam logic [15:0] COUNT_END_OF_SESSION = 16'hffff;

  // Ordinal under which the latency of a packet's error record is kept
  localparam int ORDINAL_ERROR = 65535;

  // Words a beat leaves for the store
  localparam int WORD_CUT = 0;
  localparam int WORD_MESSAGE = 1;
  localparam int WORD_HEADER = 2;
  localparam int WORD_ERROR = 3;
  localparam int WORD_END = 4;
  localparam int WORD_STATUS = 5;

  // Items of the expected record stream
  localparam int ITEM_MESSAGE = 0;
  localparam int ITEM_ERROR = 1;
  localparam int ITEM_STATUS = 2;
  localparam int ITEM_DROPPED = 3;
  localparam int ITEM_HEADER = 4;
  localparam int ITEM_PACKET = 5;
  localparam int ITEM_REFUSED = 6;
  localparam int ITEM_CLEAR = 7;

  // Store decisions
  localparam int STATE_REQUIRED = 0;
  localparam int STATE_OPTIONAL = 1;
  localparam int STATE_LOST = 2;

  // Packet fates
  localparam int FATE_PENDING = 0;
  localparam int FATE_ADMITTED = 1;
  localparam int FATE_REFUSED = 2;
  localparam int FATE_IGNORED = 3;
  localparam int FATE_UNKNOWN = 4;

  typedef struct {
    logic [1:0]   kind;
    logic [191:0] msg;
    logic [15:0]  length;
    logic [63:0]  seq;
    logic [63:0]  time_value;
  } record_t;

  // Arrival times that a first beat may carry
  typedef struct {
    bit          zero_ok;
    bit          run_ok;
    logic [63:0] run_lo;
    logic [63:0] run_hi;
  } time_window_t;

  class packet_c;
    int           id;
    logic [63:0]  seq;
    bit           seq_known;
    time_window_t window;
    int           first_edge;
    int           header_length;
    int           min_length;
    int           max_length;
    bit           record_enable;
    byte unsigned bytes[$];
    int           next_start;
    int           messages;
    bit           open;
    int           fate;
    int           lost_definite;
    int           lost_optional;
    int           walk_lost;
    bit           walk_refused;
    bit           time_seen;
    logic [63:0]  time_value;
    bit           damaged;
    bit           rate_phase;
  endclass

  class word_c;
    int           kind;
    packet_c      packet;
    int           code;
    int           failed_length;
    int           ordinal;
    int           length;
    logic [191:0] msg;
    int           header_length;
    int           min_length;
    int           max_length;
    bit           parse_enable;
    bit           record_enable;
    bit           clear;
    time_window_t window;
  endclass

  class beat_c;
    int    at_edge;
    word_c words[$];
  endclass

  class item_c;
    int      kind;
    int      state;
    bit      conditional;
    packet_c packet;
    word_c   word;
    int      at_edge;
    int      index;
    bit      index_known;
    int      beat_words;
    bit      beat_words_known;
    int      stall;
    int      packets;
    packet_c time_packet;
  endclass

  class mdp_ref_model;

    // Registers
    int header_length;
    int min_length;
    int max_length;
    bit parse_enable;
    bit record_enable;

    // Parser
    packet_c current;
    bit      config_open;
    bit      config_clear;
    time_window_t config_window;
    int      packet_ids;
    beat_c   pending[$];

    // Expected record stream, in store order
    item_c   stream[$];

    // Store occupancy, counted until a word's record is taken (headers: until the next
    // record is taken). Words of uncertain admission are counted apart.
    int held_definite;
    int held_optional;
    int report_waiting;
    packet_c report_first;
    int report_blocked_edge;
    bit report_pinned;
    int last_take_edge;
    int taken_words[16];
    int taken_edges[16];
    bit quiet;
    int quiet_floor;
    int quiet_ceiling;
    int loaded_since;
    int decision_low;
    int decision_high;
    int stall_id;

    // Counters and refused-packet group, as the record stream is walked
    int unsigned count_packets;
    int unsigned count_messages;
    int unsigned count_errors;
    int unsigned count_lost;
    int unsigned count_dropped;
    int          group_count;
    packet_c     group_first;
    int          stall_with_loss;

    // Ideal store for the latency classification
    int ideal_length;
    int arrivals[int];
    bit beat_clear[int];
    int last_not_ready_edge;

    // Results
    int  errors;
    int  notes;
    int  error_prints;
    bit  loss_allowed;
    bit  unpredictable;
    bit  rate_phase;
    bit  trace;
    int  worst_latency;
    int  no_backlog_records;
    int  records_taken;
    int  records_lost;
    int  packets_refused;
    int  latency_of[longint];
    packet_c rate_packets[$];
    string   phase_name;

    function new();
      reset_all();
      errors = 0;
      notes = 0;
      error_prints = 0;
      loss_allowed = 0;
      unpredictable = 0;
      rate_phase = 0;
      trace = 0;
      worst_latency = 0;
      no_backlog_records = 0;
      records_taken = 0;
      records_lost = 0;
      packets_refused = 0;
      packet_ids = 0;
      stall_id = 0;
      phase_name = "";
    endfunction

    // Report a failed check
    function void fail(int at_edge, string text);
      errors++;
      if (error_prints < 40) begin
        error_prints++;
        $display("ERROR: edge %0d: %s%s", at_edge, text, phase_name == "" ? "" : {" [", phase_name, "]"});
      end
    endfunction

    function void note(int at_edge, string text);
      notes++;
      if (notes < 20)
        $display("note: edge %0d: %s", at_edge, text);
    endfunction

    // Clear everything that a core reset clears
    function void reset_all();
      header_length = 20;
      min_length = SHORTEST_LENGTH;
      max_length = 65535;
      parse_enable = 1;
      record_enable = 1;
      current = null;
      config_open = 0;
      config_clear = 0;
      pending.delete();
      stream.delete();
      held_definite = 0;
      held_optional = 0;
      report_waiting = 0;
      report_first = null;
      report_blocked_edge = -1000;
      report_pinned = 0;
      last_take_edge = -1000;
      for (int i = 0; i < 16; i++) begin
        taken_words[i] = 0;
        taken_edges[i] = -1;
      end
      quiet = 0;
      quiet_floor = 0;
      quiet_ceiling = 0;
      loaded_since = -1;
      decision_low = 0;
      decision_high = 0;
      count_packets = 0;
      count_messages = 0;
      count_errors = 0;
      count_lost = 0;
      count_dropped = 0;
      group_count = 0;
      group_first = null;
      stall_with_loss = -1;
      ideal_length = 0;
      arrivals.delete();
      beat_clear.delete();
      last_not_ready_edge = -1000;
    endfunction

    // Flush at the edge where the core reset is first applied
    function void core_reset(int at_edge);
      foreach (stream[i])
        if (stream[i].packet != null)
          stream[i].packet.damaged = 1;
      reset_all();
    endfunction

    // ------------------------------------------------------------------
    // Parser
    // ------------------------------------------------------------------

    function word_c new_word(int kind, packet_c packet);
      word_c word = new();
      word.kind = kind;
      word.packet = packet;
      word.code = 0;
      word.failed_length = 0;
      word.ordinal = 0;
      word.length = 0;
      word.msg = '0;
      word.clear = 0;
      return word;
    endfunction

    function void end_packet(beat_c beat, packet_c packet, int code, int failed_length);
      word_c word;
      if (code == 0) begin
        word = new_word(WORD_END, packet);
      end else begin
        word = new_word(WORD_ERROR, packet);
        word.code = code;
        word.failed_length = failed_length;
      end
      beat.words.push_back(word);
      packet.open = 0;
    endfunction

    // Walk the message chain through the bytes that have arrived
    function void parse(beat_c beat, packet_c packet, int beat_start, int beat_end, bit eop);
      while (packet.open) begin
        int start;
        int length;
        int last;
        start = packet.next_start;

        // start beyond this beat
        if (start >= beat_end) begin
          if (eop)
            end_packet(beat, packet, start == beat_end ? 0 : CODE_TRUNCATED, 0);
          break;
        end

        // length prefix cut
        if (start + 1 >= beat_end) begin
          if (eop)
            end_packet(beat, packet, CODE_TRUNCATED, 0);
          break;
        end

        // Wait for the beat that completes the record, even when the length alone shows
        // an error: a message is checked there, so a pl_sop in that beat cuts the packet.
        length = {packet.bytes[start], packet.bytes[start + 1]};
        last = start + ((length + 2 < 24) ? length + 2 : 24) - 1;
        if (last >= beat_end && !eop)
          break;

        // checks at the completing beat
        if (length < packet.min_length || length > packet.max_length) begin
          end_packet(beat, packet, CODE_LENGTH, length);
          break;
        end
        if (eop && start + length + 2 > beat_end) begin
          end_packet(beat, packet, CODE_TRUNCATED, 0);
          break;
        end

        // message record
        if (packet.record_enable) begin
          word_c word = new_word(WORD_MESSAGE, packet);
          word.ordinal = packet.messages;
          word.length = length;
          for (int i = 0; i < 24; i++)
            if (i < length + 2)
              word.msg[8*i +: 8] = packet.bytes[start + i];
          beat.words.push_back(word);
        end
        packet.messages++;
        packet.next_start = start + length + 2;
      end
    endfunction

    // The count is read only from the first beat, and only when the packet holds it
    function bit end_of_session(packet_c packet);
      if (packet.header_length < COUNT_HEADER || packet.bytes.size() < COUNT_HEADER)
        return 0;
      return {packet.bytes[18], packet.bytes[19]} == COUNT_END_OF_SESSION;
    endfunction

    // Take one beat, as the edge took it
    function void beat(int at_edge, bit sop, bit eop, bit cfg, int count, logic [255:0] data,
                       time_window_t window);
      beat_c entry = new();
      entry.at_edge = at_edge;
      if (!eop || count == 0 || count > 32)
        count = 32;

      if (sop) begin
        // close an open packet
        if (current != null && current.open) begin
          word_c word = new_word(WORD_CUT, current);
          word.code = CODE_CUT;
          entry.words.push_back(word);
          current.open = 0;
        end
        current = null;
        config_open = 0;

        if (cfg) begin
          logic [7:0] mask;
          int value;
          mask = data[7:0];

          // drop the fields that do not lie wholly below pl_bytes of an end beat
          if (eop) begin
            if (count < 2)
              mask[0] = 0;
            if (count < 6)
              mask[1] = 0;
            if (count < 7)
              mask[2] = 0;
          end
          if (mask[0]) begin
            value = data[15:8];
            header_length = value < HEADER_MIN ? HEADER_MIN : (value > HEADER_MAX ? HEADER_MAX : value);
          end
          if (mask[1]) begin
            value = {data[23:16], data[31:24]};
            min_length = value < SHORTEST_LENGTH ? SHORTEST_LENGTH : value;
            max_length = {data[39:32], data[47:40]};
          end
          if (mask[2]) begin
            parse_enable = data[48];
            record_enable = data[49];
          end
          config_open = 1;
          config_clear = mask[3];
          config_window = window;
        end else begin
          packet_c packet = new();
          word_c word;
          packet.id = packet_ids++;
          packet.seq = '0;
          packet.seq_known = 0;
          packet.window = window;
          packet.first_edge = at_edge;
          packet.header_length = header_length;
          packet.min_length = min_length;
          packet.max_length = max_length;
          packet.record_enable = record_enable;
          packet.next_start = header_length;
          packet.messages = 0;
          packet.open = parse_enable;
          packet.fate = parse_enable ? FATE_PENDING : FATE_IGNORED;
          packet.lost_definite = 0;
          packet.lost_optional = 0;
          packet.walk_lost = 0;
          packet.walk_refused = 0;
          packet.time_seen = 0;
          packet.damaged = 0;
          packet.rate_phase = rate_phase;
          if (rate_phase)
            rate_packets.push_back(packet);
          word = new_word(WORD_HEADER, packet);
          entry.words.push_back(word);
          current = packet;
        end
      end

      // data bytes
      if (current != null && current.open) begin
        int beat_start = current.bytes.size();
        for (int i = 0; i < count; i++)
          current.bytes.push_back(data[8*i +: 8]);
        // A packet that ends before byte 18 has no sequence number to compare
        if (!current.seq_known && current.bytes.size() >= 18) begin
          for (int i = 10; i < 18; i++)
            current.seq = {current.seq[55:0], current.bytes[i]};
          current.seq_known = 1;
        end
        if (sop && end_of_session(current))
          end_packet(entry, current, CODE_END_OF_SESSION, 0);
        else
          parse(entry, current, beat_start, current.bytes.size(), eop);
      end

      // status record
      if (eop && config_open) begin
        word_c word = new_word(WORD_STATUS, null);
        word.header_length = header_length;
        word.min_length = min_length;
        word.max_length = max_length;
        word.parse_enable = parse_enable;
        word.record_enable = record_enable;
        word.clear = config_clear;
        word.window = config_window;
        entry.words.push_back(word);
        config_open = 0;
      end
      if (eop)
        current = null;

      pending.push_back(entry);
    endfunction

    // ------------------------------------------------------------------
    // Store admission
    //
    // The model counts a word as held from its beat's decision until the link takes its
    // record, and a header word until the record after it is taken. The store itself may
    // let a word go when it moves into the aligner, up to ALIGNER_RECORDS records ahead
    // of the take, and decides at an edge that the specification does not fix within the
    // beat's pipeline. The model therefore keeps a range for the store's occupancy. A
    // decision outside that range is exact. One inside it is accepted either way, and the
    // record stream tells which way it went (the walk below). While the link has taken
    // nothing for QUIET_EDGES edges no word leaves the store, so a loss bounds the
    // occupancy from below and the range closes after the first uncertain decisions.
    // ------------------------------------------------------------------

    function int recent_taken(int at_edge);
      int total = 0;
      for (int i = 0; i < 16; i++)
        if (taken_edges[i] > at_edge - DECISION_SLACK && taken_edges[i] <= at_edge)
          total += taken_words[i];
      return total;
    endfunction

    function void note_taken(int at_edge);
      int slot = at_edge & 15;
      if (taken_edges[slot] != at_edge) begin
        taken_edges[slot] = at_edge;
        taken_words[slot] = 0;
      end
      taken_words[slot]++;
    endfunction

    function bit is_word(item_c item);
      if (item.state == STATE_LOST)
        return 0;
      return item.kind == ITEM_MESSAGE || item.kind == ITEM_ERROR || item.kind == ITEM_STATUS ||
             item.kind == ITEM_DROPPED || item.kind == ITEM_HEADER;
    endfunction

    // Words at the head of the store that may already sit in the aligner
    function int aligner_words();
      int records = 0;
      int words = 0;
      foreach (stream[i]) begin
        if (!is_word(stream[i]))
          continue;
        if (stream[i].kind != ITEM_HEADER) begin
          if (records == ALIGNER_RECORDS)
            break;
          records++;
        end
        words++;
      end
      return words;
    endfunction

    function void occupancy(int at_edge, output int low, output int high);
      int base_low = held_definite - aligner_words();
      if (at_edge - last_take_edge > QUIET_EDGES) begin
        if (!quiet) begin
          quiet = 1;
          stall_id++;
          quiet_floor = -STORE_WORDS;
          quiet_ceiling = held_definite + held_optional + recent_taken(at_edge);
          loaded_since = -1;
        end
        if (loaded_since < 0 && held_definite >= 4 * ALIGNER_RECORDS)
          loaded_since = at_edge;
        low = base_low > quiet_floor ? base_low : quiet_floor;
        high = held_definite + held_optional;
        if (quiet_ceiling < high)
          high = quiet_ceiling;
      end else begin
        quiet = 0;
        low = base_low;
        high = held_definite + held_optional + recent_taken(at_edge);
      end
    endfunction

    function int classify(int at_edge, int needed);
      int limit = STORE_WORDS - needed;
      occupancy(at_edge, decision_low, decision_high);
      if (decision_high <= limit)
        return STATE_REQUIRED;
      if (decision_low > limit)
        return STATE_LOST;
      return STATE_OPTIONAL;
    endfunction

    // Once the aligner has been full for QUIET_EDGES edges of a stall, no word leaves the
    // store, so a written word raises the floor by one and a lost one shows that the
    // occupancy is above the threshold. A message that may have been written can raise
    // the occupancy only up to its own threshold plus one.
    function void commit(int state, int needed, bit conditional, int at_edge);
      int limit = STORE_WORDS - needed;
      bit loaded = loaded_since >= 0 && at_edge - loaded_since >= QUIET_EDGES;
      if (state == STATE_REQUIRED) begin
        if (conditional)
          held_optional++;
        else
          held_definite++;
      end else if (state == STATE_OPTIONAL) begin
        held_optional++;
      end
      if (!quiet || state == STATE_LOST)
        return;
      if (state == STATE_REQUIRED || quiet_ceiling <= limit)
        quiet_ceiling++;
      if (!conditional && loaded)
        quiet_floor = decision_low + 1;
    endfunction

    function item_c new_item(int kind, int state, packet_c packet, word_c word, int at_edge);
      item_c item = new();
      item.kind = kind;
      item.state = state;
      item.conditional = 0;
      item.packet = packet;
      item.word = word;
      item.at_edge = at_edge;
      item.index = 0;
      item.index_known = 1;
      item.beat_words = 0;
      item.beat_words_known = 1;
      item.stall = 0;
      item.packets = 1;
      item.time_packet = packet;
      return item;
    endfunction

    function string state_name(int state);
      return state == STATE_REQUIRED ? "written" : (state == STATE_LOST ? "lost" : "uncertain");
    endfunction

    function void check_loss(int at_edge, int state, string what);
      if (!loss_allowed && state != STATE_REQUIRED)
        fail(at_edge, $sformatf("%s of the beat at at_edge %0d would be %s, but this test keeps the store below its thresholds (held %0d+%0d)",
                             what, at_edge - STORE_ARRIVAL, state_name(state), held_definite, held_optional));
    endfunction

    // Decide the words of every beat that reached the store, after a waiting report
    function void decide(int at_edge);
      beat_c entry = null;
      item_c report = null;
      if (pending.size() > 0 && pending[0].at_edge + STORE_ARRIVAL <= at_edge)
        entry = pending[0];
      if (report_waiting != 0)
        report = place_report(at_edge, entry);
      if (report != null && entry == null) begin
        entry = new();
        entry.at_edge = at_edge - STORE_ARRIVAL;
        decide_beat(entry, at_edge, report);
      end
      while (pending.size() > 0 && pending[0].at_edge + STORE_ARRIVAL <= at_edge) begin
        decide_beat(pending.pop_front(), at_edge, report);
        report = null;
      end
      report_pinned = 0;
    endfunction

    function bit opens_packet(beat_c entry);
      if (entry == null)
        return 0;
      foreach (entry.words[w])
        if (entry.words[w].kind == WORD_HEADER && entry.words[w].packet.fate != FATE_IGNORED)
          return 1;
      return 0;
    endfunction

    function bit writes_words(beat_c entry);
      if (entry == null)
        return 0;
      foreach (entry.words[w]) begin
        packet_c packet = entry.words[w].packet;
        if (entry.words[w].kind == WORD_STATUS)
          return 1;
        if (packet != null && (packet.fate == FATE_ADMITTED || packet.fate == FATE_UNKNOWN))
          return 1;
      end
      return 0;
    endfunction

    // A waiting DROPPED report takes the first free word, unless the beat at the store
    // opens a parsed data packet, which is then refused and carries the report itself.
    // While the model cannot tell whether a word is free, the report is held back until
    // a beat brings words of its own, since no other word can pass it meanwhile.
    function item_c place_report(int at_edge, beat_c entry);
      int state;
      bit certain;
      item_c item;
      if (opens_packet(entry))
        return null;
      state = classify(at_edge, RECORD_FREE);
      if (state == STATE_LOST) begin
        report_blocked_edge = at_edge;
        return null;
      end
      if (state == STATE_OPTIONAL) begin
        if (!writes_words(entry))
          return null;
        note(at_edge, $sformatf("the waiting DROPPED report may or may not take a word ahead of the beat at edge %0d",
                                entry.at_edge));
      end

      // At the first free word after a full store at most two words are free, so the
      // report leaves no room for a status record in the same beat.
      certain = state == STATE_REQUIRED;
      report_pinned = certain && report_waiting == 1 && report_blocked_edge == at_edge - 1;

      // A report that may have left with a refused packet's DROPPED record stays optional
      if (report_waiting == 2)
        state = STATE_OPTIONAL;
      commit(state, RECORD_FREE, 0, at_edge);
      item = new_item(ITEM_DROPPED, state, report_first, null, at_edge - STORE_ARRIVAL);
      report_waiting = certain ? 0 : 2;
      if (certain)
        report_first = null;
      return item;
    endfunction

    function void decide_beat(beat_c entry, int at_edge, item_c report = null);
      item_c items[$];
      int words = 0;
      bit uncertain = 0;

      if (report != null)
        items.push_back(report);
      foreach (entry.words[w]) begin
        word_c word = entry.words[w];
        packet_c packet = word.packet;
        int state;
        item_c item;
        case (word.kind)

          WORD_HEADER: begin
            items.push_back(new_item(ITEM_PACKET, STATE_REQUIRED, packet, word, entry.at_edge));
            if (packet.fate == FATE_IGNORED)
              continue;
            state = classify(at_edge, HEADER_FREE);
            // A waiting report leaves at most two words free, so it refuses the packet too
            if (report_waiting == 1 || state == STATE_LOST) begin
              // refused: report it, or leave the report waiting
              check_loss(at_edge, STATE_LOST, $sformatf("packet %0d", packet.id));
              packet.fate = FATE_REFUSED;
              packet.damaged = 1;
              packets_refused++;
              items.push_back(new_item(ITEM_REFUSED, STATE_REQUIRED, packet, word, entry.at_edge));
              state = classify(at_edge, RECORD_FREE);
              commit(state, RECORD_FREE, 0, at_edge);
              if (state != STATE_LOST) begin
                item = new_item(ITEM_DROPPED, state, packet, word, entry.at_edge);
                items.push_back(item);
              end
              if (state == STATE_LOST)
                report_blocked_edge = at_edge;
              if (state != STATE_REQUIRED && report_first == null)
                report_first = packet;
              if (state == STATE_REQUIRED)
                report_first = null;
              report_waiting = state == STATE_REQUIRED ? 0 : (state == STATE_LOST ? 1 : 2);
            end else if (state == STATE_REQUIRED && report_waiting == 0) begin
              packet.fate = FATE_ADMITTED;
              commit(state, HEADER_FREE, 0, at_edge);
              items.push_back(new_item(ITEM_HEADER, state, packet, word, entry.at_edge));
            end else begin
              // Either fate is possible: the packet's records become optional and the
              // counters are no longer predicted.
              check_loss(at_edge, STATE_OPTIONAL, $sformatf("packet %0d", packet.id));
              if (!unpredictable)
                note(at_edge, $sformatf("admission of packet %0d cannot be predicted, counters are checked no further", packet.id));
              unpredictable = 1;
              packet.fate = FATE_UNKNOWN;
              commit(STATE_OPTIONAL, RECORD_FREE, 0, at_edge);
              items.push_back(new_item(ITEM_DROPPED, STATE_OPTIONAL, packet, word, entry.at_edge));
              commit(STATE_OPTIONAL, HEADER_FREE, 0, at_edge);
              items.push_back(new_item(ITEM_HEADER, STATE_OPTIONAL, packet, word, entry.at_edge));
              if (report_first == null)
                report_first = packet;
              report_waiting = 2;
            end
          end

          WORD_MESSAGE: begin
            if (packet.fate != FATE_ADMITTED && packet.fate != FATE_UNKNOWN)
              continue;
            state = classify(at_edge, MESSAGE_FREE);
            check_loss(at_edge, state, $sformatf("message %0d of packet %0d", word.ordinal, packet.id));
            if (packet.fate == FATE_UNKNOWN && state == STATE_REQUIRED)
              state = STATE_OPTIONAL;
            commit(state, MESSAGE_FREE, 0, at_edge);
            item = new_item(ITEM_MESSAGE, state, packet, word, entry.at_edge);
            if (state == STATE_LOST)
              packet.lost_definite++;
            if (state == STATE_OPTIONAL) begin
              packet.lost_optional++;
              item.stall = quiet ? stall_id : 0;
            end
            items.push_back(item);
          end

          WORD_CUT, WORD_ERROR, WORD_END: begin
            bit conditional;
            if (packet.fate != FATE_ADMITTED && packet.fate != FATE_UNKNOWN)
              continue;
            conditional = 0;
            if (word.kind == WORD_END) begin
              if (packet.lost_definite == 0 && packet.lost_optional == 0 && packet.fate == FATE_ADMITTED)
                continue;
              word.code = CODE_LOST;
              conditional = packet.lost_definite == 0;
            end
            state = classify(at_edge, RECORD_FREE);
            check_loss(at_edge, state, $sformatf("error record of packet %0d", packet.id));
            if (packet.fate == FATE_UNKNOWN && state == STATE_REQUIRED)
              state = STATE_OPTIONAL;
            commit(state, RECORD_FREE, conditional, at_edge);
            item = new_item(ITEM_ERROR, state, packet, word, entry.at_edge);
            item.conditional = conditional;
            items.push_back(item);
          end

          // A status record takes two words, its header and its counters.
          WORD_STATUS: begin
            state = report_pinned ? STATE_LOST : classify(at_edge, STATUS_FREE);
            check_loss(at_edge, state, "status record");
            commit(state, STATUS_FREE, 0, at_edge);
            commit(state, STATUS_FREE, 0, at_edge);
            items.push_back(new_item(ITEM_HEADER, state, null, word, entry.at_edge));
            items.push_back(new_item(ITEM_STATUS, state, null, word, entry.at_edge));
            if (word.clear)
              items.push_back(new_item(ITEM_CLEAR, STATE_REQUIRED, null, word, entry.at_edge));
          end

        endcase
      end

      // place the words of the beat in the ideal store
      foreach (items[i]) begin
        if (!is_word(items[i]))
          continue;
        items[i].index = words;
        items[i].index_known = !uncertain;
        if (items[i].state != STATE_REQUIRED || items[i].conditional)
          uncertain = 1;
        words++;
      end
      foreach (items[i]) begin
        items[i].beat_words = words;
        items[i].beat_words_known = !uncertain;
        stream.push_back(items[i]);
      end
      if (words > 0)
        arrivals[entry.at_edge] = words;
    endfunction

    // ------------------------------------------------------------------
    // Ideal store and link
    //
    // A record meets no backlog when rec_ready is 1 at every edge from its beat to its
    // take and its beat finds the ideal store empty. The ideal store takes a beat's words
    // STORE_ARRIVAL edges after the beat and drains two per edge. A literal reading lets
    // the ideal store drain while the link stalls, which would classify records behind a
    // stall-built backlog as free of backlog. The model therefore withholds every ideal
    // drain at an edge t unless rec_ready was 1 at each edge from t-1 to t+5, the span in
    // which a stall can hold that drain in the aligner. With rec_ready always 1 this is
    // the literal rule.
    // ------------------------------------------------------------------

    function void link_edge(int at_edge, bit ready);
      if (!ready)
        last_not_ready_edge = at_edge;
    endfunction

    // The banks have four ports in all, so an edge that brings w > 2 words drains 4 - w.
    function void ideal_step(int t, bit drain);
      int beat_edge = t - STORE_ARRIVAL;
      int arriving = 0;
      int limit;
      if (arrivals.exists(beat_edge)) begin
        beat_clear[beat_edge] = ideal_length == 0;
        arriving = arrivals[beat_edge];
        ideal_length += arriving;
        arrivals.delete(beat_edge);
      end
      limit = arriving > 2 ? 4 - arriving : 2;
      if (drain)
        ideal_length -= ideal_length >= limit ? limit : ideal_length;
    endfunction

    // ------------------------------------------------------------------
    // Record stream walk
    // ------------------------------------------------------------------

    function bit observable(item_c item);
      return item.kind == ITEM_MESSAGE || item.kind == ITEM_ERROR || item.kind == ITEM_STATUS ||
             item.kind == ITEM_DROPPED;
    endfunction

    function void release_word(item_c item, int at_edge);
      if (!is_word(item))
        return;
      if (item.state == STATE_REQUIRED && !item.conditional)
        held_definite--;
      else
        held_optional--;
    endfunction

    function int saturate(int value);
      return value > 65535 ? 65535 : value;
    endfunction

    function record_t expected(item_c item);
      record_t want;
      want.kind = KIND_ERROR;
      want.msg = '0;
      want.length = '0;
      want.seq = '0;
      want.time_value = '0;
      case (item.kind)
        ITEM_MESSAGE: begin
          want.kind = KIND_MESSAGE;
          want.msg = item.word.msg;
          want.length = item.word.length;
          want.seq = item.packet.seq;
        end
        ITEM_ERROR: begin
          want.msg[7:0] = item.word.code;
          want.msg[31:16] = saturate(item.packet.walk_lost);
          if (item.word.code == CODE_LENGTH)
            want.msg[47:32] = item.word.failed_length;
          want.seq = item.packet.seq;
        end
        ITEM_DROPPED: begin
          want.msg[7:0] = CODE_DROPPED;
          if (item.word != null && item.packet.fate == FATE_UNKNOWN) begin
            want.msg[31:16] = saturate(group_count + 1);
            want.seq = group_first != null ? group_first.seq : item.packet.seq;
            item.time_packet = group_first != null ? group_first : item.packet;
          end else begin
            want.msg[31:16] = saturate(group_count);
            want.seq = group_first != null ? group_first.seq : '0;
            item.time_packet = group_first;
          end
        end
        ITEM_STATUS: begin
          want.kind = KIND_STATUS;
          want.msg[31:0] = count_errors;
          want.msg[63:32] = count_lost;
          want.msg[95:64] = count_dropped;
          want.msg[102:96] = item.word.header_length;
          want.msg[103] = item.word.parse_enable;
          want.msg[104] = item.word.record_enable;
          want.msg[127:112] = item.word.min_length;
          want.msg[143:128] = item.word.max_length;
          want.seq = {count_messages, count_packets};
        end
      endcase
      return want;
    endfunction

    function bit seq_matters(item_c item);
      if (item.kind == ITEM_STATUS)
        return 1;
      if (item.time_packet == null)
        return 0;
      return item.time_packet.seq_known;
    endfunction

    // Once admission is unpredictable only the fields that do not depend on it are compared
    function bit same_record(item_c item, record_t want, record_t got);
      if (want.kind != got.kind || want.length != got.length)
        return 0;
      if (unpredictable && item.kind == ITEM_STATUS)
        return got.seq[31:0] == want.seq[31:0] && got.msg[191:96] == want.msg[191:96];
      if (unpredictable && item.kind == ITEM_DROPPED)
        return got.msg[7:0] == CODE_DROPPED && got.msg[15:8] == 0 && got.msg[191:32] == '0;
      if (seq_matters(item) && want.seq != got.seq)
        return 0;
      if (unpredictable && item.kind == ITEM_ERROR)
        return got.msg[15:0] == want.msg[15:0] && got.msg[191:32] == want.msg[191:32];
      return want.msg == got.msg;
    endfunction

    // Expected records leave the time out, which is checked against a window
    function string show(record_t r, bit with_time = 1);
      if (!with_time)
        return $sformatf("kind %0d length %0d seq %0h msg %0h", r.kind, r.length, r.seq, r.msg);
      return $sformatf("kind %0d length %0d seq %0h time %0h msg %0h", r.kind, r.length, r.seq, r.time_value, r.msg);
    endfunction

    function string describe(item_c item);
      string text;
      case (item.kind)
        ITEM_MESSAGE: text = $sformatf("message %0d of packet %0d (seq %0h)", item.word.ordinal, item.packet.id, item.packet.seq);
        ITEM_ERROR: text = $sformatf("error code %0d of packet %0d (seq %0h)", item.word.code, item.packet.id, item.packet.seq);
        ITEM_DROPPED: text = item.word == null ? $sformatf("waiting DROPPED report from packet %0d", item.packet.id) :
                                                $sformatf("DROPPED record at packet %0d", item.packet.id);
        ITEM_STATUS: text = "status record";
        default: text = "phantom";
      endcase
      return $sformatf("%s from the beat at edge %0d", text, item.at_edge);
    endfunction

    function void lose(item_c item, int at_edge);
      release_word(item, at_edge);
      case (item.kind)
        ITEM_MESSAGE: begin
          count_lost++;
          records_lost++;
          item.packet.walk_lost++;
          item.packet.damaged = 1;
          if (item.stall != 0)
            stall_with_loss = item.stall;
        end
        ITEM_ERROR, ITEM_STATUS: begin
          count_lost++;
          records_lost++;
          if (item.packet != null)
            item.packet.damaged = 1;
        end
        default: ;
      endcase
    endfunction

    function void admit(item_c item, int at_edge);
      release_word(item, at_edge);
      case (item.kind)
        ITEM_MESSAGE: begin
          count_messages++;
          if (item.stall != 0 && item.stall == stall_with_loss)
            fail(at_edge, $sformatf("%s was written after an earlier message of the same stall was lost", describe(item)));
        end
        ITEM_ERROR:
          if (item.word.code <= CODE_CUT)
            count_errors++;
        ITEM_DROPPED: begin
          if (item.word != null && item.packet.fate == FATE_UNKNOWN)
            item.packet.walk_refused = 1;
          group_count = 0;
          group_first = null;
        end
        default: ;
      endcase
    endfunction

    // Pass an item that gives no record; return 0 at an observable one
    function bit pass(item_c item, int at_edge);
      case (item.kind)
        ITEM_PACKET: begin
          count_packets += item.packets;
          return 1;
        end
        ITEM_REFUSED: begin
          count_dropped += item.packets;
          if (group_count == 0)
            group_first = item.packet;
          group_count += item.packets;
          return 1;
        end
        ITEM_CLEAR: begin
          count_packets = 0;
          count_messages = 0;
          count_errors = 0;
          count_lost = 0;
          count_dropped = 0;
          return 1;
        end
        ITEM_HEADER: begin
          if (item.packet != null && item.packet.fate == FATE_UNKNOWN && item.packet.walk_refused) begin
            release_word(item, at_edge);
            return 1;
          end
          release_word(item, at_edge);
          note_taken(at_edge);
          return 1;
        end
        default: ;
      endcase

      // records of a packet that turned out refused
      if (item.packet != null && item.packet.walk_refused && item.kind != ITEM_DROPPED) begin
        release_word(item, at_edge);
        return 1;
      end

      // a LOST record that has nothing to report
      if (item.conditional && item.packet.walk_lost == 0) begin
        release_word(item, at_edge);
        return 1;
      end

      if (item.state == STATE_LOST) begin
        lose(item, at_edge);
        return 1;
      end
      return 0;
    endfunction

    function void check_time(item_c item, record_t got, int at_edge);
      time_window_t window;
      packet_c packet = item.time_packet;
      bit ok;
      if (unpredictable && item.kind == ITEM_DROPPED)
        return;
      if (item.kind == ITEM_STATUS)
        window = item.word.window;
      else if (packet != null)
        window = packet.window;
      else
        return;
      ok = (window.zero_ok && got.time_value == 0) ||
           (window.run_ok && got.time_value >= window.run_lo && got.time_value <= window.run_hi);
      if (!ok)
        fail(at_edge, $sformatf("%s: time %0h outside its arrival window (%0h..%0h%s)", describe(item),
                             got.time_value, window.run_lo, window.run_hi, window.zero_ok ? " or 0" : ""));
      if (packet != null && item.kind != ITEM_STATUS) begin
        if (packet.time_seen && packet.time_value != got.time_value)
          fail(at_edge, $sformatf("%s: time %0h differs from %0h in an earlier record of the packet",
                               describe(item), got.time_value, packet.time_value));
        packet.time_seen = 1;
        packet.time_value = got.time_value;
      end
    endfunction

    function void check_latency(item_c item, int at_edge);
      int latency = at_edge - item.at_edge;
      bit free;
      if (latency < LATENCY_ONE_DRAIN) begin
        fail(at_edge, $sformatf("%s taken after %0d cycles, sooner than the pipeline allows", describe(item), latency));
        return;
      end
      free = beat_clear.exists(item.at_edge) && beat_clear[item.at_edge] && last_not_ready_edge < item.at_edge;
      if (trace)
        $display("take %0d: %s, latency %0d%s", at_edge, describe(item), latency, free ? ", no backlog" : "");
      if (item.kind == ITEM_MESSAGE && item.packet.seq_known)
        latency_of[{item.packet.seq[47:0], item.word.ordinal[15:0]}] = latency;
      if (item.kind == ITEM_ERROR && item.packet.seq_known)
        latency_of[{item.packet.seq[47:0], 16'(ORDINAL_ERROR)}] = latency;
      if (!free)
        return;

      // A beat of one or two words drains in one cycle; its third and fourth words drain
      // in the second. The first two words of a longer beat may take either.
      no_backlog_records++;
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > LATENCY_BOUND)
        fail(at_edge, $sformatf("%s met no backlog but took %0d cycles", describe(item), latency));
      else if (item.beat_words_known && item.beat_words <= 2 && latency != LATENCY_ONE_DRAIN)
        fail(at_edge, $sformatf("%s: its beat's %0d words take one drain cycle, latency %0d instead of %0d",
                             describe(item), item.beat_words, latency, LATENCY_ONE_DRAIN));
      else if (item.index_known && item.index >= 2 && latency != LATENCY_BOUND)
        fail(at_edge, $sformatf("%s: word %0d of its beat drains in the second cycle, latency %0d instead of %0d",
                             describe(item), item.index, latency, LATENCY_BOUND));
    endfunction

    function bit identity(item_c item, record_t got);
      if (item.kind != ITEM_MESSAGE)
        return 0;
      return got.kind == KIND_MESSAGE && got.msg == item.word.msg && got.length == item.word.length &&
             (!item.packet.seq_known || got.seq == item.packet.seq);
    endfunction

    // Compare one record that the link took; lane 0 first
    function void take(int at_edge, int lane, record_t got);
      last_take_edge = at_edge;
      quiet = 0;
      note_taken(at_edge);
      records_taken++;
      forever begin
        item_c item;
        record_t want;
        if (stream.size() == 0) begin
          fail(at_edge, $sformatf("unexpected record in lane %0d: %s", lane, show(got)));
          return;
        end
        item = stream[0];
        if (pass(item, at_edge)) begin
          void'(stream.pop_front());
          continue;
        end
        want = expected(item);
        if (same_record(item, want, got)) begin
          void'(stream.pop_front());
          admit(item, at_edge);
          check_time(item, got, at_edge);
          check_latency(item, at_edge);
          if (trace)
            $display("    time %0h", got.time_value);
          return;
        end
        if (item.state == STATE_OPTIONAL) begin
          void'(stream.pop_front());
          lose(item, at_edge);
          continue;
        end

        // a written record does not match: find the record further on to tell a missing
        // record from a wrong one
        begin
          int found = -1;
          for (int i = 1; i < stream.size() && i < 64; i++)
            if (identity(stream[i], got)) begin
              found = i;
              break;
            end
          if (found > 0) begin
            for (int i = 0; i < found; i++) begin
              item_c skipped = stream.pop_front();
              if (observable(skipped) && skipped.state == STATE_REQUIRED &&
                  !(skipped.conditional && skipped.packet.walk_lost == 0)) begin
                fail(at_edge, $sformatf("missing record: %s, expected %s", describe(skipped), show(expected(skipped), 0)));
                if (skipped.packet != null)
                  skipped.packet.damaged = 1;
                admit(skipped, at_edge);
              end else if (!pass(skipped, at_edge)) begin
                lose(skipped, at_edge);
              end
            end
            continue;
          end
          fail(at_edge, $sformatf("lane %0d: %s\n    expected %s\n    got      %s", lane, describe(item), show(want, 0), show(got)));
          if (item.packet != null)
            item.packet.damaged = 1;
          void'(stream.pop_front());
          admit(item, at_edge);
          return;
        end
      end
    endfunction

    // Packets refused past the model while a report waits join the report's group
    function void refused_outside(int at_edge, int count);
      item_c item;
      if (report_waiting != 1) begin
        fail(at_edge, "no DROPPED report waits for the packets that went past the model");
        return;
      end
      item = new_item(ITEM_PACKET, STATE_REQUIRED, report_first, null, at_edge);
      item.packets = count;
      stream.push_back(item);
      item = new_item(ITEM_REFUSED, STATE_REQUIRED, report_first, null, at_edge);
      item.packets = count;
      stream.push_back(item);
      packets_refused += count;
    endfunction

    // Records still owed once the link has drained
    function int owed();
      int total = 0;
      foreach (stream[i])
        if (observable(stream[i]) && stream[i].state == STATE_REQUIRED && !stream[i].conditional &&
            !(stream[i].packet != null && stream[i].packet.walk_refused))
          total++;
      return total;
    endfunction

    function void settle(int at_edge);
      while (stream.size() > 0) begin
        item_c item = stream.pop_front();
        if (pass(item, at_edge))
          continue;
        if (item.state == STATE_REQUIRED) begin
          fail(at_edge, $sformatf("missing record: %s, expected %s", describe(item), show(expected(item), 0)));
          if (item.packet != null)
            item.packet.damaged = 1;
          admit(item, at_edge);
        end else begin
          lose(item, at_edge);
        end
      end
    endfunction

    function bit busy();
      return pending.size() > 0;
    endfunction

    function int latency(longint unsigned seq, int ordinal);
      longint key = {seq[47:0], ordinal[15:0]};
      return latency_of.exists(key) ? latency_of[key] : -1;
    endfunction

  endclass

endpackage
