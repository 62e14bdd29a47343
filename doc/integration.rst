=================
Integration notes
=================

``mdp_parser`` is handed to chip integration as a hard block, and the chip
carries two instances of it, one for each feed port. Both long edges of
each instance abut other blocks, so every signal pin is on a short edge.
These notes tell you how to place, connect, clock, reset, test and power
the block, and which views to use. Ports and their behaviour are defined
in ``mdp_parser ports, formats and records``. The figures below come from
the sign-off run ``signoff-1.4`` and the hand-off built on it, unless a
table names another run or a release. Release 1.5 is release 1.4 with a
new spare plan and the shift-mode reset bound repaired, and the next
section lists what it changes for the top, with the figures of its own
sign-off run (``signoff-1.5``). Release 1.9 repairs four defects at the
ports and builds all three outlines again, and release 1.10 lays out the
2:1 and smaller outlines once more; their sections come first.

Changes in release 1.10
=======================

Release 1.10 keeps the RTL, ports, pin names, pin order, dies, macros,
clocks and port budgets of every outline, and the main outline's views
are release 1.9's. The 2:1 and smaller outlines are laid out again:

* 2:1 outline: ``core_rst_n``, ``pl_data[9]``, ``pl_data[10]``,
  ``pl_data[15]`` and ``test_mode`` now meet a buffer at their pins.
  ``core_rst_n`` presents 0.70 fF in the timing views instead of
  8.25 fF, and its views read the reset bound within 0.3 ps of the
  sign-off, where release 1.9's read it 2.05 ps pessimistic at TT.
* Smaller outline: the routed stage made 2,832 cells smaller or of a
  higher threshold where setup had slack to give. The boundary is
  unchanged; setup and hold at the block's ports move as the table shows.

Take every view of the outline's release 1.10 together, and balance the
top's tree to the insertion delays below.

.. table:: Release 1.10 at the block's boundary, against release 1.9

   ==============================================  =======================  =======================
   Item                                            2:1 (1.9 / 1.10)         Smaller (1.9 / 1.10)
   ==============================================  =======================  =======================
   Power at TT on the bench workload               52.0 / 52.1 mW           53.4 / 53.3 mW
   Power at TT on ``test=stalls``                  69.6 / 69.7 mW           71.5 / 71.4 mW
   Static drop, worst rail                         0.610 / 0.612%           0.729 / 0.727%
   ``core_clk`` mean insertion, SS                 227.2 / 227.0 ps         247.7 / 248.0 ps
   Port registers from the mean, worst corner      8.2 / 7.5 ps             9.3 / 9.8 ps
   Setup WNS, SS, ``func``                         +77.8 / +80.7 ps         +85.2 / +79.8 ps
   Setup WNS, SS, ``shift``                        +298.7 / +261.4 ps       +244.1 / +241.7 ps
   Hold WNS, FF                                    +11.9 / +11.9 ps         +9.3 / +8.5 ps
   ==============================================  =======================  =======================

The figures are those of runs ``signoff-1.9`` and ``signoff-1.10`` (the
stalls figures from ``signoff run`` of each outline's stalls
configuration with ``--only power`` on the signed-off build). The 2:1
outline's reset bound is 37 ps lower than release 1.9's, since the
buffer at ``core_rst_n``'s pin now drives the 68 um that its first buffer
used to. The smaller outline's worst hold path at FF now lies inside the block, a
scan path in the resolver (+8.5 ps, 0.8 ps less than release 1.9's worst
after the power recovery), which the timing views do not hold.

The timing views read some inputs of the main and smaller outlines
optimistic on hold. Their first buffers lie up to 66 um (main) and 95 um
(smaller) from the pin, and a view gives that wire to your driver as one
pin capacitance. At FF in ``func`` mode the main outline's views read
hold more than 1 ps above flat timing on 34 inputs, at most 3.04 ps
(``pl_data[91]``), and the smaller outline's on 9, at most 3.82 ps
(``scan_in[14]``); ``make report-port-views`` lists them for each
outline. Keep 4 ps of hold margin at these outlines' inputs, or time the
inputs flat with the hand-off netlist and parasitics. The 2:1 outline's
inputs meet a buffer within 10 um of the pin, and its views read every
input within 0.61 ps of flat timing.

Changes in release 1.9
======================

Release 1.9 keeps the ports, pin names, pin order, dies, macros, clocks
and port budgets of every outline. Its RTL changes four behaviours at the
ports, as the interface document now states them:

* A waiting ``DROPPED`` report is written as soon as a word of the store
  is free, and a packet is admitted whenever the store has its room.
  Before, the report waited for the next refused packet, and every packet
  was refused while it waited.
* A one-beat configuration packet no longer writes a field that its
  ``pl_bytes`` cuts.
* Around a ``tod_rst_n`` edge a packet carries 0 or the running time and
  nothing else. The time reset now clears a valid bit, which crosses into
  ``core_clk`` on a synchronizer of its own, instead of the capture
  register, so at most one bit of the register changes at a ``tod_clk``
  edge.
* An end-of-session packet sends its ``END_OF_SESSION`` record alone, also
  at ``STARTS_PER_BEAT`` = 3 (the built product is 2, where the case
  cannot arise).

For the top:

* Take every view of the outline's release 1.9 together. The layout inside
  is new and the hand-off SDC bounds the time-valid bit like the Gray
  bits, to one ``core_clk`` period without clock latency, with no hold
  check.
* Balance the top's tree to the new insertion delays below. The main
  outline's tree is 35 ps deeper than release 1.5's.

