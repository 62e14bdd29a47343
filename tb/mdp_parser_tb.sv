// MoldUDP64 parser testbench

`timescale 1ns/1ps

package mdp_stimulus_pkg;
  import mdp_ref_pkg::*;

  // Shortest message, length prefix included
  localparam int SHORTEST_SIZE = SHORTEST_LENGTH + 2;

  // Link behaviour
  localparam int READY_ON = 0;
  localparam int READY_OFF = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_DROP = 4;

  // Driver jobs
  localparam int JOB_PACKET = 0;
  localparam int JOB_BEAT = 1;
  localparam int JOB_IDLE = 2;
  localparam int JOB_PHASE = 3;
  localparam int JOB_READY = 4;
  localparam int JOB_PACING = 5;
  localparam int JOB_RATE = 6;
  localparam int JOB_DRAIN = 7;
  localparam int JOB_CORE_RESET = 8;
  localparam int JOB_TOD_RESET = 9;
  localparam int JOB_ALIGN = 10;
  localparam int JOB_STALL = 11;
  localparam int JOB_START = 12;
  localparam int JOB_LOSS = 13;
  localparam int JOB_LATENCY = 14;
  localparam int JOB_DRAIN_RATE = 15;
  localparam int JOB_REFUSE = 16;
  localparam int JOB_COUNT_REFUSED = 17;
  localparam int JOB_PRESET = 18;

  // How a start at a given offset is reached from a beat boundary
  localparam int CARRY_WHOLE = 0;
  localparam int CARRY_SPAN = 1;
  localparam int CARRY_FAR = 2;
  localparam int CARRY_LEAD = 3;

  // When a core reset starts
  localparam int RESET_NOW = 0;
  localparam int RESET_ON_VALID = 1;
  localparam int RESET_ON_TAKE = 2;

  class job_c;
    int              kind;
    byte unsigned    data[$];
    bit              cfg;
    bit              flag;
    int              count;
    int              param;
    int              gap_percent;
    int              gap_max;
    int              late_beat;
    int              late_gap;
    int              mark;
    real             offset;
    logic [255:0]    beat;
    longint unsigned seq;
    string           text;
  endclass

  // Test programs. They only queue jobs for the driver in the testbench module, which
  // keeps every task with timing at a single call site.
  class mdp_stimulus;
    longint unsigned state = 64'h9e37_79b9_7f4a_7c15;
    byte unsigned    pkt[$];
    job_c            jobs[$];

    // Registers as the bench last wrote them
    int cfg_header = 20;
    int cfg_min = SHORTEST_LENGTH;
    int cfg_max = 65535;
    bit cfg_parse = 1;
    bit cfg_record = 1;

    function int unsigned random32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    function int pick(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (random32() % 100) < percent;
    endfunction

    function logic [255:0] random256();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = random32();
      return value;
    endfunction

    // ------------------------------------------------------------------
    // Jobs
    // ------------------------------------------------------------------

    function job_c new_job(int kind);
      job_c job = new();
      job.kind = kind;
      job.cfg = 0;
      job.flag = 0;
      job.count = 0;
      job.param = 0;
      job.gap_percent = 0;
      job.gap_max = 0;
      job.late_beat = -1;
      job.late_gap = 0;
      job.mark = -1;
      job.offset = 0.0;
      job.beat = '0;
      job.seq = 0;
      job.text = "";
      jobs.push_back(job);
      return job;
    endfunction

    // Send pkt as one packet; gaps go between its beats
    function void send_packet(bit cfg = 0, int gap_percent = 0, int gap_max = 0, bit with_eop = 1,
                              int late_beat = -1, int late_gap = 0, int mark = -1);
      job_c job = new_job(JOB_PACKET);
      job.data = pkt;
      job.cfg = cfg;
      job.flag = with_eop;
      job.gap_percent = gap_percent;
      job.gap_max = gap_max;
      job.late_beat = late_beat;
      job.late_gap = late_gap;
      job.mark = mark;
    endfunction

    function void send_beat(bit sop, bit eop, bit cfg, int count, logic [255:0] data);
      job_c job = new_job(JOB_BEAT);
      job.param = {sop, eop};
      job.cfg = cfg;
      job.count = count;
      job.beat = data;
    endfunction

    function void idle(int cycles);
      job_c job = new_job(JOB_IDLE);
      job.count = cycles;
    endfunction

    function void phase(string name);
      job_c job = new_job(JOB_PHASE);
      job.text = name;
    endfunction

    function void set_ready(int mode, int param = 0);
      job_c job = new_job(JOB_READY);
      job.count = mode;
      job.param = param;
    endfunction

    // Wire rate of 200GbE
    function void set_pacing(bit enable);
      job_c job = new_job(JOB_PACING);
      job.flag = enable;
    endfunction

    function void set_rate_phase(bit enable);
      job_c job = new_job(JOB_RATE);
      job.flag = enable;
    endfunction

    function void drain(int limit = 6000);
      job_c job = new_job(JOB_DRAIN);
      job.count = limit;
    endfunction

    function void allow_loss();
      void'(new_job(JOB_LOSS));
    endfunction

    // Hold rec_ready low for cycles edges, starting after delay edges, while traffic goes on
    function void stall_later(int delay, int cycles);
      job_c job = new_job(JOB_STALL);
      job.param = delay;
      job.count = cycles;
    endfunction

    function void mirror_reset();
      cfg_header = 20;
      cfg_min = SHORTEST_LENGTH;
      cfg_max = 65535;
      cfg_parse = 1;
      cfg_record = 1;
    endfunction

    // Hold core_rst_n low for exactly cycles sampled edges
    function void core_reset(int cycles, bit scramble, int condition = RESET_NOW);
      job_c job = new_job(JOB_CORE_RESET);
      job.count = cycles;
      job.flag = scramble;
      job.param = condition;
      mirror_reset();
    endfunction

    // Hold tod_rst_n low for exactly periods tod_clk edges, offset after the edge that
    // follows delay more edges (now for a negative delay); traffic goes on meanwhile
    function void tod_reset(int delay, real offset, int periods = 4);
      job_c job = new_job(JOB_TOD_RESET);
      job.param = delay;
      job.offset = offset;
      job.count = periods;
    endfunction

    // Wait for tod_edges tod_clk edges, then offset, then the next core_clk edge
    function void align(int tod_edges, real offset);
      job_c job = new_job(JOB_ALIGN);
      job.count = tod_edges;
      job.offset = offset;
    endfunction

    // Both resets from a random input state; minimum lengths when exact is set. The time
    // count starts at a random value unless time_start is given.
    function void start_up(bit exact, longint unsigned time_start = 0);
      job_c job = new_job(JOB_START);
      job.flag = exact;
      job.seq = time_start;
      mirror_reset();
    endfunction

    // Latency of one message record, checked and printed once the link has drained
    function void check_latency(string name, longint unsigned seq, int ordinal, int limit);
      job_c job = new_job(JOB_LATENCY);
      job.text = name;
      job.seq = seq;
      job.count = ordinal;
      job.param = limit;
    endfunction

    // Resume the link after a stall and time the backlog (words in the store, records
    // among them) as it leaves
    function void check_drain_rate(int words, int records);
      job_c job = new_job(JOB_DRAIN_RATE);
      job.param = words;
      job.count = records;
    endfunction

    // Drive count one-beat data packets back to back without telling the model;
    // count_refused then gives them to the model while their report still waits
    function void refuse_bulk(int count, longint unsigned seq);
      job_c job = new_job(JOB_REFUSE);
      job.count = count;
      start_packet(seq, 20);
      add_message(12);
      job.beat = pkt_beat(0);
    endfunction

    function void count_refused(int count);
      job_c job = new_job(JOB_COUNT_REFUSED);
      job.count = count;
    endfunction

    // White-box step: set the dropped counter of the RTL and of the model
    function void preset_dropped(int unsigned value);
      job_c job = new_job(JOB_PRESET);
      job.seq = value;
    endfunction

    // ------------------------------------------------------------------
    // Packet building
    // ------------------------------------------------------------------

    // Beat k of pkt, garbage past its end
    function logic [255:0] pkt_beat(int k);
      logic [255:0] data = random256();
      for (int j = 0; j < 32; j++)
        if (32 * k + j < pkt.size())
          data[8*j +: 8] = pkt[32*k + j];
      return data;
    endfunction

    function void start_packet(longint unsigned seq, int header);
      pkt.delete();
      for (int i = 0; i < header; i++)
        pkt.push_back(8'(random32()));
      for (int i = 0; i < 8; i++)
        if (10 + i < header)
          pkt[10 + i] = 8'(seq >> (56 - 8 * i));
    endfunction

    function void add_prefix(int length);
      pkt.push_back(8'(length >> 8));
      pkt.push_back(8'(length));
    endfunction

    function void add_bytes(int count);
      for (int i = 0; i < count; i++)
        pkt.push_back(8'(random32()));
    endfunction

    // A message of size bytes, length prefix included
    function void add_message(int size);
      add_prefix(size - 2);
      add_bytes(size - 2);
    endfunction

    // Pad to whole beats, for packets that end without pl_eop
    function void pad_beat();
      while (pkt.size() % 32 != 0)
        pkt.push_back(8'(random32()));
    endfunction

    function int mixed_size();
      int roll = pick(0, 99);
      if (roll < 8)
        return SHORTEST_SIZE;
      if (roll < 88)
        return pick(20, 60);
      return pick(61, 400);
    endfunction

    // Shortest messages filling exactly count bytes; the last one takes what is left
    function void fill_shortest(int count);
      repeat (count / SHORTEST_SIZE - 1)
        add_message(SHORTEST_SIZE);
      add_message(SHORTEST_SIZE + count % SHORTEST_SIZE);
    endfunction

    // Messages of the usual mix, filling exactly count bytes
    function void fill_messages(int count);
      while (count > 0) begin
        int size = mixed_size();
        if (size > count || count - size < SHORTEST_SIZE)
          size = count;
        add_message(size);
        count -= size;
      end
    endfunction

    // A message behind a 20-byte header that puts the next start at offset of the next beat
    function void reach_offset(longint unsigned seq, int offset);
      start_packet(seq, 20);
      add_message(offset >= 4 ? offset + 12 : offset + 44);
    endfunction

    // A message of length at offset of a beat, in a packet that ends end_at bytes after
    // the start of that beat
    function void offset_end(longint unsigned seq, int offset, int length, int end_at);
      int beat_start;
      reach_offset(seq, offset);
      beat_start = pkt.size() - offset;
      add_prefix(length);
      add_bytes(length);
      while (pkt.size() > beat_start + end_at)
        void'(pkt.pop_back());
      send_packet();
    endfunction

    function void send_config(int mask, int header, int min_length, int max_length, int enables, int beats = 1,
                             int end_bytes = 32);
      pkt.delete();
      pkt.push_back(8'(mask));
      pkt.push_back(8'(header));
      pkt.push_back(8'(min_length >> 8));
      pkt.push_back(8'(min_length));
      pkt.push_back(8'(max_length >> 8));
      pkt.push_back(8'(max_length));
      pkt.push_back(8'(enables));
      add_bytes(32 * (beats - 1) + end_bytes - 7);
      send_packet(1);
      mirror_config(mask, header, min_length, max_length, enables);
    endfunction

    // One-beat configuration packet of count bytes. Field bytes from count on hold other
    // values, and a field that does not lie wholly below count is not written.
    function void send_config_cut(int count, int mask, int header, int min_length, int max_length, int enables);
      logic [7:0] beyond[7] = '{8'h00, 8'hc8, 8'hd9, 8'h30, 8'h00, 8'h00, 8'h00};
      logic [255:0] data = random256();
      int kept = mask & 8;
      data[7:0] = 8'(mask);
      data[15:8] = 8'(header);
      data[23:16] = 8'(min_length >> 8);
      data[31:24] = 8'(min_length);
      data[39:32] = 8'(max_length >> 8);
      data[47:40] = 8'(max_length);
      data[55:48] = 8'(enables);
      for (int j = count; j < 7; j++)
        data[8*j +: 8] = beyond[j];
      if (count >= 2)
        kept |= mask & 1;
      if (count >= 6)
        kept |= mask & 2;
      if (count >= 7)
        kept |= mask & 4;
      idle(8);
      send_beat(1, 1, 1, count, data);
      mirror_config(kept, header, min_length, max_length, enables);
    endfunction

    function void mirror_config(int mask, int header, int min_length, int max_length, int enables);
      if (mask[0])
        cfg_header = header < 16 ? 16 : (header > 64 ? 64 : header);
      if (mask[1]) begin
        cfg_min = min_length < SHORTEST_LENGTH ? SHORTEST_LENGTH : min_length;
        cfg_max = max_length;
      end
      if (mask[2]) begin
        cfg_parse = enables[0];
        cfg_record = enables[1];
      end
    endfunction

    function void status();
      send_config(0, 0, 0, 0, 0);
    endfunction

    // Drain, check every counter with a status record, drain again
    function void finish();
      phase("final status");
      drain();
      status();
      drain();
    endfunction

    // Sustained workload
    // ------------------------------------------------------------------

    function void run_workload();
      start_up(0);

      phase("workload: full rate, back-to-back 1,472-byte packets");
      set_rate_phase(1);
      for (int p = 0; p < 48; p++) begin
        start_packet(64'h0000_1000_0000_0000 + p, 20);
        fill_messages(1452);
        send_packet(0, 0, 0, 1, -1, 0, 0);
      end
      set_rate_phase(0);

      phase("workload: 200GbE pacing");
      set_pacing(1);
      for (int p = 0; p < 40; p++) begin
        start_packet(64'h0000_2000_0000_0000 + p, 20);
        fill_messages(pick(2, 14) * 100 + 52);
        send_packet(0, p % 4 == 3 ? 10 : 0, 2);
      end
      set_pacing(0);

      finish();
    endfunction

    // ------------------------------------------------------------------
    // Short-message trains
    // ------------------------------------------------------------------

    function void run_trains();
      start_up(0);

      phase("trains: shortest messages back to back at full rate");
      for (int p = 0; p < 3; p++) begin
        start_packet(64'h0000_3000_0000_0000 + p, 20);
        repeat (132) add_message(SHORTEST_SIZE);
        send_packet();
      end
      idle(150);

      phase("trains: shortest messages at 200GbE pacing");
      set_pacing(1);
      for (int p = 0; p < 8; p++) begin
        start_packet(64'h0000_3100_0000_0000 + p, 20);
        repeat (132) add_message(SHORTEST_SIZE);
        send_packet();
      end
      set_pacing(0);
      idle(100);

      phase("trains: bursts of short messages inside longer ones");
      for (int p = 0; p < 20; p++) begin
        start_packet(64'h0000_3200_0000_0000 + p, 20);
        repeat (pick(1, 3)) begin
          repeat (pick(10, 60)) add_message(SHORTEST_SIZE);
          add_message(pick(20, 200));
        end
        send_packet(0, 20, 3);
        idle(pick(0, 20));
      end

      phase("trains: shortest messages behind headers of 16 and 64 bytes");
      send_config(1, 16, 0, 0, 0);
      for (int p = 0; p < 3; p++) begin
        start_packet(64'h0000_3300_0000_0000 + p, 16);
        repeat (100) add_message(SHORTEST_SIZE);
        send_packet();
      end
      send_config(1, 64, 0, 0, 0);
      for (int p = 0; p < 3; p++) begin
        start_packet(64'h0000_3400_0000_0000 + p, 64);
        repeat (100) add_message(SHORTEST_SIZE);
        send_packet();
      end
      send_config(1, 20, 0, 0, 0);

      // Three words a beat (the cut, the header and the record) take three of the four
      // bank ports, so the head buffers run dry while a backlog builds in the SRAMs. The
      // one-beat packets after it bring two words a beat with gaps of up to two cycles.
      phase("trains: one-beat packets cut by the next pl_sop, then one-beat packets with gaps");
      send_config(1, 16, 0, 0, 0);
      for (int round = 0; round < 6; round++) begin
        int cut_packets = pick(30, 120);
        for (int p = 0; p < cut_packets; p++) begin
          start_packet(64'h0000_3600_0000_0000 + (round << 16) + p, 16);
          add_message(SHORTEST_SIZE);
          send_packet(0, 0, 0, 0);
        end
        for (int p = 0; p < 100; p++) begin
          start_packet(64'h0000_3600_0000_8000 + (round << 16) + p, 16);
          add_message(SHORTEST_SIZE);
          send_packet();
          idle(pick(0, 2));
        end
        idle(pick(0, 40));
      end
      send_config(1, 20, 0, 0, 0);

      phase("trains: short messages with random stalls");
      set_ready(READY_RANDOM, 75);
      for (int p = 0; p < 6; p++) begin
        start_packet(64'h0000_3500_0000_0000 + p, 20);
        repeat (80) add_message(pick(SHORTEST_SIZE, SHORTEST_SIZE + 3));
        send_packet();
        idle(pick(20, 60));
      end
      set_ready(READY_ON);

      finish();
    endfunction

    // ------------------------------------------------------------------
    // Long messages and header lengths
    // ------------------------------------------------------------------

    function void run_long();
      int headers[9] = '{16, 17, 18, 31, 32, 33, 47, 63, 64};
      start_up(0);

      phase("long: header lengths 16 to 64");
      foreach (headers[h]) begin
        send_config(1, headers[h], 0, 0, 0);
        start_packet(64'h0000_4000_0000_0000 + h, headers[h]);
        add_message(SHORTEST_SIZE);
        add_message(24);
        add_message(25);
        add_message(26);
        add_message(23);
        add_message(300);
        add_message(12);
        add_message(1000);
        add_message(SHORTEST_SIZE);
        send_packet(0, 10, 2);
        idle(5);
      end

      phase("long: lengths near the record size");
      send_config(1, 20, 0, 0, 0);
      for (int size = SHORTEST_SIZE; size <= 40; size++) begin
        start_packet(64'h0000_4100_0000_0000 + size, 20);
        repeat (pick(20, 40)) add_message(size);
        send_packet();
      end

      phase("long: every start offset with lengths 14 to 63, then a shortest message");
      for (int offset = 0; offset < 32; offset++) begin
        for (int length = SHORTEST_LENGTH; length < 64; length++) begin
          reach_offset(64'h0000_4500_0000_0000 + (offset << 16) + length, offset);
          add_message(length + 2);
          add_message(SHORTEST_SIZE);
          add_message(pick(SHORTEST_SIZE, 40));
          send_packet();
        end
      end

      phase("long: messages of 65,535 and 65,534 bytes");
      start_packet(64'h0000_4200_0000_0000, 20);
      add_prefix(65535);
      add_bytes(65535);
      add_message(SHORTEST_SIZE);
      send_packet();
      start_packet(64'h0000_4200_0000_0001, 33);
      add_message(30);
      add_prefix(65534);
      add_bytes(65534);
      send_packet(0, 5, 2);

      phase("long: 40,000 bytes behind a 64-byte header, at 200GbE pacing");
      send_config(1, 64, 0, 0, 0);
      set_pacing(1);
      start_packet(64'h0000_4300_0000_0000, 64);
      add_message(40002);
      add_message(2000);
      add_message(SHORTEST_SIZE);
      send_packet();
      set_pacing(0);

      phase("long: bound at 65,535 and at 60,000");
      send_config(3, 20, 9, 60000, 0);
      start_packet(64'h0000_4400_0000_0000, 20);
      add_message(60002);
      add_prefix(60001);
      add_bytes(40);
      send_packet();
      send_config(2, 0, 9, 65535, 0);

      finish();
    endfunction

    // ------------------------------------------------------------------
    // Random mixes
    // ------------------------------------------------------------------

    function void random_packet(longint unsigned seq);
      int target = pick(0, 9) < 7 ? pick(cfg_header, 600) : pick(600, 1500);
      int roll = pick(0, 99);
      start_packet(seq, cfg_header);
      while (pkt.size() < target) begin
        int low = cfg_min + 2;
        int high = cfg_max + 2 < 400 ? cfg_max + 2 : 400;
        if (low > high)
          high = low;
        add_message(chance(20) ? low + pick(0, 3) : pick(low, high));
      end

      // errors now and then
      if (roll < 4) begin
        add_prefix(cfg_min > 0 ? cfg_min - 1 : 0);
        add_bytes(pick(0, 30));
      end else if (roll < 7 && cfg_max < 65535) begin
        add_prefix(cfg_max + 1);
        add_bytes(pick(0, 30));
      end else if (roll < 11 && pkt.size() > cfg_header + 1) begin
        void'(pkt.pop_back());
        repeat (pick(0, 20))
          if (pkt.size() > 1)
            void'(pkt.pop_back());
      end else if (roll < 13) begin
        while (pkt.size() > pick(1, cfg_header))
          void'(pkt.pop_back());
      end else if (roll < 17) begin
        pad_beat();
        send_packet(0, 10, 3, 0);
        return;
      end
      if (pkt.size() == 0)
        add_bytes(1);
      send_packet(0, 10, 3);
    endfunction

    function void random_config();
      int mask = pick(0, 15);
      int header = chance(60) ? 20 : (chance(50) ? pick(16, 64) : pick(0, 255));
      int min_length = chance(50) ? 9 : pick(0, 40);
      int max_length = chance(60) ? 65535 : pick(60, 2000);
      int enables = chance(85) ? 3 : pick(0, 3);
      if (chance(5))
        max_length = pick(0, 40);
      send_config(mask, header, min_length, max_length, enables, chance(20) ? 2 : 1);
    endfunction

    function void run_random(int seed);
      int stall_left = 0;
      state = state ^ (longint'(seed) * 64'h2545_f491_4f6c_dd1d);
      start_up(0);

      phase($sformatf("random: seed %0d", seed));
      for (int p = 0; p < 600; p++) begin
        // change the link behaviour every few packets
        if (p % 8 == 0) begin
          case (pick(0, 5))
            0, 1: set_ready(READY_ON);
            2: set_ready(READY_RANDOM, pick(50, 95));
            3: set_ready(READY_DROP, pick(2, 7));
            4: set_ready(READY_TOGGLE);
            default: begin
              set_ready(READY_OFF);
              stall_left = pick(10, 80);
            end
          endcase
        end
        if (stall_left > 0) begin
          stall_left -= 10;
          if (stall_left <= 0)
            set_ready(READY_ON);
        end

        if (chance(5))
          random_config();
        random_packet(64'h0000_5000_0000_0000 + (longint'(seed) << 32) + p);
        if (!cfg_parse && chance(40))
          send_config(4, 0, 0, 0, 3);
        if (cfg_min > cfg_max && chance(50))
          send_config(2, 0, SHORTEST_LENGTH, 65535, 0);
        idle(chance(50) ? 0 : pick(1, 12));
      end
      set_ready(READY_ON);
      finish();
    endfunction

    // ------------------------------------------------------------------
    // Configuration and status
    // ------------------------------------------------------------------

    function void plain_packet(longint unsigned seq, int messages);
      int low = cfg_min + 2 > SHORTEST_SIZE ? cfg_min + 2 : SHORTEST_SIZE;
      start_packet(seq, cfg_header);
      repeat (messages) add_message(pick(low, low > 60 ? low : 60));
      send_packet();
    endfunction

    // One packet per length, each with a shortest message after it, so that the header
    // length, both bounds and both enables show in the records
    function void register_probe(longint unsigned seq, int low, int high);
      int lengths[6] = '{SHORTEST_LENGTH, low - 1, low, high, high + 1, 300};
      foreach (lengths[i]) begin
        start_packet(seq + i, cfg_header);
        add_message(lengths[i] + 2);
        add_message(SHORTEST_SIZE);
        send_packet();
      end
    endfunction

    function void run_config();
      int values[10] = '{0, 15, 16, 17, 64, 65, 200, 255, 40, 20};
      longint unsigned seq;
      start_up(0);

      phase("config: status after reset");
      status();
      for (int p = 0; p < 3; p++)
        plain_packet(64'h0000_6000_0000_0000 + p, 5);
      status();

      phase("config: header length, clamped to 16..64");
      foreach (values[i]) begin
        send_config(1, values[i], 0, 0, 0);
        plain_packet(64'h0000_6100_0000_0000 + i, 4);
      end
      status();

      phase("config: length bounds, minimum raised to the shortest length");
      send_config(2, 0, 0, 100, 0);
      start_packet(64'h0000_6200_0000_0000, cfg_header);
      add_message(SHORTEST_SIZE);
      add_message(102);
      add_message(103);
      send_packet();
      send_config(2, 0, SHORTEST_LENGTH - 1, 65535, 0);
      start_packet(64'h0000_6200_0000_0001, cfg_header);
      add_message(SHORTEST_SIZE);
      add_message(SHORTEST_SIZE - 1);
      send_packet();
      send_config(2, 0, SHORTEST_LENGTH + 1, 65535, 0);
      start_packet(64'h0000_6200_0000_0002, cfg_header);
      add_message(SHORTEST_SIZE + 1);
      add_message(SHORTEST_SIZE);
      send_packet();
      send_config(2, 0, 300, 200, 0);
      start_packet(64'h0000_6200_0000_0003, cfg_header);
      add_message(250);
      send_packet();
      start_packet(64'h0000_6200_0000_0004, cfg_header);
      add_message(12);
      send_packet();
      send_config(2, 0, 9, 65535, 0);

      phase("config: parse_enable 0");
      send_config(4, 0, 0, 0, 2);
      plain_packet(64'h0000_6300_0000_0000, 5);
      start_packet(64'h0000_6300_0000_0001, cfg_header);
      add_prefix(3);
      send_packet();
      status();

      phase("config: record_enable 0");
      send_config(4, 0, 0, 0, 1);
      plain_packet(64'h0000_6400_0000_0000, 5);
      start_packet(64'h0000_6400_0000_0001, cfg_header);
      add_message(30);
      add_prefix(3);
      add_bytes(5);
      send_packet();
      start_packet(64'h0000_6400_0000_0002, cfg_header);
      add_message(30);
      add_prefix(40);
      add_bytes(5);
      send_packet();
      status();
      send_config(4, 0, 0, 0, 0);
      plain_packet(64'h0000_6400_0000_0003, 3);
      send_config(4, 0, 0, 0, 3);

      phase("config: clear after status");
      plain_packet(64'h0000_6500_0000_0000, 3);
      send_config(8, 0, 0, 0, 0);
      plain_packet(64'h0000_6500_0000_0001, 2);
      status();
      send_config(15, 33, 12, 500, 3);
      plain_packet(64'h0000_6500_0000_0002, 4);
      status();
      send_config(15, 20, 9, 65535, 3);
      status();

      phase("config: configuration packet during traffic");
      start_packet(64'h0000_6600_0000_0000, cfg_header);
      repeat (12) add_message(30);
      pad_beat();
      send_packet(0, 0, 0, 0);
      send_config(1, 24, 0, 0, 0);
      plain_packet(64'h0000_6600_0000_0001, 4);
      start_packet(64'h0000_6600_0000_0002, cfg_header);
      repeat (12) add_message(30);
      pad_beat();
      send_packet(0, 0, 0, 0);
      idle(3);
      send_config(9, 20, 0, 0, 0);
      plain_packet(64'h0000_6600_0000_0003, 4);

      phase("config: configuration packet of three beats");
      send_config(1, 28, 0, 0, 0, 3);
      plain_packet(64'h0000_6700_0000_0000, 6);
      send_config(7, 20, 9, 65535, 3, 2);
      plain_packet(64'h0000_6700_0000_0001, 6);
      status();

      // Bytes 1 to 6 past a one-byte beat would set header 64, min_length 55,600,
      // max_length 0 and both enables to 0.
      phase("config: one-beat configuration packets write only the fields below pl_bytes");
      seq = 64'h0000_6800_0000_0000;
      send_config_cut(1, 7, 0, 0, 0, 0);
      status();
      register_probe(seq, 20, 100);
      seq += 16;
      for (int count = 2; count <= 7; count++) begin
        send_config_cut(count, 7, 20 + 4 * count, 20 + count, 100 + count, 1);
        status();
        register_probe(seq, 20 + count, 100 + count);
        seq += 16;
        send_config(7, 20, SHORTEST_LENGTH, 65535, 3);
      end

      phase("config: counters cleared by a one-byte configuration packet");
      send_config_cut(1, 15, 0, 0, 0, 0);
      status();
      register_probe(seq, 20, 100);
      seq += 16;
      status();

      phase("config: configuration packet of two beats with a one-byte end beat");
      send_config(7, 24, 22, 90, 3, 2, 1);
      status();
      register_probe(seq, 22, 90);
      send_config(7, 20, SHORTEST_LENGTH, 65535, 3);

      finish();
    endfunction

    // ------------------------------------------------------------------
    // Parse errors
    // ------------------------------------------------------------------

    function void run_errors();
      start_up(0);

      phase("errors: LENGTH at the shortest length, which is accepted, and one below");
      start_packet(64'h0000_7000_0000_0000, 20);
      add_message(SHORTEST_SIZE);
      add_message(SHORTEST_SIZE);
      add_message(SHORTEST_SIZE - 1);
      add_message(30);
      send_packet();

      phase("errors: LENGTH at both configured bounds");
      send_config(2, 0, 20, 100, 0);
      start_packet(64'h0000_7000_0000_0001, 20);
      add_message(22);
      add_message(102);
      add_message(21);
      send_packet();
      start_packet(64'h0000_7000_0000_0002, 20);
      add_message(22);
      add_message(102);
      add_message(103);
      add_message(30);
      send_packet();
      send_config(2, 0, 9, 65535, 0);

      phase("errors: LENGTH found in the beat after the start");
      start_packet(64'h0000_7000_0000_0003, 20);
      add_message(8);
      add_prefix(5);
      add_bytes(20);
      send_packet();

      phase("errors: TRUNCATED in the end beat");
      start_packet(64'h0000_7100_0000_0000, 20);
      add_message(30);
      add_prefix(40);
      add_bytes(10);
      send_packet();
      start_packet(64'h0000_7100_0000_0001, 20);
      add_message(12);
      add_prefix(100);
      add_bytes(28);
      send_packet();

      phase("errors: TRUNCATED after the record was sent");
      start_packet(64'h0000_7100_0000_0002, 20);
      add_message(30);
      add_prefix(200);
      add_bytes(60);
      send_packet(0, 50, 2);

      phase("errors: TRUNCATED with the length prefix cut");
      start_packet(64'h0000_7100_0000_0003, 20);
      add_message(30);
      add_message(13);
      pkt.push_back(8'h00);
      send_packet();
      start_packet(64'h0000_7100_0000_0004, 20);
      add_message(12);
      add_message(20);
      pkt.push_back(8'h00);
      send_packet();

      phase("errors: packets shorter than the header");
      start_packet(64'h0000_7200_0000_0000, 20);
      void'(pkt.pop_back());
      send_packet();
      start_packet(64'h0000_7200_0000_0001, 20);
      while (pkt.size() > 10)
        void'(pkt.pop_back());
      send_packet();
      send_config(1, 64, 0, 0, 0);
      start_packet(64'h0000_7200_0000_0002, 64);
      while (pkt.size() > 40)
        void'(pkt.pop_back());
      send_packet(0, 50, 2);
      start_packet(64'h0000_7200_0000_0003, 64);
      send_packet();
      send_config(1, 20, 0, 0, 0);
      start_packet(64'h0000_7200_0000_0004, 20);
      send_packet();

      phase("errors: CUT_BY_SOP with no idle cycle");
      start_packet(64'h0000_7300_0000_0000, 20);
      repeat (5) add_message(20);
      pad_beat();
      send_packet(0, 0, 0, 0);
      plain_packet(64'h0000_7300_0000_0001, 3);

      phase("errors: CUT_BY_SOP after idle cycles");
      start_packet(64'h0000_7300_0000_0002, 20);
      repeat (5) add_message(20);
      pad_beat();
      send_packet(0, 0, 0, 0);
      idle(7);
      plain_packet(64'h0000_7300_0000_0003, 3);

      phase("errors: spanning record cut by pl_sop");
      start_packet(64'h0000_7300_0000_0004, 20);
      add_message(40);
      add_prefix(30);
      add_bytes(2);
      send_packet(0, 0, 0, 0);
      plain_packet(64'h0000_7300_0000_0005, 2);

      phase("errors: CUT_BY_SOP by a configuration packet, and an error in the new first beat");
      start_packet(64'h0000_7300_0000_0006, 20);
      repeat (3) add_message(20);
      pad_beat();
      send_packet(0, 0, 0, 0);
      status();
      start_packet(64'h0000_7300_0000_0007, 20);
      repeat (3) add_message(20);
      pad_beat();
      send_packet(0, 0, 0, 0);
      start_packet(64'h0000_7300_0000_0008, 20);
      add_message(5);
      add_bytes(10);
      send_packet();

      phase("errors: LENGTH that would complete in a beat taken by a new pl_sop");
      start_packet(64'h0000_7300_0000_0009, 20);
      add_message(40);
      add_prefix(5);
      add_bytes(2);
      send_packet(0, 0, 0, 0);
      plain_packet(64'h0000_7300_0000_000a, 2);

      phase("errors: beats outside a packet and after an error are ignored");
      send_beat(0, 0, 0, 32, random256());
      send_beat(0, 1, 0, 17, random256());
      start_packet(64'h0000_7400_0000_0000, 20);
      add_message(9);
      add_bytes(100);
      send_packet(0, 30, 2);
      plain_packet(64'h0000_7400_0000_0001, 3);

      phase("errors: beats outside a packet after configuration packets");
      status();
      send_beat(0, 0, 1, 32, random256());
      send_beat(0, 1, 1, 9, random256());
      send_beat(0, 1, 0, 32, random256());
      plain_packet(64'h0000_7400_0000_0002, 2);
      send_config(8, 0, 0, 0, 0, 2);
      send_beat(0, 1, 1, 32, random256());
      idle(3);
      send_beat(0, 1, 1, 20, random256());
      plain_packet(64'h0000_7400_0000_0003, 2);
      status();

      phase("errors: every end-beat byte count");
      for (int count = 1; count <= 32; count++) begin
        start_packet(64'h0000_7500_0000_0000 + count, 20);
        add_message(44 + count - SHORTEST_SIZE);
        add_message(SHORTEST_SIZE);
        send_packet();
      end

      // Each length ends the packet one byte short of the message end, at it, at the end
      // of the start beat and at the end of the next beat.
      phase("errors: a message at every offset with lengths 14 to 63, cut around its end");
      for (int offset = 0; offset < 32; offset++) begin
        int lengths[3] = '{64, 82, 1000};
        longint unsigned seq = 64'h0000_7700_0000_0000 + (longint'(offset) << 16);
        for (int length = SHORTEST_LENGTH; length < 64; length++) begin
          int reach = offset + length + 2;
          offset_end(seq++, offset, length, reach - 1);
          offset_end(seq++, offset, length, reach);
          if (reach > 32)
            offset_end(seq++, offset, length, 32);
          if (reach > 64)
            offset_end(seq++, offset, length, 64);
        end
        foreach (lengths[i])
          offset_end(seq++, offset, lengths[i], 32);
        for (int end_at = offset - 1; end_at <= offset + 1; end_at++)
          if (end_at >= 1)
            offset_end(seq++, offset, pick(SHORTEST_LENGTH, 63), end_at);
      end

      phase("errors: truncation right after a beat with the most starts (R6)");
      start_packet(64'h0000_7600_0000_0000, 20);
      add_message(44);
      repeat (STARTS_PER_BEAT - 1) add_message(SHORTEST_SIZE);
      add_prefix(20);
      add_bytes(101 - pkt.size());
      send_packet();

      finish();
    endfunction

    // ------------------------------------------------------------------
    // Link stalls
    // ------------------------------------------------------------------

    // Packets of 16-byte messages behind a 16-byte header: two records every beat
    function void pair_packets(longint unsigned seq, int count);
      for (int p = 0; p < count; p++) begin
        start_packet(seq + p, 16);
        repeat (91) add_message(16);
        send_packet();
      end
    endfunction

    function void run_stalls();
      start_up(0);
      send_config(1, 16, 0, 0, 0);

      phase("stalls: full-rate pairs with rec_ready toggling every cycle");
      set_ready(READY_TOGGLE);
      pair_packets(64'h0000_8000_0000_0000, 4);
      drain();

      phase("stalls: full-rate pairs with the 1,0,1 pattern");
      set_ready(READY_DROP, 2);
      pair_packets(64'h0000_8100_0000_0000, 3);
      set_ready(READY_DROP, 5);
      pair_packets(64'h0000_8100_0000_0010, 3);
      drain();

      phase("stalls: full-rate pairs with random rec_ready");
      set_ready(READY_RANDOM, 60);
      pair_packets(64'h0000_8200_0000_0000, 4);
      drain();

      phase("stalls: long stall under full-rate pairs");
      set_ready(READY_OFF);
      pair_packets(64'h0000_8300_0000_0000, 4);
      set_ready(READY_ON);
      pair_packets(64'h0000_8300_0000_0010, 4);
      drain();

      phase("stalls: backlog in the SRAM of every bank, then the link resumes");
      set_ready(READY_OFF);
      pair_packets(64'h0000_8500_0000_0000, 4);
      idle(40);
      check_drain_rate(4 * 92, 4 * 91);
      idle(10);

      // bytes 16 and 17 of the sequence number are the length prefix
      start_packet(64'h0000_8500_0000_0000 + SHORTEST_LENGTH, 16);
      add_message(SHORTEST_SIZE);
      send_packet();
      drain();
      check_latency("drain_next_latency", 64'h0000_8500_0000_0000 + SHORTEST_LENGTH, 0, 12);

      phase("stalls: mixed traffic with single-cycle drops and short stalls");
      send_config(1, 20, 0, 0, 0);
      for (int p = 0; p < 30; p++) begin
        case (p % 5)
          0: set_ready(READY_ON);
          1: begin
            set_ready(READY_DROP, pick(2, 9));
          end
          2: begin
            set_ready(READY_RANDOM, pick(30, 90));
          end
          3: set_ready(READY_TOGGLE);
          default: set_ready(READY_OFF);
        endcase
        start_packet(64'h0000_8400_0000_0000 + p, 20);
        fill_messages(pick(3, 14) * 100 + 12);
        send_packet(0, 10, 3);
      end
      set_ready(READY_ON);

      finish();
    endfunction

    // ------------------------------------------------------------------
    // Design-review cases
    // ------------------------------------------------------------------

    function void review_r1(bit drop);
      set_pacing(1);
      start_packet(64'h0000_9000_0000_0000 + drop, 20);
      repeat (3) add_message(SHORTEST_SIZE > 12 ? SHORTEST_SIZE : 12);
      repeat (44) add_message(32);
      send_packet();
      for (int p = 0; p < 6; p++) begin
        start_packet(64'h0000_9001_0000_0000 + (drop << 16) + p, 20);
        fill_shortest(1452);
        send_packet();
        if (drop && p == 2)
          stall_later(1, 1);
      end
      set_pacing(0);
      drain();
    endfunction

    function void run_review();
      longint unsigned seq;
      start_up(0);

      phase("R1: 12- and 32-byte messages, then frames of shortest messages at 200GbE pacing");
      review_r1(0);
      phase("R1: the same with a one-cycle rec_ready drop");
      review_r1(1);

      phase("R2: full-rate pairs with rec_ready toggling, 1,0,1 and a long stall");
      send_config(1, 16, 0, 0, 0);
      set_ready(READY_TOGGLE);
      pair_packets(64'h0000_9100_0000_0000, 2);
      set_ready(READY_DROP, 2);
      pair_packets(64'h0000_9100_0000_0010, 2);
      set_ready(READY_OFF);
      pair_packets(64'h0000_9100_0000_0020, 2);
      set_ready(READY_ON);
      pair_packets(64'h0000_9100_0000_0030, 1);

      phase("R2: core reset in a cycle where a pair is taken");
      start_packet(64'h0000_9100_0000_0040, 16);
      repeat (91) add_message(16);
      send_packet();
      core_reset(4, 0, RESET_ON_TAKE);
      idle(3);
      send_config(1, 20, 0, 0, 0);
      plain_packet(64'h0000_9100_0000_0041, 5);
      drain();

      phase("R4: record wholly in beat 1, beat 2 two cycles late");
      seq = 64'h0000_9400_0000_0000;
      start_packet(seq, 20);
      add_message(20);
      add_message(20);
      add_message(30);
      add_message(40);
      send_packet(0, 0, 0, 1, 2, 2);
      drain();
      check_latency("r4_beat_one_latency", seq, 1, 12);
      for (int p = 0; p < 6; p++) begin
        start_packet(64'h0000_9400_0000_0010 + p, 20);
        fill_messages(500);
        send_packet(0, 40, 3);
      end
      drain();

      phase("R5: beat with the most starts and a first beat with two starts");
      seq = 64'h0000_9500_0000_0000;
      start_packet(seq, 20);
      add_message(44);
      repeat (STARTS_PER_BEAT) add_message(SHORTEST_SIZE);
      send_packet();
      drain();
      check_latency("r5_third_start_latency", seq, STARTS_PER_BEAT, 13);
      send_config(1, 16, 0, 0, 0);
      // bytes 16 and 17 of the sequence number are the first length prefix
      seq = 64'h0000_9500_0000_0000 + SHORTEST_LENGTH;
      start_packet(seq, 16);
      repeat (2) add_message(SHORTEST_SIZE);
      send_packet();
      drain();
      check_latency("r5_first_beat_latency", seq, 0, 13);
      check_latency("r5_first_beat_second_latency", seq, 1, 13);
      send_config(1, 20, 0, 0, 0);

      phase("R6/S2: packet cut by pl_sop after idle cycles with a spanning record pending");
      start_packet(64'h0000_9600_0000_0000, 20);
      add_message(12);
      add_message(25);
      add_prefix(38);
      add_bytes(5);
      send_packet(0, 0, 0, 0);
      idle(4);
      plain_packet(64'h0000_9600_0000_0001, 4);
      drain();

      phase("S1: burst of shortest messages, then 1,460-byte packets of 32-byte messages");
      start_packet(64'h0000_9700_0000_0000, 20);
      fill_shortest(1276);
      send_packet();
      for (int p = 0; p < 6; p++) begin
        seq = 64'h0000_9700_0000_0001 + p;
        start_packet(seq, 20);
        repeat (45) add_message(32);
        send_packet();
      end
      drain();
      check_latency("s1_last_record_latency", seq, 44, 13);

      phase("S5: one message per beat in one group after a short stall");
      send_config(1, 32, 0, 0, 0);
      idle(8);
      stall_later(70, 24);
      for (int p = 0; p < 6; p++) begin
        seq = 64'h0000_9800_0000_0000 + p;
        start_packet(seq, 32);
        repeat (45) add_message(32);
        send_packet();
      end
      drain();
      check_latency("s5_last_record_latency", seq, 44, 12);
      send_config(1, 20, 0, 0, 0);

      finish();
    endfunction

    // ------------------------------------------------------------------
    // Store full: loss and refusal
    // ------------------------------------------------------------------

    function void filler(longint unsigned seq, int messages);
      start_packet(seq, 20);
      repeat (messages) add_message(SHORTEST_SIZE);
    endfunction

    function void short_packet(longint unsigned seq);
      start_packet(seq, 20);
      add_message(12);
      send_packet();
    endfunction

    function void run_loss();
      start_up(0);
      allow_loss();

      phase("loss: stalled link fills the store, packet ends clean with LOST");
      plain_packet(64'h0000_4990_0000_0000, 3);
      idle(20);
      set_ready(READY_OFF);
      filler(64'd4999, 1100);
      send_packet();

      phase("R3/S4: packet 5000 starts on a full store and is refused");
      start_packet(64'd5000, 20);
      repeat (8) add_message(SHORTEST_SIZE);
      send_packet();

      phase("loss: refused packets fill the store with DROPPED, then reports wait");
      for (int p = 1; p <= 10; p++) begin
        short_packet(64'd5000 + p);
        idle(2);
      end
      status();
      idle(20);

      phase("loss: link resumes, the waiting report leaves during the drain");
      set_ready(READY_ON);
      idle(700);
      short_packet(64'd5011);
      idle(5);
      plain_packet(64'd5012, 4);
      drain();

      phase("loss: CUT_BY_SOP with lost records");
      set_ready(READY_OFF);
      filler(64'd6000, 1100);
      pad_beat();
      send_packet(0, 0, 0, 0);
      short_packet(64'd6001);
      idle(20);
      set_ready(READY_ON);
      drain();

      phase("loss: LENGTH with lost records");
      set_ready(READY_OFF);
      filler(64'd7000, 1100);
      add_prefix(4);
      add_bytes(10);
      send_packet();
      idle(20);
      status();
      idle(20);
      set_ready(READY_ON);
      drain();

      phase("loss: TRUNCATED with lost records, status while full");
      set_ready(READY_OFF);
      filler(64'd8000, 1100);
      add_prefix(40);
      add_bytes(10);
      send_packet();
      idle(10);
      for (int p = 0; p < 10; p++) begin
        short_packet(64'd8001 + p);
        idle(10);
      end
      status();
      idle(20);
      set_ready(READY_ON);
      drain();
      plain_packet(64'd8100, 3);
      drain();

      // From reset the store fills, seven refused packets take its last words with
      // DROPPED records, and the report of the last three waits for a free word.
      phase("loss: from reset, the waiting report leaves as the store drains and the next packet is admitted");
      set_ready(READY_OFF);
      core_reset(4, 0);
      idle(3);
      filler(64'd9000, 1100);
      send_packet();
      for (int p = 1; p <= 10; p++)
        short_packet(64'd9000 + p);
      idle(20);
      set_ready(READY_ON);
      drain();
      idle(2000);
      short_packet(64'd9011);
      status();
      start_packet(64'd9012, 20);
      add_message(SHORTEST_SIZE);
      send_packet();

      finish();
    endfunction

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    function void traffic_burst(longint unsigned seq, int packets);
      for (int p = 0; p < packets; p++) begin
        start_packet(seq + p, cfg_header);
        fill_messages(pick(1, 5) * 50 + 30);
        send_packet(0, 20, 2);
      end
    endfunction

    // Single-beat packets so that every few cycles a packet takes a time
    function void time_probes(longint unsigned seq, int packets);
      for (int p = 0; p < packets; p++) begin
        start_packet(seq + p, 20);
        add_message(12);
        send_packet();
        idle(pick(1, 4));
      end
    endfunction

    function void run_resets();
      start_up(1);

      phase("resets: core reset alone in mid-traffic, minimum length");
      for (int i = 0; i < 12; i++) begin
        set_ready(READY_RANDOM, 70);
        traffic_burst(64'h0000_a000_0000_0000 + (i << 8), 3);
        start_packet(64'h0000_a000_0000_0080 + (i << 8), 20);
        fill_messages(400);
        for (int k = 0; k < 5; k++)
          send_beat(k == 0, 0, 0, 32, pkt_beat(k));
        align(i % 4, 0.27 * i);
        core_reset(4, 1);
        set_ready(READY_ON);

        // the third edge after the release takes the first beat
        if (i % 2 == 0) begin
          idle(2);
          start_packet(64'h0000_a000_0000_00f0 + (i << 8), 20);
          add_message(13);
          add_message(40);
          send_packet();
        end else begin
          // a first beat at the second edge is not accepted, nor the rest of its packet
          idle(1);
          start_packet(64'h0000_a000_0000_00e0 + (i << 8), 20);
          add_message(40);
          add_message(40);
          send_packet();
          plain_packet(64'h0000_a000_0000_00f0 + (i << 8), 2);
        end
        drain();
      end

      phase("resets: rest of an interrupted packet after a core reset, and stray beats");
      for (int i = 0; i < 6; i++) begin
        longint unsigned seq = 64'h0000_a500_0000_0000 + (i << 8);
        bit cfg = i % 3 == 2;
        int beats;
        if (cfg) begin
          pkt.delete();
          pkt.push_back(8'h07);
          pkt.push_back(8'd40);
          pkt.push_back(8'd0);
          pkt.push_back(8'd30);
          pkt.push_back(8'd1);
          pkt.push_back(8'd0);
          pkt.push_back(8'h03);
          add_bytes(32 * 8 - 7 - pick(0, 31));
        end else begin
          start_packet(seq, 20);
          fill_messages(pick(300, 400));
        end
        beats = (pkt.size() + 31) / 32;
        set_ready(READY_RANDOM, 70);
        for (int k = 0; k < 3; k++)
          send_beat(k == 0, 0, cfg, 32, pkt_beat(k));
        core_reset(4, i % 2);
        set_ready(READY_ON);

        // the first beats fall in the reset, the later ones are taken outside a packet
        idle(i % 3);
        for (int k = 3; k < beats; k++)
          send_beat(0, k == beats - 1, cfg, pkt.size() - 32 * k, pkt_beat(k));
        idle(2);
        plain_packet(seq + 1, 3);
        send_beat(0, 0, 0, 32, random256());
        send_beat(0, 1, cfg, 5, random256());
        idle(1);
        send_beat(0, 1, !cfg, 32, random256());
        plain_packet(seq + 2, 2);
        drain();
      end

      phase("resets: core reset while a pair is offered");
      traffic_burst(64'h0000_a100_0000_0000, 2);
      core_reset(4, 0, RESET_ON_VALID);
      idle(2);
      plain_packet(64'h0000_a100_0000_0010, 2);
      drain();

      phase("resets: tod reset alone in mid-traffic, swept across the core clock");
      for (int i = 0; i < 24; i++) begin
        set_ready(i % 3 == 0 ? READY_RANDOM : READY_ON, 50);
        tod_reset(3, 0.05 + 0.13 * i);
        time_probes(64'h0000_a200_0000_0000 + (i << 8), 30);
      end
      drain();

      phase("resets: both resets together, minimum length, from random inputs");
      for (int i = 0; i < 4; i++) begin
        set_ready(READY_RANDOM, 50);
        traffic_burst(64'h0000_a300_0000_0000 + (i << 8), 2);
        align(1, 0.3 + 0.7 * i);
        tod_reset(-1, 0.0);
        core_reset(4, 1);
        set_ready(READY_ON);
        idle(2);
        time_probes(64'h0000_a300_0000_0080 + (i << 8), 10);
        drain();
      end

      phase("resets: long core reset with traffic before and after");
      traffic_burst(64'h0000_a400_0000_0000, 2);
      core_reset(40, 1);
      set_ready(READY_ON);
      idle(3);
      traffic_burst(64'h0000_a400_0000_0010, 4);

      finish();
    endfunction

    // ------------------------------------------------------------------
    // Boundary traffic
    // ------------------------------------------------------------------

    // Close the message under way at the next beat boundary
    function void to_boundary();
      int rest = (32 - pkt.size() % 32) % 32;
      if (rest > 0)
        add_message(rest >= SHORTEST_SIZE ? rest : rest + 32);
    endfunction

    // From a beat boundary, put the next start at offset of a later beat
    function void carry_to(int kind, int offset);
      case (kind)
        CARRY_WHOLE: add_message(32 + offset);
        CARRY_SPAN: begin
          add_message(SHORTEST_SIZE);
          add_message(SHORTEST_SIZE + offset);
        end
        CARRY_FAR: add_message(64 + offset);
        default: begin
          add_message(31);
          add_message(33 + offset);
        end
      endcase
    endfunction

    function string carry_name(int kind);
      case (kind)
        CARRY_WHOLE: return "a record whole in the previous beat";
        CARRY_SPAN: return "a record that spans into the beat";
        CARRY_FAR: return "a message over two whole beats";
        default: return "a start at offset 31";
      endcase
    endfunction

    function void cut_to_beat(int beats_back);
      int keep = (pkt.size() / 32 - beats_back) * 32;
      while (pkt.size() > keep)
        void'(pkt.pop_back());
    endfunction

    function void run_boundary();
      int mins[5] = '{0, 13, 14, 15, 20};
      int offsets[15] = '{0, 1, 2, 7, 8, 9, 14, 15, 16, 17, 23, 24, 29, 30, 31};
      int bounds[9][2] = '{'{30, 100}, '{14, 14}, '{15, 15}, '{14, 15}, '{20, 19}, '{14, 13},
                           '{22, 1000}, '{14, 65534}, '{65535, 65535}};
      int positions[8] = '{0, 7, 8, 9, 16, 17, 30, 31};
      int cut_headers[5] = '{16, 20, 31, 32, 47};
      longint unsigned seq = 64'h0000_b000_0000_0000;
      start_up(0);

      // Lengths 0 to 15 at starts carried in every way; the packet goes on past the
      // short message, ends right after it, or ends one byte short of it.
      foreach (mins[m]) begin
        phase($sformatf("boundary: lengths 0 to 15 with min_length written as %0d", mins[m]));
        send_config(2, 0, mins[m], 65535, 0);
        status();
        for (int length = 0; length <= SHORTEST_LENGTH + 1; length++) begin
          foreach (offsets[i]) begin
            int ending = (length + i) % 3;
            start_packet(seq++, 20);
            to_boundary();
            carry_to((length + i) % 4, offsets[i]);
            add_prefix(length);
            add_bytes(length);
            if (ending == 0)
              repeat (2) add_message(SHORTEST_SIZE);
            else if (ending == 2)
              void'(pkt.pop_back());
            send_packet();
          end
        end
        status();
      end

      // Each bound pair is tested one below, at and one above both bounds
      foreach (bounds[b]) begin
        int low = bounds[b][0] < SHORTEST_LENGTH ? SHORTEST_LENGTH : bounds[b][0];
        int high = bounds[b][1];
        int lengths[6] = '{low - 1, low, low + 1, high - 1, high, high + 1};
        phase($sformatf("boundary: lengths around min_length %0d and max_length %0d", low, high));
        send_config(2, 0, bounds[b][0], high, 0);
        status();
        foreach (lengths[l]) begin
          if (lengths[l] < 0 || lengths[l] > 65535)
            continue;
          foreach (positions[i]) begin
            start_packet(seq++, 20);
            to_boundary();
            carry_to((l + i) % 4, positions[i]);
            add_prefix(lengths[l]);
            add_bytes(lengths[l] <= 300 ? lengths[l] : 40);
            if (lengths[l] <= 300 && low <= high)
              add_message(low + 2 > SHORTEST_SIZE ? low + 2 : SHORTEST_SIZE);
            send_packet();
          end
        end
        status();
      end
      send_config(2, 0, SHORTEST_LENGTH, 65535, 0);

      // Header lengths 16 to 64 put the first message at every offset of the first,
      // second or third beat
      phase("boundary: first message at every offset, followed by shortest messages");
      for (int header = 16; header <= 64; header++) begin
        int offset = header % 32;
        int top = offset < SHORTEST_SIZE ? 31 - offset : SHORTEST_SIZE + 3;
        send_config(1, header, 0, 0, 0);
        for (int size = SHORTEST_SIZE; size <= top; size++) begin
          start_packet(seq++, header);
          add_message(size);
          repeat (3) add_message(SHORTEST_SIZE);
          send_packet();
        end
        start_packet(seq++, header);
        add_prefix(0);
        add_message(SHORTEST_SIZE);
        send_packet();
        start_packet(seq++, header);
        add_prefix(SHORTEST_LENGTH - 1);
        add_bytes(SHORTEST_LENGTH - 1);
        send_packet();
      end
      send_config(1, 20, 0, 0, 0);

      // Every pair of starts that two messages of 16 bytes or more allow in one beat,
      // with the first start carried in every way
      for (int kind = CARRY_WHOLE; kind <= CARRY_LEAD; kind++) begin
        phase($sformatf("boundary: starts at every offset after %s, followed by shortest messages", carry_name(kind)));
        for (int offset = 0; offset < 32; offset++) begin
          int top = offset < SHORTEST_SIZE ? 31 - offset : SHORTEST_SIZE + 3;
          for (int size = SHORTEST_SIZE; size <= top; size++) begin
            start_packet(seq++, 20);
            to_boundary();
            carry_to(kind, offset);
            add_message(size);
            repeat (3) add_message(SHORTEST_SIZE);
            send_packet(0, size % 2 == 0 ? 20 : 0, 2);
          end
        end
      end

      // The second start of each pair has a length above max_length, so that the
      // chain from the carried start ends on a length error that leaves the beat
      send_config(2, 0, SHORTEST_LENGTH, 100, 0);
      for (int kind = CARRY_WHOLE; kind <= CARRY_LEAD; kind++) begin
        phase($sformatf("boundary: starts at every offset after %s, then a length above max_length", carry_name(kind)));
        for (int offset = 0; offset < 32 - SHORTEST_SIZE; offset++) begin
          for (int size = SHORTEST_SIZE; size <= 31 - offset; size++) begin
            start_packet(seq++, 20);
            to_boundary();
            carry_to(kind, offset);
            add_message(size);
            add_message(103);
            repeat (2) add_message(SHORTEST_SIZE);
            send_packet();
          end
        end
      end
      send_config(2, 0, SHORTEST_LENGTH, 65535, 0);

      // The packet stops at the beat that holds its next start, and a new packet
      // starts there. A far carry is also cut one beat early, inside its message.
      foreach (cut_headers[h]) begin
        int header = cut_headers[h];
        send_config(1, header, 0, 0, 0);
        for (int kind = CARRY_WHOLE; kind <= CARRY_LEAD + 1; kind++) begin
          phase($sformatf("boundary: cut by pl_sop at every offset after %s, header %0d",
                          kind > CARRY_LEAD ? "the first beat of a long message" : carry_name(kind), header));
          for (int offset = 0; offset < 32; offset++) begin
            start_packet(seq++, header);
            to_boundary();
            carry_to(kind > CARRY_LEAD ? CARRY_FAR : kind, offset);
            cut_to_beat(kind > CARRY_LEAD ? 1 : 0);
            send_packet(0, 0, 0, 0);
            if (offset % 3 == 1)
              idle(2);
            if (offset % 8 == 5) begin
              status();
            end else begin
              start_packet(seq++, header);
              repeat (4) add_message(SHORTEST_SIZE);
              send_packet();
            end
          end
        end

        // a length prefix split by the cut
        phase($sformatf("boundary: cut between the two bytes of a length prefix, header %0d", header));
        for (int high = 0; high < 2; high++) begin
          start_packet(seq++, header);
          to_boundary();
          add_message(31);
          pkt.push_back(8'(high));
          send_packet(0, 0, 0, 0);
          start_packet(seq++, header);
          repeat (4) add_message(SHORTEST_SIZE);
          send_packet();
        end
      end
      send_config(1, 20, 0, 0, 0);
      drain();

      // A cut, a header and a record in one beat, three words, while nothing leaves
      // the store. A long packet then fills it, so that the later packets are refused
      // whatever the aligner holds and the counters stay predicted.
      phase("boundary: cut, header and record in every beat with rec_ready low, then the store fills");
      allow_loss();
      send_config(1, 16, 0, 0, 0);
      drain();
      set_ready(READY_OFF);
      idle(20);
      for (int p = 0; p < 220; p++) begin
        if (p % 40 == 39) begin
          status();
          continue;
        end
        start_packet(seq++, 16);
        add_message(p % 7 == 3 ? SHORTEST_SIZE + 4 : SHORTEST_SIZE);
        cut_to_beat(0);
        send_packet(0, 0, 0, 0);
      end
      start_packet(seq++, 16);
      repeat (600) add_message(SHORTEST_SIZE);
      send_packet();
      for (int p = 0; p < 20; p++) begin
        start_packet(seq++, 16);
        add_message(SHORTEST_SIZE);
        cut_to_beat(0);
        send_packet(0, 0, 0, p == 19);
      end
      idle(20);
      set_ready(READY_ON);
      drain();
      status();
      send_config(1, 20, 0, 0, 0);
      plain_packet(seq++, 6);

      finish();
    endfunction

    // ------------------------------------------------------------------
    // End-of-session packets
    // ------------------------------------------------------------------

    // Message count of the header, at bytes 18 and 19
    function void set_count(int count);
      pkt[18] = 8'(count >> 8);
      pkt[19] = 8'(count);
    endfunction

    function void end_of_session(longint unsigned seq, int header);
      start_packet(seq, header);
      set_count(COUNT_END_OF_SESSION);
    endfunction

    // One-beat packet of count bytes with every byte past its end at fill
    function void send_short(int count, logic [7:0] fill);
      logic [255:0] data = pkt_beat(0);
      for (int j = count; j < 32; j++)
        data[8*j +: 8] = fill;
      send_beat(1, 1, 0, count, data);
    endfunction

    // Header, then two records in the next beat: three words
    function void two_records(longint unsigned seq);
      start_packet(seq, 20);
      repeat (2) add_message(SHORTEST_SIZE);
      send_packet();
    endfunction

    function void run_eos();
      int headers[7] = '{16, 19, 20, 24, 32, 64, 19};
      int counts[4] = '{16'hfffe, 0, 16'hff00, 16'h00ff};
      longint unsigned seq = 64'h0000_d000_0000_0000;
      start_up(0);

      phase("eos: end-of-session packet of exactly 20 bytes, alone");
      end_of_session(seq, 20);
      send_packet();
      drain();
      check_latency("eos_alone_latency", seq++, ORDINAL_ERROR, 12);

      phase("eos: end-of-session packets after data packets, of 20 to 65 bytes");
      for (int p = 0; p < 6; p++) begin
        plain_packet(seq++, p + 1);
        if (p % 2 == 1)
          idle(p);
        end_of_session(seq++, 20);
        add_bytes(9 * p);
        send_packet();
      end
      drain();

      phase("eos: end-of-session packet cutting an open packet");
      start_packet(seq++, 20);
      repeat (5) add_message(20);
      pad_beat();
      send_packet(0, 0, 0, 0);
      end_of_session(seq, 20);
      send_packet();
      drain();
      check_latency("eos_cut_latency", seq++, ORDINAL_ERROR, 13);

      // the open packet's next record would complete in the cutting beat
      start_packet(seq++, 20);
      add_message(40);
      add_prefix(30);
      add_bytes(2);
      send_packet(0, 0, 0, 0);
      end_of_session(seq++, 20);
      add_message(SHORTEST_SIZE);
      send_packet();
      start_packet(seq++, 20);
      repeat (3) add_message(20);
      pad_beat();
      send_packet(0, 0, 0, 0);
      idle(4);
      end_of_session(seq++, 20);
      send_packet();

      // a configuration packet without pl_eop is never open
      pkt.delete();
      add_bytes(32);
      pkt[0] = 8'h00;
      send_packet(1, 0, 0, 0);
      end_of_session(seq++, 20);
      send_packet();
      drain();

      phase("eos: end-of-session packets without pl_eop, followed by a pl_sop");
      for (int p = 0; p < 4; p++) begin
        end_of_session(seq++, 20);
        repeat (p) add_message(30);
        pad_beat();
        send_packet(0, 0, 0, 0);
        idle(p % 2 == 0 ? 0 : 3);
        plain_packet(seq++, 2);
      end
      end_of_session(seq++, 20);
      add_bytes(70);
      send_packet(0, 0, 0, 0);
      end_of_session(seq++, 20);
      send_packet();
      drain();

      phase("eos: end-of-session packets on every edge, and between one-beat data packets");
      repeat (12) begin
        end_of_session(seq++, 20);
        add_bytes(pick(0, 12));
        send_packet();
      end
      for (int p = 0; p < 16; p++) begin
        if (p % 2 == 0) begin
          start_packet(seq++, 20);
          add_message(12);
          send_packet();
        end else begin
          end_of_session(seq++, 20);
          add_bytes(12);
          send_packet(0, 0, 0, p % 4 == 1);
        end
      end
      drain();

      phase("eos: one-beat packets of 17 to 22 bytes with 0xFF from byte 18 on");
      for (int count = 17; count <= 22; count++) begin
        end_of_session(seq++, 20);
        add_prefix(3);
        send_short(count, 8'hff);
        idle(2);
      end
      drain();

      // 1.1 would give records, or LENGTH or TRUNCATED in the first beat
      phase("eos: end-of-session packets whose later beats hold valid messages");
      for (int p = 0; p < 4; p++) begin
        end_of_session(seq++, 20);
        repeat (6) add_message(p == 0 ? SHORTEST_SIZE : pick(SHORTEST_SIZE, 40));
        send_packet(0, p == 3 ? 30 : 0, 2);
        plain_packet(seq++, 3);
      end
      end_of_session(seq++, 20);
      add_message(7);
      add_message(30);
      send_packet();
      end_of_session(seq++, 20);
      add_message(12);
      add_message(30);
      send_packet();
      end_of_session(seq++, 20);
      add_message(SHORTEST_SIZE);
      add_prefix(3);
      add_bytes(3);
      send_packet();
      end_of_session(seq++, 20);
      add_message(30);
      add_prefix(200);
      add_bytes(60);
      send_packet();
      plain_packet(seq++, 2);
      drain();

      // Each header length is written right before the first packet that uses it.
      // Below 20 the bytes are part of the header or of the first message.
      foreach (headers[h]) begin
        int header = headers[h];
        phase($sformatf("eos: count 0xFFFF with header_length %0d", header));
        send_config(1, header, 0, 0, 0);
        start_packet(seq++, header);
        repeat (4) add_message(pick(SHORTEST_SIZE, 40));
        set_count(COUNT_END_OF_SESSION);
        send_packet();
        start_packet(seq++, header);
        repeat (3) add_message(pick(SHORTEST_SIZE, 40));
        set_count(COUNT_END_OF_SESSION);
        send_packet(0, 20, 2);

        // shorter than the header, or 20 bytes below a header of 20
        start_packet(seq++, header > 20 ? header : 20);
        set_count(COUNT_END_OF_SESSION);
        while (pkt.size() > (header > 20 ? header - 1 : 20))
          void'(pkt.pop_back());
        send_packet();
        if (header > 32) begin
          start_packet(seq++, header);
          set_count(COUNT_END_OF_SESSION);
          while (pkt.size() > 40)
            void'(pkt.pop_back());
          send_packet(0, 50, 2);
        end
        plain_packet(seq++, 2);
      end
      send_config(1, 20, 0, 0, 0);
      drain();

      // Every count one bit away from 0xFFFF, then 0xFFFE and 0 in both packet shapes
      phase("eos: message counts other than 0xFFFF are parsed");
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        start_packet(seq++, 20);
        repeat (3) add_message(pick(SHORTEST_SIZE, 40));
        set_count(16'hffff ^ (1 << bit_index));
        send_packet();
        start_packet(seq++, 20);
        set_count(16'hffff ^ (1 << bit_index));
        send_packet();
      end
      foreach (counts[c]) begin
        start_packet(seq++, 20);
        repeat (2) add_message(pick(SHORTEST_SIZE, 40));
        set_count(counts[c]);
        send_packet();
        start_packet(seq++, 20);
        set_count(counts[c]);
        send_packet();
      end

      // 0xFFFF at bytes 18 and 19 of later beats, inside messages, and in a status request
      start_packet(seq++, 20);
      repeat (6) add_message(40);
      for (int k = 1; 32 * k + 19 < pkt.size(); k++) begin
        pkt[32 * k + 18] = 8'hff;
        pkt[32 * k + 19] = 8'hff;
      end
      send_packet();
      pkt.delete();
      add_bytes(32);
      pkt[0] = 8'h00;
      set_count(COUNT_END_OF_SESSION);
      send_packet(1);
      plain_packet(seq++, 2);
      drain();

      phase("eos: record_enable 0");
      send_config(4, 0, 0, 0, 1);
      plain_packet(seq++, 3);
      end_of_session(seq++, 20);
      send_packet();
      start_packet(seq++, 20);
      repeat (4) add_message(20);
      pad_beat();
      send_packet(0, 0, 0, 0);
      end_of_session(seq++, 20);
      add_message(30);
      send_packet();
      status();

      phase("eos: parse_enable 0");
      send_config(4, 0, 0, 0, 2);
      end_of_session(seq++, 20);
      send_packet();
      end_of_session(seq++, 20);
      repeat (3) add_message(30);
      pad_beat();
      send_packet(0, 0, 0, 0);
      end_of_session(seq++, 20);
      add_message(5);
      send_packet();
      plain_packet(seq++, 2);
      status();
      send_config(4, 0, 0, 0, 3);

      phase("eos: configuration packets right after end-of-session packets");
      end_of_session(seq++, 20);
      send_packet();
      status();
      end_of_session(seq++, 20);
      add_message(30);
      send_packet(0, 0, 0, 0);
      status();
      end_of_session(seq++, 20);
      send_packet();
      send_config(8, 0, 0, 0, 0);
      end_of_session(seq++, 20);
      send_packet();
      status();
      drain();

      // Each round writes five or seven words, so that the end-of-session words of
      // four rounds go to four different banks.
      phase("eos: end-of-session packets behind a backlog in every bank");
      send_config(1, 16, 0, 0, 0);
      drain();
      set_ready(READY_OFF);
      pair_packets(64'h0000_d800_0000_0000, 4);
      send_config(1, 20, 0, 0, 0);
      for (int round = 0; round < 4; round++) begin
        end_of_session(seq++, 20);
        send_packet();
        two_records(seq++);
      end
      for (int round = 0; round < 4; round++) begin
        start_packet(seq++, 20);
        add_message(40);
        cut_to_beat(0);
        send_packet(0, 0, 0, 0);
        end_of_session(seq++, 20);
        add_bytes(pick(0, 40));
        send_packet();
        two_records(seq++);
      end
      idle(40);
      check_drain_rate(4 * 92 + 2 + 4 * 5 + 4 * 7, 4 * 91 + 1 + 4 * 3 + 4 * 4);
      idle(10);
      end_of_session(seq, 20);
      send_packet();
      drain();
      check_latency("eos_after_backlog_latency", seq++, ORDINAL_ERROR, 12);

      phase("eos: end-of-session packets refused on a full store and reported by DROPPED");
      allow_loss();
      set_ready(READY_OFF);
      filler(seq++, 1100);
      send_packet();
      end_of_session(seq++, 20);
      send_packet();
      for (int p = 0; p < 6; p++) begin
        end_of_session(seq++, 20);
        add_message(30);
        send_packet();
        idle(2);
      end
      status();
      idle(20);
      set_ready(READY_ON);
      idle(700);
      end_of_session(seq++, 20);
      send_packet();
      idle(5);
      end_of_session(seq++, 20);
      send_packet();
      plain_packet(seq++, 3);
      drain();

      finish();
    endfunction

    // Run at K = 3, where a first beat behind a 20-byte header can hold a whole message
    function void run_session_end();
      longint unsigned seq = 64'h0000_d900_0000_0000;
      start_up(0);

      phase("session end: one-beat end-of-session packet with a message of length 9 up to byte 30");
      end_of_session(seq++, 20);
      add_message(11);
      add_bytes(1);
      send_packet();
      idle(20);
      status();

      phase("session end: end-of-session packets whose first beat completes a message");
      end_of_session(seq++, 20);
      add_message(11);
      send_packet();
      end_of_session(seq++, 20);
      add_message(12);
      send_packet();
      end_of_session(seq++, 20);
      add_message(11);
      repeat (4) add_message(SHORTEST_SIZE);
      send_packet(0, 30, 2);
      end_of_session(seq++, 20);
      add_message(11);
      add_prefix(9);
      add_bytes(4);
      send_packet(0, 0, 0, 0);
      plain_packet(seq++, 3);
      status();

      finish();
    endfunction

    // ------------------------------------------------------------------
    // Time resets through the capture register
    // ------------------------------------------------------------------

    // The Gray code of the start count has 20 bits at 1, which a cleared capture
    // register would change at once.
    function void run_crossing();
      int lengths[6] = '{5, 6, 9, 17, 40, 4};
      start_up(1, 64'h1927_3a5c_0000_7a00);

      phase("crossing: time resets of minimum length without traffic");
      for (int i = 0; i < 8; i++) begin
        tod_reset(2, 0.05 + 0.37 * i);
        idle(60);
      end

      phase("crossing: time resets of minimum length under one-beat packets");
      for (int i = 0; i < 12; i++) begin
        tod_reset(3, 0.05 + 0.26 * i);
        time_probes(64'h0000_e000_0000_0000 + (i << 8), 24);
      end
      drain();

      phase("crossing: longer time resets under one-beat packets");
      foreach (lengths[i]) begin
        tod_reset(2, 0.4 + 0.45 * i, lengths[i]);
        time_probes(64'h0000_e100_0000_0000 + (i << 8), 16 + 3 * lengths[i]);
      end
      drain();

      phase("crossing: time resets under longer packets with link stalls");
      for (int i = 0; i < 6; i++) begin
        set_ready(READY_RANDOM, 60);
        tod_reset(1 + i, 0.9 + 0.3 * i, i % 2 == 0 ? 4 : 11);
        traffic_burst(64'h0000_e200_0000_0000 + (i << 8), 8);
        idle(20);
      end
      set_ready(READY_ON);

      finish();
    endfunction

    // ------------------------------------------------------------------
    // Mass refusal
    // ------------------------------------------------------------------

    function void run_refusals(int count);
      longint unsigned seq = 64'h0000_c000_0000_0000;
      start_up(0);
      allow_loss();

      phase("refusals: stalled link fills the store");
      set_ready(READY_OFF);
      filler(seq++, 1100);
      send_packet();

      phase("refusals: refused packets take the last words with DROPPED records");
      for (int p = 0; p < 12; p++)
        short_packet(seq++);

      phase($sformatf("refusals: %0d one-beat packets refused while the report waits", count));
      refuse_bulk(count, seq++);
      count_refused(count);

      phase("refusals: more refused packets, and a status record lost on the full store");
      for (int p = 0; p < 6; p++)
        short_packet(seq++);
      status();
      idle(20);

      phase("refusals: link resumes, the waiting report leaves during the drain");
      set_ready(READY_ON);
      drain();
      short_packet(seq++);
      idle(20);
      status();
      plain_packet(seq++, 4);
      drain();

      // The counter cannot reach 2^32 by traffic in a run, so it is set near the top.
      phase("refusals: dropped counter set to 2^32 - 6, then wraps");
      preset_dropped(32'hffff_fffa);
      set_ready(READY_OFF);
      filler(seq++, 1100);
      send_packet();
      for (int p = 0; p < 10; p++)
        short_packet(seq++);
      idle(20);
      set_ready(READY_ON);
      drain();
      short_packet(seq++);
      idle(20);
      status();
      plain_packet(seq++, 4);

      finish();
    endfunction

  endclass

endpackage

module mdp_parser_tb;
  import mdp_ref_pkg::*;
  import mdp_stimulus_pkg::*;

  localparam real TOD_PERIOD = 3.2;
  localparam real DRIVE_DELAY = 0.1;

  // Clocks
  real  core_period;
  real  core_high;
  logic core_clk;
  logic tod_clk;

  // Ports
  logic         core_rst_n;
  logic         tod_rst_n;
  logic         pl_valid;
  logic         pl_sop;
  logic         pl_eop;
  logic         pl_cfg;
  logic [5:0]   pl_bytes;
  logic [255:0] pl_data;
  logic [63:0]  tod_time_gray;
  logic [15:0]  scan_out;
  logic         rec_valid;
  logic         rec_ready;
  logic [1:0]   rec_lane_valid;
  logic [3:0]   rec_kind;
  logic [383:0] rec_msg;
  logic [31:0]  rec_length;
  logic [127:0] rec_seq;
  logic [127:0] rec_time;

  // Only the K = 3 build of tb/run_bench.sh sets the starts per beat
`ifdef MDP_STARTS_PER_BEAT
  mdp_parser #(.STARTS_PER_BEAT(STARTS_PER_BEAT)) dut (
