========
Releases
========

Release 1.10
============

Release 1.10 lays out the 2:1 and smaller outlines again, each signed off
under its own configuration (run ``signoff-1.10``). RTL, constraints,
dies, pins, pin order, macros, clocks, port budgets and targets are
unchanged, and the main outline stays release 1.9's: its layout built
with release 1.10's flow scripts equals release 1.9's.

What changed
------------

* Flow: an input whose buffers lie farther from its pin than
  ``FLOW_PORT_BUFFER_REACH`` gets a port buffer at the pin in the clock
  tree stage. The 2:1 outline sets 10 um, which buffered ``core_rst_n``,
  ``pl_data[9]``, ``pl_data[10]``, ``pl_data[15]`` and ``test_mode``; its
  hand-off read-back now passes in every mode and corner.
* Flow: the routed stage can give setup slack above a margin back to
  power after hold (``FLOW_ECO_POWER_RECOVER``, ``FLOW_ECO_POWER_MARGIN``),
  with the cells of the reset, scan enable and test mode cones and the
  spares held. The smaller outline sets 100% and 68 ps.
* The smaller outline's power bounds are release 1.5's again: 53.342 mW
  on the workload (a goal of its sign-off run) and 71.254 mW on
  ``test=stalls``, which ``make check-stalls-power-compact`` judges.
  ``make signoff-compact`` runs that check after its sign-off run, on the
  same build.

Runs of release 1.10
--------------------

The runs are in run ``signoff-1.10``. Release 1.9's 2:1 views read the
reset bound off because ``core_rst_n`` ran 68 um to its first buffer,
which the views give as one lumped pin capacitance; with a buffer at the
pin they read it within 0.3 ps. On the smaller outline, release 1.8's
build made again showed where the repaired RTL's power went: its added
logic and the repair buffers around it about 0.2 mW on ``test=stalls``,
the tree 0.06 mW. The routed stage's power recovery gives back 0.134 mW
on the workload and 0.157 mW on ``test=stalls``; its first sign-off
failed ``electrical`` on the scan enable and test mode trees, which the
recovery had weakened, and the recovery now holds those cones.

.. table:: Release 1.10's sign-off figures

   =====================================  ==================  ==================
   Figure                                 2:1                 Smaller
   =====================================  ==================  ==================
   Base commit                            ``71dd242``         ``1e8cc19``
   Setup ``func`` SS / ``shift`` SS       +80.7 / +261.4 ps   +79.8 / +241.7 ps
   Hold FF / SS                           +11.9 / +37.3 ps    +8.5 / +34.0 ps
   Port skew, insertion delay (SS)        7.5 / 227.0 ps      9.8 (FF) / 248.0 ps
   Power, workload / ``test=stalls``      52.054 / 69.720 mW  53.297 / 71.352 mW
   Static drop, VDD / VSS                 0.592 / 0.612%      0.678 / 0.727%
   Placed cells, SLVT share               50,367, 3.2%        51,643, 4.2%
   Clock tree and hold buffers            497 and 2,108       474 and 1,510
   =====================================  ==================  ==================

Each outline passed its ``make signoff`` target with ``--record`` from an
empty flow root (SIGNOFF PASS, 28 checks) with every project check and
the hand-off read back in all twelve modes and corners, and, with the
rows committed, ``signoff run ... --release`` on its build (SIGNOFF PASS,
29 checks each). The main outline's flow root run again with release
1.10's scripts gives the same DEFs at every stage. With the stalls check
added, ``make signoff-compact`` at ``e81fb1a`` rebuilt the same DEF and
failed that check alone (run ``stalls-check-compact``).

What stays open
---------------

* The smaller outline misses release 1.5's ``test=stalls`` bound by
  0.098 mW (71.352 against 71.254 mW), so ``make
  check-stalls-power-compact`` fails (row ``check-stalls-power-compact``
  of ``signoff/pending``).
* On the main and smaller outlines 62 and 40 inputs meet their first
  buffer more than 10 um from the pin. Their timing views give that wire
  as one pin capacitance and read hold up to 3.04 and 3.82 ps optimistic
  at FF (``make report-port-views``); the read-back, which compares each
  mode and corner's worst path only, passes over them.
* The smaller outline's hold at FF is +8.5 ps, 0.8 ps over the bound that
  the rehearsed metal-only changes must keep, and the rehearsals were not
  run on release 1.10's bases. Their patches apply at ``ada24f5``.
* Release 1.9's other open items stand: the main outline's clock tree,
  and the configuration packet's last beat on the edge at which a waiting
  ``DROPPED`` report takes the free word.

Release 1.9
===========

Release 1.9 repairs four defects at the ports and builds the main, 2:1
and smaller outlines again from the repaired RTL, each under its own
configuration (run ``signoff-1.9``). Dies, pins, pin order, macros,
clocks, port budgets and targets are unchanged. The main outline is
signed off. The 2:1 outline's hand-off read-back failed, and the smaller
outline passed only against power bounds that release 1.9 had moved;
release 1.10 lays out both again.

What changed
------------

* RTL (``rtl/mdp_chain_resolver.sv``, ``rtl/mdp_candidate_store.sv``,
  ``rtl/mdp_ingress.sv``, ``rtl/mdp_time_sync.sv``): the records of an
  end-of-session packet's first beat are not registered; a waiting
  ``DROPPED`` report is written at the first free word, ahead of a status
  record in the same beat, and a packet needs only its room to be
  admitted; a one-beat configuration packet writes no field cut at
  ``pl_bytes``; the time capture register follows the bus through a time
  reset, and a valid bit of its own, cleared by the reset and synchronized
  apart, forces the core-side time to 0. The synthesized netlist has
  41,670 cells (release 1.8: 41,386).
* Testbench and reference model: the model follows the new rules, and
  four tests fail on the RTL before the repairs and pass after it
  (``test=config+boundary``, ``test=loss``, ``tb/run_bench.sh k3`` and
  ``tb/run_bench.sh crossing``, the last two in ``make bench-own``). The
  time reset job of the bench now applies the delays, offsets and lengths
  that its callers ask for; before, every pulse was four periods at
  offset 0.
* Constraints and sign-off: the time-valid bit is bounded like the Gray
  bits and has a crossing entry of its own.
* Flow: a product can bound the span of the clock tree's leaf clusters
  (``FLOW_CLOCK_CLUSTER_SPAN``); the smaller outline bounds it at 50 um,
  and the other outlines leave it to the tree builder.
* The smaller outline's power goals were set to the main outline's
  release 1.9 figures (53.827 and 71.896 mW) instead of release 1.5's;
  release 1.10 restores release 1.5's.