.. table:: Release 1.9 at the block's boundary, against the releases before it

   ======================================  =======================  =======================  =======================
   Item                                    Main (1.5 / 1.9)         2:1 (1.6 / 1.9)          Smaller (1.8 / 1.9)
   ======================================  =======================  =======================  =======================
   Power at TT on the bench workload       53.3 / 53.8 mW           51.6 / 52.0 mW           53.2 / 53.4 mW
   Power at TT on ``test=stalls``          71.3 / 71.9 mW           69.2 / 69.6 mW           71.3 / 71.5 mW
   Static drop, worst rail                 0.652 / 0.691%           0.607 / 0.610%           0.777 / 0.729%
   ``core_clk`` mean insertion, SS         263.7 / 298.7 ps         229.3 / 227.2 ps         252.5 / 247.7 ps
   Port registers from the mean, SS        11.3 / 11.3 ps           10.2 / 8.2 ps            8.9 / 9.3 ps
   Setup WNS, SS, ``func``                 +81.9 / +78.5 ps         +85.9 / +77.8 ps         +85.3 / +85.2 ps
   Setup WNS, SS, ``shift``                +245.3 / +233.9 ps       +281.1 / +298.7 ps       +256.0 / +244.1 ps
   Hold WNS, FF                            +10.2 / +10.4 ps         +9.9 / +11.9 ps          +9.4 / +9.3 ps
   ======================================  =======================  =======================  =======================

The figures are those of run ``signoff-1.9`` (the stalls figures from
``signoff run`` of each outline's stalls configuration with ``--only
power`` on the signed-off build). The worst hold path at FF of every
outline is now a ``tod_time_gray`` pin into the capture register, which
no longer has a reset gate in front of it.

The smaller outline (release 1.7)
=================================

Release 1.7 adds a third product: the block at release 1.5's 4.35:1
shape on a die of 80% of its area, for a chip that carries two parsers
and needs the area back. Its function, ports, pin names, pin edges, pin
order, clocks, resets, scan ports, port budgets and targets are release
1.5's, and every section of these notes applies to it except where this
section gives its own figures. Build its views with ``make
handoff-compact`` (``make signoff-compact`` builds them too). They appear
in ``build/handoff_compact``, with the same file names as release 1.5's,
so keep the sets apart in the top's tree.

.. table:: Outline of the smaller outline

   ==============================  ==========================================
   Item                            Value
   ==============================  ==========================================
   Die                             385.236 by 88.56 um (34,116.5 um2),
                                   width to height 4.350
   Core                            380.916 by 84.24 um, inset 2.16 um on
                                   every side
   Orientations                    R0 and MX only (``SYMMETRY X``)
   West edge, 88.56 um             368 pins on M4, 0.224 um apart, from
                                   3.18 um to 85.40 um above the south edge
   East edge, 88.56 um             680 pins alternately on M4 and M6,
                                   0.121 um apart, from 3.15 um to 85.40 um
   North and south edges           no pins
   Supply pins                     ``VDD`` and ``VSS`` on M9
   ==============================  ==========================================

The pins keep release 1.5's names, edges and order along each edge, so a
top that connects release 1.5 by name connects the smaller outline
unchanged, and only the pin positions move. ``make
check-pin-order-lef-compact`` compares its abstract with the committed
order of release 1.5.

The macros keep release 1.5's row on the south core edge, 2.16 um from
the die edge. M1 to M7 are blocked for routing over the outer 1.9 um of
both long edges, so no metal of the block comes within 1.9 um of a long
edge, and a neighbour needs only its own spacing to the die edge. On the
signed-off layout the nearest signal wire lies 1.992 um from the north
edge and 2.100 um from the south edge (``make records-compact``, runs
``signoff-1.7`` and ``signoff-1.8``). Place one instance as R0 and the other as MX to abut
them along a long edge.

.. table:: Release 1.5 against the smaller outline at the block's boundary

   ======================================  =======================  =======================
   Item                                    Release 1.5              Release 1.8 (smaller)
   ======================================  =======================  =======================
   Die                                     431.08 by 99.09 um       385.236 by 88.56 um
   Pins and pin order                      1,050 pins               the same names, edges
                                                                    and order
   Power at TT on the bench workload       53.3 mW                  53.2 mW
   Power at TT on ``test=stalls``          71.3 mW                  71.3 mW (71.274)
   Static drop, worst rail                 0.652%                   0.777%
   ``core_clk`` mean insertion, SS         263.7 ps                 252.5 ps
   Port registers from the mean, SS        11.3 ps                  8.9 ps
   Setup WNS, SS, ``func`` / ``shift``     +81.9 / +245.3 ps        +85.3 / +256.0 ps
   Hold WNS, FF                            +10.2 ps                 +9.4 ps
   Spare groups, cells, flip-flops         38, 1,178, 76            65, 1,969, 84
   ======================================  =======================  =======================

Balance the top's tree to the smaller outline's own insertion delay. Its
supply current per um2 of rows is higher, so allow for its 0.777% of
static drop in the top's share of the 3% limit. A metal-only change on it
goes through its own targets (``make metal-eco-rehearsal-compact`` shows
the flow), and is refused, as on release 1.5, when a spare that it needs
lies more than 36 um away.

The 2:1 derivative (release 1.6)
================================

Release 1.6 adds a second product: the same block in an outline of about
2:1 with the same area, for a slot where the two parsers stand in a column
between the PCS and the book builder. Its function, ports, pin names,
pin edges, pin order, clocks, resets, scan ports, port budgets and targets
are release 1.5's, and every section of these notes applies to it except
where this section gives its own figures. Build its views with ``make
handoff-2x1`` (``make signoff-2x1`` builds them too). They appear in
``build/handoff_2x1``, with the same file names as release 1.5's, so keep
the two sets apart in the top's tree.

.. table:: Outline of the 2:1 derivative

   ==============================  ==========================================
   Item                            Value
   ==============================  ==========================================
   Die                             292.41 by 146.07 um (42,712.3 um2),
                                   width to height 2.002
   Core                            288.09 by 141.75 um, inset 2.16 um on
                                   every side
   Orientations                    R0 and MX only (``SYMMETRY X``)
   West edge, 146.07 um            368 pins on M4, 0.38 um apart, from
                                   3.18 um to 142.91 um above the south edge
   East edge, 146.07 um            680 pins alternately on M4 and M6,
                                   0.21 um apart, from 3.15 um to 142.91 um
   North and south edges           no pins
   Supply pins                     ``VDD`` and ``VSS`` on M9
   ==============================  ==========================================

The pins keep release 1.5's names, edges and order along each edge, so a
top that connects release 1.5 by name connects the derivative unchanged,
and only the pin positions move. ``make check-pin-order-lef-2x1`` compares
the derivative's abstract with the committed order of release 1.5.

