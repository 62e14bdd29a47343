=====================================
mdp_parser ports, formats and records
=====================================

``mdp_parser`` takes MoldUDP64 payload beats from one receive pipeline,
finds every message in them and sends one record per message to the book
builder, two records per cycle at most. This document says what you see at
the ports. It is the reference for the testbench and the reference model.
The internal pipeline is described in the design specification
(``Design specification``, section ``Pipeline``).

Ports
=====

Every signal is active high unless its name ends in ``_n``. Buses are
little-endian in bit order: byte *k* of a data bus is bits
``8k+7:8k``.

.. table:: West edge

   ====================  =====  =========  ============================================
   Port                  Width  Clock      Function
   ====================  =====  =========  ============================================
   ``core_clk``          1                 Main clock, 833 ps
   ``tod_clk``           1                 Time-of-day clock, 3.2 ns, asynchronous
   ``core_rst_n``        1      async      Core reset, active low
   ``tod_rst_n``         1      async      Time-of-day reset, active low
   ``pl_valid``          1      core_clk   A beat is on the bus
   ``pl_sop``            1      core_clk   First beat of a packet
   ``pl_eop``            1      core_clk   Last beat of a packet
   ``pl_cfg``            1      core_clk   The packet is a configuration packet
   ``pl_bytes``          6      core_clk   Valid bytes in the beat, 1 to 32
   ``pl_data``           256    core_clk   Payload bytes, byte 0 first on the wire
   ``tod_time_gray``     64     tod_clk    Gray-coded time count
   ``scan_en``           1                 Scan shift enable, 0 in functional mode
   ``test_mode``         1                 Test mode, 0 in functional mode
   ``scan_in``           16     shift      Scan chain inputs
   ``scan_out``          16     shift      Scan chain outputs
   ====================  =====  =========  ============================================

.. table:: East edge

   ====================  =====  =========  ============================================
   Port                  Width  Clock      Function
   ====================  =====  =========  ============================================
   ``rec_valid``         1      core_clk   A record pair is offered
   ``rec_ready``         1      core_clk   The book builder takes the pair
   ``rec_lane_valid``    2      core_clk   Lanes that hold a record
   ``rec_kind``          2x2    core_clk   Record kind of each lane
   ``rec_msg``           2x192  core_clk   24 record bytes of each lane
   ``rec_length``        2x16   core_clk   Message length of each lane
   ``rec_seq``           2x64   core_clk   Sequence number of each lane
   ``rec_time``          2x64   core_clk   Arrival time of each lane
   ====================  =====  =========  ============================================

Lane 0 occupies the low half of each lane bus (``rec_kind[1:0]``,
``rec_msg[191:0]``, ``rec_length[15:0]``, ``rec_seq[63:0]``,
``rec_time[63:0]``) and lane 1 the high half.

Payload beats
=============

A beat is taken at every rising edge of ``core_clk`` at which ``pl_valid``
is 1. There is no backpressure, and a beat is never refused once the block
is out of reset. Beats of one packet come in order, from the beat with
``pl_sop`` to the beat with ``pl_eop``, with any number of idle cycles
between them. A packet of one beat has both flags set. Packets never
interleave.

``pl_bytes`` is read only in a beat with ``pl_eop``. Every other beat
carries 32 bytes. Bytes of an end beat at and above ``pl_bytes`` are
ignored. ``pl_cfg`` must be the same in every beat of a packet and is read
from the first beat.

A beat with ``pl_valid`` at 0 is an idle cycle, and ``pl_sop``,
``pl_eop``, ``pl_cfg``, ``pl_bytes`` and ``pl_data`` are then ignored.

Data packets
============

A data packet (``pl_cfg`` at 0) is a MoldUDP64 packet: a header and then
messages. The header is ``header_length`` bytes long (20 after reset, 16 to
64 by configuration). The sequence number is always read from packet bytes
10 to 17, big-endian, whatever the header length. Bytes of it that lie
past the end of a one-beat packet read as 0. The message count field
of the header (packet bytes 18 and 19, big-endian) is read for one value
alone, 0xFFFF, which marks an end-of-session packet (see below). Any other
count is not used, and messages are parsed up to the end of the packet.

