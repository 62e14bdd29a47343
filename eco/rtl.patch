diff --git a/rtl/mdp_chain_resolver.sv b/rtl/mdp_chain_resolver.sv
index e06d502..ecc52d3 100644
--- a/rtl/mdp_chain_resolver.sv
+++ b/rtl/mdp_chain_resolver.sv
@@ -875,12 +875,22 @@ module mdp_chain_resolver #(
     end
   end
 
+  // Find an end-of-session packet in its first beat. The header length is
+  // 20 or more while the carry value, loaded with it plus 32 at the first
+  // beat, is 52 or more.
+  logic session_end;
+
+  assign session_end = s4_sop & s4_parsed & (carry_value >= 17'd52) & (s4_data[159:144] == 16'hffff)
+                     & (~s4_eop | (s4_bytes >= 6'd20));
+
   // Register the bundle
+  // The parse codes are 0 to 2, so the end code 3 is free and marks the
+  // end of the session. It replaces any parse error of the first beat.
   logic       end_d;
   logic [1:0] end_code_d;
   logic       lead_write_d;
 
-  assign end_d = sel_stop | far_end | carry_bad;
+  assign end_d = sel_stop | far_end | carry_bad | session_end;
   assign end_code_d = sel_code | ((far_end & ~far_clean) ? 2'd2 : 2'd0) | (carry_bad ? 2'd1 : 2'd0);
   assign lead_write_d = carry_lead & (sel_pass | (carry_far & ~(s4_eop & ~far_clean)));
 
@@ -913,7 +923,7 @@ module mdp_chain_resolver #(
     s5_time <= s4_time;
     s5_lead_group <= sel_index[4:3];
     s5_lead_offset <= sel_index[2:0];
-    s5_end_code <= end_code_d;
+    s5_end_code <= session_end ? 2'd3 : end_code_d;
     s5_end_length <= (end_code_d == 2'd1) ? (sel_value[15:0] | (carry_bad ? carry_value[15:0] : 16'd0)) : 16'd0;
   end
 
@@ -943,6 +953,9 @@ module mdp_chain_resolver #(
     end
   end
 
+  // The parse codes never reach the value that marks the end of the session
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) s4_valid |-> end_code_d != 2'd3);
+
   // Capture the sequence number. Bytes past the end of a short first beat read as 0.
   always_ff @(posedge sequence_clk) begin
     for (int k = 0; k < 8; k++) begin
diff --git a/rtl/mdp_candidate_store.sv b/rtl/mdp_candidate_store.sv
index 58109b7..efa289e 100644
--- a/rtl/mdp_candidate_store.sv
+++ b/rtl/mdp_candidate_store.sv
@@ -66,6 +66,8 @@ module mdp_candidate_store #(
   localparam logic [7:0] CODE_CUT_BY_SOP = 8'd3;
   localparam logic [7:0] CODE_DROPPED = 8'd4;
   localparam logic [7:0] CODE_LOST = 8'd5;
+  localparam logic [7:0] CODE_END_OF_SESSION = 8'd6;
+  localparam logic [1:0] END_SESSION = 2'd3;
 
   // Word sources in beat order
   localparam int SOURCE_CUT = 0;
@@ -246,7 +248,7 @@ module mdp_candidate_store #(
   assign lost_sum = {1'b0, lost_before} + {14'b0, beat_lost};
   assign end_lost_count = lost_sum[16] ? 16'hffff : lost_sum[15:0];
   assign end_write = s5_valid && admitted && s5_end && (s5_end_code != 2'd0 || end_lost_count != 16'd0);
-  assign end_code = (s5_end_code == 2'd0) ? CODE_LOST : {6'b0, s5_end_code};
+  assign end_code = (s5_end_code == 2'd0) ? CODE_LOST : (s5_end_code == END_SESSION) ? CODE_END_OF_SESSION : {6'b0, s5_end_code};
   assign end_length = (s5_end_code == 2'd1) ? s5_end_length : 16'd0;
 
   // DROPPED report. A waiting report refuses every packet, so drop_pending
@@ -259,7 +261,7 @@ module mdp_candidate_store #(
   assign ev_packet = data_first;
   assign ev_dropped = refused;
   assign ev_messages = message_count[1:0] + {1'b0, lead_write};
-  assign ev_errors = {1'b0, cut_write} + {1'b0, end_write && s5_end_code != 2'd0};
+  assign ev_errors = {1'b0, cut_write} + {1'b0, end_write && s5_end_code != 2'd0 && s5_end_code != END_SESSION};
   assign ev_lost = beat_lost + {2'b0, status_lost};
   assign status_write = status_pair;
 