The macros stand in two rows along the north and south core edges, 2.16
um from the die edge, as release 1.5's row stands on the south one. The
same keep-out holds: no metal of the block comes within 1.9 um of a long
edge, so a neighbour needs only its own spacing to the die edge. Place one
instance as R0 and the other as MX to abut them along a long edge. The
``make records-2x1`` report of the nearest metal to each edge covers the
new edges (run ``signoff-1.6``).

.. table:: Release 1.5 against the derivative at the block's boundary

   ======================================  =======================  =======================
   Item                                    Release 1.5              Release 1.6 (2:1)
   ======================================  =======================  =======================
   Die                                     431.08 by 99.09 um       292.41 by 146.07 um
   Pins and pin order                      1,050 pins               the same names, edges
                                                                    and order
   Power at TT on the bench workload       53.3 mW                  51.6 mW
   Power at TT on ``test=stalls``          71.3 mW                  69.2 mW
   Static drop, worst rail                 0.652%                   0.607%
   ``core_clk`` mean insertion, SS         263.7 ps                 229.3 ps
   Port registers from the mean, SS        11.3 ps                  10.2 ps
   Setup WNS, SS, ``func`` / ``shift``     +81.9 / +245.3 ps        +85.9 / +281.1 ps
   Hold WNS, FF                            +10.2 ps                 +9.9 ps
   Spare groups, cells, flip-flops         38, 1,178, 76            46, 1,410, 76
   ======================================  =======================  =======================

Balance the top's tree to the derivative's own insertion delay, which is
shorter than release 1.5's because its farthest register lies about 360 um
from the clock pins instead of about 470 um. A metal-only change on the
derivative goes through its own targets (``make metal-eco-rehearsal-2x1``
shows the flow), and is refused, as on release 1.5, when a spare that it
needs lies more than 36 um away.

Changes in release 1.5
======================

Release 1.5 has the function, die, core, pins, pin order, macros and port
budgets of release 1.4: ``make check-lef-pins`` compared its abstract with
the one that ``make handoff`` builds for release 1.4 and found all 1,050
pins and the size the same. The layout inside is new, with 1,178 spare
cells in 38 groups. For the top:

* Take every view of release 1.5 together, with its new
  ``mdp_parser_spares.txt``. The spare flip-flops (76) are on no chain,
  and the chains keep release 1.4's count, clocks and lockup latches.
* Balance the top's tree to the insertion delay below. The mean moved by
  3.2 ps, and the port registers now lie within 11.3 ps of it.
* A metal-only change is refused when a spare that it needs lies more
  than 36 um from its logic (release 1.4: 100 um), because a farther spare
  costs more delay than the registers that changes join can give.

.. table:: Release 1.4 against 1.5 at the block's boundary

   ======================================  =======================  =======================
   Item                                    Release 1.4              Release 1.5
   ======================================  =======================  =======================
   Abstract, pins and pin order            as in release 1.0        unchanged
   Power at TT on the bench workload       53.2 mW                  53.3 mW
   Power at TT on ``test=stalls``          71.1 mW                  71.3 mW
   Static drop, VDD / VSS                  0.633% / 0.650%          0.652% / 0.637%
   ``core_clk`` mean insertion, SS         266.9 ps                 263.7 ps
   Port registers from the mean, SS        9.6 ps                   11.3 ps
   Setup WNS, SS, ``func`` / ``shift``     +70.8 / +73.8 ps         +81.9 / +245.3 ps
   Hold WNS, FF                            +8.5 ps                  +10.2 ps
   ======================================  =======================  =======================

Changes in release 1.4
======================

Release 1.4 has the function, die, core, pins, pin order, macros and port
budgets of release 1.3: ``make check-lef-pins`` compared its abstract with
release 1.3's and found every pin the same. The layout inside is new, with
629 spare cells in 17 groups. For the top:

* Take every view of release 1.4 together. The chain file keeps release
  1.3's lengths, clocks and lockup latches, and the spare flip-flops are on
  no chain.
* Keep ``mdp_parser_spares.txt`` with the views. It lists every spare cell
  with its master, place and state, and is the base of any later
  metal-only change (see ``Spare cells and metal-only changes``).
* Balance the top's tree to the insertion delays below; the 68 spare
  flip-flops are sinks of the block's own tree.

.. table:: Release 1.3 against 1.4 at the block's boundary

   ======================================  =======================  =======================
   Item                                    Release 1.3              Release 1.4
   ======================================  =======================  =======================
   Abstract, pins and pin order            as in release 1.0        unchanged
   Power at TT on the bench workload       54.1 mW                  53.2 mW
   Power at TT on ``test=stalls``          72.1 mW                  71.1 mW
   Static drop, VDD / VSS                  0.654% / 0.653%          0.633% / 0.650%
   ``core_clk`` mean insertion, SS         274.2 ps                 266.9 ps
   Port registers from the mean, SS        7.8 ps                   9.6 ps
   Setup WNS, SS                           +51.3 ps                 +70.8 ps
   Hold WNS, FF                            +9.7 ps                  +8.5 ps
   ======================================  =======================  =======================

Changes in release 1.3
======================

Release 1.3 runs ``core_clk`` at 833 ps (1.2 GHz) with the function of
release 1.2, the end-of-session packet included, so the book builder sees
the records of release 1.2. The die, the core, every pin with its layer and
shape, the pin order, the macros and the port budgets in time are those of
release 1.2: ``make check-lef-pins`` compared the 1.3 abstract with the 1.2
one and found every pin the same. The layout inside is new.

What the top must change:

* Clock ``core_clk`` at 833 ps in ``func``, with the same 27 ps setup and
  8 ps hold uncertainty. ``tod_clk`` and the shift clocks are unchanged.
* Bound each reset pin to 833 ps without clock latency, as the comment
  above its line in each SDC says, and give the scan ports 30% of 833 ps
  (249.9 ps) in ``func``.
* Balance the top's tree to the new insertion delays below. The port
  registers must lie within 41.65 ps (5% of the period) of the mean
  arrival; they lie within 7.8 ps at SS.
