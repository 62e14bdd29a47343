=================
Integration notes
=================

``mdp_parser`` is handed to chip integration as a hard block, and the chip
carries two instances of it, one for each feed port. Both long edges of
each instance abut other blocks, so every signal pin is on a short edge.
These notes tell you how to place, connect, clock, reset, test and power
the block, and which views to use. Ports and their behaviour are defined
in ``mdp_parser ports, formats and records``. The figures below come from
the sign-off run ``signoff-release`` and the hand-off built on it, unless a row
says otherwise.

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

Note that the views give ``rec_lane_valid[0]`` a late clock-to-output
that is far too long, because its output buffer is fed from the net of the
``rec_valid`` port and the view writer counts the clock insertion a second
time on that path. Setup to that pin reads 258.8 ps (SS), 150.6 ps (TT)
and 94.2 ps (FF) below the sign-off's 158.9, 270.7 and 334.8 ps. The read-back
fails on it, and it stays so until the flow gives the buffer a net of its
own. Until then, take the sign-off's figures for that pin. Its hold arcs
read 13.9 to 26.9 ps low, which errs on the safe side.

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
(for example 242.09 ps for ``core_rst_n`` in ``shift`` at SS). The amount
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

.. table:: Read-back from the views against the sign-off (run ``signoff-release``)

   =====  ======  =====  ====================  ==========  ==========  ==========
   Mode   Corner  Check  Worst path            Views (ps)  Sign-off    Difference
                                                           (ps)        (ps)
   =====  ======  =====  ====================  ==========  ==========  ==========
   func   SS      setup  inside the block      -99.90      +82.01      (-181.91)
   func   SS      hold   inside the block      +39.69      +29.29      (+10.40)
   func   TT      setup  from ``rec_ready``    +207.80     +208.16     -0.36
   func   TT      hold   inside the block      +21.02      +18.86      (+2.16)
   func   FF      setup  from ``rec_ready``    +264.63     +264.20     +0.44
   func   FF      hold   inside the block      +13.73      +10.78      (+2.95)
   shift  SS      setup  from ``core_rst_n``   +146.07     +144.83     +1.24
   shift  SS      hold   inside the block      +39.69      +29.29      (+10.40)
   shift  TT      setup  from ``core_rst_n``   +370.22     +369.84     +0.38
   shift  TT      hold   inside the block      +21.02      +18.86      (+2.16)
   shift  FF      setup  from ``core_rst_n``   +495.23     +494.89     +0.34
   shift  FF      hold   inside the block      +13.73      +10.78      (+2.95)
   =====  ======  =====  ====================  ==========  ==========  ==========

Differences in parentheses set the views' worst port path against a
sign-off path inside the block. The worst hold paths of the sign-off lie
inside the block at every corner, between store registers, so the hold
rows measure no error of the views. In ``func`` at SS the views' worst
setup path ends at ``rec_lane_valid[0]`` (see above). Without that pin,
their worst setup path there starts at ``rec_ready`` with +98.44 ps, and
the sign-off's worst path from that port has +99.38 ps.

The worst output hold paths of the views match the sign-off within 0.8 ps
in every mode and corner. The worst output setup paths do not, because of
``rec_lane_valid[0]``, so the read-back fails in every mode and corner
until that pin is mended.

Flat timing from the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each mode and corner, a further session times the block flat from
the hand-off netlist, the SPEF and the SDC of that mode and corner, with
the kit's libraries of that corner and the SRAM's Liberty. Time the block
flat at your top the same way. The SDC moves each reset pin's bound for
the timing view, so give each reset pin the bound named in the comment
above its line instead (909 ps from ``core_rst_n`` and from
``tod_rst_n``). The session reads the libraries as the sign-off does, with
the condition taken off the clock arc of the kit's clock gate, and times
on-chip variation with the derates of the SDC, propagated clocks, and the
recovery and clock gating checks.

Its setup and hold WNS must each lie within 2 ps of the sign-off's figure
for the same mode and corner. The check fails on a missing file, a missing
figure, an entry of the sign-off report that it cannot read, or a larger
difference.

