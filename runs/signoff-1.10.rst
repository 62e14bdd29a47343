==================================================================
Release 1.10: the 2:1 outline's views, the smaller outline's power
==================================================================

Release 1.10 changes no RTL, constraint or target. It lays out two
products again: the 2:1 outline, whose hand-off read-back failed in
release 1.9, and the smaller outline, whose power bounds release 1.9 had
moved to the main outline's figures instead of meeting release 1.5's.
The main outline is not laid out again. Every build started from an empty
flow root in the main checkout, and every run was pinned to cores of its
own, at most two sign-off runs side by side.

The 2:1 outline's read-back
===========================

1. Release 1.9's 2:1 build, ``shift`` at TT, read from the timing view
   with the hand-off SDC: the boundary drive (``BUFx2``) takes 13.85 ps
   into ``core_rst_n``'s 8.25 fF, the view's setup arc is 251.89 ps, and
   the bound of 708.85 ps (833 ps less the 124.15 ps that the view reads
   late) leaves +443.11 ps. The sign-off reads +445.15 ps to an SRAM's
   ``ce_in``.
2. The same path in the layout's timer with the hand-off's parasitics and
   the constraints that measure the offset: the worst register endpoint
   is that SRAM's ``ce_in`` (+445.03 ps, clock at 163.42 ps), and the
   endpoint that sets the view's arc is the ``ENA`` pin of bank 2's SRAM
   clock gate (+468.26 ps, clock at 100.92 ps, 569.18 ps together). The
   view reads that endpoint 1.92 ps later than the block's timing does.
3. The cause is the port's wire. ``core_rst_n`` ran 68.3 um (7.71 fF of
   wire) to its first cell, ``rebuffer6172`` (``BUFx4``), which setup
   repair had put 48 um into the core at placement. The clock tree stage
   buffers a port that meets logic, but keeps as it is a port that meets
   only buffers, so this one got no buffer at its pin. A timing view gives
   the wire as one pin capacitance: the top's driver reads it lumped
   (13.85 ps, 27.5 ps slew), the block's timing spread out (12.04 ps at
   the pin, a slower edge at the buffer). On the main and smaller outlines
   ``core_rst_n`` meets a port buffer 2.3 um from its pin, and their
   read-backs agree within 0.31 ps on the same path.
4. On the final layouts of release 1.9, inputs whose buffers lie over
   10 um from the pin: 62 on the main outline, 40 on the smaller one, 5 on
   the 2:1 outline (``core_rst_n``, ``pl_data[9]``, ``pl_data[10]``,
   ``pl_data[15]`` and ``test_mode``). The read-back compares each mode
   and corner's worst path only, so the views of the others were not
   compared.
5. ``8091542`` gives an input a buffer at its pin when its buffers lie
   farther than ``FLOW_PORT_BUFFER_REACH``, which the 2:1 outline sets to
   10 um. A build of release 1.9's 2:1 flow root from the tree stage with
   it buffered the five ports; ``signoff run --only slack`` read +80.66 ps
   setup and +11.95 ps hold, and ``make check-handoff-2x1`` against that
   run passed every part. From ``core_rst_n`` the views read 261.64,
   416.25 and 500.85 ps at SS, TT and FF against the sign-off's 261.37,
   416.16 and 500.79 ps, and every comparison at a port lay within
   0.62 ps. The reset bound at SS fell from +298.7 to +261.4 ps: the port
   buffer (``BUFx2``) now drives the 68 um.
   A first read-back call that did not pass the setting rebuilt the tree
   stage without it, and its views, of that layout, failed against the
   slack run of the other; the setting then went into
   ``flow/outline_2x1.mk``, and the flow root built again equalled the
   first build byte for byte.
6. The main outline's flow root rebuilt from the tree stage with the
   changed scripts gave the same ``5_cts``, ``7_route`` and ``7_eco``
   DEFs byte for byte, and the smaller outline's, without the power
   setting below, the same ``5_cts`` and ``7_route``. A copy of the main
   outline's flow root run again at ``5dc62e5`` (tree stage and routed
   stage) gave the same DEFs at every stage, the final one included.