Every message starts with a 2-byte big-endian length, which does not count
itself, so a message with length *L* occupies *L* + 2 bytes and the next
message starts right after it. The first message starts at byte
``header_length``.

Parsing of a packet ends at its end or at its first error. The errors, in
the order in which they are checked, are:

.. table:: Parse errors

   ====  ===================  ==========================================================
   Code  Name                 Condition
   ====  ===================  ==========================================================
   6     ``END_OF_SESSION``   The packet is an end-of-session packet, checked once at
                              its first beat, ahead of every message
   2     ``TRUNCATED``        Fewer than 2 bytes of the packet remain at the start (the
                              length prefix is cut off)
   1     ``LENGTH``           The length is below ``min_length`` or above ``max_length``
   2     ``TRUNCATED``        The message runs past the end of the packet
   3     ``CUT_BY_SOP``       A beat with ``pl_sop`` arrives while the packet is open
   ====  ===================  ==========================================================

A data packet that is parsed is open from its first beat until its
``pl_eop`` beat or its first error. An end-of-session packet is closed at
its first beat. A configuration packet, and a data packet that arrives
while ``parse_enable`` is 0, is never open, so the next ``pl_sop`` cuts
nothing. A configuration packet that has no ``pl_eop`` beat before the
next ``pl_sop`` gives no status record. Unless it is an end-of-session
packet, a packet whose end falls exactly where the next message would
start ends cleanly, and a packet that ends before ``header_length`` bytes
ends with ``TRUNCATED``. A packet that ends with ``CUT_BY_SOP`` has no
``pl_eop`` beat. The new packet starts normally.

The message at which a parse error is found gives no message record, and
every message before it gives its record. A message is checked at the beat
that completes its record (see ``Latency``). If the packet ends in that
beat and a message within the length bounds runs past the end, the message
fails there with ``TRUNCATED``. A message outside the bounds fails with
``LENGTH``, at the packet's last beat if the packet ends before its record
is complete. If the packet ends in a later beat, inside the message, the
record has already been sent, and the packet ends with ``TRUNCATED`` at its
last beat. The length bounds are checked at the same beat, so a message
whose record needs the next beat fails with ``LENGTH`` at that next beat,
and with ``CUT_BY_SOP`` instead if that beat starts a new packet. The packet then ends with one error record, and its remaining
bytes are ignored.

End-of-session packet
---------------------

Release 1.2 adds the end-of-session packet. A data packet whose message
count is 0xFFFF marks the end of the session and holds no messages. The
count is read only while ``header_length`` is 20 or more, and only from a
packet of at least 20 bytes. A packet of fewer than 20 bytes, a packet
parsed with ``header_length`` below 20, and a packet with any other count
(0xFFFE and 0 among them) are parsed as described above. Configuration
packets, and data packets that arrive while ``parse_enable`` is 0, are
not affected.

An end-of-session packet is admitted or refused as any data packet, and a
refused one is reported by ``DROPPED``. An admitted one is parsed no
further than its header. Its later beats are ignored, and the next
``pl_sop`` cuts nothing. Its only record is an error record with code 6
(``END_OF_SESSION``). ``END_OF_SESSION`` takes the place of any parse
error that the packet would otherwise end with, such as ``TRUNCATED`` for a
packet shorter than ``header_length``. The packet counts in ``packets``
and not in ``errors``.

Shortest message
----------------