.. table:: Flat read-back of the current layout against its sign-off

   =====  ======  =====  ============  ==============  ===============
   Mode   Corner  Check  Netlist (ps)  Sign-off (ps)   Difference (ps)
   =====  ======  =====  ============  ==============  ===============
   func   SS      setup  +43.30        +43.30          0.00
   func   SS      hold   +36.36        +36.36          0.00
   func   TT      setup  +187.63       +187.62         +0.01
   func   TT      hold   +21.47        +21.56          -0.09
   func   FF      setup  +249.24       +248.89         +0.36
   func   FF      hold   +10.04        +9.62           +0.43
   shift  SS      setup  +114.38       +114.38         0.00
   shift  SS      hold   +36.36        +36.36          0.00
   shift  TT      setup  +335.54       +335.54         0.00
   shift  TT      hold   +21.47        +21.56          -0.09
   shift  FF      setup  +463.71       +463.71         0.00
   shift  FF      hold   +10.04        +9.62           +0.43
   =====  ======  =====  ============  ==============  ===============

The small differences at TT and FF come from the port budgets. The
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

No metal of the block comes within 1.5 um of a long edge, so the
neighbouring blocks need only their own spacing to the die edge. The table gives
the nearest approach on each layer, as ``make records`` reports it from
the final database (``flow/edge_metal.tcl``).

.. table:: Nearest metal to each die edge in um (run ``signoff-release``)

   =====  ======  =====  =====  =====  =====
   Layer  Kind    South  North  West   East
   =====  ======  =====  =====  =====  =====
   M1     power   2.151  2.151  2.160  2.160
   M2     power   2.151  2.151  2.160  2.160
   M2     signal  3.078  2.340  0.036  0.036
   M3     power   2.143  2.143  2.415  7.185
   M3     signal  3.075  2.340  0.036  0.036
   M4     signal  1.968  2.538  0      0
   M4     pin     3.168  3.162  0      0
   M5     power   2.137  2.137  2.400  7.170
   M5     signal  1.588  2.538  0.048  0.066
   M6     power   2.529  4.089  2.400  4.362
   M6     signal  1.600  3.250  0.044  0
   M6     pin     3.136  3.250  n/a    0
   M7     power   2.529  2.530  3.888  4.362
   M7     signal  3.456  3.250  2.432  0.074
   M8     power   5.360  2.530  3.888  4.362
   M9     power   2.151  2.151  5.360  10.522
   =====  ======  =====  =====  =====  =====

Signal pins touch the short edges (gap 0). Signal wires reach within a
few tens of nanometres of the short edges only where they leave the pins.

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
     - 909 period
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
     - 909 max. delay
     - 909 max. delay
   * - ``tod_rst_n``
     - 1
     - in
     - west
     - M4
     - none
     - 909 max. delay
     - 909 max. delay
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
     - 272.7 / 0, held at 0
     - 3,000 / 0, held at 1
   * - ``scan_in``
     - 16
     - in
     - west
     - M4
     - core_clk
     - 272.7 / 0
     - 3,000 / 0
   * - ``scan_out``
     - 16
     - out
     - west
     - M4
     - core_clk
     - 272.7 / 0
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
``core_clk`` period (909 ps, taken without clock latency), and their hold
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
   Period in ``func``                  909 ps (1.1 GHz)      3,200 ps
   Period in ``shift``                 10 ns                 10 ns
   Mean insertion at SS / TT / FF      266.2 / 211.8 /       82.6 / 63.8 /
                                       182.9 ps              53.8 ps
   Early to late insertion at SS       245.9 to 286.5 ps     75.6 to 89.5 ps
   Early to late insertion at FF       170.0 to 195.9 ps     49.7 to 57.9 ps
   Skew on hold paths at SS / FF       45.0 / 31.9 ps        14.3 / 8.4 ps
   Port register window (limit)        45.5 ps               160 ps
   Port registers from the mean,       10.6 / 7.8 / 6.9 ps   0.5 / 0.6 / 0.9 ps
   SS / TT / FF
   Clock pin slew at TT (limit 60 ps)  46.5 ps               46.5 ps
   ==================================  ====================  ====================

