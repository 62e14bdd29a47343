===============================
mdp_parser design specification
===============================

``mdp_parser`` is the MoldUDP64 feed parser of one 200GbE feed port. It
takes one 256-bit payload beat per ``core_clk`` cycle at 1.2 GHz, finds
every message start in the beat, keeps a 31-byte window for each start in
a candidate store of sixteen ``fakeram_256x64`` macros, and sends up to two
records per cycle to the book builder. The chip carries two copies of the
block, one flat level each. What you see at the ports is specified in
``mdp_parser ports, formats and records``. This
document gives the pipeline, the units, the memories, the clocks and the
floorplan, and derives the main sizes and margins.

Pipeline
========

Number the ``core_clk`` edges from the edge that takes a beat (edge 0). A
stage's registers load at the edge of its number. A record that meets no
backlog is taken at edge 13 at the latest. It is taken at edge 12 when its
beat's words take one drain cycle and no packet header word of an earlier
beat is still in the store.

.. table:: Pipeline stages

   =====  =======================  ==================================================
   Edge   Unit                     Work
   =====  =======================  ==================================================
   0      ``mdp_ingress``          port registers capture the beat
   1      ``mdp_ingress``          framing, header capture, configuration writes,
                                   arrival time of the packet
   2      ``mdp_offset_decoder``   each of the 32 offsets, and offset 31 of the
                                   previous beat, reads its length and computes
                                   its next start and its checks
   3      ``mdp_chain_resolver``   pointer jump: the start after next for every offset
   4      ``mdp_chain_resolver``   third link: for every entry offset its starts (up to
                                   3), first error and exit into the next beat
   5      ``mdp_chain_resolver``   carry loop: the carry selects one entry, giving the
                                   beat's starts and the next carry
   6      ``mdp_candidate_store``  words formed, ordered and steered to their banks,
                                   admission and loss decided
   7      ``mdp_candidate_store``  a word goes into its bank's head buffer while the
                                   bank part is empty, else into the bank
   8      ``mdp_candidate_store``  merge: the two oldest words, from two different
                                   banks, onto two lane buses
   9      ``mdp_record_aligner``   arrival east, packet headers taken out of the lanes
   10     ``mdp_record_aligner``   byte rotate by the start's offset in its group,
                                   field packing
   11     ``mdp_record_aligner``   output register or skid buffer; the pair is at the
                                   pins from this edge and taken at edge 12
   =====  =======================  ==================================================

The carry loop at edge 5 is the one path that cannot be pipelined. The
carry names the first start of the next beat (an offset 0 to 31, or far
beyond it), and it selects one of 32 precomputed exit links. The count of
whole beats that a long message skips is kept off the loop, in a counter
beside it, because a beat that the carry skips holds no start.

A start at offset 31 takes the low byte of its length from byte 0 of the
next beat. Its record needs the next beat anyway. A 33rd decoder reads the
previous beat's byte 31 with the new beat's byte 0 at edge 2, and the
pointer jump treats it as a 33rd entry, so the loop selects one of 33
registered links.
Starts never depend on the next beat, because a start at offset 30 or 31
always points past the beat.

Starts per beat
---------------

``STARTS_PER_BEAT`` (*K*) is set by the cell count of the first synthesis,
which should come nearest 48,000 cells. The RTL builds for *K* = 2 and 3.
The trial gave 47,873 cells at *K* = 2 and 50,607 at *K* = 3 (run
``synth-k2-k3`` in ``runs/``), so *K* is 2. Every message is then at least
16 bytes long, prefix included, so two hops from any entry offset leave the
beat, and a group of eight offsets holds at most one start per beat. At
*K* = 3 (11 bytes) only two records could be complete in one beat, since a
third start would need 11 bytes beyond offset 22. *K* = 4 is not built,
because its beats could need five store words and its count would lie
further still from the target.

Logic that no input can reach at the built *K* is not built, by generate
on ``STARTS_PER_BEAT`` and on the offset:

