===========================================
Release 1.5: clean sign-off and release run
===========================================

The base's sign-off rows of ``runs/signoff.csv`` were renewed with
``--record`` from a sign-off run of the 1.5 base (``make signoff-checks
SIGNOFF_FLAGS=--record`` on the build of commit ``5003f32``, SIGNOFF PASS,
28 checks) and committed as ``1325897``. Commit ``1325897`` was then built
from an empty build folder in a fresh worktree with ``make signoff``,
without ``--record`` (about 37 minutes to the end of the hand-off): SIGNOFF
PASS, 29 checks, the record check among them (27 of 27 figures within 2%
of the committed rows), with every project check: the floorplan and scan
check (76 unused spare flip-flops on no chain, chains of 801 and 802), the
spare check, the four-state reset and scan shift checks, the SLVT share
(5.6%), the long bench run, the hand-off read-back and the withdrawn-shape
check. ``signoff run signoff/mdp_parser_1200.toml --release`` on that build
is recorded below, and the stalls variant read 71.3 mW on the base of
commit ``5003f32``. ``make check-lef-pins
RELEASE_LEF=`` with the abstract that ``make handoff`` built on ``365f0d5``
found all 1,050 pins and the size the same as release 1.4's.

.. table:: Release 1.4 against 1.5 (sign-off figures)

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
   Hold buffers                           1,633               1,738
   Cell area, utilization                 8,081.7 um2, 48.0%  8,145.1 um2, 48.1%
   Worst region (strip above bank 0)      44.1%               44.6% (placement)
   SLVT share                             3.3%                5.6%
   Power, workload / ``test=stalls``      53.2 / 71.1 mW      53.3 / 71.3 mW
   Static drop, worst rail                0.650%              0.652%
   Port skew, insertion delay (SS)        9.6 / 266.9 ps      11.3 / 263.7 ps
   Latency, no backlog                    13 cycles           13 cycles
   Payload rate                           307.32 Gb/s         307.32 Gb/s
   Spare types in a group                 12 logic types, 4   14 logic types, 4
                                          SDFHx1, 5 TIELO, a  SDFHx1 in every
                                          TIEHI               second group, 3
                                                              TIELO, a TIEHI
   Rehearsal setup ``func`` SS            -255.3 ps           +37.5 ps
   Rehearsal hold FF                      +8.4 ps             +10.3 ps
   Rehearsal pins over the slew limit     7                   0
   Rehearsal spares used, farthest        52, 48.8 um         53, 27.9 um
   =====================================  ==================  ==================

The rehearsal's figures are those of its whole sign-off runs (release 1.4:
``metal-eco-rehearsal``, release 1.5: ``metal-eco-rehearsal-1.5``).

Setup gained 11 ps because the repair now aims at 45 ps (run
``place-1.5``), at the cost of 105 hold buffers and 2.3 points of SLVT.
The shift-mode setup is now set by the reset bound from ``core_rst_n`` to
the resolver's carry registers, +245.3 ps, which the repair at global
route holds to its own margin (run ``reset-shift-1.5``). The worst setup
paths at ``func`` SS are the ``rec_ready`` input into the output register
(+81.9 ps), the store's free count and the decoders' value registers
(``make records``). The placement and congestion pictures with the 38
spare groups framed are ``doc/layout.png`` and
``runs/signoff-1.5-congestion.png``: no gcell of the signal layers is over
its capacity at global route, the worst horizontal one at 100% and the
worst vertical one at 97.3%.

Not done: the figures of hold buffers and region density come from the
flow's reports of the same build, not from the sign-off command.

Second build
============

The build folders of the first runs were not kept, so commit ``5ef2630``
(the same base inputs as ``1325897``) was built again from an empty build
folder on a new machine with ``make signoff``, without ``--record``: SIGNOFF
PASS, 29 checks, in 47 minutes to the end of the withdrawn-shape check,
with every figure above the same to the last digit shown. ``signoff run
signoff/mdp_parser_1200.toml --release -j 6`` on that build gave SIGNOFF
PASS (29 checks). The project's floorplan check of that build reads the
regions at 21.2% (west end), 44.5%, 42.1%, 24.2% and 23.7% (strips above
banks 0 to 3) and 39.9% (east end). Both rehearsed metal-only changes and
the records below were run on this build.

Records
=======

``make records`` on the build of the second clean ``make signoff`` (commit
``5ef2630``) gave the worst paths of every mode and corner, each as in
the sign-off report, and the placed cells by class. The first three paths
of each check at its limiting corner:

.. table:: Worst paths (``worst_paths.rst``, slack in ps)

   ==============  ====================  ==================================================  =====
   Check           Startpoint            Endpoint                                            Slack
   ==============  ====================  ==================================================  =====
   setup func SS   ``rec_ready``         ``u_aligner.output_data[561]``                      81.9
   setup func SS   ``rec_ready``         ``u_aligner.output_data[553]``                      82.4
   setup func SS   ``u_store.lead_       ``u_store.free_count[7]``                           84.7
                   pending``
   setup shift SS  ``core_rst_n``        ``u_resolver.carry_entry[30]``                      245.3
   setup shift SS  ``core_rst_n``        ``u_resolver.carry_entry[29]``                      245.7
   setup shift SS  ``core_rst_n``        ``u_resolver.carry_entry[8]``                       245.9
   hold FF         ``u_time.g_bit[59]``  ``u_resolver.g_entry[12].g_bad.n_exit_bad_q/SI``    10.2
   hold FF         ``u_config.max_       ``u_resolver.s4_data[148]/SI``                      10.3
                   pipe[0][10]``
   hold FF         ``u_store.g_bank[2]   ``u_store.g_bank[2].u_bank.head_word[100]/SI``      12.5
                   .second_word[190]``
   ==============  ====================  ==================================================  =====

.. table:: Placed cells by class (``cell_classes.log``, all but taps, fill and macros)

   ===============================  ======  ========  =====
   Class                            Count   Area um2  SLVT
   ===============================  ======  ========  =====
   logic from synthesis             27,461  2,574.4   1,505
   scan flip-flops                  12,831  4,697.7   62
   setup repair buffers             5,177   379.0     573
   setup repair logic               855     75.1      277
   hold buffers                     1,738   108.3     0
   spare cells                      1,178   135.2     0
   clock tree buffers               395     89.2      395
   port, slew and reset buffers,    906     73.1      6
   other ties
   clock gates, latches, ends       45      13.2      24
   total placed                     50,586  8,145.1   2,842
   ===============================  ======  ========  =====

The spares are a class of their own, all RVT: 1,178 cells and 135.2 um2.
The congestion picture (``runs/signoff-1.5-congestion.png``) has no gcell
of the signal layers over capacity, the worst horizontal one at 100% and
the worst vertical one at 97.3%.