7. After the sign-off runs below, ``make report-port-views`` (added for
   this) read every input's worst setup and hold path from each
   outline's views with the hand-off SDC and from its netlist and
   parasitics flat with the read-back's constraints, ``func`` at FF. The
   views read hold over 1 ps above flat timing on 34 inputs of the main
   outline (14 over 2 ps, at most 3.04 ps at ``pl_data[91]``), on 9 of
   the smaller outline (5, at most 3.82 ps at ``scan_in[14]``) and on none
   of the 2:1 outline (at most 0.04 ps; every input within 0.61 ps).
   Setup on those inputs read up to 3.09 and 3.75 ps pessimistic. These
   are the inputs whose first buffers lie far from the pin. In ``func``
   mode ``core_rst_n`` also read 21.23, 32.62 and 16.64 ps more slack in
   the views on the three outlines: the flat timing ends its bound at
   ``u_core_reset.u_bypass/A2``, a pin that the held ``test_mode`` makes
   a dead end, where the views end it at the synchronizer's first stage.
   The main and smaller outlines were not laid out again for it.

The smaller outline's power
===========================

1. Where the smaller outline's power goes. The sign-off runs' instance
   tables of release 1.9, split by the flow's cell classes (mW, workload
   and ``test=stalls``):

   .. table:: Release 1.9's smaller and main outlines, and release 1.8's
      smaller outline built again, by cell class

      ==========================  ================  ================  ================
      Class                       Smaller 1.8       Smaller 1.9       Main 1.9
      ==========================  ================  ================  ================
      Synthesized logic           4.119 / 4.129     4.220 / 4.221     3.957 / 3.952
      Scan flip-flops             15.028 / 14.426   14.992 / 14.407   15.041 / 14.450
      Clock tree buffers          4.848 / 4.996     4.908 / 5.056     5.458 / 5.686
      Setup repair buffers        2.235 / 2.614     2.328 / 2.705     2.368 / 2.714
      Slew and load repair        0.088 / 0.137     0.113 / 0.170     0.090 / 0.134
      Port buffers                0.329 / 0.269     0.344 / 0.256     0.354 / 0.285
      Setup repair logic          0.114 / 0.110     0.083 / 0.100     0.120 / 0.146
      Hold buffers                0.199 / 0.220     0.194 / 0.218     0.209 / 0.218
      Spares                      0.122 / 0.122     0.122 / 0.122     0.110 / 0.110
      Macros (Liberty part)       2.062 / 20.148    2.062 / 20.163    2.062 / 20.134
      Sum of the table            29.222 / 47.274   29.431 / 47.509   29.827 / 47.896
      ==========================  ================  ================  ================

   The sign-off adds 24 mW for the macros (1.5 mW each). Release 1.8's
   smaller outline was built again from ``ada24f5`` in a second checkout
   (``make fill-compact``, then ``signoff run --only power`` of its two
   configurations): 53.222 and 71.274 mW, its recorded figures. Against
   it release 1.9's smaller outline draws 0.209 and 0.235 mW more: the
   repaired RTL's 377 more logic cells 0.10 mW, the setup repair and
   slew buffers 0.12 mW, the clock tree 0.06 mW with 474 buffers against
   569; its flip-flops draw 0.02 to 0.04 mW less. Its tree is not the
   main cause: the bounded leaf clusters already hold it near release
   1.8's. Against the main outline of the same RTL its logic draws
   0.26 mW more, after setup repair at 57 ps instead of 45 ps, and its
   tree 0.55 mW less.
2. An estimate for the trials: OpenROAD's ``report_power`` with the
   sign-off's activity file of the same build on the flow's own
   extraction read 29.906 and 47.996 mW on release 1.9's smaller outline,
   23.52 mW under the sign-off's 53.431 and 71.509 mW on both runs. The
   bounds are thus about 29.82 and 47.74 mW on the estimate.
3. ``repair_timing -recover_power`` on release 1.9's routed design, in
   sessions of their own with both modes at SS and FF, no cell held and
   the hold buffers still in: at margins of 60, 70 and 75 ps the repair
   took every move back (its last step left one to three endpoints under
   the margin, at 59.7, 69.3 and 73.8 ps); at 65, 68 and 72 ps it kept
   3,173, 3,433 and 3,389 changed cells and read 67.8, 68.9 and 72.3 ps.
   The estimate of the three: 0.140 to 0.145 mW less on the workload and
   0.174 to 0.180 mW less on ``test=stalls``, not growing below 72 ps.