* Interface text: the repaired behaviours, and seven places where the text
  was unclear or false (``min_length``'s reset at *K* = 3, what ``lost``
  counts, no clear without a status record, the latency definition, the
  general rule of reset edges, ``LENGTH`` ahead of ``TRUNCATED`` at a
  packet's end, and the ignored bits of ``write_mask`` and ``enables``).

Runs of release 1.9
-------------------

The runs are in run ``signoff-1.9``. Each outline was built from an
empty flow root and passed its ``make signoff`` target with ``--record``
(28 checks): the main and 2:1 outlines at ``24e54c0``, the smaller one at
``38f58a0``. The first flows of the repaired RTL stopped in the routed
stage on the time-valid bit's crossing, which had no bound yet. All three
outlines then drew more power than before. The cause is the clock tree:
release 1.8's RTL built again gave release 1.5's 53.342 mW and 385 tree
buffers, and every variant of the repaired RTL got 497 to 812. The
smaller outline bounds its leaf clusters at 50 um, which gave it 464
buffers and 53.431 mW; the same bound gave the main outline 763, so it
and the 2:1 outline keep the builder's choice.

.. table:: Release 1.9's sign-off figures

   =====================================  ==================  ==================  ==================
   Figure                                 Main                2:1                 Smaller
   =====================================  ==================  ==================  ==================
   Setup ``func`` SS / ``shift`` SS       +78.5 / +233.9 ps   +77.8 / +298.7 ps   +85.2 / +244.1 ps
   Hold FF / SS                           +10.4 / +37.1 ps    +11.9 / +35.6 ps    +9.3 / +31.7 ps
   Port skew, insertion delay (SS)        11.3 / 298.7 ps     8.2 / 227.2 ps      9.3 / 247.7 ps
   Power, workload / ``test=stalls``      53.827 / 71.896 mW  51.993 / 69.621 mW  53.431 / 71.509 mW
   Static drop, VDD / VSS                 0.643 / 0.691%      0.590 / 0.610%      0.677 / 0.729%
   Placed cells, SLVT share               51,667, 4.0%        50,381, 5.1%        51,641, 5.3%
   Clock tree and hold buffers            712 and 2,114       497 and 2,103       474 and 1,508
   =====================================  ==================  ==================  ==================

With the rows committed, each base was run once more without
``--record``: the main and smaller outlines with ``signoff run ...
--release`` on their builds (SIGNOFF PASS, 29 checks each), and the 2:1
outline with ``make signoff-2x1`` from an empty flow root (SIGNOFF PASS,
29 checks, its layout equal to the recorded build's). The main outline
built again at the final flow settings equals its recorded build. The
2:1 outline's read-back of the ``shift`` views at TT and FF fails by
0.05 and 0.09 ps over its 2.0 ps tolerance, in both of its builds.

What stays open
---------------

* The rehearsed metal-only changes were not run on release 1.9's bases.
  Their patches apply at ``ada24f5``, where they run.
* The main outline's tree draws 0.565 mW more clock power than release
  1.5's, and its workload power is 0.485 mW over release 1.5's. A bound on
  the leaf clusters did not help it.
* The smaller outline is 0.089 mW (workload) and 0.255 mW (``test=stalls``)
  over release 1.5's figures, which bound it; release 1.9 moved its
  bounds to the main outline's figures instead (see release 1.10).
* The 2:1 outline's ``shift`` timing views at TT and FF read the setup
  from ``core_rst_n`` 2.05 and 2.09 ps under the sign-off, over the
  read-back's 2.0 ps, so the 2:1 outline of release 1.9 is not signed
  off (mended in release 1.10).
* No run places a configuration packet's last beat on the edge at which a
  waiting ``DROPPED`` report takes the free word.

Release 1.8
===========

Release 1.8 is the smaller outline's next release. Its die, RTL, netlist
(41,386 cells), clocks, port budgets, pins, targets and limits are
release 1.7's, and releases 1.5 and 1.6 are built as before. What changes
is where the smaller outline repairs hold. A classification of every hold
buffer by the register that it protects (runs ``hold-compact`` and
``hold-compact-tables``) showed that release 1.7's 978 extra hold buffers
were not those of a denser placement. They were put in at global route,
whose timing reads the clock 20 to 30 ps later than extraction, and about
1,000 of them protected endpoints that kept the hold bound at sign-off
without them. Release 1.8's base is the commit that records its sign-off
(run ``signoff-1.8``).

What changed
------------

* The routed design's stage judges hold on extracted wires. It first takes
  out every hold buffer whose endpoints all keep a floor plus a guard
  without it, in both modes at both corners, and then repairs hold
  wherever an endpoint is under the floor, not only where one is
  negative. Only the smaller outline sets it
  (``FLOW_ECO_HOLD_RECOVER``, ``FLOW_ECO_HOLD_FLOOR`` and
  ``FLOW_ECO_HOLD_RECOVER_GUARD`` in ``flow/outline_compact.mk``): a
  floor of 8.0 ps (the bound and the rehearsals' room) and a guard of
  6.5 ps (the largest measured loss from the stage's timing to sign-off).
* ``make hold-classes`` classifies a build's hold buffers.
* The smaller outline's hold margins at the tree stage and at global
  route and its skew aim are settings of their own, still release 1.5's
  15 ps and 25 ps.

Runs of release 1.8
-------------------

The classification and the attempts are run ``hold-compact``. The fix
was chosen among routed attempts that each kept every margin and whose
base let both rehearsed changes pass their estimates. ``make
signoff-compact`` with ``--record`` passed with 28 checks (run
``signoff-1.8``): setup +85.3 ps at ``func`` SS, hold +9.4 ps at FF, the
reset bound +256.0 ps, 53.222 mW on the workload and 1,593 hold buffers,
on a layout equal to the chosen attempt's. Both rehearsed metal-only
changes passed on it with ``--record`` (stall flag +33.8 ps and +8.47 ps,
full beat +85.3 ps and +9.92 ps). Releases 1.5 and 1.6, whose routed
stage's script changed with their defaults unchanged, passed ``make
signoff`` and ``make signoff-2x1`` again against their rows, and their
layouts equal the builds that wrote them.

What stays open
---------------

* The ``test=stalls`` power, 71.274 mW against release 1.5's 71.254 mW
  (``signoff/pending``). The remaining hold buffers draw 0.220 mW against
  release 1.5's 0.200 mW, and the macros and registers 0.041 mW more.
* The stall flag rehearsal keeps 0.03 ps over its hold goal.
* The full-beat rehearsal was not run again without ``--record``.
* The routed stage's floor acts in its own timing, which reads up to
  6.5 ps more hold than sign-off, so the sign-off's goal stays the check
  of the +7.7 ps bound.

To rebuild release 1.7, check out its base ``5322ea9`` and run ``make
signoff-compact`` in an empty flow root. Its settings and the routed
stage's script are those of that commit.

Release 1.7
===========

Release 1.7 adds a third product beside releases 1.5 and 1.6: the 1.2 GHz
grade at release 1.5's 4.35:1 shape on a smaller die, 385.236 by 88.56 um
(34,116.5 um2, 79.9% of release 1.5's), which gives area back on a chip
that carries two parsers. The RTL, netlist, function, clocks, port budgets
and targets are release 1.5's, and so are the pin names, edges and order.
The smaller outline has its own configuration
(``signoff/mdp_parser_1200_compact.toml``, on the locked limits
``signoff/mdp_parser_1200_compact.limits.toml``, which cap the die area at
36,300 um2), flow settings (``flow/outline_compact.mk``), make targets
(``TARGET-compact``) and folders (``build/flow_compact`` and
``build/handoff_compact``). Releases 1.5 and 1.6 are built as before by
``make signoff`` and ``make signoff-2x1``. Release 1.7's base is commit
``5322ea9``.

What changed
------------

* The core is 312 rows by 7,054 sites inside release 1.5's 2.16 um
  margin, and release 1.5's row of eight mirrored macro pairs stands on
  its south core edge as before (the design specification's ``Floorplan
  of the smaller outline``). The ingress stage's port registers stand in
  the west end, the decoders, the pointer jump and the resolver in the
  strip above banks 0 and 1, and the aligner in the strip above banks 2
  and 3, with the skid buffer and the output registers in its east part.
  The east end beside the macros is too narrow for rows and carries only
  the east pins' escape.
* ``OUTLINE_COMPACT_SIZE`` builds any of the four planned sizes (85%,
  80%, 75% and 70% of release 1.5's die) in a flow root of its own, and
  80% is the default.
* The configuration holds release 1.5's margins as goals: setup at
  ``func`` SS at least +72.0 ps, hold at FF at least +7.7 ps, the
  shift-mode reset bound at least +225.0 ps, port skew within 41.65 ps and
  the workload power at most release 1.5's 53.342 mW. The die's width,
  height and ratio are goals too.
* The spare reaches keep release 1.5's bounds of 32, 18 and 36 um and its
  mix, but are measured in x plus y, as a joining gate's wire runs
  (``SPARE_METRIC=manhattan``). That takes 65 groups and 1,969 cells, 21
  groups with four flip-flops each, picked one at a time to cover every
  point of the rows within 34 um. No group is placed in an end without
  rows. Releases 1.5 and 1.6 still measure in a straight line, and ``make
  report-spare-reaches`` reports their reaches in both metrics.
* M1 to M7 are blocked over the outer 1.9 um of both long edges, so no
  signal wire can enter the keep-out of the integration notes.
* The setup repair after the tree and at global route aims at 57 ps, as
  release 1.6's does.
* The routed design's stage moves a hold buffer whose pin is over its
  slew limit to the row nearest its loads, where an outline sets
  ``FLOW_ECO_HOLD_BUFFER_MOVE`` (the smaller outline does), and fails if
  the pin is still over its limit.
* An SRAM clock gate that the move up the tree left leading by more than
  the offset is tried on each leaf below its new parent, and the leaf that
  puts all four macros inside both limits is kept. A gate that lands
  within the limits, as in releases 1.5 and 1.6, is not touched.
* The congestion counts leave out the gcells at a routing keep-out, or
  next to one, that read full on a layer, as they leave out the layers
  that a macro blocks.

Runs of release 1.7
-------------------

The sizes were judged at global route only on what that stage measures
(run ``place-compact``). Every size but 70% passed there. At 70% no rows
fit beside the macros, and the strip above bank 3 read 69.8% against the
65% that no region may pass. 75% and 70% were then routed and timed with
the sign-off command's slack, clocks, electrical, power and IR groups (run
``route-compact``). 70% missed hold at FF by 1.3 ps on a payload port
register and missed the local density. 75% met every margin but the
workload power, 53.926 mW against release 1.5's 53.342 mW, because its
3,634 hold buffers (release 1.5: 1,738) stood in front of gated clock
branches that the tree had left late by up to 18.5 ps. Three attempts at
75% did not bring it under the bound. 80% was then routed and timed the
same way and met every margin but the ``test=stalls`` power (71.384 mW
against release 1.5's 71.254 mW), and 85% missed setup, the reset bound
and the workload power, so 80% is the product with that miss pending.

The chosen size was signed off with ``make signoff-compact`` (run
``signoff-1.7``): SIGNOFF PASS with 28 checks and every project check,
its rows recorded, and both rehearsed metal-only changes signed off on
its base (stall flag +47.9 ps, 52 spares; full beat +87.3 ps, 16 spares).
With the rows committed, the base passed again without ``--record`` and
with the release bars (29 checks), and so did both rehearsals. Releases
1.5 and 1.6 were run again in the same checkout, each configuration once
without ``--record``: ``make signoff``, ``make signoff-2x1`` and all four
rehearsals passed against their committed rows, and both bases and all
four rehearsals' layouts equal those of the builds that wrote their rows
(``make check-layout-same`` and ``make check-metal-eco-same``).

.. table:: Release 1.5 against the smaller outline (sign-off figures)

   =====================================  ==================  ==================
   Figure                                 Release 1.5         Release 1.7
   =====================================  ==================  ==================
   Die                                    431.08 by 99.09 um  385.236 by 88.56 um
   Die area                               42,715.9 um2        34,116.5 um2
   Setup ``func`` SS / TT / FF            +81.9 / +170.1 /    +87.3 / +178.8 /
                                          +216.0 ps           +224.7 ps
   Setup ``shift`` SS                     +245.3 ps           +256.0 ps
   Hold SS / TT / FF                      +33.8 / +21.8 /     +29.9 / +22.0 /
                                          +10.2 ps            +13.0 ps
   Cells at synthesis / placed            41,386 / 50,586     41,386 / 52,737
   Spare cells, groups                    1,178, 38           1,969, 65
   Spare groups with flip-flops           19                  21
   Power, workload / ``test=stalls``      53.3 / 71.3 mW      53.3 / 71.4 mW
   Static drop, VDD / VSS                 0.652% / 0.637%     0.777% / 0.753%
   Port skew, insertion delay (SS)        11.3 / 263.7 ps     8.9 / 252.5 ps
   SLVT share                             5.6%                5.1%
   =====================================  ==================  ==================

What stays open
---------------

* The ``test=stalls`` power, 71.384 mW against release 1.5's 71.254 mW,
  listed in ``signoff/pending``: the smaller outline's 2,716 hold buffers
  draw 0.136 mW more than release 1.5's 1,738 (run ``route-compact``).
* The floor is set by 75% missing the workload power bound (53.926 mW
  against release 1.5's 53.342 mW), because of hold buffers in front of
  late gated clock branches, and by 85% missing setup, the reset bound
  and the workload power (run ``route-compact``).
* The 80% size's workload power margin is 0.018 mW.
* Measured in x plus y, the spare reaches need 65 groups instead of
  release 1.5's 38.
* Release 1.5's open items below stand for all three products, but for
  the straight-line spare reaches, which the smaller outline does not use.

Release 1.6
===========

Release 1.6 adds a second product beside release 1.5: the 1.2 GHz grade
in an outline of about 2:1 (die 292.41 by 146.07 um, the same area), for
a slot between the PCS and the book builder where the two parsers stand
in a column. The RTL, netlist, function, clocks, port budgets and
targets are release 1.5's, and so are the pin names, edges and order. The
derivative has its own configuration (``signoff/mdp_parser_1200_2x1.toml``),
flow settings (``flow/outline_2x1.mk``), make targets (``TARGET-2x1``) and
folders, so neither product's targets delete or overwrite the other's.
Release 1.5 stays the main configuration, built as before by ``make
signoff``.

What changed
------------

* The sixteen macros stand in two rows of four mirrored pairs, banks 0
  and 1 on the south core edge and banks 2 and 3 on the north one, with
  the logic in a band between them and in both full-height ends (the
  design specification's ``Floorplan of the 2:1 outline``). Three
  arrangements were laid out to global route and compared (run
  ``place-2x1``).
* The macro arrangement and the spare places are files of each outline
  (``flow/macro_row.tcl`` and ``flow/spare_places_row.tcl`` hold release
  1.5's, moved unchanged, and ``flow/macro_2x1.tcl`` and
  ``flow/spare_places_2x1.tcl`` the derivative's). The floorplan check
  has the derivative's rows and regions.
* The derivative's spares keep release 1.5's mix and reaches: 46 groups,
  1,410 cells, with 76 spare flip-flops in 19 of them.
* Release 1.5's die width and height goals moved from the shared
  configuration part into each 1.5 configuration, unchanged.
* Release 1.5's pin names, edges and order are committed as a generated
  list, and ``make check-pin-order`` compares a placed DEF with it (in CI
  for the derivative) and ``make check-pin-order-lef`` an abstract.
  ``make check-layout-same`` compares two builds of one layout.

Runs of release 1.6
-------------------

The derivative's base is commit ``0f018ad``, and the commits after it
change no input of the base. Three builds of it were made (run
``route-2x1``): the first spare plan, the flip-flops placed by their
reach, and the repair aimed at 57 ps, which gave +85.9 ps of setup against
+68.1 ps at release 1.5's 45 ps. Its rows and both rehearsals' were
renewed with ``--record`` in a worktree of their own and committed.

In one checkout, release 1.5's ``make signoff`` then passed against its
committed rows (29 checks), and its final DEF and GDS were compared with
those of ``1325897`` and found the same. From an empty flow root in the
same checkout, ``make signoff-2x1 SIGNOFF_FLAGS=--release`` at
``3c55351`` passed (29 checks, ``record`` 28 of 28, the release bars)
with every project check, and its final DEF was the recorded build's byte
for byte. Both rehearsals were run again on that build without
``--record`` against their committed rows (stall flag +9.0 ps setup at
``func`` SS, 47 spares; full beat +86.6 ps, 17 spares; both SIGNOFF PASS
with 30 checks, ``record`` 28 of 28), and release 1.5's hand-off was read
back once more (run ``signoff-1.6``).

.. table:: Release 1.5 against the derivative (sign-off figures)

   =====================================  ==================  ==================
   Figure                                 Release 1.5         Release 1.6, 2:1
   =====================================  ==================  ==================
   Setup ``func`` SS / ``shift`` SS       +81.9 / +245.3 ps   +85.9 / +281.1 ps
   Hold FF / SS                           +10.2 / +33.8 ps    +9.9 / +38.5 ps
   Cells placed, spares                   50,586, 1,178       49,189, 1,410
   Routed wire length                     709,786 um          553,691 um
   Power, workload / ``test=stalls``      53.3 / 71.3 mW      51.6 / 69.2 mW
   Static drop, worst rail                0.652%              0.607%
   Port skew, insertion delay (SS)        11.3 / 263.7 ps     10.2 / 229.3 ps
   =====================================  ==================  ==================

What stays open
---------------

* On the derivative the stall flag rehearsal keeps only +9.0 ps of setup at
  ``func`` SS, on bank 3's write register bit 106.
* The spare reaches are straight lines from a group's centre (review case
  F1).
* CI builds the derivative through the clock tree stage only.
* Release 1.5's open items below stand for both products.

Release 1.5
===========

Release 1.5 of ``mdp_parser`` is release 1.4's 1.2 GHz grade with a spare
plan set from the delay that a spare adds, a metal-only stage that maps by
the base's timing, and the shift-mode reset bound repaired. Its base is
commit ``1325897``, and its metal-only stage that of commit ``10ec1d8``.
The commits between them change only the stage, its configurations and
the records and leave every input of the base as it is, so ``make
signoff`` at ``10ec1d8`` or later builds the same base. The function, the
outline and the pins are release 1.4's, with no RTL change, and the locked
testbench and model are unchanged.

What changed
------------

* 38 spare groups of 29 cells replace release 1.4's 17 groups of 37
  (1,178 cells, 2.3% of the placed cells), on a 24 um grid over the strip
  above the macros and in columns at both ends, with four SDFHx1 in every
  second group and AO211, AO221 and AO222 for widening an old cone's last
  gate. The reaches are derived in the design specification (``Spare
  cells``): 18 um from every register where changes land to a complete
  group, 32 um from every point of the rows, 36 um to spare flip-flops.
  ``make check-spares`` measures all three.
* The repair after the tree and at global route aims at 45 ps of setup
  (``FLOW_SETUP_MARGIN``), and the reset pins' bound is repaired at global
  route under the ``shift`` constraints (``FLOW_RESET_MARGIN``), which
  brings the shift-mode reset bound from +73.8 to +245.3 ps. The repair's
  own options stand in a hook in ``tools/``.
* The metal-only stage chooses spares by the base's setup and hold slack,
  drives new loads of weak or long nets through spare buffers or equal
  stronger nets (never from the input side of a hold buffer), refuses a
  spare beyond 36 um, and times the changed layout in both modes after the
  splice (``make metal-eco-estimate``) before the whole sign-off run. A
  term that would arrive late beside its endpoint is joined at the early
  inputs of the gate where the late nets enter (rule ``upstream``).
  Each change's configuration holds hold at FF within 1 ps of the base by
  a goal.
* A second rehearsed change, the full-beat correction of
  ``tests/metal_eco_full_beat``, has its own make target, build folder,
  configuration and rows.
* The base's rows of ``runs/signoff.csv`` were renewed from the 1.5 base,
  so a clean ``make signoff`` passes the record check without
  ``--record``.

Runs of release 1.5
-------------------

From an empty build folder, in a fresh worktree of commit ``1325897``,
``make signoff`` gave SIGNOFF PASS (29 checks, the record check among
them) with every project check, and ``signoff run
signoff/mdp_parser_1200.toml --release`` on the same build gave SIGNOFF
PASS (run ``signoff-1.5``). ``make check-lef-pins`` against the abstract
that ``make handoff`` builds on ``365f0d5`` found all 1,050 pins the same.
A second clean ``make signoff``, of commit ``5ef2630`` on a new machine
(47 minutes), gave SIGNOFF PASS with the same figures, and the metal-only
runs below were made on its build.

.. table:: Release 1.5 against 1.4 (sign-off figures)

   =====================================  ==================  ==================
   Figure                                 Release 1.4         Release 1.5
   =====================================  ==================  ==================
   Setup ``func`` SS / TT / FF            +70.8 / +165.6 /    +81.9 / +170.1 /
                                          +212.6 ps           +216.0 ps
   Setup ``shift`` SS / TT / FF           +73.8 / +302.9 /    +245.3 / +394.4 /
                                          +424.1 ps           +470.8 ps
   Hold SS / TT / FF                      +35.1 / +20.6 /     +33.8 / +21.8 /
                                          +8.5 ps             +10.2 ps
   Cells at synthesis / placed            41,386 / 50,056     41,386 / 50,586
   Spare cells, groups, flip-flops        629, 17, 68         1,178, 38, 76
   Power, workload / ``test=stalls``      53.2 / 71.1 mW      53.3 / 71.3 mW
   SLVT share                             3.3%                5.6%
   =====================================  ==================  ==================

Both rehearsed changes sign off on the build of commit ``5ef2630``, each
under its own configuration and rows (runs ``metal-eco-rehearsal-1.5``
and ``metal-eco-full-beat``):

.. table:: The metal-only changes on the 1.5 base (sign-off)

   ==========================  ======================  ======================
   Figure                      Stall flag (rehearsal)  Full beat
   ==========================  ======================  ======================
   Verdict                     SIGNOFF PASS, 29        SIGNOFF PASS, 29
   Setup ``func`` SS           +37.5 ps                +81.4 ps
   Setup ``shift`` SS          +228.0 ps               +239.9 ps
   Hold FF                     +10.3 ps                +10.3 ps
   Worst slew at SS            276 ps                  258 ps
   Spares used                 53 (6 SDFHx1)           18 (1 SDFHx1)
   Farthest spare              27.9 um                 14.1 um
   Nets rerouted, touched      136, 136                43, 43
   Cells added, removed,       0                       0
   moved, resized
   ==========================  ======================  ======================

Their rows were written by the runs that they record; release 1.7 ran
both once more without ``--record`` against those rows, and both passed
with layouts equal to the recorded builds (run ``signoff-1.7``). In release 1.4 the rehearsal failed slack
(-255.3 ps) and electrical (7 pins over the slew limit) and took 52
spares, the farthest 48.8 um away.

When release 1.6 was built, release 1.5's base was built again from an
empty build folder at ``acd2d98``. Its final DEF was the one built at
``1325897`` byte for byte, and its GDS the same record for record apart
from the dates (``make check-layout-same``). Its ``make signoff`` gave
SIGNOFF PASS with every project check against the committed
``runs/signoff.csv`` (run ``signoff-1.6``).

Open in release 1.5
-------------------

* The stage refuses by one reach of 36 um. The plan's shorter reaches
  for a joining gate (18 um) and for other cells (32 um) are not limits of
  the stage, and no join is refused by its endpoint's slack before the
  patch is written; the estimate after the splice judges both.
* The ``upstream`` rule was exercised on one gate, the aligner's last
  AO222; its walk further up a cone is untested, and its trigger uses the
  mapping's 60 ps per gate without wire. On the rehearsal the drive rule
  left two spare inverters in series on the aligner's term.
* The rehearsal keeps +37.5 ps of setup at ``func`` SS, against the
  base's +81.9 ps.
* Release 1.4's two open items, the rehearsal and the shift-mode reset
  bound, are closed. The open items of release 1.3 stand.

Release 1.4
===========

Release 1.4 of ``mdp_parser`` is commit ``365f0d5``: the 1.2 GHz grade of
release 1.3 with spare cells in the base and a stage that makes a logic
change in metal only. The function, the outline, the pins and every target
are release 1.3's, with no RTL change. The commits after it add only
records, documents and the open items of the stage's rehearsal.

What changed
------------

* 17 spare groups of 37 cells (629 cells, 1.3% of the placed cells) are
  added after global placement, tied by each group's own TIELO cells with
  open outputs, held in place and out of repair, and kept off the scan
  chains. Their flip-flops are clocked by ``core_clk`` and balanced by the
  tree (``Spare cells`` in the design specification).
* The floorplan and scan check counts spare flip-flops apart, ``make
  check-spares`` holds the reach and the ties, the hand-off carries
  ``mdp_parser_spares.txt``, and the pictures mark the groups.
* ``make metal-eco`` maps a change given as patches onto the spares and
  routes it with every other wire held (``Metal-only ECO`` in the design
  specification), with its own configuration
  ``signoff/mdp_parser_1200_metal_eco.toml`` (frozen base layers, 0 cells
  added, removed, moved or resized). The configuration of the grade is
  split so that both share ``signoff/mdp_parser_1200_common.toml``.
* The hand-off sessions time a gate's inputs one by one, as the sign-off
  does (``tools/handoff_timer.tcl``).

Runs of release 1.4
-------------------

From an empty build folder, in a fresh worktree of commit ``365f0d5``:
``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS (28 checks) with
every project check, the long bench run, the hand-off read-back (within
1 ps everywhere) and the withdrawn-shape check passing (33.5 min), and
``signoff run signoff/mdp_parser_1200.toml --release`` on the same build
gave SIGNOFF PASS (29 checks). ``signoff run
signoff/mdp_parser_1200_stalls.toml --only power`` read 71.1 mW, and
``make check-lef-pins`` against release 1.3's abstract found every pin the
same. A candidate build of commit ``d750eba`` gave the same figures to the
last digit.

To rebuild release 1.4, check out ``365f0d5`` and run ``make signoff
SIGNOFF_FLAGS=--record`` in an empty build folder. Its committed
``runs/signoff.csv`` still held release 1.3's base rows, so a plain ``make
signoff`` fails the record check, while the run with ``--record`` passes
every check.

Open in release 1.4
-------------------

* The stage's rehearsal does not sign off: the stage's own configuration passed 27 checks, the frozen check (no cell added, removed, moved or resized, 136 nets rerouted, all of them touched), equivalence with the patched RTL, the bench and the mutants among them, and failed slack (-255.3 ps at ``func`` SS, a bank's bit 106 term spread over three spare groups) and electrical (7 pins over the slew limit, behind a weak base inverter that a new branch loads). Both stand in ``signoff/pending``.
* The shift-mode reset bound reads +73.8 ps at SS (+222.1 ps in release
  1.3), because repair built the reset tree to the configuration counters
  deeper. Every other item of release 1.3's open list stands.

Release 1.3
===========

Release 1.3 of ``mdp_parser`` is commit ``5300bea``, the 1.2 GHz speed
grade of release 1.2. The commits after it add only records, documents and
the tools' notes. ``core_clk`` runs at 833 ps at SS, 0.63 V, 100 C with 5%
OCV, and the function, the outline, the pins, the port budgets in time and
every other target are those of the 1.1 GHz grade, with the payload rate
raised to 307.2 Gb/s. The configuration is ``signoff/mdp_parser_1200.toml``
on the locked limits of the grade (``signoff/mdp_parser_1200.limits.toml``),
and its stalls variant ``signoff/mdp_parser_1200_stalls.toml``.

What changed
------------

* Release 1.2's end-of-session change is part of the sources: its RTL,
  interface text, model and bench patches were applied to ``rtl/``,
  ``doc/interface.rst``, ``model/`` and ``tb/``, which equal the locked
  copies, and the ``errors+eos`` run is in ``design.json``. Retired with
  the patches: ``eco/design.json``, the ECO's sign-off configurations and
  frozen table, and the ``make signoff`` and CI steps of the patched copy.
  The ECO rules stay as ``flow/functional_eco.mk``, with the cone
  comparison, the patch and its proof, for the next functional ECO.
* The design file's ``core_clk`` takes 0.833 ns, and
  ``constraints/mdp_parser_period.sdc`` sets the period once for both
  modes, from which the crossing, reset and lockup bounds and the scan
  ports' share follow. ``make bench`` runs the bench at the design file's
  period.
* No RTL change: no path class fails at sign-off (run ``place-1200``),
  and the review of the plan (P1 to P8 with F1 and F2 in the design
  review) found no fault of the function.
* The clock tree stage buffers the held ``test_mode`` inputs of the core
  reset bypass, so that the timing views read the shift-mode reset bound
  as the sign-off does, and hold repair keeps 40 ps of setup slack in hand,
  which took the ``rec_ready`` class from +27.7 to +51.3 ps (run
  ``route-1200``). An output register written with ``rec_ready`` on its
  last select level alone synthesized to the same netlist, so the RTL was
  left as it was.
* The hand-off read-back allows one unit of the last written digit (0.01
  ps) between a port delay and its budget plus the header's insertion,
  which are rounded separately.
* Stage reports list the setup endpoints near failing by path class,
  ``make records`` counts LVT and SLVT cells by class, the power breakdown
  gives the cells by threshold, and ``make check-lef-pins`` compares the
  abstract with an earlier release's.

Runs of release 1.3
-------------------

From an empty build folder, in a fresh worktree of commit ``5300bea``:

.. table:: Release runs

   =================================================================  ===========================================
   Command                                                            Result
   =================================================================  ===========================================
   ``make signoff SIGNOFF_FLAGS=--record``                            SIGNOFF PASS, 28 checks passed; the
                                                                      project's own checks, the long bench
                                                                      run, the hand-off read-back and the
                                                                      withdrawn-shape check passed (31.8 min)
   ``signoff run signoff/mdp_parser_1200.toml --release``             SIGNOFF PASS, 29 checks passed, the 27
                                                                      recorded figures as recorded
   ``signoff run signoff/mdp_parser_1200_stalls.toml --only power``   72.1 mW on ``test=stalls``
   ``make check-lef-pins``                                            every pin equal to release 1.2's
   =================================================================  ===========================================

``runs/signoff-1.3.rst`` gives the report lines and the figures against
release 1.2.

To rebuild release 1.3, the 1.2 GHz grade without spare cells, check out
``5300bea`` and run ``make signoff`` in an empty build folder.

Targets of release 1.3
----------------------

.. table:: Targets (run ``signoff-1.3``)

   ======================================  ====================  ==========================
   Target                                  Specification         Measured
   ======================================  ====================  ==========================
   Setup WNS at SS, ``func`` / ``shift``   >= 0 at 833 ps        +51.3 / +222.1 ps
   Hold WNS at FF / SS                     >= 0                  +9.7 / +34.9 ps
   Power at TT, bench workload             <= 62 mW              54.1 mW
   Port registers from the mean arrival    <= 41.65 ps           7.8 ps (``core_clk``, SS)
   Beat to record, no backlog              <= 13 cycles          13 cycles (12 in the
                                                                 workload)
   Lossless payload rate                   >= 307.2 Gb/s         307.32 Gb/s
   Outline                                 die 431.08 by         unchanged, 42,715.9 um2
                                           99.09 um
   Cells as placed                         about 48,000          51,232 (41,386 synthesized)
   Utilization                             as the grade needs    47.9% at the clock tree,
                                                                 48.1% routed
   Local density per region                < about 65%           44.5% at most
   SLVT share                              <= 32%                6.9%
   Static IR drop per rail                 <= 3%                 0.654% / 0.653%
   Router violations, DRC                  0                     0, 0
   Withdrawn SRAM shape                    in no view            none found
   ======================================  ====================  ==========================

Deliverables of release 1.3
---------------------------

``make handoff`` (within ``make signoff``) builds every view into
``build/handoff`` with the names of earlier releases: GDS, abstract,
netlist, chain file, SPEF, and an SDC and a timing view for each mode and
corner. The abstract is pin-for-pin release 1.2's. The read-back puts the
flat timing of the netlist within 0.6 ps of the sign-off in all twelve
figures, and the timing views within 0.9 ps on every port path. The
integration notes say what changed for the top (``Changes in release
1.3``).

Open items of release 1.3
-------------------------

Those of release 1.1 below stand, with the ``s4_parsed`` term of release
1.2, and:

* Setup margin at SS is 51.3 ps, and 4 of the 5 endpoints within 60 ps
  are the ``rec_ready`` class into the output register, whose select is
  already built with ``rec_ready`` on its last level.
* The held-backlog power (about 106 mW) is an estimate, because no bench
  run holds a backlog in every bank at full rate, and the goal covers the
  workload alone.

Release 1.2
===========

Release 1.2 of ``mdp_parser`` is commit ``a4c3507``. It is release 1.1's
layout with the end-of-session packet added as a functional ECO. The
commits after it add only records, documents, the tools' notes and the
make target that draws the README's picture. A data packet whose
message count is 0xFFFF, with ``header_length`` at 20 or more and at least
20 bytes, is closed at its first beat and leaves one error record with code
6 (``END_OF_SESSION``). The RTL, bench, model, flow and sign-off
configuration of release 1.1 stay as they were, so ``make signoff`` still
rebuilds and signs off 1.1. The change is a set of patches in ``eco/``
(RTL, interface text, model, bench), which make applies to a copy under
``build/eco/src``, and a flow stage on the routed release 1.1 database
(``flow/eco_release.mk``) with its own sign-off configuration
(``signoff/mdp_parser_eco.toml``).

What changed
------------

* The resolver ends the first beat of an end-of-session packet with the
  free end code 3, and the store writes it as code 6 in the packet-error
  slot and leaves it out of ``errors``. The store's existing close at an
  error ignores the packet's later beats, so no register was added, and
  the scan chains and chain file are release 1.1's.
* The ECO stage synthesizes the patched RTL with the release 1.1 script,
  finds the 163 endpoints whose logic changed (``s5_end``,
  ``s5_end_code[1:0]``, ``errors[31:0]`` and ``in_word[31:0]`` of the four
  banks), copies 517 of the 1,277 cells of their cones into the routed
  database and reuses the rest, proved equal, from the routed logic. It
  removes the 451 cells that then drive nothing, places the new cells with
  every release 1.1 cell locked, repairs their timing before routing with
  the start cells held, routes incrementally, and runs the release 1.1
  post-route stage (nothing to repair) and fill.
* ``doc/interface.rst`` of release 1.2 (in the patched copy) describes the
  packet, and the review cases E1 to E4 and V1 to V4 are in the design
  review. ``runs/eco-1.2.rst`` records the ECO's trials.

Runs of release 1.2
-------------------

From an empty build folder, on commit ``a4c3507``:

.. table:: Release runs

   ===============================================================  ===========================================
   Command                                                          Result
   ===============================================================  ===========================================
   ``make signoff SIGNOFF_FLAGS=--record``                          release 1.1: SIGNOFF PASS, 28 checks
                                                                    passed; the ECO: SIGNOFF PASS, 29 checks
                                                                    passed; the project's own checks of
                                                                    both, the long bench runs, the hand-off
                                                                    read-backs and the withdrawn-shape
                                                                    checks passed
   ``signoff run signoff/mdp_parser_eco.toml --release``            SIGNOFF PASS, 30 checks passed, the 27
                                                                    recorded figures as recorded
   ``signoff run signoff/mdp_parser_eco_stalls.toml --only power``  67.2 mW on ``test=stalls``
   ===============================================================  ===========================================

``runs/signoff-1.2.rst`` gives the report lines and the figures against
release 1.1, and ``runs/eco-1.2.rst`` the trials of the ECO stage.

To rebuild release 1.2, check out ``a4c3507`` and run ``make signoff`` in
an empty build folder, which rebuilds release 1.1 and then its
end-of-session ECO. The sign-off command's lock check compares a checkout with the files
locked now, not with those of the commit's own time, so on this commit
it fails while every other check stands.

Targets of release 1.2
----------------------

.. table:: Targets (run ``signoff-1.2``)

   ======================================  ====================  ==========================
   Target                                  Specification         Measured
   ======================================  ====================  ==========================
   Setup WNS at SS, ``func`` / ``shift``   >= 0                  +37.7 / +164.3 ps
   Hold WNS at FF / SS                     >= 0                  +10.9 / +35.9 ps
   Power at TT, bench workload             <= 62 mW              51.5 mW
   Port registers from the mean arrival    <= 45.5 ps            12.2 ps (``core_clk``, SS)
   Beat to record, no backlog              <= 13 cycles          13 cycles (12 in the
                                                                 workload)
   Lossless payload rate                   >= 281.6 Gb/s         281.63 Gb/s
   Cells as placed                         about 48,000          50,045 (41,688 synthesized)
   Local density per region                < about 65%           45.5% at most
   SLVT share                              <= 32%                2.5%
   Static IR drop per rail                 <= 3%                 0.614% / 0.591%
   Router violations, DRC                  0                     0, 0
   Withdrawn SRAM shape                    in no view            none found
   Cells moved by the ECO                  0                     0
   Cells added by the ECO                  <= 2,554              1,109
   ======================================  ====================  ==========================

Deliverables of release 1.2
---------------------------

``make eco-handoff`` (within ``make signoff``) builds the views of the ECO
layout into ``build/eco/handoff``, with the names and contents of release
1.1's: GDS, abstract, netlist, chain file, SPEF, and an SDC and a timing
view for each mode and corner. The abstract is equal to release 1.1's, and
so is the chain file. The read-back puts the flat timing of the netlist
within 0.1 ps of the sign-off in all twelve figures, and the timing views
within 0.6 ps on every port path. The integration notes say what changed
for the top (``Changes in release 1.2``).

Frozen figures
--------------

.. table:: Frozen check of the ECO (start: the routed release 1.1 database)

   ==================  =======  ==========================================
   Figure              Value    Note
   ==================  =======  ==========================================
   ``cells_added``     1,109    517 copied cells and 592 repair buffers;
                                target at most 2,554, twice the 1,277
                                cells of the changed cones as synthesized
   ``cells_removed``   451      listed in ``signoff/mdp_parser_eco.frozen.toml``
   ``cells_moved``     0        target 0
   ``cells_resized``   0
   ``nets_rerouted``   3,472
   ==================  =======  ==========================================

The frozen check keeps the ports, pins, pin order, outline, placement and
clock tree of release 1.1, and passes all of them. Its start is the routed
database after release 1.1's post-route stage and before its fill, so the
fill of release 1.2 is new and no filler of 1.1 counts as moved or removed.

Open items of release 1.2
-------------------------

Those of release 1.1 below stand, and:

* Setup margin at SS fell from 51.7 ps to 37.7 ps. The worst path runs
  from the resolver's end code into a bank's interface register through
  the new cone.
* The repair before routing times global routes. Its buffers are more
  than half of the cells added.
* The resolver's end-of-session condition includes ``s4_parsed``, which no
  test at the ports can tell from its absence, because the store admits
  no packet that is not parsed. A mutant there would survive; the command
  drew none.

Release 1.1
===========

Release 1.1 of ``mdp_parser`` is commit ``a52a7d7``. It is release 1.0's
block with its power recovered: each bank's four SRAMs and the store's
sparse register groups are clocked only in the cycles in which they load,
the scan chains are ordered by clock leaf after the clock tree, and the
hand-off gives one SDC for each mode and corner. The ports, the record
formats, the latency and the abstract are unchanged. The commits after it
add records, documents, one report script of ``make records``, the stalls
power configuration and the release 1.2 ECO beside it. The ECO left
release 1.1's RTL, bench, model, flow scripts and sign-off configuration as
they were; the reset check's script only gained a setting for the RTL
folder, which defaults to ``rtl/``.

Runs of release 1.1
-------------------

From an empty build folder:

.. table:: Release runs

   ===========================================================  ===========================================
   Command                                                      Result
   ===========================================================  ===========================================
   ``make signoff SIGNOFF_FLAGS=--record``                      SIGNOFF PASS, 28 checks passed; the
                                                                project's own checks, the long bench run,
                                                                the hand-off read-back and the
                                                                withdrawn-shape check passed
   ``signoff run signoff/mdp_parser.toml --release``            SIGNOFF PASS, 29 checks passed, the 24
                                                                recorded figures as recorded
   ``signoff run signoff/mdp_parser_stalls.toml --only power``  67.0 mW on ``test=stalls``
   ``tb/run_bench.sh``                                          twelve runs pass; worst no-backlog latency
                                                                13 cycles over 48,346 records
   ===========================================================  ===========================================

``runs/signoff-1.1.rst`` gives the report lines, the worst paths and the
figures against release 1.0, and ``runs/power-1.1.rst`` the power of each
change.

To rebuild release 1.1, check out ``a52a7d7`` and run ``make signoff`` in
an empty build folder. The sign-off command's lock check compares a checkout with the files
locked now, not with those of the commit's own time, so on this commit
it fails while every other check stands.

Targets of release 1.1
----------------------

.. table:: Targets (run ``signoff-1.1``)

   ======================================  ====================  ==========================
   Target                                  Specification         Measured
   ======================================  ====================  ==========================
   Setup WNS at SS, ``func`` / ``shift``   >= 0                  +51.7 / +163.5 ps
   Hold WNS at FF / SS                     >= 0                  +10.3 / +35.9 ps
   Power at TT, bench workload             <= 62 mW              51.3 mW
   Port registers from the mean arrival    <= 45.5 ps            11.7 ps (``core_clk``, SS)
   Beat to record, no backlog              <= 13 cycles          13 cycles (12 in the
                                                                 workload)
   Lossless payload rate                   >= 281.6 Gb/s         281.63 Gb/s
   Cells as placed                         about 48,000          49,387 (41,391 synthesized)
   Utilization                             48%, 4.5:1 frozen     47.6% at the clock tree,
                                                                 outline as frozen
   Local density per region                < about 65%           45.1% at most
   SLVT share                              <= 32%                2.6%
   Static IR drop per rail                 <= 3%                 0.613% / 0.591%
   Overflow, router violations, DRC        0                     0, 0, 0
   Withdrawn SRAM shape                    in no view            none found
   ======================================  ====================  ==========================

The power, the timing through the macros and the drop rest on the SRAM's
typical-only Liberty and are estimates.

Deliverables of release 1.1
---------------------------

``make handoff`` builds the views into ``build/handoff``: the GDS, the
abstract (equal to release 1.0's), the netlist with its new chain file, the
SPEF, ``mdp_parser_MODE_CORNER.sdc`` and ``mdp_parser_MODE_CORNER.lib`` for
``func`` and ``shift`` at SS, TT and FF. The integration notes say what
changed for the top (``Changes in release 1.1``).

Open items of release 1.1
-------------------------

None of these fails a check.

* The mutation check keeps bit 24 of the dropped counter as a survivor,
  which only the long run reaches (187 s, over the command's 40 s bench
  limit); ``make signoff`` runs that run, and it passes.
* The DRC deck checks a draw of 88 of the die's 440 windows per run.
* The timing views hold no path inside the block; the flat read-back from
  the netlist covers the figures whose worst path lies there.
* The abstract obstructs M1 to M8, since M8 carries the block's power
  straps.
* Under a backlog held in the SRAMs, beats with a packet header or an
  error record slow the drain.
* The workload never opens an SRAM gate; the runs that build a backlog do.

Release 1.0
===========

Release 1.0 of ``mdp_parser`` is commit ``fba8c43``. It is the block that
the chip team integrates twice, once for each feed port: the RTL at
``STARTS_PER_BEAT`` = 2, its layout on ASAP7 at 1.1 GHz with sixteen
``fakeram_256x64`` macros, and the views that the top reads. The commits
after it change only records, documents and one report script of ``make
records``.

Runs of release 1.0
-------------------

From an empty build folder on that commit:

.. table:: Release runs

   ======================================================  ===========================================
   Command                                                 Result
   ======================================================  ===========================================
   ``make signoff SIGNOFF_FLAGS=--record``                 SIGNOFF PASS, 28 checks passed; the
                                                           project's own checks, the long bench run,
                                                           the hand-off read-back and the
                                                           withdrawn-shape check passed
   ``make handoff`` (within ``make signoff``)              every view built and read back
   ``signoff run signoff/mdp_parser.toml --release``       SIGNOFF PASS, 29 checks passed,
                                                           the 24 recorded figures as
                                                           recorded by ``make signoff``
   ``tb/run_bench.sh``                                     twelve runs pass; worst no-backlog latency
                                                           13 cycles over 48,346 records
   ======================================================  ===========================================

``runs/signoff-release.rst`` gives the report lines, the worst paths, the
placed cells by class, the congestion map and the surviving mutant.

To rebuild release 1.0, check out ``fba8c43`` and run ``make signoff`` in
an empty build folder. The sign-off command's lock check compares a checkout with the files
locked now, not with those of the commit's own time, so on this commit
it fails while every other check stands.

Targets of release 1.0
----------------------

.. table:: Targets (run ``signoff-release``)

   ======================================  ====================  ==========================
   Target                                  Specification         Measured
   ======================================  ====================  ==========================
   Setup WNS at SS, ``func`` / ``shift``   >= 0                  +82.0 / +144.8 ps
   Hold WNS at FF / SS                     >= 0                  +10.8 / +29.3 ps
   Port registers from the mean arrival    <= 45.5 ps            10.6 ps (``core_clk``, SS)
   Beat to record, no backlog              <= 13 cycles          13 cycles (12 in the
                                                                 workload)
   Lossless payload rate                   >= 281.6 Gb/s         281.63 Gb/s
   Cells as placed                         about 48,000          56,122 (44,965 synthesized)
   Utilization at the floorplan            48%, 4.5:1 frozen     48.2%, 4.50
   Local density per region                < about 65%           42.1% at most
   SLVT share                              <= 32%                2.3%
   Static IR drop per rail                 <= 3%                 0.716% / 0.710%
   Overflow, router violations, DRC        0                     0, 0, 0
   Withdrawn SRAM shape                    in no view            none found
   ======================================  ====================  ==========================

Timing through the macros, their power and the drop rest on the SRAM's
typical-only Liberty and are estimates. The block's power at TT on the
bench workload is 104.6 mW, 73.4 mW of it in the macros.

Deliverables of release 1.0
---------------------------

``make handoff`` builds the views into ``build/handoff`` from the final
database, and ``make signoff`` builds them too:

* ``mdp_parser.gds``, the merged layout, with the macros as empty cells;
* ``mdp_parser.lef``, the abstract;
* ``mdp_parser.v`` and ``mdp_parser_scan_chains.txt``, the final netlist
  and the chain order;
* ``mdp_parser.spef``, the parasitics;
* ``mdp_parser_func.sdc`` and ``mdp_parser_shift.sdc``, the constraints;
* ``mdp_parser_func_SS.lib`` to ``mdp_parser_shift_FF.lib``, the timing
  views of both modes at SS, TT and FF.

The integration notes (``Integration notes``) tell you how to use them.
You need the installed ``signoff`` command, the ASAP7 platform of the
OpenROAD flow scripts and the tools that ``tools/README.rst`` lists.

Open items of release 1.0
-------------------------

None of these fails a check. Each is listed with its reason, as in the
README.

* The mutation check of the sign-off command keeps bit 24 of the dropped
  counter as a survivor: only a run of more than 2^24 refusals reaches it,
  which takes longer than the command's bench allows. ``make signoff``
  runs that run (``tb/run_bench.sh long``), and it passes.
* The DRC deck checks a draw of 88 of the die's 440 windows per run.
* The hand-off SDC gives setup at SS and hold at FF as they are; at the
  other corners time with that corner's insertion delay, as the
  integration notes say.
* The abstract obstructs M1 to M8, since M8 carries the block's power
  straps.
* Under a backlog held in the SRAMs, the store drains four words per
  cycle less the words that arrive, so beats with a packet header or an
  error record slow the drain.
