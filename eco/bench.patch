diff --git a/tb/mdp_parser_tb.sv b/tb/mdp_parser_tb.sv
index 4e638c3..7c5db8d 100644
--- a/tb/mdp_parser_tb.sv
+++ b/tb/mdp_parser_tb.sv
@@ -1657,6 +1657,342 @@ package mdp_stimulus_pkg;
       finish();
     endfunction
 
+    // ------------------------------------------------------------------
+    // End-of-session packets
+    // ------------------------------------------------------------------
+
+    // Message count of the header, at bytes 18 and 19
+    function void set_count(int count);
+      pkt[18] = 8'(count >> 8);
+      pkt[19] = 8'(count);
+    endfunction
+
+    function void end_of_session(longint unsigned seq, int header);
+      start_packet(seq, header);
+      set_count(COUNT_END_OF_SESSION);
+    endfunction
+
+    // One-beat packet of count bytes with every byte past its end at fill
+    function void send_short(int count, logic [7:0] fill);
+      logic [255:0] data = pkt_beat(0);
+      for (int j = count; j < 32; j++)
+        data[8*j +: 8] = fill;
+      send_beat(1, 1, 0, count, data);
+    endfunction
+
+    // Header, then two records in the next beat: three words
+    function void two_records(longint unsigned seq);
+      start_packet(seq, 20);
+      repeat (2) add_message(SHORTEST_SIZE);
+      send_packet();
+    endfunction
+
+    function void run_eos();
+      int headers[7] = '{16, 19, 20, 24, 32, 64, 19};
+      int counts[4] = '{16'hfffe, 0, 16'hff00, 16'h00ff};
+      longint unsigned seq = 64'h0000_d000_0000_0000;
+      start_up(0);
+
+      phase("eos: end-of-session packet of exactly 20 bytes, alone");
+      end_of_session(seq, 20);
+      send_packet();
+      drain();
+      check_latency("eos_alone_latency", seq++, ORDINAL_ERROR, 12);
+
+      phase("eos: end-of-session packets after data packets, of 20 to 65 bytes");
+      for (int p = 0; p < 6; p++) begin
+        plain_packet(seq++, p + 1);
+        if (p % 2 == 1)
+          idle(p);
+        end_of_session(seq++, 20);
+        add_bytes(9 * p);
+        send_packet();
+      end
+      drain();
+
+      phase("eos: end-of-session packet cutting an open packet");
+      start_packet(seq++, 20);
+      repeat (5) add_message(20);
+      pad_beat();
+      send_packet(0, 0, 0, 0);
+      end_of_session(seq, 20);
+      send_packet();
+      drain();
+      check_latency("eos_cut_latency", seq++, ORDINAL_ERROR, 13);
+
+      // the open packet's next record would complete in the cutting beat
+      start_packet(seq++, 20);
+      add_message(40);
+      add_prefix(30);
+      add_bytes(2);
+      send_packet(0, 0, 0, 0);
+      end_of_session(seq++, 20);
+      add_message(SHORTEST_SIZE);
+      send_packet();
+      start_packet(seq++, 20);
+      repeat (3) add_message(20);
+      pad_beat();
+      send_packet(0, 0, 0, 0);
+      idle(4);
+      end_of_session(seq++, 20);
+      send_packet();
+
+      // a configuration packet without pl_eop is never open
+      pkt.delete();
+      add_bytes(32);
+      pkt[0] = 8'h00;
+      send_packet(1, 0, 0, 0);
+      end_of_session(seq++, 20);
+      send_packet();
+      drain();
+
+      phase("eos: end-of-session packets without pl_eop, followed by a pl_sop");
+      for (int p = 0; p < 4; p++) begin
+        end_of_session(seq++, 20);
+        repeat (p) add_message(30);
+        pad_beat();
+        send_packet(0, 0, 0, 0);
+        idle(p % 2 == 0 ? 0 : 3);
+        plain_packet(seq++, 2);
+      end
+      end_of_session(seq++, 20);
+      add_bytes(70);
+      send_packet(0, 0, 0, 0);
+      end_of_session(seq++, 20);
+      send_packet();
+      drain();
+
+      phase("eos: end-of-session packets on every edge, and between one-beat data packets");
+      repeat (12) begin
+        end_of_session(seq++, 20);
+        add_bytes(pick(0, 12));
+        send_packet();
+      end
+      for (int p = 0; p < 16; p++) begin
+        if (p % 2 == 0) begin
+          start_packet(seq++, 20);
+          add_message(12);
+          send_packet();
+        end else begin
+          end_of_session(seq++, 20);
+          add_bytes(12);
+          send_packet(0, 0, 0, p % 4 == 1);
+        end
+      end
+      drain();
+
+      phase("eos: one-beat packets of 17 to 22 bytes with 0xFF from byte 18 on");
+      for (int count = 17; count <= 22; count++) begin
+        end_of_session(seq++, 20);
+        add_prefix(3);
+        send_short(count, 8'hff);
+        idle(2);
+      end
+      drain();
+
+      // 1.1 would give records, or LENGTH or TRUNCATED in the first beat
+      phase("eos: end-of-session packets whose later beats hold valid messages");
+      for (int p = 0; p < 4; p++) begin
+        end_of_session(seq++, 20);
+        repeat (6) add_message(p == 0 ? SHORTEST_SIZE : pick(SHORTEST_SIZE, 40));
+        send_packet(0, p == 3 ? 30 : 0, 2);
+        plain_packet(seq++, 3);
+      end
+      end_of_session(seq++, 20);
+      add_message(7);
+      add_message(30);
+      send_packet();
+      end_of_session(seq++, 20);
+      add_message(12);
+      add_message(30);
+      send_packet();
+      end_of_session(seq++, 20);
+      add_message(SHORTEST_SIZE);
+      add_prefix(3);
+      add_bytes(3);
+      send_packet();
+      end_of_session(seq++, 20);
+      add_message(30);
+      add_prefix(200);
+      add_bytes(60);
+      send_packet();
+      plain_packet(seq++, 2);
+      drain();
+
+      // Each header length is written right before the first packet that uses it.
+      // Below 20 the bytes are part of the header or of the first message.
+      foreach (headers[h]) begin
+        int header = headers[h];
+        phase($sformatf("eos: count 0xFFFF with header_length %0d", header));
+        send_config(1, header, 0, 0, 0);
+        start_packet(seq++, header);
+        repeat (4) add_message(pick(SHORTEST_SIZE, 40));
+        set_count(COUNT_END_OF_SESSION);
+        send_packet();
+        start_packet(seq++, header);
+        repeat (3) add_message(pick(SHORTEST_SIZE, 40));
+        set_count(COUNT_END_OF_SESSION);
+        send_packet(0, 20, 2);
+
+        // shorter than the header, or 20 bytes below a header of 20
+        start_packet(seq++, header > 20 ? header : 20);
+        set_count(COUNT_END_OF_SESSION);
+        while (pkt.size() > (header > 20 ? header - 1 : 20))
+          void'(pkt.pop_back());
+        send_packet();
+        if (header > 32) begin
+          start_packet(seq++, header);
+          set_count(COUNT_END_OF_SESSION);
+          while (pkt.size() > 40)
+            void'(pkt.pop_back());
+          send_packet(0, 50, 2);
+        end
+        plain_packet(seq++, 2);
+      end
+      send_config(1, 20, 0, 0, 0);
+      drain();
+
+      // Every count one bit away from 0xFFFF, then 0xFFFE and 0 in both packet shapes
+      phase("eos: message counts other than 0xFFFF are parsed");
+      for (int bit_index = 0; bit_index < 16; bit_index++) begin
+        start_packet(seq++, 20);
+        repeat (3) add_message(pick(SHORTEST_SIZE, 40));
+        set_count(16'hffff ^ (1 << bit_index));
+        send_packet();
+        start_packet(seq++, 20);
+        set_count(16'hffff ^ (1 << bit_index));
+        send_packet();
+      end
+      foreach (counts[c]) begin
+        start_packet(seq++, 20);
+        repeat (2) add_message(pick(SHORTEST_SIZE, 40));
+        set_count(counts[c]);
+        send_packet();
+        start_packet(seq++, 20);
+        set_count(counts[c]);
+        send_packet();
+      end
+
+      // 0xFFFF at bytes 18 and 19 of later beats, inside messages, and in a status request
+      start_packet(seq++, 20);
+      repeat (6) add_message(40);
+      for (int k = 1; 32 * k + 19 < pkt.size(); k++) begin
+        pkt[32 * k + 18] = 8'hff;
+        pkt[32 * k + 19] = 8'hff;
+      end
+      send_packet();
+      pkt.delete();
+      add_bytes(32);
+      pkt[0] = 8'h00;
+      set_count(COUNT_END_OF_SESSION);
+      send_packet(1);
+      plain_packet(seq++, 2);
+      drain();
+
+      phase("eos: record_enable 0");
+      send_config(4, 0, 0, 0, 1);
+      plain_packet(seq++, 3);
+      end_of_session(seq++, 20);
+      send_packet();
+      start_packet(seq++, 20);
+      repeat (4) add_message(20);
+      pad_beat();
+      send_packet(0, 0, 0, 0);
+      end_of_session(seq++, 20);
+      add_message(30);
+      send_packet();
+      status();
+
+      phase("eos: parse_enable 0");
+      send_config(4, 0, 0, 0, 2);
+      end_of_session(seq++, 20);
+      send_packet();
+      end_of_session(seq++, 20);
+      repeat (3) add_message(30);
+      pad_beat();
+      send_packet(0, 0, 0, 0);
+      end_of_session(seq++, 20);
+      add_message(5);
+      send_packet();
+      plain_packet(seq++, 2);
+      status();
+      send_config(4, 0, 0, 0, 3);
+
+      phase("eos: configuration packets right after end-of-session packets");
+      end_of_session(seq++, 20);
+      send_packet();
+      status();
+      end_of_session(seq++, 20);
+      add_message(30);
+      send_packet(0, 0, 0, 0);
+      status();
+      end_of_session(seq++, 20);
+      send_packet();
+      send_config(8, 0, 0, 0, 0);
+      end_of_session(seq++, 20);
+      send_packet();
+      status();
+      drain();
+
+      // Each round writes five or seven words, so that the end-of-session words of
+      // four rounds go to four different banks.
+      phase("eos: end-of-session packets behind a backlog in every bank");
+      send_config(1, 16, 0, 0, 0);
+      drain();
+      set_ready(READY_OFF);
+      pair_packets(64'h0000_d800_0000_0000, 4);
+      send_config(1, 20, 0, 0, 0);
+      for (int round = 0; round < 4; round++) begin
+        end_of_session(seq++, 20);
+        send_packet();
+        two_records(seq++);
+      end
+      for (int round = 0; round < 4; round++) begin
+        start_packet(seq++, 20);
+        add_message(40);
+        cut_to_beat(0);
+        send_packet(0, 0, 0, 0);
+        end_of_session(seq++, 20);
+        add_bytes(pick(0, 40));
+        send_packet();
+        two_records(seq++);
+      end
+      idle(40);
+      check_drain_rate(4 * 92 + 2 + 4 * 5 + 4 * 7, 4 * 91 + 1 + 4 * 3 + 4 * 4);
+      idle(10);
+      end_of_session(seq, 20);
+      send_packet();
+      drain();
+      check_latency("eos_after_backlog_latency", seq++, ORDINAL_ERROR, 12);
+
+      phase("eos: end-of-session packets refused on a full store and reported by DROPPED");
+      allow_loss();
+      set_ready(READY_OFF);
+      filler(seq++, 1100);
+      send_packet();
+      end_of_session(seq++, 20);
+      send_packet();
+      for (int p = 0; p < 6; p++) begin
+        end_of_session(seq++, 20);
+        add_message(30);
+        send_packet();
+        idle(2);
+      end
+      status();
+      idle(20);
+      set_ready(READY_ON);
+      idle(700);
+      end_of_session(seq++, 20);
+      send_packet();
+      idle(5);
+      end_of_session(seq++, 20);
+      send_packet();
+      plain_packet(seq++, 3);
+      drain();
+
+      finish();
+    endfunction
+
     // ------------------------------------------------------------------
     // Mass refusal
     // ------------------------------------------------------------------
@@ -2541,6 +2877,7 @@ module mdp_parser_tb;
         "review": stim.run_review();
         "loss": stim.run_loss();
         "resets": stim.run_resets();
+        "eos": stim.run_eos();
         "boundary": begin
           watchdog_edges += 100000;
           stim.run_boundary();
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
index 1f85f87..719e772 100755
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -45,7 +45,7 @@ if [ "$mode" = long ]; then
   set -- "+test=refusals"
 else
   set -- "+test=workload" "+test=trains" "+test=long" "+test=random +seed=1" "+test=random +seed=2" "+test=random +seed=3" \
-         "+test=config+boundary" "+test=errors" "+test=stalls" "+test=review" "+test=loss" "+test=resets"
+         "+test=config+boundary" "+test=errors+eos" "+test=stalls" "+test=review" "+test=loss" "+test=resets"
 fi
 failed=0
 summary=$build/latency-$mode.txt