* Take every view of release 1.3 together: the netlist, the chain file
  (the chains were stitched again on the new layout, with the same
  lengths, clocks and lockup latches), the SPEF, the SDC and timing view of
  each mode and corner, and the GDS.
* Plan the supply for 54.1 mW on the workload, 72.1 mW on ``test=stalls``,
  and about 12.9 mW more for each bank whose macros are clocked in every
  cycle, up to about 106 mW for a backlog held in every bank (an
  estimate).

.. table:: Release 1.2 against 1.3 at the block's boundary

   ======================================  =======================  =======================
   Item                                    Release 1.2              Release 1.3
   ======================================  =======================  =======================
   ``core_clk`` period in ``func``         909 ps                   833 ps
   Abstract, pins and pin order            as in release 1.0        unchanged
   Power at TT on the bench workload       51.5 mW                  54.1 mW
   Power at TT on ``test=stalls``          67.2 mW                  72.1 mW
   Static drop, VDD / VSS                  0.614% / 0.591%          0.654% / 0.653%
   ``core_clk`` mean insertion, SS         259.4 ps                 274.2 ps
   Port registers from the mean, SS        12.2 ps                  7.8 ps
   Setup WNS, SS                           +37.7 ps                 +51.3 ps
   Hold WNS, FF                            +10.9 ps                 +9.7 ps
   ======================================  =======================  =======================

The 1.2 figures come from run ``signoff-1.2`` and the 1.3 figures from run
``signoff-1.3``. The worst setup path of release 1.3 runs from
``rec_ready`` into the output register, so a late ``rec_ready`` at the top
costs the block's margin first.

Changes in release 1.2
======================

Release 1.2 adds the end-of-session packet (``End-of-session packet`` in
the interface text of release 1.2, which ``make eco-source`` writes to
``build/eco/src/doc/interface.rst``). It was made as a functional ECO on
the routed layout of release 1.1, so the die, the core, every port and
pin, the pin order, the macros and the clock tree are those of release
1.1, and no cell of release 1.1 moved. The sign-off command's frozen check
compares the ECO layout with the routed release 1.1 database and passes
its ports, pins, pin order, outline, placement and clock tree items, so the
1.2 abstract is pin-for-pin the same as 1.1's. ``make eco-handoff`` builds
the 1.2 views into ``build/eco/handoff`` with the same names as in
``Views``.

What the top must change:

* The book builder must accept error records with code 6
  (``END_OF_SESSION``): ``rec_kind`` 2, ``rec_msg[7:0]`` 6, the packet's
  ``rec_seq`` and ``rec_time``, every other bit 0. It is the only record of
  such a packet and ends the session.
* Software that reads the status record must expect the ``packets``
  counter to count an end-of-session packet and the ``errors`` counter not
  to. A refused one counts in ``dropped`` and is reported by ``DROPPED``,
  as any data packet.
* Take the 1.2 netlist, SPEF, timing views and SDC together. The chain
  file is release 1.1's, because the ECO added no flip-flop.

.. table:: Release 1.1 against 1.2 at the block's boundary

   ======================================  =======================  =======================
   Item                                    Release 1.1              Release 1.2
   ======================================  =======================  =======================
   Abstract, pins and pin order            as in release 1.0        unchanged
   Power at TT on the bench workload       51.3 mW                  51.5 mW
   Static drop, VDD / VSS                  0.613% / 0.591%          0.614% / 0.591%
   ``core_clk`` mean insertion, SS         259.1 ps                 259.4 ps
   Port registers from the mean, SS        11.7 ps                  12.2 ps
   Setup WNS inside the block, SS          +51.7 ps                 +37.7 ps
   Hold WNS, FF                            +10.3 ps                 +10.9 ps
   ======================================  =======================  =======================

The 1.2 figures come from the sign-off run of the ECO configuration
(``signoff/mdp_parser_eco.toml``) on the build of ``make signoff``. Its
worst setup path now runs from the resolver's end code to a bank's
interface register, through the new cone.

Changes in release 1.1
======================

Release 1.1 stops each bank's SRAM clocks, and the clocks of the store's
sparse register groups, while they do not load. The abstract is the same
as release 1.0's: its size, all 1,050 pins with their layers and shapes,
and its obstructions compare equal. What you see change is below.

.. table:: Release 1.0 against 1.1 at the block's boundary

   ======================================  =======================  =======================
   Item                                    Release 1.0              Release 1.1
   ======================================  =======================  =======================
   Power at TT on the bench workload       104.6 mW                 51.3 mW
   Static drop, VDD / VSS                  0.716% / 0.710%          0.613% / 0.591%
   ``core_clk`` mean insertion, SS         266.2 ps                 259.1 ps
   ``core_clk`` mean insertion, TT / FF    211.8 / 182.9 ps         205.6 / 177.6 ps
   ``tod_clk`` mean insertion, SS          82.6 ps                  81.7 ps
   Port registers from the mean, SS        10.6 ps                  11.7 ps
   Constraints                             one SDC per mode         one SDC per mode and
                                                                    corner
   Scan chain order                        by placement             by clock leaf, in a new
                                                                    chain file
   ======================================  =======================  =======================

The 1.0 figures come from run ``signoff-release`` and the 1.1 figures from
run ``signoff-1.1``. The port registers must stay within 45.5 ps of the
mean arrival. Take the new chain file with the new netlist, because the order of the
flip-flops on each chain changed. The chain lengths, ports and lockup
latches did not.

Views
=====

Build every view from a clean checkout with ``make handoff`` (``make
signoff`` builds them too). They appear in ``build/handoff``.

.. table:: Hand-off views

   =================================  ==================================================
   File                               Contents
   =================================  ==================================================
   ``mdp_parser.gds``                 merged layout of the block
   ``mdp_parser.lef``                 abstract: size, pins, obstructions, ``SYMMETRY X``
   ``mdp_parser.v``                   final netlist, scan chains stitched
   ``mdp_parser_scan_chains.txt``     chain order: flip-flops and lockup latches
   ``mdp_parser_spares.txt``          spare cells: instance, master, place, state,
                                      written by ``flow/spare_list.py``
   ``mdp_parser.spef``                parasitics of the routed block
   ``mdp_parser_MODE_CORNER.sdc``     the block's constraints, ``func`` and ``shift``
                                      at SS, TT and FF, with the port budgets against
                                      the clock ports
   ``mdp_parser_MODE_CORNER.lib``     timing views, ``func`` and ``shift`` at SS, TT
                                      and FF
   =================================  ==================================================

