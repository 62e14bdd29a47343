==============================
Whole sign-off and release 1.3
==============================

This is the sign-off of release 1.3, the 1.2 GHz grade (runs
``place-1200`` and ``route-1200``). From an empty build folder, in a fresh
worktree of commit ``5300bea``:

* ``make signoff SIGNOFF_FLAGS=--record`` built the design to GDS, ran the
  project's checks, the long bench run, the whole sign-off command, the
  hand-off views with their read-back and the withdrawn-shape check, in
  31.8 minutes, and wrote the same figures as the committed record;
* ``signoff run signoff/mdp_parser_1200.toml --release`` then judged the
  same build against the release bars;
* ``signoff run signoff/mdp_parser_1200_stalls.toml --only power`` gave
  the power on ``test=stalls``;
* ``make records`` and ``make check-lef-pins`` (against the abstract of
  release 1.2, built by ``make handoff`` on commit ``a4c3507``) read the
  same build, and ``make bench`` ran the bench on the same RTL.

Two earlier clean runs led here (run ``route-1200``). Commit ``9aa696a``
passed the whole sign-off and the release run at +27.7 ps. Commit
``53281c6`` passed the whole sign-off at +51.3 ps, but its hand-off
read-back failed on a rounding of 0.01 ps in the check itself, which
``5300bea`` corrects. The layouts of ``53281c6`` and ``5300bea`` are the
same.

.. code-block:: text

   $ make signoff SIGNOFF_FLAGS=--record
   ok SLVT 6.9% of 51232 cells (limit 32%)
   ok   utilization 47.9% (cells 8157 um2, macros 11236 um2; allowed 47% to 60%)
   ok   chains balanced within one flop (lengths 801 802)
   xprop check PASS
   scan check PASS
   PASS  slack        36 of 36 items passed, 333 s
   PASS  power        4 of 4 items passed, 846 s
   PASS  mutants      2 of 2 items passed, 941 s
   PASS  drc          3 of 3 items passed, 1027 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS mdp_parser_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check: func at SS: 12 port delays and 2 port bounds add up
   check: func  SS setup views    51.77 ps (worst    51.77 ps), sign-off    51.29 ps from rec_ready, difference   0.48 ps
   check: func  SS setup netlist    51.85 ps, sign-off    51.29 ps, difference   0.56 ps
   withdrawn shape check passed

.. code-block:: text

   $ signoff run signoff/mdp_parser_1200.toml --release
   PASS  mutants      2 of 2 items passed, 986 s
   PASS  drc          3 of 3 items passed, 1025 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS mdp_parser_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   $ make check-lef-pins RELEASE_LEF=.../mdp_parser.lef
   compare: 1050 pins in .../mdp_parser.lef, 1050 in build/handoff/mdp_parser.lef
   ok   size 431.082 by 99.09 um and every pin's direction, use, layers and shapes are the same
   ok   the pin comparison rejected a moved pin: FAIL pl_data[7]: shapes [('M4', (0.0, 13.488, 0.084, 13.512))] became [('M4', (0.0, 14.488, 0.084, 14.512))]

Release 1.2 against 1.3
=======================

The 1.2 column is the ECO's sign-off run of ``signoff-1.2`` at 909 ps, and
the 1.3 column the run above at 833 ps.

