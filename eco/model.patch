diff --git a/model/mdp_ref_pkg.sv b/model/mdp_ref_pkg.sv
index 445fdab..49e807d 100644
--- a/model/mdp_ref_pkg.sv
+++ b/model/mdp_ref_pkg.sv
@@ -38,6 +38,14 @@ package mdp_ref_pkg;
   localparam int CODE_CUT = 3;
   localparam int CODE_DROPPED = 4;
   localparam int CODE_LOST = 5;
+  localparam int CODE_END_OF_SESSION = 6;
+
+  // End-of-session packet: message count 0xFFFF, read from a header of 20 bytes or more
+  localparam int COUNT_HEADER = 20;
+  localparam logic [15:0] COUNT_END_OF_SESSION = 16'hffff;
+
+  // Ordinal under which the latency of a packet's error record is kept
+  localparam int ORDINAL_ERROR = 65535;
 
   // Words a beat leaves for the store
   localparam int WORD_CUT = 0;
@@ -382,6 +390,13 @@ package mdp_ref_pkg;
       end
     endfunction
 
+    // The count is read only from the first beat, and only when the packet holds it
+    function bit end_of_session(packet_c packet);
+      if (packet.header_length < COUNT_HEADER || packet.bytes.size() < COUNT_HEADER)
+        return 0;
+      return {packet.bytes[18], packet.bytes[19]} == COUNT_END_OF_SESSION;
+    endfunction
+
     // Take one beat, as the edge took it
     function void beat(int at_edge, bit sop, bit eop, bit cfg, int count, logic [255:0] data,
                        time_window_t window);
@@ -463,7 +478,10 @@ package mdp_ref_pkg;
             current.seq = {current.seq[55:0], current.bytes[i]};
           current.seq_known = 1;
         end
-        parse(entry, current, beat_start, current.bytes.size(), eop);
+        if (sop && end_of_session(current))
+          end_packet(entry, current, CODE_END_OF_SESSION, 0);
+        else
+          parse(entry, current, beat_start, current.bytes.size(), eop);
       end
 
       // status record
@@ -1033,6 +1051,8 @@ package mdp_ref_pkg;
         $display("take %0d: %s, latency %0d%s", at_edge, describe(item), latency, free ? ", no backlog" : "");
       if (item.kind == ITEM_MESSAGE && item.packet.seq_known)
         latency_of[{item.packet.seq[47:0], item.word.ordinal[15:0]}] = latency;
+      if (item.kind == ITEM_ERROR && item.packet.seq_known)
+        latency_of[{item.packet.seq[47:0], 16'(ORDINAL_ERROR)}] = latency;
       if (!free)
         return;
 