`else
  mdp_parser dut (
`endif
    .core_clk       (core_clk),
    .tod_clk        (tod_clk),
    .core_rst_n     (core_rst_n),
    .tod_rst_n      (tod_rst_n),
    .pl_valid       (pl_valid),
    .pl_sop         (pl_sop),
    .pl_eop         (pl_eop),
    .pl_cfg         (pl_cfg),
    .pl_bytes       (pl_bytes),
    .pl_data        (pl_data),
    .tod_time_gray  (tod_time_gray),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_lane_valid (rec_lane_valid),
    .rec_kind       (rec_kind),
    .rec_msg        (rec_msg),
    .rec_length     (rec_length),
    .rec_seq        (rec_seq),
    .rec_time       (rec_time)
  );

  mdp_ref_model model = new();

  mdp_stimulus stim = new();
  longint unsigned ready_state = 64'hc2b2_ae3d_27d4_eb4f;

  function automatic int unsigned next_ready_random();
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 7);
    ready_state = ready_state ^ (ready_state << 17);
    return ready_state[63:32] ^ ready_state[31:0];
  endfunction

  // ------------------------------------------------------------------
  // Clocks and time of day
  // ------------------------------------------------------------------

  initial begin
    core_period = 0.909;
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = real'($rtoi(core_period * 500.0 + 0.5)) / 1000.0;
    core_clk = 0;
    tod_clk = 0;
    fork
      begin
        #0.25;
        forever begin
          core_clk = 1;
          #(core_high);
          core_clk = 0;
          #(core_period - core_high);
        end
      end
      begin
        #1.37;
        forever begin
          tod_clk = 1;
          #(TOD_PERIOD / 2.0);
          tod_clk = 0;
          #(TOD_PERIOD / 2.0);
        end
      end
    join_none
  end

  longint unsigned tod_count = 64'h0123_4567_89ab_cdef;
  real             tod_log_time[64];
  longint unsigned tod_log_value[64];
  bit              tod_log_reset[64];
  int              tod_log_next = 0;
  int              tod_low_run = 0;
  int              tod_high_run = 0;
  bit              tod_in_reset = 0;

  initial begin
    for (int i = 0; i < 64; i++) begin
      tod_log_time[i] = -1000.0;
      tod_log_value[i] = 0;
      tod_log_reset[i] = 1;
    end
    tod_time_gray = tod_count ^ (tod_count >> 1);
  end

  // Log the bus value at every tod_clk edge, then count on
  always @(posedge tod_clk) begin
    if (tod_rst_n !== 1'b1) begin
      tod_low_run++;
      tod_high_run = 0;
      if (tod_low_run >= 3)
        tod_in_reset = 1;
    end else begin
      tod_low_run = 0;
      tod_high_run++;
      if (tod_high_run >= 3)
        tod_in_reset = 0;
    end
    tod_log_time[tod_log_next] = $realtime;
    tod_log_value[tod_log_next] = tod_count;
    tod_log_reset[tod_log_next] = tod_in_reset;
    tod_log_next = (tod_log_next + 1) & 63;
    #0.3;
    tod_count = tod_count + 1;
    tod_time_gray = tod_count ^ (tod_count >> 1);
  end

  // Times a first beat taken now may carry. Next to an edge of the time capture's reset
  // both 0 and the running time are allowed.
  function automatic time_window_t arrival_window();
    time_window_t window;
    real now = $realtime;
    real start = now - 3.0 * TOD_PERIOD - 8.0 * core_period - 0.001;
    window.zero_ok = 0;
    window.run_ok = 0;
    window.run_lo = '1;
    window.run_hi = '0;
    for (int k = 1; k <= 16; k++) begin
      int i = (tod_log_next - k) & 63;
      bit here = tod_log_reset[i];
      bit previous = tod_log_reset[(i - 1) & 63];
      bit following = k > 1 ? tod_log_reset[(i + 1) & 63] : here;
      if (tod_log_time[i] < start)
        break;
      if (tod_log_time[i] > now)
        continue;
      if (here || previous || following)
        window.zero_ok = 1;
      if (!here || !previous || !following) begin
        window.run_ok = 1;
        if (tod_log_value[i] < window.run_lo)
          window.run_lo = tod_log_value[i];
        if (tod_log_value[i] > window.run_hi)
          window.run_hi = tod_log_value[i];
      end
    end
    return window;
  endfunction

  // ------------------------------------------------------------------
  // Edge monitor: reset rules, link rules, scoreboard feed
  // ------------------------------------------------------------------

  int           edge_count = 0;
  int           core_low_run = 0;
  int           core_high_run = 0;
  bit           core_in_reset = 0;
  bit           prev_in_reset = 0;
  bit           checking = 0;
  bit           prev_valid = 0;
  bit           prev_ready = 0;
  logic [1:0]   prev_lanes = '0;
  logic [3:0]   prev_kind = '0;
  logic [383:0] prev_msg = '0;
  logic [31:0]  prev_length = '0;
  logic [127:0] prev_seq = '0;
  logic [127:0] prev_time = '0;
  bit [6:0]     ready_history = '0;
  int           idle_edges = 0;
  int           last_beat_edge = 0;
  int           pairs_taken = 0;
  int           pairs_in_reset = 0;
  bit           bypass_model = 0;
  int           bypassed_packets = 0;
  bit           show_counts = 0;

  // White-box preset of the dropped counter, done by the wrapper of tb/mdp_parser_preset_tb.sv
  bit           preset_built = 0;
  bit           preset_request = 0;
  bit           preset_done = 0;
  logic [31:0]  preset_value = '0;

  // No-backlog latency by phase; a record counts in the phase of its beat
  string        phase_names[$] = '{"start-up"};
  int           phase_starts[$] = '{0};
  int           phase_worst[$] = '{-1};
  int           phase_at_worst[$] = '{0};
  int           phase_records[$] = '{0};

  function automatic void note_latency(int latency);
    int beat = edge_count - latency;
    int index = phase_starts.size() - 1;
    while (index > 0 && phase_starts[index] > beat)
      index--;
    phase_records[index]++;
    if (latency > phase_worst[index]) begin
      phase_worst[index] = latency;
      phase_at_worst[index] = 0;
    end
    if (latency == phase_worst[index])
      phase_at_worst[index]++;
  endfunction

  function automatic void show_record(record_t record);
    if (record.kind == KIND_STATUS)
      $display("[edge %0d] status record: packets %0d, messages %0d, errors %0d, lost %0d, dropped %0d (%08h)",
               edge_count, record.seq[31:0], record.seq[63:32], record.msg[31:0], record.msg[63:32],
               record.msg[95:64], record.msg[95:64]);
    else if (record.kind == KIND_ERROR && record.msg[7:0] == CODE_DROPPED)
      $display("[edge %0d] DROPPED record: count %0d, seq %0h", edge_count, record.msg[31:16], record.seq);
  endfunction

  // The model keeps only its running worst, so it is cleared around each take to
  // read the latency of the record just taken.
  function automatic void take_lane(int lane);
    int worst = model.worst_latency;
    int free_before = model.no_backlog_records;
    model.worst_latency = -1;
    model.take(edge_count, lane, lane_record(lane));
    if (model.no_backlog_records > free_before)
      note_latency(model.worst_latency);
    if (worst > model.worst_latency)
      model.worst_latency = worst;
    if (show_counts)
      show_record(lane_record(lane));
  endfunction

  function automatic record_t lane_record(int lane);
    record_t record;
    record.kind = rec_kind[2*lane +: 2];
    record.msg = rec_msg[192*lane +: 192];
    record.length = rec_length[16*lane +: 16];
    record.seq = rec_seq[64*lane +: 64];
    record.time_value = rec_time[64*lane +: 64];
    return record;
  endfunction

  function automatic void check_outputs();
    if (rec_valid !== 1'b1) begin
      if (rec_valid !== 1'b0)
        model.fail(edge_count, $sformatf("rec_valid is %b", rec_valid));
      if (rec_lane_valid !== '0 || rec_kind !== '0 || rec_msg !== '0 || rec_length !== '0 ||
          rec_seq !== '0 || rec_time !== '0)
        model.fail(edge_count, "record outputs are not 0 while rec_valid is 0");
    end else begin
      if (rec_lane_valid !== 2'b01 && rec_lane_valid !== 2'b11)
        model.fail(edge_count, $sformatf("rec_lane_valid is %b while rec_valid is 1", rec_lane_valid));
      if (rec_lane_valid === 2'b01 && (rec_kind[3:2] !== '0 || rec_msg[383:192] !== '0 ||
          rec_length[31:16] !== '0 || rec_seq[127:64] !== '0 || rec_time[127:64] !== '0))
        model.fail(edge_count, "lane 1 outputs are not 0 while it holds no record");
    end
    if (prev_in_reset && rec_valid !== 1'b0)
      model.fail(edge_count, "rec_valid is not 0 after the core reset was applied");
    if (prev_valid && !prev_ready && !prev_in_reset &&
        (rec_valid !== 1'b1 || rec_lane_valid !== prev_lanes || rec_kind !== prev_kind || rec_msg !== prev_msg ||
         rec_length !== prev_length || rec_seq !== prev_seq || rec_time !== prev_time))
      model.fail(edge_count, "record outputs changed while the pair was not taken");
  endfunction

  always @(posedge core_clk) begin
    bit ready_now;
    edge_count++;

    // core reset as the core sees it at this edge
    if (core_rst_n !== 1'b1) begin
      core_low_run++;
      core_high_run = 0;
      if (core_low_run >= 3)
        core_in_reset = 1;
    end else begin
      core_low_run = 0;
      core_high_run++;
      if (core_high_run >= 3)
        core_in_reset = 0;
    end

    ready_now = rec_ready === 1'b1;
    ready_history = {ready_history[5:0], ready_now};
    if (checking) begin
      check_outputs();
      model.link_edge(edge_count, ready_now);
      model.ideal_step(edge_count - 5, &ready_history);
      if (rec_valid === 1'b1 && ready_now) begin
        pairs_taken++;
        if (prev_in_reset)
          pairs_in_reset++;
        take_lane(0);
        if (rec_lane_valid[1])
          take_lane(1);
      end
    end
    idle_edges = rec_valid === 1'b1 ? 0 : idle_edges + 1;

    if (core_low_run == 3)
      model.core_reset(edge_count);
    model.decide(edge_count);
    if (pl_valid === 1'b1 && core_rst_n === 1'b1 && !core_in_reset) begin
      if (bypass_model)
        bypassed_packets++;
      else
        model.beat(edge_count, pl_sop, pl_eop, pl_cfg, pl_bytes, pl_data, arrival_window());
      last_beat_edge = edge_count;
    end

    prev_in_reset = core_in_reset;
    prev_valid = rec_valid === 1'b1;
    prev_ready = ready_now;
    prev_lanes = rec_lane_valid;
    prev_kind = rec_kind;
    prev_msg = rec_msg;
    prev_length = rec_length;
    prev_seq = rec_seq;
    prev_time = rec_time;
    if (core_in_reset)
      checking = 1;
  end

  // ------------------------------------------------------------------
  // Link driver
  // ------------------------------------------------------------------

  int ready_mode = READY_RANDOM;
  int ready_percent = 50;
  int ready_period = 3;
  int ready_counter = 0;

  // Drive rec_ready ahead of the payload, so that a mode set by the driver takes effect
  // from the next cycle on.
  always @(posedge core_clk) begin
    #(DRIVE_DELAY / 2.0);
    ready_counter++;
    case (ready_mode)
      READY_ON: rec_ready = 1'b1;
      READY_OFF: rec_ready = 1'b0;
      READY_TOGGLE: rec_ready = !rec_ready;
      READY_RANDOM: rec_ready = (next_ready_random() % 100) < ready_percent;
      default: rec_ready = (ready_counter % ready_period) != 0;
    endcase
  end

  // ------------------------------------------------------------------
  // Driver
  //
  // One process runs the jobs that the test program queued.
  // ------------------------------------------------------------------

  bit           driver_busy = 1;
  bit           pacing = 0;
  real          credit = 0.0;
  real          credit_per_cycle = 0.0;
  int           beat_edge = 0;
  int           packet_edge = 0;
  int           last_config_edge = -100;
  int           first_marks[8];
  int           last_marks[8];

  task automatic run_jobs();
    while (stim.jobs.size() > 0 || driver_busy)
      @(posedge core_clk);
  endtask

  task automatic cycle();
    @(posedge core_clk);
    #(DRIVE_DELAY);
    credit = credit + credit_per_cycle;
    if (credit > 64.0)
      credit = 64.0;
  endtask

  // Idle bus with garbage in every field that is ignored
  function automatic void idle_inputs();
    logic [31:0] junk = stim.random32();
    pl_valid = 1'b0;
    pl_sop = junk[0];
    pl_eop = junk[1];
    pl_cfg = junk[2];
    pl_bytes = junk[8:3];
    pl_data = stim.random256();
  endfunction

  function automatic void scramble_inputs();
    logic [31:0] junk = stim.random32();
    idle_inputs();
    pl_valid = junk[9];
  endfunction

  task automatic idle_cycles(int cycles);
    repeat (cycles) begin
      idle_inputs();
      cycle();
    end
  endtask

  task automatic drive_beat(bit sop, bit eop, bit cfg, int count, logic [255:0] data);
    logic [31:0] junk;
    while (pacing && credit < 32.0)
      idle_cycles(1);
    junk = stim.random32();
    pl_valid = 1'b1;
    pl_sop = sop;
    pl_eop = eop;
    pl_cfg = cfg;
    pl_bytes = eop ? 6'(count) : junk[5:0];
    pl_data = data;
    cycle();
    beat_edge = edge_count;
    if (pacing)
      credit = credit - 32.0;
    idle_inputs();
  endtask

  // Wire rate of 200GbE, with 66 bytes of Ethernet, IP and UDP overhead per packet
  task automatic drive_packet(job_c job);
    int size = job.data.size();
    int beats = (size + 31) / 32;
    if (job.cfg)
      while (edge_count - last_config_edge < 8)
        idle_cycles(1);
    for (int k = 0; k < beats; k++) begin
      logic [255:0] data = stim.random256();
      int count = k == beats - 1 ? size - 32 * k : 32;
      for (int j = 0; j < count; j++)
        data[8*j +: 8] = job.data[32*k + j];
      if (k > 0 && job.gap_percent > 0 && stim.chance(job.gap_percent))
        idle_cycles(stim.pick(1, job.gap_max));
      if (k == job.late_beat)
        idle_cycles(job.late_gap);
      drive_beat(k == 0, job.flag && k == beats - 1, job.cfg, count, data);
      if (k == 0)
        packet_edge = beat_edge;
    end
    if (pacing)
      credit = credit - 66.0;
    if (job.cfg)
      last_config_edge = beat_edge;
    if (job.mark >= 0) begin
      if (first_marks[job.mark] < 0)
        first_marks[job.mark] = packet_edge;
      last_marks[job.mark] = beat_edge;
    end
  endtask

  task automatic drain_link(int limit);
    int start = edge_count;
    ready_mode = READY_ON;
    idle_cycles(1);
    while (edge_count - start < limit &&
           !(idle_edges > 40 && edge_count - last_beat_edge > 40 && !model.busy() && model.owed() == 0))
      idle_cycles(1);
    if (edge_count - start >= limit)
      model.fail(edge_count, $sformatf("link did not drain within %0d cycles, %0d records owed", limit, model.owed()));
  endtask

  // Once the first pair is taken, every edge must take one until the backlog is out,
  // and the pairs may number no more than half its words.
  task automatic drain_backlog(int words, int records);
    int start = edge_count;
    int first_edge = -1;
    int base_records = model.records_taken;
    int base_pairs = pairs_taken;
    int empty_edges = 0;
    int pairs;
    ready_mode = READY_ON;
    while (model.records_taken - base_records < records && edge_count - start < 4 * words) begin
      int pairs_before = pairs_taken;
      idle_cycles(1);
      if (pairs_taken > pairs_before && first_edge < 0)
        first_edge = edge_count;
      else if (pairs_taken == pairs_before && first_edge >= 0)
        empty_edges++;
    end
    pairs = pairs_taken - base_pairs;
    $display("[edge %0d] backlog of %0d words: %0d records in %0d pairs from edge %0d, %0d edges without a pair",
             edge_count, words, model.records_taken - base_records, pairs, first_edge, empty_edges);
    if (model.records_taken - base_records < records)
      model.fail(edge_count, $sformatf("backlog not drained, %0d of %0d records taken", model.records_taken - base_records, records));
    if (empty_edges > 0 || pairs > (words + 1) / 2)
      model.fail(edge_count, $sformatf("backlog of %0d words took %0d pairs with %0d empty edges, not %0d pairs back to back",
                                       words, pairs, empty_edges, (words + 1) / 2));
  endtask

  task automatic pulse_core_reset(job_c job);
    if (job.param == RESET_ON_VALID)
      while (rec_valid !== 1'b1)
        idle_cycles(1);
    if (job.param == RESET_ON_TAKE)
      while (!(rec_valid === 1'b1 && rec_ready === 1'b1))
        idle_cycles(1);
    core_rst_n = 1'b0;
    repeat (job.count) begin
      if (job.flag)
        scramble_inputs();
      cycle();
    end
    core_rst_n = 1'b1;
    idle_inputs();
    last_config_edge = -100;
  endtask

  task automatic pulse_tod_reset(int delay, real offset, int periods);
    if (delay >= 0) begin
      repeat (delay) @(posedge tod_clk);
      @(posedge tod_clk);
      #(offset);
    end
    tod_rst_n = 1'b0;
    #(TOD_PERIOD * periods);
    tod_rst_n = 1'b1;
  endtask

  // Every edge takes the same one-beat packet. The store is full and the link stopped,
  // so each is refused and the DROPPED report keeps waiting.
  task automatic refuse_packets(int count, logic [255:0] data);
    int left = count;
    bypassed_packets = 0;
    bypass_model = 1;
    pl_valid = 1'b1;
    pl_sop = 1'b1;
    pl_eop = 1'b1;
    pl_cfg = 1'b0;
    pl_bytes = 6'd32;
    pl_data = data;
    while (left > 0) begin
      int chunk = left > (1 << 22) ? (1 << 22) : left;
      repeat (chunk) @(posedge core_clk);
      left -= chunk;
      $display("[edge %0d] %0d of %0d packets sent", edge_count, count - left, count);
    end
    #(DRIVE_DELAY);
    bypass_model = 0;
    idle_inputs();
    beat_edge = edge_count;
  endtask

  // Give the model the packets that went past it, once it has decided the beats before
  // them. They join the group of the DROPPED report that still waits.
  task automatic count_bypassed(int count);
    while (model.busy())
      idle_cycles(1);
    if (bypassed_packets != count)
      model.fail(edge_count, $sformatf("%0d packets went past the model, %0d were sent", bypassed_packets, count));
    model.refused_outside(edge_count, bypassed_packets);
    $display("[edge %0d] %0d refused packets added to the group of the waiting report", edge_count, bypassed_packets);
  endtask

  task automatic preset_counter(logic [31:0] value);
    if (!preset_built) begin
      model.fail(edge_count, "the dropped counter preset needs the build of tb/run_bench.sh long");
      return;
    end
    model.settle(edge_count);
    model.count_dropped = value;
    preset_value = value;
    preset_done = 0;
    preset_request = 1;
    idle_cycles(1);
    preset_request = 0;
    if (!preset_done)
      model.fail(edge_count, "the dropped counter was not preset");
    $display("[edge %0d] dropped counter set to %08h in the RTL and the model", edge_count, value);
  endtask

  task automatic power_up(bit exact, longint unsigned time_start);
    core_rst_n = 1'b0;
    tod_rst_n = 1'b0;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    scramble_inputs();
    tod_count = {stim.random32(), stim.random32()};
    if (time_start != 0)
      tod_count = time_start;
    @(posedge tod_clk);
    #0.5;
    fork
      begin
        #(TOD_PERIOD * (exact ? 4 : 6));
        tod_rst_n = 1'b1;
      end
      begin
        @(posedge core_clk);
        #(DRIVE_DELAY);
        core_rst_n = 1'b0;
        repeat (exact ? 4 : 12) begin
          scramble_inputs();
          cycle();
        end
        core_rst_n = 1'b1;
        idle_inputs();
      end
    join
    ready_mode = READY_ON;
    idle_cycles(12);
    $display("[edge %0d] out of reset", edge_count);
  endtask

  initial begin
    job_c job;
    int latency;
    for (int i = 0; i < 8; i++) begin
      first_marks[i] = -1;
      last_marks[i] = -1;
    end
    forever begin
      if (stim.jobs.size() == 0) begin
        driver_busy = 0;
        idle_cycles(1);
        continue;
      end
      driver_busy = 1;
      job = stim.jobs.pop_front();
      case (job.kind)
        JOB_PACKET: drive_packet(job);
        JOB_BEAT: drive_beat(job.param[1], job.param[0], job.cfg, job.count, job.beat);
        JOB_IDLE: idle_cycles(job.count);
        JOB_PHASE: begin
          model.phase_name = job.text;
          phase_names.push_back(job.text);
          phase_starts.push_back(edge_count);
          phase_worst.push_back(-1);
          phase_at_worst.push_back(0);
          phase_records.push_back(0);
          $display("[edge %0d] %s", edge_count, job.text);
        end
        JOB_READY: begin
          ready_mode = job.count;
          if (job.count == READY_RANDOM)
            ready_percent = job.param;
          if (job.count == READY_DROP)
            ready_period = job.param;
        end
        JOB_PACING: begin
          pacing = job.flag;
          credit_per_cycle = job.flag ? 25.0 * core_period : 0.0;
          credit = 0.0;
        end
        JOB_RATE: model.rate_phase = job.flag;
        JOB_DRAIN: drain_link(job.count);
        JOB_CORE_RESET: pulse_core_reset(job);
        // The pulse runs beside later jobs, so it takes its own copy of the job
        JOB_TOD_RESET: begin
          fork
            automatic job_c pulse = job;
            pulse_tod_reset(pulse.param, pulse.offset, pulse.count);
          join_none
        end
        JOB_ALIGN: begin
          repeat (job.count) @(posedge tod_clk);
          #(job.offset);
          @(posedge core_clk);
          #(DRIVE_DELAY);
        end
        JOB_STALL: begin
          fork
            begin
              repeat (job.param) @(posedge core_clk);
              ready_mode = READY_OFF;
              repeat (job.count) @(posedge core_clk);
              ready_mode = READY_ON;
            end
          join_none
        end
        JOB_LOSS: model.loss_allowed = 1;
        JOB_DRAIN_RATE: drain_backlog(job.param, job.count);
        JOB_REFUSE: refuse_packets(job.count, job.beat);
        JOB_COUNT_REFUSED: count_bypassed(job.count);
        JOB_PRESET: preset_counter(job.seq[31:0]);
        JOB_LATENCY: begin
          latency = model.latency(job.seq, job.count);
          $display("FIGURE %s %0d", job.text, latency);
          if (latency < 0 || latency > job.param)
            model.fail(edge_count, $sformatf("%s is %0d, more than %0d", job.text, latency, job.param));
        end
        default: power_up(job.flag, job.seq);
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------------

  string test_name = "workload";
  int    watchdog_edges = 100000;

  task automatic finish_run();
    run_jobs();
    model.settle(edge_count);
    $display("[edge %0d] %0d records taken in %0d pairs, %0d lost, %0d packets refused, worst latency without backlog %0d over %0d records",
             edge_count, model.records_taken, pairs_taken, model.records_lost, model.packets_refused,
             model.worst_latency, model.no_backlog_records);
    if (model.notes > 0)
      $display("%0d notes", model.notes);
    latency_summary();
  endtask

  // Worst no-backlog latency of the run and the phases that reach it
  function automatic void latency_summary();
    int worst = -1;
    int records = 0;
    foreach (phase_worst[i]) begin
      records += phase_records[i];
      if (phase_worst[i] > worst)
        worst = phase_worst[i];
    end
    if (records == 0) begin
      $display("no-backlog latency: no record met no backlog");
      return;
    end
    $display("no-backlog latency: worst %0d cycles over %0d records", worst, records);
    foreach (phase_worst[i])
      if (phase_worst[i] == worst)
        $display("no-backlog latency %0d in \"%s\": %0d of %0d records", worst, phase_names[i],
                 phase_at_worst[i], phase_records[i]);
  endfunction

  task automatic conclude();
    if (pairs_in_reset > 0)
      model.fail(edge_count, $sformatf("%0d pairs taken while the core reset was applied", pairs_in_reset));
    if (model.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    forever begin
      @(posedge core_clk);
      if (edge_count > watchdog_edges) begin
        $display("ERROR: watchdog, run %s still going after %0d edges", test_name, edge_count);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // ------------------------------------------------------------------
  // Run selection
  // ------------------------------------------------------------------

  // Payload of the full-rate phase delivered whole, over its time at the core period
  function automatic void workload_figures();
    longint bytes = 0;
    int first_edge = first_marks[0];
    int last_edge = last_marks[0];
    real gbps;
    foreach (model.rate_packets[i])
      if (!model.rate_packets[i].damaged)
        bytes += model.rate_packets[i].bytes.size();
    gbps = real'(bytes) * 8.0 / (real'(last_edge - first_edge + 1) * core_period);
    $display("full-rate phase: %0d packets, %0d bytes delivered whole, edges %0d to %0d",
             model.rate_packets.size(), bytes, first_edge, last_edge);
    $display("FIGURE latency_cycles %0d", model.worst_latency);
    $display("FIGURE payload_gbps %.3f", gbps);
  endfunction

  // Programs named in +test, joined by '+' to share one run
  function automatic void split_tests(string list, ref string names[$]);
    int from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == "+") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  initial begin
    int seed = 1;
    int refused = (1 << 24) + 4096;
    string names[$];
    core_rst_n = 1'b0;
    tod_rst_n = 1'b0;
    rec_ready = 1'b0;
    idle_inputs();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("refused=%d", refused));
    model.trace = $test$plusargs("trace");
    $display("run %s, seed %0d, core_clk %.3f ns", test_name, seed, core_period);
    ready_state = ready_state ^ (longint'(seed) * 64'h9e37_79b9_7f4a_7c15);
    split_tests(test_name, names);
    watchdog_edges = 0;
    foreach (names[i]) begin
      watchdog_edges += 100000;
      case (names[i])
        "workload": stim.run_workload();
        "trains": stim.run_trains();
        "long": stim.run_long();
        "random": stim.run_random(seed);
        "config": stim.run_config();
        "errors": stim.run_errors();
        "stalls": stim.run_stalls();
        "review": stim.run_review();
        "loss": begin
          show_counts = 1;
          stim.run_loss();
        end
        "resets": stim.run_resets();
        "eos": stim.run_eos();
        "session-end": stim.run_session_end();
        "crossing": stim.run_crossing();
        "boundary": begin
          watchdog_edges += 100000;
          stim.run_boundary();
        end
        "refusals": begin
          watchdog_edges += refused;
          show_counts = 1;
          stim.run_refusals(refused);
        end
        default: model.fail(0, $sformatf("unknown test %s", names[i]));
      endcase
    end
    finish_run();

    // Counters and DROPPED counts are compared in full only while admission is predicted
    if (show_counts && model.unpredictable)
      model.fail(edge_count, "admission could not be predicted, so the counters were not checked in full");
    if (test_name == "workload")
      workload_figures();
    conclude();
  end

endmodule