With ``STARTS_PER_BEAT`` (*K*) starts resolved per beat, every message must
be at least ceil(32/*K*) bytes long, prefix included, so the length must be
at least ceil(32/*K*) - 2. That is 14 for *K* = 2, the built value, and 9
for *K* = 3. ``min_length`` is raised to this value when a configuration
packet sets it lower, and reads back raised.

Configuration packets
=====================

A configuration packet (``pl_cfg`` at 1) sets registers from its first
beat and is answered with one status record when its ``pl_eop`` beat is
taken. Its other beats are ignored. It is not parsed as MoldUDP64 and is
not counted as a packet. Its first beat closes an open data packet with
``CUT_BY_SOP``.

.. table:: Configuration beat (first beat of the packet)

   ======  ==================  ===================================================
   Byte    Field               Meaning
   ======  ==================  ===================================================
   0       ``write_mask``      bit 0 header length, bit 1 length bounds, bit 2
                               enables, bit 3 clear counters after the status
   1       ``header_length``   16 to 64; a value outside is clamped to that range
   2 - 3   ``min_length``      big-endian; raised to the shortest supported length
   4 - 5   ``max_length``      big-endian
   6       ``enables``         bit 0 parse, bit 1 message records
   7 - 31                      ignored
   ======  ==================  ===================================================

``write_mask`` bits 4 to 7 and ``enables`` bits 2 to 7 are ignored. In a
one-beat configuration packet, a field with a byte at or above ``pl_bytes``
is not written. The two length bounds are written together, so they need
``pl_bytes`` of 6 or more.

.. table:: Registers

   ==================  =====  ===================  ============================================
   Register            Width  Reset                Meaning
   ==================  =====  ===================  ============================================
   ``header_length``   7      20                   byte at which the first message starts
   ``min_length``      16     ceil(32/*K*) - 2     shortest accepted message length
                              (14 at *K* = 2, 9
                              at *K* = 3)
   ``max_length``      16     65535                longest accepted message length
   ``parse_enable``    1      1                    0: data packets are counted and ignored
   ``record_enable``   1      1                    0: message records are neither sent nor
                                                   counted; error and status records still are
   ==================  =====  ===================  ============================================

A field is written only when its ``write_mask`` bit is 1. The new values
apply to every data packet whose first beat arrives after the
configuration packet's first beat. A data packet that was open then has
already been closed by it, so no packet is parsed with a mix of old and new
values. The status record reports the values in force after the write.

If ``min_length`` ends up above ``max_length``, every message fails with
``LENGTH``.

Counters
--------

Five 32-bit counters wrap at 2^32 and are cleared by reset or by a
configuration packet with ``write_mask`` bit 3, after its status record has
taken their values. A configuration packet that gives no status record
clears nothing.

.. table:: Counters

   ===============  ==============================================================
   Counter          Counts
   ===============  ==============================================================
   ``packets``      data packets (first beats with ``pl_cfg`` at 0)
   ``messages``     message records accepted into the candidate store
   ``errors``       error records with codes 1, 2 and 3 accepted into the store
   ``lost``         message, error and status records lost because the store
                    was full
   ``dropped``      data packets refused at admission
   ===============  ==============================================================

A status record includes every event of every data packet that arrived
before the configuration packet, and of that packet's own first beat (the
``CUT_BY_SOP`` of an open packet).

Records
=======

A record pair is offered while ``rec_valid`` is 1 and is taken at a rising
edge of ``core_clk`` with ``rec_valid`` and ``rec_ready`` both 1. While it
is not taken, every record output holds its value. ``rec_lane_valid`` is
``01`` for one record and ``11`` for two, and lane 0 holds the older
record. Outputs of a lane that holds no record are 0. While ``rec_valid``
is 0, every record output is 0.

Records leave in the order of the events that made them: the order of the
messages in the stream, with each error record after the message records of
its packet and each status record after everything that arrived before its
configuration packet.

.. table:: Record kinds

   ============  ==========  ==============================================================
   ``rec_kind``  Kind        Made by
   ============  ==========  ==============================================================
   0             message     each message of an admitted packet, while ``record_enable``
   1             status      each configuration packet, at its last beat
   2             error       each packet end with a parse error or lost records, each
                             end-of-session packet, and each group of refused packets
   ============  ==========  ==============================================================

.. table:: Message record

   ==============  ==============================================================
   Field           Contents
   ==============  ==============================================================
   ``rec_msg``     the first 24 bytes of the message, length prefix included,
                   byte 0 in bits 7:0; bytes past the end of a shorter message
                   are 0
   ``rec_length``  the message length (the prefix's value)
   ``rec_seq``     the packet's sequence number
   ``rec_time``    the packet's arrival time
   ==============  ==============================================================

.. table:: Error record

   ===================  ==============================================================
   Field                Contents
   ===================  ==============================================================
   ``rec_msg[7:0]``     code: 1 ``LENGTH``, 2 ``TRUNCATED``, 3 ``CUT_BY_SOP``,
                        4 ``DROPPED``, 5 ``LOST``, 6 ``END_OF_SESSION``
   ``rec_msg[31:16]``   codes 1, 2, 3 and 5: message records of the packet lost
                        because the store was full, saturating at 65535;
                        code 4: packets refused, saturating at 65535; code 6: 0
   ``rec_msg[47:32]``   code 1: the length that failed the bounds, else 0
   other ``rec_msg``    0
   ``rec_length``       0
   ``rec_seq``          the packet's sequence number; code 4: that of the first
                        refused packet
   ``rec_time``         the packet's arrival time; code 4: that of the first
                        refused packet
   ===================  ==============================================================

A packet that ends without a parse error but lost records ends with code 5
(``LOST``). A packet has at most one error record.

.. table:: Status record

   =======================  ===================================================
   Field                    Contents
   =======================  ===================================================
   ``rec_msg[31:0]``        ``errors``
   ``rec_msg[63:32]``       ``lost``
   ``rec_msg[95:64]``       ``dropped``
   ``rec_msg[102:96]``      ``header_length``
   ``rec_msg[103]``         ``parse_enable``
   ``rec_msg[104]``         ``record_enable``
   ``rec_msg[127:112]``     ``min_length``
   ``rec_msg[143:128]``     ``max_length``
   other ``rec_msg``        0
   ``rec_length``           0
   ``rec_seq[31:0]``        ``packets``
   ``rec_seq[63:32]``       ``messages``
   ``rec_time``             arrival time of the configuration packet
   =======================  ===================================================

Arrival time
------------

``tod_time_gray`` is a Gray-coded count that changes in at most one bit
per ``tod_clk`` cycle. The block samples it with ``tod_clk``, carries it
into ``core_clk`` and converts it to binary. A packet's arrival time is
the binary value that ``tod_time_gray`` held at some ``tod_clk`` edge in
the window from 3 ``tod_clk`` periods plus 8 ``core_clk`` periods before
the edge that took the packet's first beat, up to that edge. The same
rule gives a configuration packet's time.

Candidate store, backlog and loss
=================================

Records wait in the candidate store, 1,024 words of 256 bits, between the
parser and the record link. Every message record, error record and
admitted packet takes one word, and a status record takes two (a header
word with its sequence and time fields, and a word with its counters and
registers), all in arrival order. The store drains two
words per cycle while the link takes them.

.. table:: Store admission

   =======================  ==================================================
   Word                     Written when, at that point of the beat
   =======================  ==================================================
   packet header            the packet is admitted: at least 16 words free
   message record           at least 9 words free; else lost and counted
   error record             at least 1 word free; else lost and counted in
                            ``lost``
   status record            at least 2 words free; else lost and counted in
                            ``lost``
   =======================  ==================================================

A status record that is lost in this way does not clear the counters,
even when its packet asked for it.

A packet that is not admitted is refused: none of its records are sent and
it counts in ``dropped``. Its first beat writes a ``DROPPED`` error record
that reports it and every refused packet before it that is not yet
reported, if a word is free. Otherwise the report waits, and it is written
as soon as a word is free, ahead of every word of a later packet. A packet
whose first beat comes while the report waits finds at most two words free,
so it is refused too and its own ``DROPPED`` record carries the report. A
configuration packet whose last beat comes while the report waits loses its
status record, because the report takes the free word first. So no message
record ever leaves without its own packet's sequence number, and every
refused packet is reported.

Within one beat, the words are taken in this order: the previous packet's
error record (for ``CUT_BY_SOP``), the record of a message that began in
the previous beat, the packet header or ``DROPPED`` record, the beat's own
message records by offset, the packet's error record, the status record.

Latency
=======

A record is complete at the beat that holds the last of its first 24
bytes, or of the whole message if it is shorter. For an error record it is
the beat at which the error is found, and for a status record the last
beat of its configuration packet. Let *b* be the ``core_clk`` edge that
takes that beat, and *r* the edge at which the record is taken. The
latency is *r* - *b* cycles.

A record meets no backlog when ``rec_ready`` is 1 at every edge from *b* to
*r*, every record of an earlier beat has been taken before edge *b* + 12,
and, in an ideal store that takes every word 7 cycles after the edge of
the beat that completes it and drains two words in order at each edge at
which ``rec_ready`` is 1, no word of an earlier beat is still waiting when
its own beat's words arrive. At an edge at which *w* > 2 words arrive
while earlier words wait, the ideal store drains only 4 - *w*, because the
four banks have one port each and a write wins it. Every record that meets
no backlog has a latency of at most 13 cycles.

A beat writes at most four words at *K* = 3 and at most three at *K* = 2.
At *K* = 3 a beat holds at most two message records that are complete in
it, plus one from the previous beat, so four words fill it only with an
error record or the header of a packet. At *K* = 2 it holds at most two
records in all. A first beat then holds at most one, because the header
leaves at most 16 bytes and the record of a 16-byte message fills them, so
no error can follow it in that beat. A ``CUT_BY_SOP`` word, a header, a
record and an error word therefore never meet in one beat. *K* = 4 would
need five words and is not supported.

Resets
======

Both resets are synchronized to their own clocks in assertion and release,
so every flip-flop has a synchronous reset or none. Each clock must run
while its reset is asserted.

``core_rst_n`` must stay low for at least 4 ``core_clk`` cycles. Number
the rising edges of ``core_clk`` at which ``core_rst_n`` is sampled low
from 1. The core's reset is applied at edge 3 and at every later edge up to
and including the second edge at which ``core_rst_n`` is sampled high
again. In general, a reset is applied at each edge that comes two edges
after an edge at which its pin is sampled low. So:

* ``rec_valid`` is 0 after edge 3 and stays 0 until records of new
  packets arrive. It falls at a clock edge, so a book builder that is still
  running sees a clean end of the pair. A pair with ``rec_valid`` and
  ``rec_ready`` at 1 up to and including edge 3 is taken.
* Every record, word and open packet in the block is discarded, the
  registers return to their reset values and the counters clear.
* The first beat that is accepted after the reset is the one taken at the
  third edge at which ``core_rst_n`` is sampled high. Parsing starts at the
  next ``pl_sop`` beat from then on. Beats of a packet that began before
  the reset are ignored.

``tod_rst_n`` must stay low for at least 4 ``tod_clk`` cycles. It is
applied, in the same way, from the third ``tod_clk`` edge at which it is
sampled low, and at each edge that comes two edges after an edge at which
it is sampled low. It resets only the arrival time. While it is asserted, records keep flowing, and
packets that arrive then carry an arrival time of 0. Within the window
given under ``Arrival time``, around each edge of ``tod_rst_n``, a packet
can carry either 0 or the running time.

When both resets are asserted together, each acts as above.

After power-up the arrival time holds no defined value until ``tod_rst_n``
has been applied, so a packet that arrives before the time reset has taken
effect carries an undefined ``rec_time``.

Test mode
=========

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both
are 1 and both clocks run at 10 ns. The block has 16 scan chains, from
``scan_in[i]`` to ``scan_out[i]``, balanced within one flip-flop. In test mode the reset synchronizers are
bypassed, and the resets act directly from their pins.
