=========================================
First pass of the 1.2 GHz grade
=========================================

The folded release 1.2 RTL was built at ``core_clk`` 833 ps with the
release 1.1 floorplan, outline and flow settings (commit ``d8f40a3``,
``make gds``), and the routed layout was judged by ``signoff run
signoff/mdp_parser_1200.toml --only slack,electrical``. The endpoint lists
below were written by the stage reports of commit ``aa6a4ed``, which add
only the lists, on a second build of the same commit (its final DEF is
byte-identical to the first). Each list holds the setup endpoints within
40 ps of the stage, grouped by ``scripts/path_classes.py``: start register
or port, end pin, number of endpoints, worst slack, logic depth, the
longest wire along the path and the span from start to end.

Synthesis gave 41,386 cells (12,831 flip-flops; LVT 6.6%, RVT 89.9%,
SLVT 3.5%). Placement gave 50,125 cells and 7,844.5 um2, 47.2% of the
core with the macros, every region under 45% density.

Placement, ideal clocks
=======================

No endpoint fails. The worst is +20.1 ps, and only 16 endpoints lie within
40 ps, in three classes: the store's lead flags and drop count into the
bank interface registers (``in_word``, 19 to 25 levels, up to 119 um), and
a bank's ``head_valid`` into its own head buffer words (12 levels).

Clock tree built, before repair
===============================

With the tree and the port delays referenced to the mean register
arrival, the design read -174.3 ps (TNS -1,237.6 ps, 78 endpoints below 0).
The six worst classes are single endpoints that slew sets, not logic:
scan shift inputs over 350 um (``skid_data/SI``, ``port_data/SI``), two
resolver paths behind a slew-limited net, and two output pins whose port
buffers are not yet sized. The logic classes below 0 are these:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst (ps)
     - Depth
     - Wire (um)
   * - ``rec_ready``
     - ``u_aligner.output_data[*]/D``
     - 624
     - -14.9
     - 7 to 10
     - 93
   * - ``u_resolver.s5_lead_write``
     - ``u_store.g_bank[*].u_bank.in_word[*]/D``
     - 16
     - -2.7
     - 17 to 25
     - 186
   * - ``u_store.g_bank[*].u_bank.head_valid``
     - ``u_store.g_bank[*].u_bank.head_word[*]/D``
     - 52
     - -1.6
     - 10 to 13
     - 328

Slew and load repair, setup repair (10 ps margin) and hold repair (15 ps)
then gave +32.8 ps and hold +15.0 ps at the stage.

Global route, before repair
===========================

Global routes read -41.7 ps (TNS -206.6 ps, 18 endpoints below 0):

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst (ps)
     - Depth
     - Wire (um)
   * - ``u_store.lead_group[*]``
     - ``u_store.g_bank[*].u_bank.in_word[*]/D``
     - 5
     - -41.7
     - 9 to 11
     - 141
   * - ``u_store.merge_word[*]``
     - ``u_aligner.arrival_keep[*][*]/D``
     - 36
     - -18.8
     - 8 to 12
     - 128
   * - ``u_store.read_bank[*]``
     - ``u_store.merge_word[*]/D``
     - 3
     - -5.8
     - 7 to 8
     - 93
   * - ``u_store.g_bank[*].u_bank.head_valid``
     - ``u_store.g_bank[*].u_bank.head_word[*]/D``
     - 3
     - -3.3
     - 10 to 11
     - 278

The first two are the store's word formation into the bank interface and
the east-west run from the merge to the aligner's arrival registers, both
long wires across the strip. Repair at the stage gave +19.9 ps.

Routed, sign-off timing
=======================

After detailed routing and the post-route stage the flow read +25.2 ps at
func SS and hold +7.8 ps at FF. The sign-off command's own sessions, on
extracted parasitics, passed every slack and electrical item::

   PASS  electrical   13 of 13 items passed, 198 s
   PASS  slack        36 of 36 items passed, 198 s
   figures: period_ns=0.833 setup_slack_ns=0.037767 hold_slack_ns=0.010912

The worst setup path is ``u_config.packets[2]`` into
``u_store.g_bank[2].u_bank.in_word[87]`` (a status word's counter, 14
levels, +37.8 ps), the worst hold ``pl_data[3]`` into its port register at
FF (+10.9 ps), and shift reads +144.1 ps. In the sign-off session 205
endpoints lie within 60 ps and none fails. The classes nearest to failing
are the counters and resolver flags into ``in_word`` (+37.8 to +46.6 ps),
the ingress data into the decoders' ``value`` (+38.4 ps, 27 endpoints),
``s5_sop`` into the store's free count (+39.5 ps) and ``rec_ready`` into
the output register (+42.1 ps, 93 endpoints).

The routed layout holds 51,012 cells apart from taps, fill and macros, of
which 1,617 (3.2%) are SLVT: 740 clock tree buffers, 549 logic cells, 280
setup repair cells, 22 clock gates and a few others. The floorplan check
gave 47.8% utilization at the clock tree stage and 48.1% routed, with
45.2% the densest region (the strip above bank 0).

Decision
========

No class fails at sign-off, so no RTL or floorplan change was called for
by this pass. The classes that failed before repair (``rec_ready`` into
the output register, the store's word formation into ``in_word``, the
east-west run into the aligner) were closed by sizing and buffering on
their own paths, with the SLVT share at 3.2%. The folded release 1.2 RTL is
therefore the RTL of the grade, and the pass went on to the whole sign-off
run.