Read each timing view with the SDC of the same mode and corner (for
example ``mdp_parser_func_TT.lib`` with ``mdp_parser_func_TT.sdc``). The
two belong together, because the port budgets of each SDC are moved by
the insertion delay of its own corner.

The timing views hold the setup and hold checks of every input against its
clock, the clock-to-output delay of every output, and the insertion delay
of each clock from its port to the registers. They hold no path inside the
block, which the block's own sign-off covers. Each view is written in a
timing session with its own corner alone loaded, from the block's
constraints without the boundary drive, because the top gives each input
its own driver. Arcs through the macros rest on the SRAM's typical-only
Liberty with its 10% derate, so they are estimates at SS and FF.

Every output port has a net of its own, driven by a buffer or an
inverter that drives nothing else, so each port's arcs in the views are
its own. (In release 1.0 ``rec_lane_valid[0]`` was buffered from the
``rec_valid`` port's net, and a view written from that layout counted the
clock insertion twice on it.)

The sign-off extracts parasitics with one set of RC rules for every
corner, so one SPEF serves SS, TT and FF.

The abstract obstructs M1 to M8 over the whole block. Signals use M2 to
M7, and M8 carries the block's own power straps, so the top can route
over the block only on M9, between the supply pins.

The sixteen ``fakeram_256x64`` macros have no layout in the kit. The GDS
holds them as empty cells of that name, and the top's GDS merge must allow
them as such, as it does its own macros.

The constraints are written for the top from the block's own SDC files by
``flow/handoff_sdc.tcl``, one file for each mode and corner. They read
without the sign-off installation. Every exception of the block is kept
with its reason as a comment: the time bus bound, the reset paths, the
scan lockup latches and the case analysis of each mode. The port budgets
are given as numbers against the clock ports. Each setup budget (``-max``)
is moved by the late insertion delay of the file's corner and each hold
budget (``-min``) by the early one, and the header states both.

The reset pins are bounded to one ``core_clk`` period without clock
latency, while the timing view checks each reset pin against its clock pin
and takes the registers' clock arrival off that check. Each SDC therefore
gives the bound for each reset pin on its own line, less what the view of
that pin reads late at its corner, and notes that amount above the line
(for example 188.49 ps for ``core_rst_n`` in ``shift`` at SS). The amount
is measured on the routed block with the block's own netlist.

Read-back
---------

``make check-handoff`` reads the views back as the top would. For each
mode and corner, a fresh timing session reads the abstract, the timing
view and the SDC of that mode and corner, without the netlist, and times
the block's ports. Two further sessions, one for each mode, read the
netlist and the SPEF, and check that every loaded driver has parasitics,
that the chain file names cells of the netlist, that every object of the
six SDC files is found, and that no port path passes an exception given
with ``-through`` or ``-to``, which the timing views leave out. KLayout
reads the GDS and the LEF. The check fails on a view or SDC that is
missing or does not read, a port without a pin, an exception of the
block's constraints that the hand-off SDC lost, or a budget that was moved
for another corner. It is shown to fail on an SDC without one exception,
on an abstract without one pin and on the SS SDC given as the FF one to
the flat timing below (``make check-handoff-bad``).

The timing read from the views is compared with the sign-off's figures
for every mode and corner, within 2 ps:

* Where the sign-off's worst path starts or ends at a port, the views'
  worst path of that port is compared with it.
* Where that path lies inside the block, the views cannot show it, and
  their worst slack must then be no lower than the sign-off's.
* The worst output path is compared with the sign-off's worst output
  path, for setup and for hold.

.. table:: Read-back from the views against the sign-off (run ``signoff-1.3``)

   =====  ======  =====  ======================  ==========  ==========  ==========
   Mode   Corner  Check  Worst path              Views (ps)  Sign-off    Difference
                                                             (ps)        (ps)
   =====  ======  =====  ======================  ==========  ==========  ==========
   func   SS      setup  from ``rec_ready``      +51.77      +51.29      +0.48
   func   SS      hold   inside the block        +38.51      +34.91      (+3.60)
   func   TT      setup  from ``rec_ready``      +154.66     +154.59     +0.07
   func   TT      hold   from ``tod_time_gray``  +21.66      +21.32      +0.34
   func   FF      setup  from ``rec_ready``      +207.54     +207.61     -0.07
   func   FF      hold   from ``pl_data[42]``    +9.46       +9.73       -0.27
   shift  SS      setup  from ``core_rst_n``     +222.30     +222.07     +0.23
   shift  SS      hold   inside the block        +38.51      +34.91      (+3.60)
   shift  TT      setup  from ``core_rst_n``     +394.21     +393.90     +0.31
   shift  TT      hold   from ``tod_time_gray``  +21.66      +21.32      +0.34
   shift  FF      setup  from ``core_rst_n``     +476.46     +476.04     +0.42
   shift  FF      hold   from ``pl_data[42]``    +9.46       +9.73       -0.27
   =====  ======  =====  ======================  ==========  ==========  ==========

Differences in parentheses set the views' worst port path against a
sign-off path inside the block, which the views cannot show; there the
views must read no worse than the sign-off. The worst output paths of the
views match the sign-off's within 0.81 ps for setup (``rec_msg[50]`` and
``rec_msg[9]`` in ``func``, ``scan_out[14]`` in ``shift``) and 0.48 ps for
hold (``rec_length[17]``) in every mode and corner.