* A record complete in its beat needs min(24, *L* + 2) bytes of it, and
  every accepted message is at least ceil(32/*K*) bytes long, because
  ``min_length`` never falls below the shortest supported length. No record
  therefore starts after offset 32 - ceil(32/*K*): 16 at *K* = 2 and 21 at
  *K* = 3. Group 3 never holds a record at either value.
* The second node of a chain that starts at offset *p* lies at *p* +
  ceil(32/*K*) or later, and the third one hop further. The resolver
  compares a node's group only with the groups that it can reach, and
  registers an entry's record flags and offsets only for those groups. The
  offset of an entry's own start is a constant.
* A start at offset *p* chains within its beat only with a length below
  30 - *p*, and no accepted length is below ceil(32/*K*) - 2, so no start
  after offset 31 - ceil(32/*K*) chains in its beat (15 at *K* = 2, 20 at
  *K* = 3). At *K* = 2 the second node of a chain from offset 0 or later
  lies at offset 16 or later and never chains on, so only the lead entry
  (a start at offset 31 of the previous beat) can reach a third node.
* An offset decoder ties off the outputs that its position never raises
  (a chain after offset 31 - ceil(32/*K*), a pending record at offsets up
  to 8, a link or a length error at offset 31, and the end check at offset
  0), and the resolver's copies and selections of them are not registered
  either.
  The value of offset 31 is not registered, since its next start is
  decoded in the next beat by the lead entry.
* In the store, a beat writes at most three words at *K* = 2 (see
  ``Latency`` in the interface document), so the free-space update takes
  at most five steps, the fourth write slot is not built, and the room
  flags for records cover the two records that a beat can complete.

These limits were found after the RTL freeze, when mutants of the
sign-off's mutation check survived in that logic. With them the synthesized
netlist holds no flip-flop whose input is a constant. They are the reason
for the one RTL change since the freeze (run ``rtl-prune`` in ``runs/``).

Size
----

The plan's "about 48,000 cells" counts the cells as placed. Synthesis
gives 41,386 standard cells (12,831 of them flip-flops) and the 16
macros. Placement, the clock tree and timing repair then add the cells
below, so the block holds 51,232 placed cells apart from taps, end caps,
fill and macros, with 8,145.3 um2 of cell area. The counts are taken by
class from the final database of release 1.3 (``make records``, run
``signoff-1.3``), with the LVT and SLVT cells of each class. Release 1.1
had 49,387 placed cells at 909 ps, and release 1.0 56,122: its enable
multiplexers in the store, which clock gates replaced, and its repair
cells made the difference (``power-1.1`` and ``closure-buffers``).

.. table:: Placed cells by class

   ==============================  =======  =========  =====  =====
   Class                             Cells   Area um2    LVT   SLVT
   ==============================  =======  =========  =====  =====
   logic from synthesis             27,526    2,577.5  3,155  1,676
   scan flip-flops                  12,831    4,692.8    167     76
   clock gates                          30        9.8      8     22
   scan lockup latches                   2        0.5      0      0
   clock tree buffers                  740      139.3      0    740
   port buffers                        559       40.8      0      0
   reset bypass buffers                  2        0.2      0      0
   scan chain ends                      13        0.6      0      0
   slew and load repair buffers        447       43.2     20     11
   setup repair buffers              5,539      401.7    543    754
   setup repair logic                  766       68.3    118    235
   hold buffers                      2,765      170.2      0      3
   tie cells                            12        0.5     12      0
   total placed                     51,232    8,145.3  4,023  3,517
   taps and end caps                 2,823       82.3      0      0
   ==============================  =======  =========  =====  =====

Setup repair is the largest addition (6,305 cells, 12% of the total), and
hold repair the next (2,765 cells). Judge a later change of the RTL or the
floorplan against this count, not against the synthesis alone. The outline
stays as frozen with the 1.1 GHz grade at 48% utilization, and the block
fills 47.9% of the core at the clock tree stage and 48.1% routed.

Floorplan
=========

The sixteen macros (16.72 um by 42 um, pins on one vertical edge on M4,
obstructions on M1 to M4) stand in one row along the south edge of the
core, banks 0 to 3 from west to east. They stay upright (N or FN) and face
each other in mirrored pairs across a pin channel of 10 um, and the backs
of neighbouring pairs abut. A pair is 2 x 16.72 + 10 = 43.44 um wide, and
the row is 8 x 43.44 = 347.5 um long.

The core is sized from the synthesis at 48% utilization, counting cells
and macros, with an aspect ratio of 4.5:1, and frozen with the RTL. The
frozen netlist has 8,191 um2 of cells (each flip-flop counted at its scan
twin's area) and 16 x 702.2 = 11,235.8 um2 of macros, so the core needs
19,426.8 / 0.48 = 40,472 um2, which is 426.762 by 94.77 um on the site
and row grid. The die adds 2.16 um on each side (431.082 by 99.09 um).
The strip above the macros is then 52.8 um high, and the full-height ends
have 79.2 um between them: 57.2 um at the west end and 22 um at the east
end, which needs only the output registers.

.. table:: Regions

   ==============================  ==================================================
   Region                          Contents
   ==============================  ==================================================
   west end, full height           port registers, decoders and the pointer jump
   strip above bank 0              carry loop, word forming, beat delay line
   strip above banks 0 to 3        each bank's interface registers and head buffer
   strip above banks 2 and 3       merge output, arrival registers, rotators
   east end, full height           skid buffer and output registers
   ==============================  ==================================================

Every region is held under about 65% local density. The pin channels
between the mirrored macros carry only routing: rows there are under 14 um
wide and get no taps, so they take no cells. West pins are on M4, east
pins on M4 and M6. Signals route on M2 to M7, within the M1 to M7 that the
requirements allow, and M8 and M9 carry only power.

Power grid
==========

The grid has M1 rails with M2 rails over them, M5 and M6 straps (M5 over
the macros, meeting their M4 pins), M7, and M8 and M9 for power only, with
the block's supply pins on M9. The M2 rails join M1 to the M5 straps
through stacked vias, which keeps the V1 corner spacing rule that a direct
M1 to M5 stack broke beside signal vias. Signal wires use M2 to M7. The static drop must stay within 3% of the supply on each rail, with
1.5 mW for each macro.

Timing
======

Setup is closed at SS, 0.63 V, 100 C with 5% OCV and 27 ps of setup
uncertainty, and hold at SS and FF with 8 ps. The SRAM Liberty is typical
only, so the macros carry a 10% derate and every figure that rests on it is
an estimate. SLVT cells are at most 32% of all cells.

The block is built for one speed grade. Release 1.3 and later build the
1.2 GHz grade, with ``core_clk`` at 833 ps; releases 1.0 to 1.2 are the
1.1 GHz grade at 909 ps. The function, the pipeline, the outline and the
port budgets are the same in both, so the faster clock has to be won
inside the block. The constraints take every bound that follows the clock
from one period variable.

.. table:: Budgets at 833 ps

   ==============================  ============================================
   Path                            Budget
   ==============================  ============================================
   register to register            833 - 27 = 806 ps, less the setup time
   ``pl_*`` to the port registers  833 - 360 - 27 = 446 ps
   ``rec_ready`` to the selects    833 - 410 - 27 = 396 ps
   output registers to ``rec_*``   833 - 410 - 27 = 396 ps
   ``tod_time_gray`` to capture    3,200 - 1,280 - 27 = 1,893 ps
   Gray bits, their valid bit and  833 ps, without clock latency
   reset pins
   scan ports in ``func``          833 - 249.9 - 27 = 556.1 ps, the top taking
                                   30% of the period
   port registers to mean arrival  within 5% of 833 = 41.65 ps
   ==============================  ============================================

``rec_ready`` is the one input that steers logic in the cycle in which it
arrives. It selects between the held and the next value of the output
register, its valid bits and the skid buffer's valid bits (680 flip-flops)
through a buffer tree of its own, and every other input of those selects
is formed from registers. An SRAM read takes 218 ps in the macro's Liberty, 240 ps with the 10%
derate, and it feeds only the bank's own head buffer, so the bank reads
close with margin.
No path inside ``core_clk`` has a multicycle or false path exception, and
no stage was added, so the latency bound of the interface holds at any
period.

SLVT cells go where a lower threshold buys the most delay for the least
leakage. The clock tree is built from SLVT buffers, because a shorter
insertion delay takes less skew and less OCV from every path. Synthesis
maps with LVT, RVT and SLVT and gives the flip-flops and most logic RVT.
The clock gates take the thresholds of the tree around them. Timing repair
changes the threshold or the size of a cell only on a path that misses its
margin, so the SLVT share follows the paths that need it. Hold repair keeps
40 ps of setup slack in hand, so that it puts no hold buffer on a shared
trunk such as the one behind ``rec_ready``'s port buffer, which every one
of the 680 selects would pay for. The share is
counted on the final netlist and judged at sign-off, and the leakage of
each threshold is read from the sign-off's power report.

The power goal is 62 mW at TT on the workload, as for the 1.1 GHz grade.
Of the 51.5 mW of release 1.2, the macros' fixed figure and leakage
(26.1 mW) do not follow the clock and the rest does, so the grade should
draw about 26.1 + 25.4 x 909 / 833 = 53.8 mW. A bank whose four macros are
clocked in every cycle adds about 12.9 mW at 833 ps, and a backlog held in
every bank by full-rate short messages would bring the block to about
106 mW, an estimate, since the workload never clocks an SRAM. The payload
rate at 833 ps is 32 x 8 / 0.833 = 307.3 Gb/s.

Clock gating
============

Registers that load in few cycles sit behind a clock gate
(``mdp_clock_gate``, an ICG cell with a test enable). A gate's enable is
the load condition of its registers, ORed with the reset where they have
one, so a synchronous reset always reaches them. Its test enable is
``scan_en``, which opens every gate in shift mode.

.. table:: Clock gates

   ==============================  =====  =========================================
   Registers                       Gates  Enable
   ==============================  =====  =========================================
   ingress beat and first beat     2      beat taken, and its first beat
   resolver stages 2 to 5          4      valid beat in the stage before
   resolver carry and sequence     2      carry update, packet's first beat
   store beat delay and merge      2      valid beat, first word taken
   refused packet's sequence       1      first refused packet of a report
   each bank's ``in_word``         4      word written to the bank
   each bank's head buffer words   8      ``load_first``, ``load_second``
   each bank's four SRAMs          4      bank read or written
   aligner arrival, pack, skid     3      lane data moving
   ==============================  =====  =========================================

The SRAM gate of a bank is enabled by the same expression that drives the
macros' ``ce``, so a bank's macros are clocked only in the cycles in which
the bank is read or written. ``ce`` stays connected because the gate is open
in shift mode, and ``ce`` then still blocks writes from the shifting state.
One gate serves the four macros of a bank, since they always share ``ce``,
``we`` and the address. The enable is 0 while the reset is asserted. With
the head buffer empty after a reset, the earliest SRAM access is a write in
the fourth cycle after the reset ends, and only while the merge is stalled.

The gate's clock pin leads the registers and macros behind it by the gate's
delay and the buffers under it, so its enable has that much less time than
a register input. The SRAM enable depends on the merge's ``pop`` from the
far end of the strip and has the least margin. The macros' clock pins are
balanced with the registers that drive their inputs: an SRAM clock may lead
them by 25 ps but trail them by at most 10 ps, because a late SRAM clock
takes from the hold margin of the macro inputs at FF. The clock tree stage
checks both limits.

The scan chains are stitched by location after the first global placement
and ordered again by clock leaf once the tree is built, so that most
neighbours on a chain share a leaf buffer and their shift paths need no
hold buffers. The links between one cluster of a chain and the next can
run across the block (356 um in the first pass of release 1.3, run
``place-1200``), and repair buffers them.

Spare cells
===========

From release 1.4 the block carries spare cells, so that a small logic
change found after the base layers are made can be built in metal only.
The spares stand in groups spread over the standard-cell area. Every input
of a spare is tied low by a TIELO cell of its own group, and every output
is open. The ECO stage that uses them is described under ``Metal-only
ECO``. Release 1.5 sets their reach, mix and places from the delay that a
spare adds and from what the first rehearsed change consumed.

Reach
-----

A change joins the old logic with a new gate beside a register that
changes. The old late net then runs to the spare and the spare's output
runs back, so a spare that lies *d* um from the pins that it joins adds up
to 2 *d* um of wire to the path as well as its own delay. The figures come
from the sign-off run of release 1.4's rehearsal (``func`` at SS):

.. table:: Delay of an x1 spare at SS

   ==================================================  =========
   Measured                                            Value
   ==================================================  =========
   AO21x1 into one pin (0.75 fF)                       62.6 ps
   NAND2x1 over 52.6 um of placement span (13.1 fF)    130.9 ps
   wire capacitance per um of span (three nets)        0.23 to 0.25 fF
   x1 delay per fF, from the two rows above            5.5 ps
   ==================================================  =========

A joining x1 gate therefore costs about 63 ps plus 2.6 ps for each um
between it and its pins. Against it stands the setup slack of the
registers that small changes join, read from release 1.4's sign-off at
``func`` SS (hold at FF beside it):

.. table:: Slack of the registers where changes land (release 1.4)

   ===================================  =========  ======  ===============  =========
   Registers                            Endpoints  Worst   10th percentile  Hold, FF
   ===================================  =========  ======  ===============  =========
   store write registers (``in_word``)  1,024      82.8    113.5            11.5
   aligner output register              678        77.8    82.8             15.1
   configuration unit                   371        131.6   183.1            14.5
   resolver's last stage (``s5_*``)     416        128.9   264.0            16.4
   ingress stage control (``s1_*``)     90         331.4   526.7            13.9
   ===================================  =========  ======  ===============  =========

Slack and hold are in ps, one figure for each register.

The reach is 18 um: a gate there costs 63 + 2.6 x 18 = 110 ps, which
nine in ten of the write registers, the largest class with the least
slack, can take (their 10th percentile is 113.5 ps), and every other
class but the output register with room to spare. At the worst tenth of the write registers and at the
aligner's output register no added gate fits at any distance. There the
stage does not add a gate in front of the endpoint but replaces the old
cone's last gate with a wider spare, so that the late net still passes one
gate. At 18 um a spare drives about 4.5 fF of wire and a pin, which an x1
cell does in about 25 ps. An x2 cell would save about 12 ps of that but
put twice the input pin on the late base net, so the logic types stay x1.
OA21 and OA22 are x2, the smallest of their kind in the library, and new
nets that run further are driven by BUFx4.

Elsewhere in the rows the groups stand at most 32 um from every point, a
reach for changes that join paths with more slack. A change that finds no
spare of a type within the stage's reach is refused with the type and the
place.

Mix
---

The mix follows what changes consume. The stall flag rehearsal of release
1.4 (runs ``metal-eco-rehearsal``) took 52 spares for 6 new registers and
5 changed endpoints: 16 INVx1, 9 AO21x1, 8 BUFx4, 6 SDFHx1, 5 NAND2x1, 4
NOR2x1, 3 AO22x1 and one OA22x2. Every new register needs an inverter,
because the flip-flop has only an inverted output. Release 1.2's
functional ECO (run ``eco-1.2``) copied 517 cells into its cones, 312 of
them AND-OR cells, 47 OR-AND cells, 58 AND2 and OR2, 35 inverters, 16 XOR
and XNOR and 19 NAND2, NOR2 and AOI21. A group therefore holds one
changed endpoint's term and a spare of each other kind, and every second
group the new registers of a short pipeline. A change of 10 to 40 gates spread over a few endpoints finds one
group within 18 um of each endpoint and four to six within 36 um.

.. table:: One spare group (flow/spare_cells.txt, RVT)

   =============================  =====  ==================================
   Cell                           Count  Use
   =============================  =====  ==================================
   INVx1, INVx2                   4, 1   polarity, a new register's output
   BUFx4                          2      long nets, far branches
   NAND2x1, NOR2x1                3, 2   qualifiers, wider gates
   AO21x1, AO22x1                 3, 2   terms ORed into a register's input,
                                         selects
   AO211x2, AO221x1, AO222x2      1 of   wider gates that replace an old
                                  each   cone's last gate with the term
   OA21x2, OA22x2                 2, 1   load enables, clear terms
   XOR2x1, XNOR2x1                1, 1   compares, parity
   SDFHx1                         4      new registers on a scan chain,
                                         in every second group
   TIELOx1, TIEHIx1               3, 1   the group's ties; the TIEHI is
                                         free for a constant 1
   total                          29     2.8 um2, 4.3 um2 with the
                                         flip-flops
   =============================  =====  ==================================

Places
------

Thirty-eight groups hold 1,178 cells, 2.3% of the 50,586 placed cells and
135 um2, with 76 spare flip-flops in 19 of them. The count is above the 1 to 2% of
release 1.4 because the reach, not the area, sets it: the write
registers, the configuration unit and the resolver's last stage spread
over about 300 um of the strip. The strip gets a column of two groups
every 24 um, at a quarter and three quarters of its height, which keeps
every point of it within 17.8 um of a group. Its first column stands in
the west end, and its last over bank 3. The west end adds two groups
below the strip's height, beside the pins, and the east end a column of
four over its full height beside the output register.

The flip-flops stand four to a group in every second group, in a
checkerboard over the strip, one of the two west groups and two of the
four east ones. The spare flip-flops sit on the ungated ``core_clk`` tree,
where most registers sit behind clock gates, so each group's flip-flops
take a branch of the tree of their own. With two flip-flops in each of the
38 groups the tree builder made 734 buffers instead of 441 and the
insertion delay grew by 47 ps, which cost 23 ps of setup at ``func`` SS
(sign-off run of that first layout). A new register starts a new path
with a whole cycle less its clock-to-output and setup (about 650 ps), so
its spare may lie twice as far as a joining gate: every register of the
classes above lies within 36 um of a group with flip-flops.

.. table:: Group centres

   ================================  =====================  =======================
   Place                             x um                   y um
   ================================  =====================  =======================
   strip, 16 columns                 30.4 to 390.4, 24 um   57.4, 83.7
   west end, low                     19.3, 43.3             25.9
   east end                          417.9                  14.0, 37.7, 61.4, 85.1
   ================================  =====================  =======================

``make check-spares`` measures the reaches on the layout: the distance
from every point of the rows to a group with every type of the mix (at
most 32 um), from every register of the classes above
(flow/spare_landing.txt) to such a group (at most 18 um), and from those
registers to a group with flip-flops (at most 36 um). The densest
region stays far under the bound of about 65%, as ``Density by region``
in the release records shows.

The groups are added after global placement and legalized with the other
cells, then held (FIRM) before the rest is improved. Their gates and tie
nets are dont_touch from the start, so repair never sizes, buffers, moves
or takes one. The spare flip-flops become dont_touch only once the clock
tree is built, because the tree builder stops on a sink that it may not
touch.

The spare flip-flops' clock pins are on ``core_clk`` before the tree is
built, and the tree builder balances them with the other registers. A
used spare then needs no clock wiring, and its clock arrives like any
neighbour's, which keeps the hold margin at FF that a metal change cannot
repair. The cost is 76 more clock sinks in about 12,900, each 0.48 fF of
clock pin, in 19 branches of the tree. A spare whose clock pin was tied would need a new wire to a
clock leaf, whose delay no tree has balanced.

Spare flip-flops stand outside the scan chains. A change that uses one
adds it to the shortest chain, so the chains stay balanced within one
flip-flop. The floorplan and scan check counts spares apart by their name
prefix ``spare_``: an unused spare must be on no chain, and a used one on
exactly one. Sign-off needs no entry for the spares, because the command
takes cells with tied inputs and open outputs as they are, so its
configuration lists none.

Metal-only ECO
==============

``make metal-eco`` makes a logic change on the routed and filled base
without touching a base layer. The change comes as patches to the RTL, the
interface text, the model and the bench, as for the functional ECO
(``flow/functional_eco.mk``), in ``eco/``. The stage starts from the
final DEF of the base, with its fill, and changes nothing but metal and
vias: no cell is added, removed, moved or resized, and no timing repair
runs.

1. The patched RTL is synthesized twice: with the flow's settings, which
   gives the netlist that the equivalence checks compare against, and
   with every cell but the spare types barred, which gives the logic in
   the cells that the spares offer.
2. The cone comparison of the functional ECO finds the changed endpoints
   and the new registers, and builds each changed cone from the second
   netlist, reusing every net of the routed base that the prover shows
   equal to a net of the cone, the one whose driver lies nearest to the
   cone's endpoint. An input port is read behind its port buffer. Where
   the new function is the endpoint's old net ORed with an AND of up to
   four nets, only that term is built, and the latest of its nets at SS
   enters the gate that joins the old net, so that it passes one gate.
   Where one spare can take the old last gate's inputs and the term, it
   replaces that gate, which is left with an open output. These two
   choices form the ``join`` rule of ``METAL_ECO_RULES``, which is off by
   default since release 1.5: on the 1.5 base it sent the output
   register's late select through two new gates (run
   ``metal-eco-rehearsal-1.5``), and the term is then built as the
   spare-type synthesis gives it.

   Where such a term, joined beside the endpoint, would arrive after the
   endpoint's required time at SS (as the ``slack`` rule estimates it),
   the ``upstream`` rule, which is on by default, joins it further up the
   old cone instead. The stage walks up the endpoint's inputs with less
   than 180 ps of setup slack through at most three gates of two or more
   inputs, and takes the nearest gate that also has inputs with more
   slack. Each of those early inputs that must rise is moved from its net
   X to a spare AO21 that gives X OR a product of early nets, so the late
   nets keep the base's own gates and wires. The gate must reach no other
   endpoint, a net of a product must arrive at least 180 ps before the
   early input's required time, and the hold rule below holds for the
   early input's path. The endpoint with the substitution is proved equal
   to the spare-type netlist before the rule takes it. At the aligner's
   output register the gate is the last one, an AO222 that selects the
   register's own value, the packed word or the skid word by selects
   derived from ``rec_ready``, and the term is ORed into the two data
   inputs (run ``metal-eco-cone-1.5``).
3. Each new cell takes a free spare of its type, cells on the paths with
   the least setup slack at SS first, so that a late path takes the
   nearest spares and the rest of its cone what is left. The gate that
   joins a late net stands on the way from that net's driver to the
   endpoint. A new register takes a spare flip-flop. A constant takes its
   group's tie. A cell whose type has no free spare within the reach
   (``METAL_ECO_REACH_UM``, 36 um, the flip-flops' reach under ``Spare
   cells``) takes a stronger spare of the same function, or else stops
   the stage with a message that names the type, the place and the
   distance to the nearest free one. The distance is taken from the
   centre of the cell's pins, or from the endpoint for a cell of a
   changed endpoint's cone. The plan's shorter reaches for a joining gate
   (18 um) and for other cells (32 um) are not yet separate limits of the
   stage, so a joining gate between 18 and 36 um is mapped and judged by
   the estimate.
4. The spares' inputs are moved from their tie nets to the new nets, the
   changed endpoints are moved to the new cones, and a new register is
   put on a shortest scan chain, with its scan enable from its new
   neighbour's. Only a link between two ``core_clk`` flip-flops is taken,
   never one next to a lockup latch, and a link whose ends share the
   spare's own clock leaf comes first, then the one that adds the least
   wire. Cells of the old cones that no longer drive anything stay in
   place with open outputs. The stage writes the new chain list.
5. The patched connectivity is proved against the second netlist at every
   changed endpoint and simulated against the base at every other one,
   before anything is written.
6. The touched nets (new nets, tie nets that lost pins, nets that lost an
   endpoint) are routed in a scratch session in which every other net is
   held as fixed special wiring, and their wiring is spliced into the
   patched DEF, so that no other wire moves. The stage compares the
   result with the base: the same components, and new wiring only on the
   touched nets.

Timing is held by the choice of spares and by routing. The mapping reads
the base's own timing (``flow/metal_eco_slack.tcl``, one session per
corner on the base layout): slack, latest arrival and slew of every net
and the slack of every endpoint, setup at SS and hold at FF. The new logic
of a change of this size lies a few gates deep between registers, and
each spare is taken near its pins, so a new path is short. Hold at FF is
kept by the spare flip-flops' clocks, which the tree balanced with their
neighbours, and by taking data from nets that already meet hold at the
registers near them: a term onto an endpoint with less than 20 ps of hold
slack takes no net that would make its path shorter.

The load of every changed net is estimated from the slow corner's tables,
with the pins' capacitance and 0.23 fF/um of wire (what the routed ECO
nets of the 1.4 base extracted to). A net that would pass 90% of the
0.32 ns slew limit is mended by a spare buffer beside its driver, or, for
new loads on a base net, by an equal base net with drive to spare, or the
complement of one through a spare inverter beside the loads. The base's
hold buffers are the cells named ``hold`` and a number, and no new load is
taken from a net before one of them, nor from a net that arrives earlier
at FF, because that would drop the hold delay that the repair put on the
path. Setup and hold of the result are judged by the sign-off run of the
change's own configuration. A miss is mended in the same way, by a spare
buffer in the new net, never by sizing.

That run takes about 50 minutes, so run ``make metal-eco-estimate`` after
the splice first. It extracts the changed layout and the base as the
sign-off does, and times both in ``func`` and ``shift`` mode, setup, slew
and capacitance at SS and hold at FF, one corner a session and with the
timer settings of the hand-off views. The base's sessions lie beside its
final DEF and run once for every base. The report gives, for each mode
and corner, the worst slack before and after the change, the slack of the
changed endpoints, of the new registers and of the endpoints behind the
touched nets, and every slew or capacitance violation. Its last line is
the verdict. A change with a negative slack or a violation exits with
status 1, so that make stops before the sign-off run.

The estimate reads register endpoints as the sign-off does but is
pessimistic on output ports, because it takes another register's clock
pin as the reference of the port budgets. The run record "Timing estimate
of the metal-only ECO" compares the two on the stall flag rehearsal.

Floorplan of the 2:1 outline
============================

The derivative of the 1.2 GHz grade fits a slot of about 2:1 (width to
height) with the same area as release 1.5. The RTL, the netlist, the
clocks, the port budgets and every target are those of the grade; only
the outline, the macro rows, the spare places and what follows from them
change. Its settings are in ``flow/outline_2x1.mk``, and every make target
runs for it as ``TARGET-2x1`` in folders of its own.

Outline
-------

The core stays a whole number of rows (0.27 um) and sites (0.054 um)
inside a margin of 2.16 um, the step on which the rows, the sites and the
M4 tracks of the macro pins meet. The die area must lie between 42,710 and
42,720 um2. 525 rows by 5,335 sites give a core of 288.09 by 141.75 um and
a die of 292.41 by 146.07 um, 42,712.3 um2, with a width to height ratio
of 2.002. The netlist of release 1.5 (41,386 cells) holds 7,380.6 um2 of
cells at the floorplan stage (flip-flops at their scan twin's area, as
both outlines' floorplan logs report it) and 11,235.8 um2 of macros,
45.6% of the core's 40,837 um2. The 8,191 um2 of ``Floorplan`` is the
netlist at RTL freeze, before later RTL changes made it smaller.

Macro rows
----------

Release 1.5's row of eight mirrored pairs is 347.5 um long and does not
fit the 288.09 um core, so the macros stand in two rows of four pairs,
173.76 um each. The pairs are built as in release 1.5 (pins on M4 along
one 42 um side, mirrored pairs across a 10 um routing channel, backs
abutting), and every macro stays upright (N or FN), which the SRAM grid
and the floorplan check accept. A turned macro (R90) would put its pins on
a horizontal side and its M4 supply stripes parallel to the grid's M5
straps, so no turned arrangement is used.

The data flow sets the arrangement. Payload enters at the west, the
decoders and the pointer jump sit near it, the resolver's windows run to
the four banks' write registers, each bank reads back into the aligner,
and the aligner drives the east pins. The read data pins lie on the lower
18 um of each pin edge, the write data in the middle and the address and
controls at the top.

.. table:: Candidate arrangements

   ===============  ==============================  =============================  ==============================
   Item             ``edges``                       ``stacked``                    ``edges``, east end 48 um
   ===============  ==============================  =============================  ==============================
   Rows             banks 0 and 1 on the south      both rows on the south edge,   as ``edges``, 30 um further
                    core edge, banks 2 and 3 on     banks 2 and 3 1.2 um above     west
                    the north one, same columns     banks 0 and 1
   Logic            band of 57.4 um between the     band of 56.6 um above the      as ``edges``, aligner in a
                    rows, ends full height          rows, ends full height         full-height east end
   Pin channels     42 um deep, open to the band    85.2 um deep, the lower        as ``edges``
                                                    row's through the upper one
   Resolver         west end at the band's height   west end, upper half           west end at the band's height
   Aligner          band's east part and east end   band's east part and east end  east end
   Window run       up to about 180 um              up to about 220 um             up to about 180 um
   Read-back run    up to about 170 um (bank 0)     up to about 210 um (bank 0)    up to about 200 um (bank 0)
   Over the macros  M5 to M7 free                   M5 to M7 free                  M5 to M7 free
   ===============  ==============================  =============================  ==============================

The runs are estimates from the places above, against about 300 um (window
to bank 3) and 260 um (bank 0 to the aligner) in release 1.5. Run
``place-2x1`` laid out all three to global route and measured them:
``edges`` has the shortest wires, window runs (at most 157 um) and
read-back runs (at most 104 um), the fewest hold buffers and no vertical
gcell over 90%, and is the derivative's arrangement. ``stacked`` lost
67 ps of setup at placement, and its channel mouths were the worst
gcells.

In ``edges`` the south row stands on the south core edge, and the north
row's lower edge lies on the 2.16 um grid, so that its upper edge is
0.39 um below the north core edge.
Both rows start at x = 98.50 um, which leaves a west end of 96.3 um and an
east end of 18 um. Release 1.5's east end held 832 um2 of cells at 39.9%
density on a 94.77 um edge, the skid buffer, the output registers and the
rotators' last cells. The same cells at the same density need 14.7 um of
the 141.75 um edge, and 18 um (16.9 um beside the macros' halo) leaves
room for more of the aligner, which the band's east part joins (32% at
placement).

.. table:: Regions of the 2:1 outline

   ==============================  ==================================================
   Region                          Contents
   ==============================  ==================================================
   west end, full height           ingress stage, decoders, pointer jump, resolver
   band at banks 0 and 2           bank interfaces and head buffers of banks 0 and 2,
                                   the resolver's window forming
   band at banks 1 and 3           bank interfaces of banks 1 and 3, merge output,
                                   arrival registers, rotators
   east end, full height           rotators' last stages, skid buffer, output
                                   registers
   ==============================  ==================================================

Every region is held under about 65% local density. The rows stand on the
long edges with the core's 2.16 um inset to the die edge, the keep-out that
``Placement and abutment`` of the integration notes gives the neighbours.

Pins
----

The pins keep release 1.5's names, edges and order along each edge, and
are spread over the new edges by the same script. The west edge carries
368 pins on M4 over 139.75 um (0.38 um apart, 0.25 um in release 1.5), and
the east edge 680 pins alternately on M4 and M6 (0.21 um apart, 0.41 um on
each layer). The long edges carry no pins. Release 1.5's order is
committed as tests/cases/pin_order_release_1.5.txt, generated from its
placed DEF, and ``make check-pin-order-2x1`` compares the derivative's
placed DEF with it in CI.

Every input of the derivative reaches the logic through a buffer within
10 um of its pin (``OUTLINE_2X1_PORT_BUFFER_REACH``). The clock tree stage
buffers each port that meets logic, and keeps as it is a port that meets
only buffers, since setup repair may rebuild those into logic; on the
derivative such a port also gets a buffer at its pin when its buffers lie
farther than the reach. A timing view gives an input its whole wire as
one pin capacitance, which the top's driver reads as a lumped load, while
the block's own timing reads the same wire spread out. In release 1.9
setup repair at placement left ``core_rst_n`` with 68 um of wire to its
first buffer, and the ``shift`` views read the reset bound 2.05 and
2.09 ps under the sign-off at TT and FF, over the hand-off read-back's
2.0 ps (run ``signoff-1.10``). The main and smaller outlines leave the
reach unset: their reset inputs meet port buffers 2.3 um from the pin,
and their read-backs agree within 0.31 ps.

Power grid, clock and scan
--------------------------

The grid is release 1.5's (``Power grid``). Its pitches follow from the
rows and the straps' share of each layer, not from the outline: the M5
and M6 straps every 5.4 um (20 rows), M7 every 10.8 um and M8 and M9 every
21.6 um, with the block's supply pins on M9. The drop per rail depends on
the current under each strap, and the derivative draws about the same
power over the same area, so the same pitches are expected to hold the
drop near release 1.5's 0.65%. The SRAM grid's M5 straps cross the M4
supply stripes of both rows, since every macro is upright.

The clock tree, the SRAM clock balancing, the scan chains (16, stitched by
location and balanced within one flip-flop, the spares apart), the reset
trees and the shift-mode reset bound's repair at 230 ps at global route
run with release 1.5's settings, which do not depend on the outline. The
setup repair's aim does depend on it. Release 1.5 gained 24 ps from the
repair's own figure at global route to its sign-off, and the derivative,
whose wires are about 20% shorter, gained only 12 ps on its first two
builds (run ``route-2x1``), so the derivative aims at 57 ps instead of
45 ps to keep release 1.5's sign-off margin. The chains are bands of flops by height, each
with a sixteenth of the flops, so a band is narrow inside the logic band
and tall where only the ends hold flops. Both ends of a chain stay near
the scan pins on the west edge. The port
registers of the 680 record pins stand in an east end 141.75 um tall
instead of 94.77 um, so ``rec_ready``'s buffer tree, which sets the worst
setup path of release 1.5, spans a longer column.

Spare places
------------

The spare mix and the reaches of ``Spare cells`` stay: 32 um from every
point of the rows, 18 um from every register where changes land and
36 um to a group with flip-flops, each measured in a straight line from
the group's centre as ``make check-spares`` does. The band is where the
write registers, the resolver's last stage and the aligner land. Two
groups a column, at a quarter and three quarters of the band's 55.2 um
between the halos, keep every point of it within 18 um when the columns
stand at most 2 sqrt(18^2 - 13.8^2) = 23.1 um apart: 13 columns 23 um
apart run across the whole core width at the band's height. The ends'
parts above and below the band take the smallest grid of groups that
keeps every point within 18 um, because the ingress stage's control
registers and the configuration unit land there too (on the first layout
up to 17 um above and 7 um below the band), and the output registers
cover the east end's full height. That gives 26 groups in the band, 16 in
the west end and 4 in the east end, 46 groups and 1,410 cells (2.8% of
the placed cells, about 157 um2).

The flip-flops stand in every second column of the band, in a
checkerboard, and in the ends only where a new register's 36 um reach
asks for them: two groups in each part of the west end and one in each
part of the east end. That makes 19 groups with 76 spare flip-flops, as
in release 1.5, so the ungated ``core_clk`` tree gets the same 19
branches for them. A checkerboard over the ends too would have made 23.
``make check-spares-2x1`` measures the reaches on the layout.

The straight-line reach understates the wire: a register at the corner
of a band cell lies 18 um from its group in a straight line but up to
25.3 um in x plus y, where a joining x1 gate costs about 129 ps rather
than 110 ps. The reach is kept as release 1.5 defined it, and the
rehearsed changes on the derivative's base judge it with their own
sign-off runs.

Floorplan of the smaller outline
================================

The smaller outline gives back die area on a chip that carries two
parsers. It keeps release 1.5's 4.35:1 shape, edge roles, pin order, RTL,
netlist, clocks, port budgets and targets, and its die must not exceed
36,300 um2, 85% of release 1.5's 42,715.9 um2. The smallest size that meets
every target and release 1.5's margins below is the product. Its settings
are in ``flow/outline_compact.mk``, and every make target runs for it as
``TARGET-compact`` in folders of its own.

.. table:: Margins that the smaller outline keeps

   ========================================  ===============  ===========  ===============
   Figure                                    Bound            Release 1.5  Smaller outline
   ========================================  ===============  ===========  ===============
   Setup, ``func`` at SS                     at least +72.0   +81.9 ps     +79.8 ps
   Hold, ``func`` at FF                      at least +7.7    +10.2 ps     +8.5 ps
   Shift-mode reset bound, SS                at least +225.0  +245.3 ps    +241.7 ps
   Local density of every region             under 65%        44.6%        54.6%
   Port register skew                        within 41.65 ps  11.3 ps      9.8 ps
   Power, workload                           at most          53.342 mW    53.297 mW
                                             release 1.5's
   Power, ``test=stalls``                    at most          71.254 mW    71.352 mW
                                             release 1.5's
   SLVT share of cells                       at most 32%      5.6%         4.2%
   ========================================  ===============  ===========  ===============

The configuration of the smaller outline holds the setup, hold, reset
bound, skew and workload power bounds as goals of its sign-off run. The
density is held by the floorplan check, the SLVT share by the project's
count and the stalls power by ``make check-stalls-power-compact``, which
``make signoff-compact`` runs after its sign-off run. The check runs the
stalls configuration with ``--only power`` on the same build and fails
above 71.254 mW. The power bounds are release 1.5's signed-off figures,
the ``test=stalls`` one from a run on its build of ``acd2d98``; release
1.5's records round them to 53.3 and 71.3 mW. The figures of the last
column are release 1.10's (run ``signoff-1.10``). The smaller outline
meets every bound but the ``test=stalls`` power, which it misses by
0.098 mW (``signoff/pending``, row ``check-stalls-power-compact``).
Against release 1.8's build, on the RTL before the port repairs, the
repaired RTL's 377 more logic cells and the setup and slew repair
buffers around them draw about 0.2 mW more on that run, and the clock
tree 0.06 mW more with fewer buffers; the routed stage's power recovery
below gives back 0.157 mW.

Sizes
-----

The core is a whole number of rows (0.27 um) and sites (0.054 um) inside
the 2.16 um margin of both released outlines, and the die's width to
height ratio must lie between 4.22 and 4.48. Four sizes were laid out, in
steps of about 5% of release 1.5's die area. The utilization counts the
netlist's 7,380.6 um2 of cells at the floorplan (flip-flops at their scan
twins' area) and 11,235.8 um2 of macros.

.. table:: Sizes at the 4.35:1 shape

   ====  ===============  ================  ================  ==========  =====  ===========
   Size  Rows by sites    Core (um)         Die (um)          Die (um2)   Ratio  Utilization
   ====  ===============  ================  ================  ==========  =====  ===========
   85%   322 by 7,272     392.688 x 86.94   397.008 x 91.26   36,231.0    4.350  54.5%
   80%   312 by 7,054     380.916 x 84.24   385.236 x 88.56   34,116.5    4.350  58.0%
   75%   302 by 6,839     369.306 x 81.54   373.626 x 85.86   32,079.5    4.352  61.8%
   70%   292 by 6,622     357.588 x 78.84   361.908 x 83.16   30,096.3    4.352  66.0%
   ====  ===============  ================  ================  ==========  =====  ===========

The percentages are of release 1.5's die area (84.8%, 79.9%, 75.1% and
70.5%). The layout's own cells (tree, repair, hold buffers, spares and
ties) add about 765 um2 by global route in release 1.5, about 2 points of
the core. Over the rows alone, which the macros and their halos leave,
the netlist's cells fill 43.2%, 48.4%, 54.8% and 62.8% on average, against
the placer's target density of 60% and the 65% that no region may pass,
so 70% is expected to set the floor from below.

80% is the product: 312 rows by 7,054 sites, a die of 385.236 by 88.56 um
(34,116.5 um2). It is the smallest size that kept every margin at
sign-off. 75% passed at global route but drew 53.9 mW on the workload,
and 70% missed hold at FF and the local density (runs ``place-compact``
and ``route-compact``). ``make TARGET-compact`` builds 80%, and
``OUTLINE_COMPACT_SIZE`` selects another size in a flow root of its own.

Macro row and logic
-------------------

Release 1.5's row of eight mirrored pairs (347.5 um, ``Floorplan``) still
fits every size, so the macros keep their places relative to each other
and stand on the south core edge. What changes is the room left beside
and above the row.

.. table:: Room beside and above the macro row

   ====  =========  ========  ========  ============  =====================
   Size  Both ends  West end  East end  Strip height  Pins per um, W and E
   ====  =========  ========  ========  ============  =====================
   1.5   79.2       57.2      22.0      52.8          3.9 and 7.3
   85%   45.2       33.2      12.0      44.9          4.3 and 8.0
   80%   33.4       24.4      9.0       42.2          4.4 and 8.3
   75%   21.8       15.8      6.0       39.5          4.6 and 8.5
   70%   10.1       6.1       4.0       36.8          4.8 and 8.8
   ====  =========  ========  ========  ============  =====================

Widths and heights are in um. The strip is measured from the macros' top
edge to the core's north edge.

The east end keeps about a quarter of both ends, as in release 1.5
(22 of 79.2 um). Rows shorter than 14 um get no taps and are cut by the
floorplan, so an end narrower than 14 um plus the macros' 1.08 um halo
holds no cells beside the macros. That is the east end at every size and
the west end at 70%. Beside the macros the east end then carries only the
680 pins' escape: the M4 pins cannot run over the macros, whose
obstructions cover M1 to M4, so they turn onto M3 and M5 in the east end
and climb to the strip. The 43 um of edge beside the macros carries about
345 pins, and at 6 um the east end still has about 160 M3 and 125 M5
tracks for them, plus the M7 tracks. The skid buffer and the output
registers stand in the strip's east part, above bank 3 and the east end.

The west end is no longer the resolver's place. In release 1.5 it held
only 21% of its area in cells (run ``signoff-1.5``): the decoders, the
pointer jump and the carry loop sat in the strip above banks 0 and 1
(44.5% and 42.1%), close to the banks' write registers. The smaller
outline keeps that arrangement: the ingress stage's port registers stand
in the west end beside the payload pins, and the decoders, the pointer
jump and the resolver in the strip above banks 0 and 1. The strip is 15%
to 30% lower, so the same cells raise its density there by about the
same share: from 44.5% to about 52% at 85%, 56% at 80%, 59% at 75% and 64% at
70%, before the west end's cells move up into it. The aligner and the
rotators stay in the strip above banks 2 and 3, beside the east end.

The window runs from the resolver to the banks' write registers and the
read-back runs from the banks to the aligner follow the row, which is
unchanged. Release 1.5 measured at most 227.1 um (window to bank 3) and
194.5 um (read-back from bank 0). The lower strip does not shorten them,
because the resolver and the read side spread further along it: at
global route the worst window run read 215.8, 219.9, 224.6 and 293.2 um
at 85%, 80%, 75% and 70%, and the worst read-back run 200.6, 222.2, 250.9
and 292.5 um. The pointer-jump links stay inside the
strip above banks 0 and 1, whose height falls from 52.8 to 36.8 um.

The pin channels between the mirrored macros stay 10 um wide and carry
only the macros' 267 signal nets each. Over the macros, M5 carries the
SRAM grid's straps every 2.7 um and the core grid's every 5.4 um, M6 the
core grid's every 5.4 um and M7 every 10.8 um, which leaves about 87% of
M5, 89% of M6 and 90% of M7 for signals: M6 for the strip's east-west
traffic and M5 and M7 for the channels' escape to the strip.

Pins
----

The pins keep release 1.5's names, edges and order along each edge, and
are spread by the same script over the core's height less 1 um at each
end. The west edge carries 368 pins on M4, 0.231 um apart at 85% and
0.209 um at 70%, which is every fifth M4 track (0.048 um) or closer but
never on neighbouring tracks. The east edge carries 680 pins alternately
on M4 and M6, 0.125 um apart at 85% and 0.113 um at 70%, so 0.23 to
0.25 um apart on each layer: three or more M6 tracks (0.064 um) and
about five M4 tracks between neighbours on a layer. The pins are reached
when the router's pin access item of the sign-off passes and global
routing shows no overflow in the end columns. The long edges carry no
pins. The spread is even, so where the east edge's 0.113 to 0.125 um step
meets the M6 track pitch, some neighbouring M6 pins land only three
tracks (0.192 um) apart, which still leaves two free tracks between them.

Power grid
----------

The grid's pitches follow the rows and each layer's share for power, not
the outline: M1 and M2 rails on every row, M5 and M6 straps every 5.4 um
(20 rows), M7 every 10.8 um, M8 and M9 every 21.6 um, with the block's
supply pins on M9. They stay. What changes is the current per strap.
The design draws about release 1.5's power (53.3 mW on the workload,
sixteen macros at 1.5 mW each of it). The logic's share concentrates on
the rows that the macros leave, 25,380 um2 in release 1.5 and 19,076 to
13,128 um2 at 85% to 70%, so the current under each strap rises by 1.33
to 1.93 times, and the static drop with it from release 1.5's 0.65% to
about 0.87% at 85% and 1.26% at 70% per rail, far under the 3% limit. The M9 straps, which carry the
supply pins, run north to south every 21.6 um, so the shorter die has
about 8% to 16% fewer of them, which the sign-off's drop per rail
includes.

Clock, scan, resets and repairs
-------------------------------

The clock tree, the SRAM clock balancing (each SRAM's clock within 25 ps
of its registers' and at most 10 ps after them, for hold at FF) and the 16 scan chains (stitched by location, balanced within
one flip-flop, the spares apart) are built by the same scripts, which
find everything by query. The tree's insertion delay should be a little
shorter than release 1.5's 263.7 ps, since the sinks span a smaller
area. The spare flip-flops sit on the ungated ``core_clk`` tree, one
branch for each group that holds them.

The setup repair's aim depends on the wire. Release 1.5, with 828,616 um
of wire at global route, gained 24 ps from the repair's figure there to
its sign-off; the 2:1 outline, with 20% less, gained 12 ps and aims at
57 ps. The smaller outline's wire at global route is within 3% of release
1.5's on the first builds (807,339 um at 85%), but a margin of +72 ps
at sign-off less release 1.5's 24 ps leaves 48 ps, so it also aims at
57 ps, 9 ps above what the margin needs. At 80% the repair read +68.8 ps
at global route and the sign-off +87.3 ps, a gain of 18.5 ps. The shift-mode reset bound is
repaired at global route to 230 ps, as in release 1.5, and must read at
least +225.0 ps at sign-off.

Hold is repaired at the tree stage and at global route to 15 ps, as in
release 1.5. The smaller outline's extra hold buffers come from that
repair, not from its density. Global route reads the clock 20 to 30 ps
later than extraction at FF, so the skews between gated branches grow by
5 to 8 ps there, and each repair step is one buffer of 13 to 45 ps. At
80%, 1,028 of the 2,716 buffers of release 1.7 protect endpoints that
would keep +8.0 ps at sign-off without them (run ``hold-compact``). A
lower margin at global route is not allowed: the bound (+7.7 ps), the
largest loss from global route to sign-off (8.8 ps at 80%) and 0.3 ps for
the rehearsals give 16.8 ps.

The routed stage therefore judges hold on extracted wires. It first takes
out every hold buffer whose endpoints all keep the floor plus a guard
without it, in both modes at both corners, trying the smallest hold cells
first, and then repairs hold wherever an endpoint is under the floor:

.. table:: Routed-stage hold settings of the smaller outline

   ==================================  =======  =========================================
   Setting                             Value    Derivation
   ==================================  =======  =========================================
   ``FLOW_ECO_HOLD_FLOOR``, margin     8.0 ps   the +7.7 ps bound and 0.3 ps for the
                                                rehearsals (the stall flag change lost
                                                0.28 ps in release 1.7)
   ``FLOW_ECO_HOLD_RECOVER_GUARD``     6.5 ps   the largest loss from the routed stage's
                                                timing to sign-off on endpoints under
                                                25 ps, measured after a first recovery
                                                (run ``hold-compact``, attempt 4a)
   ==================================  =======  =========================================

A buffer thus goes only where its endpoints keep 14.5 ps in the routed
stage's timing. The loss is that large because the two timers refer the
payload ports' budgets to different registers, and on a few scan inputs.
The floor acts in the routed stage's own timing, so for an endpoint that
no buffer protected it holds the bound only where that loss is small.
Such endpoints keep what global route's 15 ps margin left them, and the
sign-off's hold goal (+7.7 ps) stays the check of the bound.
On release 1.7's routed design the stage took out 1,123 of 2,716 hold
buffers and signed off at +9.4 ps at FF and 53.222 mW on the workload.
``test=stalls`` still read 71.274 mW, 0.020 mW over release 1.5. The hold
buffers that remain draw 0.220 mW against release 1.5's 0.200 mW, and
the macros and registers draw 0.041 mW more than release 1.5's.

The tree builder's leaf clusters decide most of the clock power. Left to
the builder, release 1.9's placements got leaf clusters of about 21 sinks
spanning 18 um (median) and 701 to 718 buffers on the main and smaller
outlines, against release 1.5's 40 sinks, 26.6 um and 385 buffers.
Between small changes of the design the count ranged from 464 to 838, so
it follows the builder's choices rather than the RTL. The smaller outline
bounds the span of its leaf clusters at 50 um
(``OUTLINE_COMPACT_CLOCK_CLUSTER_SPAN``), which gave it 393 leaf clusters
of 32 sinks (median) and 464 buffers, and 0.65 mW less clock power on the
workload. The same bound on the main outline gave 763 buffers, so the main
and 2:1 outlines leave the span to the builder (run ``signoff-1.9``).

The smaller outline's repair aims at 57 ps of setup after the tree and at
global route, against the main outline's 45 ps, and its synthesized logic
then drew 0.26 mW more than the main outline's on the workload in release
1.9, while its tree drew 0.55 mW less. The routed stage therefore gives
the slack that the goal does not need back to power, after hold: with
``FLOW_ECO_POWER_RECOVER`` set, the repair makes cells smaller, or of a
higher threshold, wherever every path through them keeps
``FLOW_ECO_POWER_MARGIN`` in both modes at both corners. The cells that
the reset inputs reach before a register and the spares are held, since
the shift-mode reset bound is a target of its own and the resets switch
too rarely for their cells to draw power.

.. table:: Routed-stage power settings of the smaller outline

   ==================================  =======  =========================================
   Setting                             Value    Derivation
   ==================================  =======  =========================================
   ``FLOW_ECO_POWER_RECOVER``          100%     every path with slack to give
   ``FLOW_ECO_POWER_MARGIN``           68 ps    the routed stage read setup 8.6 ps
                                                under the sign-off in release 1.9
                                                (+76.6 against +85.2 ps), so 68 ps
                                                there is about +76.6 ps at sign-off,
                                                4.6 ps over the +72.0 ps goal
   ==================================  =======  =========================================

The repair takes all of its moves back when its last step leaves an
endpoint under the margin, which it did at 70 and 72 ps on this design;
the stage's report counts the cells that it changed. In release 1.10 it
changed 2,832 cells, and the smaller outline signed off at 53.297 mW on
the workload and 71.352 mW on ``test=stalls``, 0.134 and 0.157 mW under
release 1.9's build, with setup at +79.8 ps and hold at +8.5 ps at FF
(run ``signoff-1.10``).

Spare places
------------

The mix and the reaches of ``Spare cells`` stay, but the reaches are now
measured in x plus y, as the wire of a joining gate runs: 32 um from
every point of the rows, 18 um from every register where changes land and
36 um to a group with flip-flops. A straight-line reach of 18 um lets a
register at the corner of a group's cell lie 25.3 um from it by wire
(2:1 outline, case F1), where a joining x1 gate costs about 129 ps
rather than 110 ps. ``make check-spares-compact`` measures in x plus y
(``SPARE_METRIC=manhattan``).

A group covers a diamond in x plus y. An even grid of rows and columns
keeps every point within the reach when half the column step and half
the row step add up to it, and each region takes the grid with the
fewest groups. The grids aim at 16.5 um and 34 um, 1.5 and 2 um inside
the check's bounds, for the legalizer's moves of a group's cells and a
register's own width. The regions are the strip over the core's full
width and the two ends below it.

.. table:: Spare groups by size (``flow/spare_places_compact.tcl``)

   ====  ======  ================  ===========
   Size  Groups  With flip-flops   Spare cells
   ====  ======  ================  ===========
   85%   72      24                2,184
   80%   65      21                1,969
   75%   57      20                1,733
   70%   48      18                1,464
   ====  ======  ================  ===========

The flip-flops go to the fewest groups that keep every point of the rows
within 34 um, picked one at a time from a sample of the rows every 2 um,
each covering the most points not yet covered. The script stops if a
point cannot be covered, and an end without rows takes no group. The
measurement in x plus y asks for about 1.7 times release 1.5's 38 groups:
at 80%, 1,969 spare cells (3.8% of the placed cells) in 65 groups, 21 of
them with four flip-flops each, two more branches of the ungated tree
than release 1.5's 19. On the 80% layout ``make check-spares-compact``
reads 16.2 um from the rows, 16.0 um at the farthest landing register and
29.6 um to a flip-flop group, all in x plus y.

Abutment
--------

Both long edges keep the keep-out of the integration notes (``Placement
and abutment``): the core stays 2.16 um inside the die, and no metal of
the block comes within 1.9 um of a long edge. In the released outlines
that rested on the grid's margin alone, and signal wires in the margin
under the macro row came within 1.920 um (release 1.3) and 1.968 um
(2:1 outline) of the south edge, one track from the limit. The smaller
outline therefore blocks M1 to M7 over the outer 1.9 um of both long
edges (``flow/macro_row_compact.tcl``), so the router cannot place a wire
there. The report of the nearest metal to each edge in ``make
records-compact`` covers the smaller outline.