4. In the routed stage, with the scripts of ``343c1e6`` (the reset cone of 1,717 cells
   and the spares held): placed before the hold buffer recovery, the
   recovery at 70 ps kept 2,952 cells, but the recovery of hold buffers
   then left two endpoints at -65.0 and -9.4 ps and the stage stopped.
   After hold, at 70 and 72 ps the repair took its moves back, and at
   68 ps it kept 3,068 cells and left +68.8 ps in the stage's timing.
   The estimate: 29.781 and 47.848 mW, about 53.31 and 71.36 mW, so the
   workload bound is met and the stalls bound is missed by about
   0.1 mW.
5. The first ``make signoff-compact`` with ``--record`` on it (at
   ``71dd242``, beside the 2:1 run) failed ``electrical``: 16 pins over
   their slew limit at SS, 0.71 ns against 0.32 ns at the reset
   bypass's held-input buffers and 0.53 ns at scan enable pins. The
   recovery had made cells of the scan enable and test mode trees
   smaller, whose slew the layout's timer does not read under case
   analysis. Its power check had read 53.302 mW. The run was stopped
   after that check. ``1e8cc19`` holds those cones as well (2,430 cells
   with the reset cone); the stage then changed 2,832 cells, and
   ``signoff run ... --only electrical,slack,power`` on that build
   passed: 53.297 mW, setup +79.8 ps, reset bound +241.7 ps, hold
   +8.5 ps at FF.
6. Nothing else was tried on the stalls figure. The remaining gap lies
   in the logic and repair buffers that the repaired RTL added and in
   the clock tree; the leaf-cluster span was not varied again.

Sign-off runs
=============

1. ``make signoff-2x1 SIGNOFF_FLAGS=--record`` at ``71dd242`` (eight
   threads, cores 0 to 7): SIGNOFF PASS, 28 checks, with every project
   check (floorplan and scan check, spare check, reset and scan shift
   simulations, SLVT 3.2% of 50,367 cells, the long bench run, ``make
   bench-own``), the hand-off read back in all twelve modes and corners
   and the withdrawn-shape check. Setup +80.66 ps (``func`` SS), reset
   bound +261.37 ps, hold +11.95 ps at FF, 52.054 mW, drop 0.612% (VSS),
   port skew 7.5 ps, 497 tree and 2,108 hold buffers. The flow buffered
   the five inputs of item 4 above. The rows went into ``25f5044``.
2. ``signoff run signoff/mdp_parser_1200_2x1_stalls.toml --only power`` on
   that build: 69.720 mW on ``test=stalls`` (release 1.9: 69.621 mW).
3. ``signoff run signoff/mdp_parser_1200_2x1.toml --release`` on that
   build with the rows committed: SIGNOFF PASS, 29 checks, ``record``
   passed on all 28 rows.
4. The routed stage run again at ``1e8cc19`` on a copy of the 2:1 flow
   root (its script had changed after ``71dd242``): the same final DEF.
5. ``make signoff-compact SIGNOFF_FLAGS=--record`` at ``1e8cc19`` (four
   threads, cores 8 to 14): SIGNOFF PASS, 28 checks, every goal met, with
   every project check (SLVT 4.2% of 51,643 cells), the hand-off read
   back in all twelve modes and corners and the withdrawn-shape check.
   Setup +79.76 ps, reset bound +241.69 ps, hold +8.48 ps at FF, port
   skew 9.75 ps, 53.297 mW against the goal of 53.342 mW, drop 0.727%
   (VSS), 474 tree and 1,510 hold buffers. The routed stage changed 2,832
   cells, and the final DEF equals that of the build that item 5 of the
   section above judged with ``--only electrical,slack,power``.
6. ``signoff run signoff/mdp_parser_1200_compact_stalls.toml --only
   power`` on that build: 71.352 mW on ``test=stalls``, 0.098 mW over
   release 1.5's 71.254 mW (``signoff/pending``). By class against release
   1.9's build: synthesized logic -0.027, flip-flops -0.031, setup repair
   buffers -0.097, slew repair buffers -0.005 mW, the rest within
   0.005 mW.
7. ``signoff run signoff/mdp_parser_1200_compact.toml --release`` on that
   build with the rows and the pending row committed (``5dc62e5``):
   SIGNOFF PASS, 29 checks, ``record`` passed on all 28 rows.
8. ``.ci/run`` on a fresh clone of ``1503ae1`` with an empty home, alone
   on the machine: passed in 554 s.