Flat timing from the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each mode and corner, a further session times the block flat from
the hand-off netlist, the SPEF and the SDC of that mode and corner, with
the kit's libraries of that corner and the SRAM's Liberty. Time the block
flat at your top the same way. The SDC moves each reset pin's bound for
the timing view, so give each reset pin the bound named in the comment
above its line instead (833 ps from ``core_rst_n`` and from
``tod_rst_n``). The session reads the libraries as the sign-off does, with
the condition taken off the clock arc of the kit's clock gate, and times
on-chip variation with the derates of the SDC, propagated clocks, and the
recovery and clock gating checks.

Its setup and hold WNS must each lie within 2 ps of the sign-off's figure
for the same mode and corner. The check fails on a missing file, a missing
figure, an entry of the sign-off report that it cannot read, or a larger
difference.

.. table:: Flat read-back against the sign-off (run ``signoff-1.3``)

   =====  ======  =====  ============  ==============  ===============
   Mode   Corner  Check  Netlist (ps)  Sign-off (ps)   Difference (ps)
   =====  ======  =====  ============  ==============  ===============
   func   SS      setup  +51.85        +51.29          +0.56
   func   SS      hold   +34.91        +34.91          0.00
   func   TT      setup  +154.59       +154.59         0.00
   func   TT      hold   +21.36        +21.32          +0.04
   func   FF      setup  +207.49       +207.61         -0.13
   func   FF      hold   +9.58         +9.73           -0.15
   shift  SS      setup  +222.07       +222.07         0.00
   shift  SS      hold   +34.91        +34.91          0.00
   shift  TT      setup  +393.90       +393.90         0.00
   shift  TT      hold   +21.36        +21.32          +0.04
   shift  FF      setup  +476.04       +476.04         0.00
   shift  FF      hold   +9.58         +9.73           -0.15
   =====  ======  =====  ============  ==============  ===============

The small differences on port paths come from the port budgets. The
sign-off counts them from the register nearest the mean clock arrival,
and the hand-off SDC from the mean itself.

Placement and abutment
======================

.. table:: Outline

   ==============================  ==========================================
   Item                            Value
   ==============================  ==========================================
   Die                             431.082 by 99.09 um (42,715.9 um2)
   Core                            426.762 by 94.77 um, inset 2.16 um on
                                   every side
   Orientations                    R0 and MX only (``SYMMETRY X``)
   Pins                            west edge 368, east edge 680, none on the
                                   long edges
   Supply pins                     ``VDD`` and ``VSS`` on M9
   ==============================  ==========================================

R0 and MX keep the payload on the west edge and the record link on the
east edge, so you can place one instance as R0 and the other as MX, and
abut them along a long edge. Do not use MY or R180, which would swap the
edges.

No metal of the block comes within 1.9 um of a long edge, so the
neighbouring blocks need only their own spacing to the die edge. The table gives
the nearest approach on each layer, as ``make records`` reports it from
the final database (``flow/edge_metal.tcl``).

.. table:: Nearest metal to each die edge in um (run ``signoff-1.3``)

   =====  ======  =====  =====  =====  ======
   Layer  Kind    South  North  West   East
   =====  ======  =====  =====  =====  ======
   M1     power   2.151  2.151  2.160  2.160
   M2     power   2.151  2.151  2.160  2.160
   M2     signal  3.276  2.232  0.036  0.036
   M3     power   2.143  2.143  2.415  7.185
   M3     signal  2.115  2.301  0.036  0.036
   M4     signal  1.920  2.298  0      0
   M4     pin     3.168  3.162  0      0
   M5     power   2.137  2.137  2.400  7.170
   M5     signal  1.920  2.298  0.048  0.066
   M6     power   2.529  4.089  2.400  4.362
   M6     signal  1.984  2.418  0.044  0
   M6     pin     3.136  3.250  n/a    0
   M7     power   2.529  2.530  3.888  4.362
   M7     signal  3.712  3.442  2.432  0.074
   M8     power   5.360  2.530  3.888  4.362
   M9     power   2.151  2.151  5.360  10.522
   M9     pin     2.151  2.151  5.360  10.522
   =====  ======  =====  =====  =====  ======

Signal pins touch the short edges (gap 0). Signal wires reach within
100 nm of the short edges only where they leave the pins.

Ports
=====

The west edge holds, from north to south: ``tod_clk``, ``tod_rst_n``,
``tod_time_gray[63:0]``, ``core_clk``, ``core_rst_n``, ``pl_valid``,
``pl_sop``, ``pl_eop``, ``pl_cfg``, ``pl_bytes[5:0]``, ``pl_data[255:0]``,
``scan_en``, ``test_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]``, all
on M4 and spread evenly from 1 um inside the core's top edge to 1 um inside
its bottom edge. The east edge holds ``rec_valid``, ``rec_ready``,
``rec_lane_valid``, ``rec_kind``, ``rec_length``, ``rec_seq``,
``rec_time`` and ``rec_msg``, each bus from its top bit down, on M4 and M6
in turn from ``rec_valid`` on M4. The LEF gives every pin's shape.

The budgets are those of the block's own constraints. An input delay is
the time after the mean clock arrival at the block's registers at which
the input settles, and an output delay the time that the top needs after
the output leaves the block before that edge. The hand-off SDC turns each
into a delay from the clock port by the insertion delays below.

