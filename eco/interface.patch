diff --git a/doc/interface.rst b/doc/interface.rst
index 854b842..2840f44 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -83,7 +83,9 @@ messages. The header is ``header_length`` bytes long (20 after reset, 16 to
 64 by configuration). The sequence number is always read from packet bytes
 10 to 17, big-endian, whatever the header length. Bytes of it that lie
 past the end of a one-beat packet read as 0. The message count field
-of the header is not read: messages are parsed up to the end of the packet.
+of the header (packet bytes 18 and 19, big-endian) is read for one value
+alone, 0xFFFF, which marks an end-of-session packet (see below). Any other
+count is not used, and messages are parsed up to the end of the packet.
 
 Every message starts with a 2-byte big-endian length, which does not count
 itself, so a message with length *L* occupies *L* + 2 bytes and the next
@@ -91,13 +93,15 @@ message starts right after it. The first message starts at byte
 ``header_length``.
 
 Parsing of a packet ends at its end or at its first error. The errors, in
-the order in which they are checked at each message start, are:
+the order in which they are checked, are:
 
 .. table:: Parse errors
 
    ====  ===================  ==========================================================
    Code  Name                 Condition
    ====  ===================  ==========================================================
+   6     ``END_OF_SESSION``   The packet is an end-of-session packet, checked once at
+                              its first beat, ahead of every message
    2     ``TRUNCATED``        Fewer than 2 bytes of the packet remain at the start (the
                               length prefix is cut off)
    1     ``LENGTH``           The length is below ``min_length`` or above ``max_length``
@@ -106,12 +110,14 @@ the order in which they are checked at each message start, are:
    ====  ===================  ==========================================================
 
 A data packet that is parsed is open from its first beat until its
-``pl_eop`` beat or its first error. A configuration packet, and a data
-packet that arrives while ``parse_enable`` is 0, is never open, so the
-next ``pl_sop`` cuts nothing. A configuration packet that has no
-``pl_eop`` beat before the next ``pl_sop`` gives no status record. A packet whose end falls exactly where the next message would
-start ends cleanly. A packet that ends before ``header_length`` bytes ends
-with ``TRUNCATED``. A packet that ends with ``CUT_BY_SOP`` has no
+``pl_eop`` beat or its first error. An end-of-session packet is closed at
+its first beat. A configuration packet, and a data packet that arrives
+while ``parse_enable`` is 0, is never open, so the next ``pl_sop`` cuts
+nothing. A configuration packet that has no ``pl_eop`` beat before the
+next ``pl_sop`` gives no status record. Unless it is an end-of-session
+packet, a packet whose end falls exactly where the next message would
+start ends cleanly, and a packet that ends before ``header_length`` bytes
+ends with ``TRUNCATED``. A packet that ends with ``CUT_BY_SOP`` has no
 ``pl_eop`` beat. The new packet starts normally.
 
 The message at which a parse error is found gives no message record, and
@@ -125,6 +131,27 @@ whose record needs the next beat fails with ``LENGTH`` at that next beat,
 and with ``CUT_BY_SOP`` instead if that beat starts a new packet. The packet then ends with one error record, and its remaining
 bytes are ignored.
 
+End-of-session packet
+---------------------
+
+Release 1.2 adds the end-of-session packet. A data packet whose message
+count is 0xFFFF marks the end of the session and holds no messages. The
+count is read only while ``header_length`` is 20 or more, and only from a
+packet of at least 20 bytes. A packet of fewer than 20 bytes, a packet
+parsed with ``header_length`` below 20, and a packet with any other count
+(0xFFFE and 0 among them) are parsed as described above. Configuration
+packets, and data packets that arrive while ``parse_enable`` is 0, are
+not affected.
+
+An end-of-session packet is admitted or refused as any data packet, and a
+refused one is reported by ``DROPPED``. An admitted one is parsed no
+further than its header. Its later beats are ignored, and the next
+``pl_sop`` cuts nothing. Its only record is an error record with code 6
+(``END_OF_SESSION``). ``END_OF_SESSION`` takes the place of any parse
+error that the packet would otherwise end with, such as ``TRUNCATED`` for a
+packet shorter than ``header_length``. The packet counts in ``packets``
+and not in ``errors``.
+
 Shortest message
 ----------------
 
@@ -224,8 +251,8 @@ configuration packet.
    ============  ==========  ==============================================================
    0             message     each message of an admitted packet, while ``record_enable``
    1             status      each configuration packet, at its last beat
-   2             error       each packet end with a parse error or lost records, and each
-                             group of refused packets
+   2             error       each packet end with a parse error or lost records, each
+                             end-of-session packet, and each group of refused packets
    ============  ==========  ==============================================================
 
 .. table:: Message record
@@ -247,10 +274,10 @@ configuration packet.
    Field                Contents
    ===================  ==============================================================
    ``rec_msg[7:0]``     code: 1 ``LENGTH``, 2 ``TRUNCATED``, 3 ``CUT_BY_SOP``,
-                        4 ``DROPPED``, 5 ``LOST``
+                        4 ``DROPPED``, 5 ``LOST``, 6 ``END_OF_SESSION``
    ``rec_msg[31:16]``   codes 1, 2, 3 and 5: message records of the packet lost
                         because the store was full, saturating at 65535;
-                        code 4: packets refused, saturating at 65535
+                        code 4: packets refused, saturating at 65535; code 6: 0
    ``rec_msg[47:32]``   code 1: the length that failed the bounds, else 0
    other ``rec_msg``    0
    ``rec_length``       0