The mean insertion is the sign-off's mean clock arrival at the registers,
the macros apart. The early and late figures are that mean with the
early and late derates, as the hand-off SDC header states them. The skew
is the largest difference in clock arrival between the launching and the
capturing register of a hold path (``report_clock_skew``, written by
``make records``). The clock pin slew is the worst over both clocks.

The two clocks are asynchronous to each other. The only crossing inside
the block is the Gray-coded time, which is bounded to one ``core_clk``
period from the ``tod_clk`` capture register to the first synchronizer
stage.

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
   Asserted alone               discards every record, word and   resets only the time capture;
                                open packet, clears the counters  records keep flowing, with a
                                and the configuration             time of 0 while it is asserted
   First accepted beat          the beat at the 3rd ``core_clk``  not applicable
                                edge sampled high
   ===========================  ================================  ================================

Assert both resets together at power-up, and apply ``tod_rst_n`` before
relying on ``rec_time``: until then the time capture holds no defined
value. In test mode both synchronizers are bypassed and the resets act
directly from their pins. The interface document gives the behaviour at
the record link during a reset.

Scan
====

Every flip-flop is on one of 16 chains from ``scan_in[i]`` to
``scan_out[i]``, stitched by placement. The scan flip-flops have only an
inverted output, so each chain inverts between flip-flops, and the chain
file gives the order. Shift with ``scan_en`` and ``test_mode`` at 1 and
both clocks at 10 ns (100 MHz). In functional mode both are 0. The
block's constraints time the ``func`` and ``shift`` modes only.

.. table:: Scan chains (run ``signoff-release``)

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

.. table:: Power (run ``signoff-release``)

   ==================================  ==========================================
   Item                                Value
   ==================================  ==========================================
   Block power at TT, bench workload   104.6 mW (``func``, ``core_clk`` 909 ps)
   by group                            macros 73.4, sequential 17.7,
                                       combinational 7.4, clock 6.1 mW
   of which leakage                    2.1 mW
   Macro power in the drop analysis    1.5 mW for each of the 16 macros
   Static drop, VDD                    0.716% (5.01 mV), 24% of the 3% budget
   Static drop, VSS                    0.710% (4.97 mV), 24% of the 3% budget
   Supply pins                         20 ``VDD`` and 20 ``VSS`` straps on M9
   ==================================  ==========================================

The top's grid meets the block's M9 straps, which are its supply pins.
They run north to south, 1.6 um wide, from y = 2.151 to 96.939 um: ``VSS``
at x = 6.16 + 21.6 *k* um and ``VDD`` at x = 9.36 + 21.6 *k* um (centres,
*k* = 0 to 19). Put your M9 straps or bumps on the same 21.6 um pitch, or
join them from above along their length. The macros' power comes from the
SRAM's typical-only Liberty with the bench activity, and is an estimate. The drop above was computed with
the supplies ideal at every pin shape, so the top's own drop to those
straps adds to it within the chip's budget.

Withdrawn SRAM shape
====================

No view names the withdrawn ``fakeram_256x128`` shape. ``make
check-withdrawn`` searches the technology setup's macro list, the
synthesized, placed, final and hand-off netlists, the LEF, the twelve
timing views and the cell names of the final and hand-off GDS, and it
passed in ``signoff-release``.

Beat-to-record latency
======================

The interface specification allows at most 13 ``core_clk`` cycles from
the edge that takes a beat to the record of a message that met no backlog.
``tb/run_bench.sh`` on commit ``fba8c43`` ran the twelve bench runs and
measured every such record against that edge.

.. table:: Beat-to-record latency without backlog (``tb/run_bench.sh``, commit ``fba8c43``)

   ==============================  ==============================================
   Item                            Value
   ==============================  ==============================================
   Worst latency                   13 cycles
   Records without backlog         48,346 over the twelve runs
   Runs that reach 13 cycles       ``trains``, ``random`` seed 3,
                                   ``config+boundary`` and ``errors``
   Phases that reach 13 cycles     30: one-beat packets cut by the next
                                   ``pl_sop``, cuts by ``pl_sop`` at every offset
                                   (26 boundary phases), a configuration packet
                                   during traffic, and a cut by a configuration
                                   packet with an error in the new first beat
   Workload run                    12 cycles
   ==============================  ==============================================

The workload run, which the sign-off command measures, reaches 12 cycles.