.. list-table:: Ports and budgets (input or output delay, max / min)
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Layer
     - Clock
     - ``func`` (ps)
     - ``shift`` (ps)
   * - ``core_clk``
     - 1
     - in
     - west
     - M4
     - clock
     - 833 period
     - 10,000 period
   * - ``tod_clk``
     - 1
     - in
     - west
     - M4
     - clock
     - 3,200 period
     - 10,000 period
   * - ``core_rst_n``
     - 1
     - in
     - west
     - M4
     - none
     - 833 max. delay
     - 833 max. delay
   * - ``tod_rst_n``
     - 1
     - in
     - west
     - M4
     - none
     - 833 max. delay
     - 833 max. delay
   * - ``pl_valid``, ``pl_sop``, ``pl_eop``, ``pl_cfg``
     - 1 each
     - in
     - west
     - M4
     - core_clk
     - 360 / 0
     - 3,000 / 0
   * - ``pl_bytes``
     - 6
     - in
     - west
     - M4
     - core_clk
     - 360 / 0
     - 3,000 / 0
   * - ``pl_data``
     - 256
     - in
     - west
     - M4
     - core_clk
     - 360 / 0
     - 3,000 / 0
   * - ``tod_time_gray``
     - 64
     - in
     - west
     - M4
     - tod_clk
     - 1,280 / 0
     - 3,000 / 0
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - west
     - M4
     - core_clk
     - 249.9 / 0, held at 0
     - 3,000 / 0, held at 1
   * - ``scan_in``
     - 16
     - in
     - west
     - M4
     - core_clk
     - 249.9 / 0
     - 3,000 / 0
   * - ``scan_out``
     - 16
     - out
     - west
     - M4
     - core_clk
     - 249.9 / 0
     - 3,000 / 0
   * - ``rec_valid``
     - 1
     - out
     - east
     - M4
     - core_clk
     - 410 / 0
     - 3,000 / 0
   * - ``rec_ready``
     - 1
     - in
     - east
     - M6
     - core_clk
     - 410 / 0
     - 3,000 / 0
   * - ``rec_lane_valid``
     - 2
     - out
     - east
     - M6, M4
     - core_clk
     - 410 / 0
     - 3,000 / 0
   * - ``rec_kind``
     - 4
     - out
     - east
     - M6, M4
     - core_clk
     - 410 / 0
     - 3,000 / 0
   * - ``rec_length``
     - 32
     - out
     - east
     - M6, M4
     - core_clk
     - 410 / 0
     - 3,000 / 0
   * - ``rec_seq``
     - 128
     - out
     - east
     - M6, M4
     - core_clk
     - 410 / 0
     - 3,000 / 0
   * - ``rec_time``
     - 128
     - out
     - east
     - M6, M4
     - core_clk
     - 410 / 0
     - 3,000 / 0
   * - ``rec_msg``
     - 384
     - out
     - east
     - M6, M4
     - core_clk
     - 410 / 0
     - 3,000 / 0

The reset pins have no clock. Each must reach its synchronizer within one
``core_clk`` period (833 ps, taken without clock latency), and their hold
checks are void. ``scan_en`` and ``test_mode`` are held by case analysis
in each mode and carry their budgets for the paths that it leaves. On the
east edge the even bits of each bus are on M6 and the odd bits on M4. Every input of the block meets a buffer or an
inverter first, and every output is driven by one.

Clocks
======

.. table:: Clocks

   ==================================  ====================  ====================
   Item                                ``core_clk``          ``tod_clk``
   ==================================  ====================  ====================
   Period in ``func``                  833 ps (1.2 GHz)      3,200 ps
   Period in ``shift``                 10 ns                 10 ns
   Mean insertion at SS / TT / FF      274.2 / 217.9 /       82.0 / 63.7 /
                                       188.0 ps              53.9 ps
   Early to late insertion at SS       253.6 to 294.8 ps     75.1 to 89.0 ps
   Early to late insertion at FF       174.8 to 201.2 ps     49.7 to 58.1 ps
   Skew on hold paths at SS / FF       94.7 / 65.4 ps        36.5 / 25.2 ps
   Port register window (limit)        41.65 ps              160 ps
   Port registers from the mean,       7.8 / 7.7 / 8.3 ps    1.6 / 1.1 / 0.8 ps
   SS / TT / FF
   Clock pin slew at TT (limit 60 ps)  38.3 ps               38.3 ps
   ==================================  ====================  ====================

The mean insertion is the sign-off's mean clock arrival at the registers,
the macros apart. The early and late figures are that mean with the
early and late derates, as the hand-off SDC header states them. The skew
is the largest difference in clock arrival between the launching and the
capturing register of a hold path (``report_clock_skew``, written by
``make records``). For ``core_clk`` at SS it lies between two registers of
the aligner's pack stage, and the sign-off finds no hold miss on those
paths. The clock pin slew is the worst over both clocks.

The two clocks are asynchronous to each other. The only crossings inside
the block are the Gray-coded time and its valid bit, which the time reset
clears. Each is bounded to one ``core_clk`` period from its ``tod_clk``
register to the first synchronizer stage.

The port budgets count from the mean clock arrival at the block's
registers, so balance your tree to the block's insertion delay: a
register of the top that talks to the block must be clocked at the same
time as the block's clock port plus the block's insertion delay. The
hand-off SDC and the timing views state the insertion delay of each
corner, and the port registers lie within the window given above around
that mean. The macros' clock pins are balanced with the bank registers
inside the block, so the top sees only the two clock ports.

Resets
======

.. table:: Resets

   ===========================  ================================  ================================
   Item                         ``core_rst_n``                    ``tod_rst_n``
   ===========================  ================================  ================================
   Minimum length               4 ``core_clk`` cycles, clock      4 ``tod_clk`` cycles, clock
                                running                           running
   Synchronized                 on ``core_clk``, in assertion     on ``tod_clk``, in assertion
                                and release                       and release
   Applied                      from the 3rd edge sampled low to  from the 3rd edge sampled low to
                                the 2nd edge sampled high         the 2nd edge sampled high
   Asserted alone               discards every record, word and   resets only the arrival time;
                                open packet, clears the counters  records keep flowing, with a
                                and the configuration             time of 0 while it is asserted
   First accepted beat          the beat at the 3rd ``core_clk``  not applicable
                                edge sampled high
   ===========================  ================================  ================================

Assert both resets together at power-up, and apply ``tod_rst_n`` before
relying on ``rec_time``: until then the arrival time holds no defined
value. In test mode both synchronizers are bypassed and the resets act
directly from their pins. The interface document gives the behaviour at
the record link during a reset.

Scan
====

Every flip-flop is on one of 16 chains from ``scan_in[i]`` to
``scan_out[i]``, stitched by placement and ordered again by clock leaf once
the clock tree is built. The scan flip-flops have only an
inverted output, so each chain inverts between flip-flops, and the chain
file gives the order. Shift with ``scan_en`` and ``test_mode`` at 1 and
both clocks at 10 ns (100 MHz). In functional mode both are 0. The
block's constraints time the ``func`` and ``shift`` modes only.