.. table:: Sign-off figures

   =====================================  ==============  ==============
   Figure                                 Release 1.2     Release 1.3
   =====================================  ==============  ==============
   ``core_clk`` period                    909 ps          833 ps
   Setup WNS ``func`` SS / TT / FF        +37.7 / +180.2  +51.3 / +154.6
                                          / +247.7 ps     / +207.6 ps
   Setup WNS ``shift`` SS / TT / FF       +164.3 /        +222.1 /
                                          +367.2 /        +393.9 /
                                          +479.8 ps       +476.0 ps
   Hold WNS ``func`` SS / TT / FF         +35.9 / +21.6   +34.9 / +21.3
                                          / +10.9 ps      / +9.7 ps
   Hold WNS ``shift`` SS / TT / FF        +35.9 / +21.6   +34.9 / +21.3
                                          / +10.9 ps      / +9.7 ps
   Worst setup class, ``func`` SS         resolver end    ``rec_ready``
                                          code to         to the output
                                          ``in_word``     register
   Cells at synthesis                     41,688          41,386
   Cells placed                           50,045          51,232
   Cell area                              8,060 um2       8,145 um2
   Utilization, routed                    47.9%           48.1%
   SLVT share                             2.5%            6.9%
   Wire length                            712,126 um      720,616 um
   Power at TT, workload                  51.5 mW         54.1 mW
   Power at TT, ``test=stalls``           67.2 mW         72.1 mW
   Static drop VDD / VSS                  0.614 / 0.591%  0.654 / 0.653%
   Clock skew / port skew, SS             27.6 / 12.2 ps  19.8 / 7.8 ps
   Beat to record, no backlog             13 cycles (12   13 cycles (12
                                          in workload)    in workload)
   Payload rate                           281.63 Gb/s     307.32 Gb/s
   Mutants caught                         29/30, 20/20    29/30, 20/20
   =====================================  ==============  ==============

Every target of the grade is met, and the setup margin at SS is wider than
release 1.2's at 909 ps. In the sign-off session only 5 setup endpoints lie
within 60 ps at ``func`` SS: 4 of the ``rec_ready`` class into
``u_aligner.output_data`` (8 levels, +51.3 ps) and a resolver flag into a
bank's ``in_word`` (+59.7 ps). Hold at FF is set by the payload port
registers (``pl_data[42]``, +9.7 ps). The faster clock cost 2.6 mW on the
workload and 4.9 mW on ``test=stalls``.

The SLVT share rose from 3.2% in the first pass to 6.9%, because repair
settled differently after the reset bypass buffers (run ``route-1200``).
Outside the clock tree and the clock gates, repair chose every SLVT cell
on a path that missed its margin. The power breakdown
(``scripts/power_breakdown.py`` on the sign-off folder) gives the cells by
threshold at TT on the workload:

.. table:: Standard cells by threshold (run ``signoff-1.3``)

   =========  =========  ============  ==========
   Threshold  Instances  Leakage (mW)  Total (mW)
   =========  =========  ============  ==========
   LVT            4,023         0.004       1.330
   RVT           43,692         0.006      19.855
   SLVT           3,517         0.055       6.858
   =========  =========  ============  ==========

The 3,517 SLVT cells are 6.9% of the cells and leak nine times what the
43,692 RVT cells leak, yet their 0.055 mW is 0.1% of the block's power at
TT. The 740 clock tree buffers among them carry 5.6 mW, almost all of it
switching.

Records of the layout
=====================

``make records`` on the same build wrote the ten worst paths of each check
(``flow/path_report.tcl`` in the sign-off's own sessions), the setup
endpoints within 60 ps by class, the placed cells by class with their
thresholds (the table in the design specification's ``Size`` section),
the pictures and the edge metal (the integration notes). The five worst
setup paths at ``func`` SS::

   #  Startpoint                               Endpoint                                  Logic  Buffers  Slack (ps)
   1  rec_ready                                u_aligner.output_data[77]/D               2      6        51.3
   2  rec_ready                                u_aligner.output_data[75]/D               2      6        51.6
   3  rec_ready                                u_aligner.output_data[79]/D               2      6        52.4
   4  rec_ready                                u_aligner.output_data[76]/D               2      6        52.4
   5  u_resolver.g_record_group[0].g_reached   u_store.g_bank[3].u_bank.in_word[104]/D   15     2        59.7

The global route's congestion map (``runs/signoff-1.3-congestion.png``)
shows no gcell over its capacity: the busiest horizontal gcell is at 100%
and the busiest vertical one at 97.3%, with 2,712 and 164 gcells between
90 and 100%. The global route itself left 2 edges one track over, which
detailed routing cleared (0 violations).

Not run: the DRC deck checked 88 of the die's 440 windows, as in every
run.