.. table:: Scan chains (run ``signoff-1.4``)

   =====  ==========  ==================================  =======================================
   Chain  Flip-flops  Clocks                              Lockup latches
   =====  ==========  ==================================  =======================================
   0      802         736 ``core_clk``, 66 ``tod_clk``    ``scan_lockup_0`` after flip-flop 1
                                                          (``core_clk``), ``scan_lockup_1`` after
                                                          flip-flop 67 (``tod_clk``)
   1-14   802 each    ``core_clk``                        none
   15     801         ``core_clk``                        none
   =====  ==========  ==================================  =======================================

Chain 0 holds every ``tod_clk`` flip-flop. A lockup latch stands at each
change of clock along it, clocked by the clock of the flip-flop before it,
so that the chain shifts correctly whatever the skew between the two
clocks. A load of the longest chain takes 802 cycles, 8.02 us at 100 MHz.

Power
=====

.. table:: Power (run ``signoff-1.3``)

   ==================================  ==========================================
   Item                                Value
   ==================================  ==========================================
   Block power at TT, bench workload   54.1 mW (``func``, ``core_clk`` 833 ps);
                                       51.5 mW in release 1.2 at 909 ps
   by group                            macros 26.1, sequential 14.9,
                                       combinational 7.4, clock 5.7 mW
   of which leakage                    2.1 mW
   Block power on ``test=stalls``      72.1 mW, with every bank's SRAMs
                                       clocked in part of the cycles
   Macro power in the drop analysis    1.5 mW for each of the 16 macros
   Static drop, VDD                    0.654% (4.57 mV), 22% of the 3% budget
   Static drop, VSS                    0.653% (4.57 mV), 22% of the 3% budget
   Supply pins                         20 ``VDD`` and 20 ``VSS`` straps on M9
   ==================================  ==========================================

Each bank's SRAMs are clocked only in the cycles in which the bank is read
or written, so the block's power now depends on the traffic: the bench
workload, which builds no backlog, never clocks them, and a stalled book
builder that fills the banks adds about 12.9 mW at 833 ps for each bank
whose four macros are clocked in every cycle (about 3.2 mW a macro, an
estimate from the SRAM's Liberty). A backlog held in every bank would
bring the block to about 106 mW. Plan the supply for that, not for the
workload figure alone.

The top's grid meets the block's M9 straps, which are its supply pins.
They run north to south, 1.6 um wide, from y = 2.151 to 96.939 um: ``VSS``
at x = 6.16 + 21.6 *k* um and ``VDD`` at x = 9.36 + 21.6 *k* um (centres,
*k* = 0 to 19). Put your M9 straps or bumps on the same 21.6 um pitch, or
join them from above along their length. The macros' power comes from the
SRAM's typical-only Liberty with the bench activity, and is an estimate. The drop above was computed with
the supplies ideal at every pin shape, so the top's own drop to those
straps adds to it within the chip's budget.

Spare cells and metal-only changes
==================================

The block holds 38 groups of spare cells over its standard-cell area, with
every point of the rows within 32 um of a group that holds every type
(30.3 um at worst), and every register where changes usually land (the
store's write registers, the aligner's output register, the configuration
unit and the resolver's last stage) within 18 um of one (17.8 um at
worst). Each group has 4 INVx1, an INVx2, 2 BUFx4, 3 NAND2x1, 2 NOR2x1,
3 AO21x1, 2 AO22x1, an AO211x2, an AO221x1, an AO222x2, 2 OA21x2, an
OA22x2, an XOR2x1, an XNOR2x1 and its own ties (3 TIELOx1 and a
TIEHIx1), all RVT. Every second group also holds 4 SDFHx1 scan
flip-flops, 76 in all, within 36 um of each of those registers. The
instances are named ``spare_gNN_TYPE_I``. Every spare input is tied low,
every output is open, and the flip-flops' clock pins are on ``core_clk``'s
tree. The spare flip-flops are the only scan flip-flops on no chain.

A logic change after the base layers are made goes through ``make
metal-eco``. To ask for one, give the block owner the change as patches to
the RTL, ``doc/interface.rst``, the model and the bench, with the record or
configuration behaviour that the top needs. The stage maps the change onto
free spares, puts new registers on the shortest chains, and changes only
metal and vias on M2 to M7, so the top keeps its base masks; it delivers a
new GDS, netlist, chain file, SPEF and spare list, with the abstract
unchanged. A change that needs more spares of a type (or of a stronger
drive of the same function) than lie within the stage's reach of its
logic (``METAL_ECO_REACH_UM``, 36 um from release 1.5) is refused, with the type, the
place and the distance to the nearest free spare named.

Withdrawn SRAM shape
====================

No view names the withdrawn ``fakeram_256x128`` shape. ``make
check-withdrawn`` searches the technology setup's macro list, the
synthesized, placed, final and hand-off netlists, the LEF, the twelve
timing views and the cell names of the final and hand-off GDS, and it
passed in ``signoff-1.3``.

Beat-to-record latency
======================

The interface specification allows at most 13 ``core_clk`` cycles from
the edge that takes a beat to the record of a message that met no backlog.
``make bench`` (``tb/run_bench.sh`` at 833 ps) on the RTL of release 1.9
(commit ``7119c59``) ran the twelve bench runs and measured every such
record against that edge.

.. table:: Beat-to-record latency without backlog (``make bench``, commit ``7119c59``)

   ==============================  ==============================================
   Item                            Value
   ==============================  ==============================================
   Worst latency                   13 cycles
   Records without backlog         48,728 over the twelve runs
   Runs that reach 13 cycles       ``trains``, ``random`` seed 3,
                                   ``config+boundary`` and ``errors+eos``
   Phases that reach 13 cycles     32: one-beat packets cut by the next
                                   ``pl_sop``, cuts by ``pl_sop`` at every offset
                                   (26 boundary phases), a configuration packet
                                   during traffic, a cut by a configuration
                                   packet with an error in the new first beat,
                                   an end-of-session packet cutting an open
                                   packet, and end-of-session packets with
                                   ``record_enable`` at 0
   Workload run                    12 cycles
   ==============================  ==============================================

The workload run, which the sign-off command measures, reaches 12 cycles.
