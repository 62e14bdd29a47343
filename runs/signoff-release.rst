=====================================
Whole sign-off and release 1.0
=====================================

This is the sign-off of the RTL after its one change since the freeze
(``rtl-prune``), with the post-route ECO stage, and the release run that
followed it. On commit ``fba8c43``, from an empty build folder:

* ``make signoff SIGNOFF_FLAGS=--record`` built the flow to GDS, ran the
  project's own checks and the long bench run, the whole sign-off command,
  the hand-off views with their read-back, and the withdrawn-shape check;
* ``signoff run signoff/mdp_parser.toml --release`` then judged the same
  build against the release bars.

.. code-block:: text

   $ make signoff SIGNOFF_FLAGS=--record
   ok SLVT 2.3% of 56122 cells (limit 32%)
   ok   chains balanced within one flop (lengths 801 802)
   xprop check PASS
   scan check PASS
   test=refusals: BENCH PASS (151.3 s)
   PASS  rtl          6 of 6 items passed, 416 s
   PASS  slack        36 of 36 items passed, 561 s
   PASS  mutants      2 of 2 items passed, 1471 s
           note: survivor 6 (all): rtl/mdp_config_status.sv:138: u_config.dropped[24] stuck at 0 (Yosys's $dff, pin Q, bit 24 of 32)
   PASS  drc          3 of 3 items passed, 1554 s
   SIGNOFF PASS mdp_parser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check: func  SS setup as read    82.01 ps, as read                   82.01 ps, sign-off    82.01 ps, difference   0.00 ps
   check: func  FF hold  as read    10.78 ps, as read                   10.78 ps, sign-off    10.78 ps, difference  -0.00 ps
   check: layout passed
   withdrawn shape check passed

   $ signoff run signoff/mdp_parser.toml --release
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS mdp_parser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO stage found nothing to repair: on extracted parasitics its own
timer read setup +72.2 ps at SS in ``func`` and +134.7 ps in ``shift``,
and hold +27.9 ps at SS and +9.9 ps at FF. The sign-off reads setup
9.8 ps better than the ECO stage's timer at SS and hold 0.9 ps better at
FF. After the run, ``make check-handoff-bad`` showed the read-back
rejecting an SDC without one exception and an abstract without one pin.

Results against the targets
===========================

.. table:: Before (``signoff-freeze``, commit ``dea4df7``) and after

   ==============================  ================  ==================  ==================
   Figure                          Target            Freeze              This run
   ==============================  ================  ==================  ==================
   Setup WNS at SS, func           >= 0              +51.5 ps            +82.0 ps
   Setup WNS at SS, shift          >= 0              +172.2 ps           +144.8 ps
   Setup TNS                       0                 0                   0
   Hold WNS at FF                  >= 0              +12.2 ps            +10.8 ps
   Hold WNS at SS                  >= 0              +39.4 ps            +29.3 ps
   Clock pin slew at TT            <= 60 ps          42.9 ps             46.5 ps
   Port register skew, core_clk    <= 45.5 ps        6.3 ps              10.6 ps
   Port register skew, tod_clk     <= 160 ps         1.3 ps              0.5 ps
   core_clk insertion at SS        n/a               290 ps              266 ps
   IR drop, VDD / VSS              <= 3%             0.72% / 0.71%       0.716% / 0.710%
   SLVT share                      <= 32%            4.7%                2.3%
   DRC, router violations          0                 0, 0                0, 0
   Global route overflow           0                 0                   0
   Cells at synthesis              n/a               46,875              44,965
   Flip-flops                      n/a               13,617              12,831
   Placed cells, cell area         n/a               59,190, 9,022 um2   56,122, 8,520 um2
   Utilization                     n/a               50.3%               49.0%
   Wire length                     n/a               750,022 um          726,177 um
   Power at TT (workload)          n/a               106.9 mW            104.6 mW
   Beat to record (workload)       <= 13 cycles      12 cycles           12 cycles
   Payload rate                    >= 281.6 Gb/s     281.63 Gb/s         281.63 Gb/s
   ==============================  ================  ==================  ==================

Setup is 30.5 ps better than at the freeze. The synthesis of this RTL met
its own layout estimate with 17 ps to spare, and the placed design has
3,068 cells and 502 um2 less. Hold at FF is 1.4 ps worse and stays
positive. The shift-mode setup, now set by the reset pin's path into the
configuration registers, is 27.4 ps smaller within its 10 ns period.

Worst paths
===========

The tables come from fresh timing sessions on the sign-off command's own
netlist, parasitics and constraints (``make records``, which writes them
with ``flow/path_report.tcl`` and ``scripts/worst_paths.py``). Each
session's worst slack equals the sign-off's.

Setup at SS, functional mode
----------------------------

The worst slack is 82.0 ps, as in the sign-off report.

==  =======================================  ==========================================================  =====================  =====  =======  ==========  ====
#   Startpoint                               Endpoint                                                    Units                  Logic  Buffers  Slack (ps)  SRAM
==  =======================================  ==========================================================  =====================  =====  =======  ==========  ====
1   ``u_ingress.s1_data[241]$_DFF_P_``       ``u_resolver.g_decoder[29].u_decoder.exit_near$_DFF_P_/D``  u_ingress, u_resolver  12     3        82.0        no
2   ``u_store.packet_open$_SDFFE_PP0P_``     ``u_store.g_bank[1].u_bank.in_word[85]$_DFFE_PP_/D``        u_store                15     3        87.4        no
3   ``u_config.max_length[3]$_SDFFE_PP1P_``  ``u_resolver.g_decoder[9].u_decoder.stop$_DFF_P_/D``        u_config, u_resolver   16     4        90.6        no
4   ``u_config.max_length[0]$_SDFFE_PP1P_``  ``u_resolver.g_decoder[15].u_decoder.stop$_DFF_P_/D``       u_config, u_resolver   12     5        90.8        no
5   ``u_ingress.s1_data[201]$_DFF_P_``       ``u_resolver.g_decoder[24].u_decoder.value[15]$_DFF_P_/D``  u_ingress, u_resolver  9      5        91.5        no
6   ``u_store.packet_open$_SDFFE_PP0P_``     ``u_store.g_bank[1].u_bank.in_word[99]$_DFFE_PP_/D``        u_store                9      4        92.7        no
7   ``u_store.merge_word[59]$_DFF_P_``       ``u_aligner.arrival_keep[0][18]$_DFF_P_/D``                 u_store, u_aligner     8      2        94.7        no
8   ``u_ingress.s1_data[59]$_DFF_P_``        ``u_resolver.g_decoder[6].u_decoder.value[9]$_DFF_P_/D``    u_ingress, u_resolver  12     4        94.8        no
9   ``u_store.packet_open$_SDFFE_PP0P_``     ``u_store.g_bank[3].u_bank.in_word[23]$_DFFE_PP_/D``        u_store                15     2        96.3        no
10  ``u_resolver.s5_parsed$_SDFF_PP0_``      ``u_store.g_bank[3].u_bank.in_word[107]$_DFFE_PP_/D``       u_resolver, u_store    16     2        96.6        no
==  =======================================  ==========================================================  =====================  =====  =======  ==========  ====

Setup at SS, shift mode
-----------------------

The worst slack is 144.8 ps, as in the sign-off report.

==  ==============  ===========================================  ====================================  =====  =======  ==========  ====
#   Startpoint      Endpoint                                     Units                                 Logic  Buffers  Slack (ps)  SRAM
==  ==============  ===========================================  ====================================  =====  =======  ==========  ====
1   ``core_rst_n``  ``u_config.min_length[7]$_SDFFE_PP0P_/D``    core_rst_n, u_core_reset, u_config    3      14       144.8       no
2   ``core_rst_n``  ``u_config.min_length[13]$_SDFFE_PP0P_/D``   core_rst_n, u_core_reset, u_config    3      14       147.5       no
3   ``core_rst_n``  ``u_config.min_length[12]$_SDFFE_PP0P_/D``   core_rst_n, u_core_reset, u_config    3      14       148.3       no
4   ``core_rst_n``  ``u_config.min_length[10]$_SDFFE_PP0P_/D``   core_rst_n, u_core_reset, u_config    3      14       149.0       no
5   ``core_rst_n``  ``u_config.min_length[14]$_SDFFE_PP0P_/D``   core_rst_n, u_core_reset, u_config    3      14       149.3       no
6   ``core_rst_n``  ``u_config.min_length[11]$_SDFFE_PP0P_/D``   core_rst_n, u_core_reset, u_config    3      14       150.1       no
7   ``core_rst_n``  ``u_config.min_length[9]$_SDFFE_PP0P_/D``    core_rst_n, u_core_reset, u_config    3      14       150.3       no
8   ``core_rst_n``  ``u_config.min_length[8]$_SDFFE_PP0P_/D``    core_rst_n, u_core_reset, u_config    3      14       151.7       no
9   ``core_rst_n``  ``u_resolver.carry_entry[21]$_SDFF_PP0_/D``  core_rst_n, u_core_reset, u_resolver  5      11       151.8       no
10  ``core_rst_n``  ``u_config.min_length[15]$_SDFFE_PP0P_/D``   core_rst_n, u_core_reset, u_config    3      14       152.3       no
==  ==============  ===========================================  ====================================  =====  =======  ==========  ====

Hold at FF, functional mode
---------------------------

The worst slack is 10.8 ps, as in the sign-off report.

==  ========================================================  ==============================================================  ===================  =====  =======  ==========  ====
#   Startpoint                                                Endpoint                                                        Units                Logic  Buffers  Slack (ps)  SRAM
==  ========================================================  ==============================================================  ===================  =====  =======  ==========  ====
1   ``u_store.previous_time[48]$_DFF_P_``                     ``u_store.g_bank[1].u_bank.in_word[158]$_DFFE_PP_/SI``          u_store              0      0        10.8        no
2   ``u_resolver.g_entry[13].g_value.n_value_q[5]$_DFF_P_``   ``u_resolver.g_decoder[13].u_decoder.value[5]$_DFF_P_/SI``      u_resolver           0      0        11.3        no
3   ``u_resolver.s4_data[175]$_DFF_P_``                       ``u_store.g_bank[3].u_bank.in_word[109]$_DFFE_PP_/SI``          u_resolver, u_store  0      0        11.9        no
4   ``u_resolver.g_entry[11].g_value.n_value_q[4]$_DFF_P_``   ``u_resolver.r_code[12][1]$_DFF_P_/SI``                         u_resolver           0      0        12.3        no
5   ``u_resolver.s4_data[54]$_DFF_P_``                        ``u_store.g_bank[1].u_bank.in_word[59]$_DFFE_PP_/SI``           u_resolver, u_store  0      0        12.8        no
6   ``u_resolver.g_entry[6].g_value.n_value_q[12]$_DFF_P_``   ``u_resolver.g_decoder[5].u_decoder.chain$_DFF_P_/SI``          u_resolver           0      0        12.9        no
7   ``u_resolver.g_entry[4].g_value.n_value_q[3]$_DFF_P_``    ``u_resolver.g_entry[0].g_index.r_index_q[0]$_DFF_P_/SI``       u_resolver           0      0        12.9        no
8   ``u_store.previous_seq[26]$_DFF_P_``                      ``u_config.dropped[27]$_SDFF_PP0_/SI``                          u_store, u_config    0      0        13.1        no
9   ``u_resolver.g_entry[14].g_value.n_value_q[10]$_DFF_P_``  ``u_resolver.g_decoder[14].u_decoder.value[10]$_DFF_P_/SI``     u_resolver           0      0        13.1        no
10  ``u_resolver.g_entry[29].g_lead.n_lead_q$_DFF_P_``        ``u_resolver.g_entry[8].g_last_value.r_value_q[4]$_DFF_P_/SI``  u_resolver           0      0        13.1        no
==  ========================================================  ==============================================================  ===================  =====  =======  ==========  ====

Hold at FF, shift mode
----------------------

The worst slack is 10.8 ps, as in the sign-off report.

==  ========================================================  ==============================================================  ===================  =====  =======  ==========  ====
#   Startpoint                                                Endpoint                                                        Units                Logic  Buffers  Slack (ps)  SRAM
==  ========================================================  ==============================================================  ===================  =====  =======  ==========  ====
1   ``u_store.previous_time[48]$_DFF_P_``                     ``u_store.g_bank[1].u_bank.in_word[158]$_DFFE_PP_/SI``          u_store              0      0        10.8        no
2   ``u_resolver.g_entry[13].g_value.n_value_q[5]$_DFF_P_``   ``u_resolver.g_decoder[13].u_decoder.value[5]$_DFF_P_/SI``      u_resolver           0      0        11.3        no
3   ``u_resolver.s4_data[175]$_DFF_P_``                       ``u_store.g_bank[3].u_bank.in_word[109]$_DFFE_PP_/SI``          u_resolver, u_store  0      0        11.9        no
4   ``u_resolver.g_entry[11].g_value.n_value_q[4]$_DFF_P_``   ``u_resolver.r_code[12][1]$_DFF_P_/SI``                         u_resolver           0      0        12.3        no
5   ``u_resolver.s4_data[54]$_DFF_P_``                        ``u_store.g_bank[1].u_bank.in_word[59]$_DFFE_PP_/SI``           u_resolver, u_store  0      0        12.8        no
6   ``u_resolver.g_entry[6].g_value.n_value_q[12]$_DFF_P_``   ``u_resolver.g_decoder[5].u_decoder.chain$_DFF_P_/SI``          u_resolver           0      0        12.9        no
7   ``u_resolver.g_entry[4].g_value.n_value_q[3]$_DFF_P_``    ``u_resolver.g_entry[0].g_index.r_index_q[0]$_DFF_P_/SI``       u_resolver           0      0        12.9        no
8   ``u_store.previous_seq[26]$_DFF_P_``                      ``u_config.dropped[27]$_SDFF_PP0_/SI``                          u_store, u_config    0      0        13.1        no
9   ``u_resolver.g_entry[14].g_value.n_value_q[10]$_DFF_P_``  ``u_resolver.g_decoder[14].u_decoder.value[10]$_DFF_P_/SI``     u_resolver           0      0        13.1        no
10  ``u_resolver.g_entry[29].g_lead.n_lead_q$_DFF_P_``        ``u_resolver.g_entry[8].g_last_value.r_value_q[4]$_DFF_P_/SI``  u_resolver           0      0        13.1        no
==  ========================================================  ==============================================================  ===================  =====  =======  ==========  ====

Logic counts the cell stages between startpoint and endpoint, less the buffers and inverters
(hold buffers included), which are counted apart. Cells named by synthesis or repair
(``_NNNNN_``, ``rebufferN``) carry no unit in their names, so the units column lists
the units of the named cells and ports on the path. A slack on a path through a
``fakeram_256x64`` macro is an estimate, because the macro has a typical-corner model only.

The critical path runs from ``u_ingress.s1_data[241]$_DFF_P_`` to ``u_resolver.g_decoder[29].u_decoder.exit_near$_DFF_P_/D`` (u_ingress, u_resolver), with 82.0 ps of slack.

The critical path in ``func`` lies in the chain resolver's offset
decoders. It runs from an ingress data register (``s1_data``) through a
ripple of OA331 and OA332 cells that compares the 16-bit length at offset
29 with a configured bound, and then through the AND of the link and
near conditions into that decoder's ``exit_near`` register: 12 cell stages
and 3 buffers. Its capture clock arrives 33 ps before its launch clock,
of which 22 ps return as reconvergence pessimism. The next paths are of
two kinds: the decoders' length checks from the ``min_length`` and
``max_length`` registers, and the store's word steering from
``packet_open`` into the bank input words. None passes through a macro,
so none rests on the typical-only SRAM model. To move it, the decoders
could compare the length bytes with the bounds one stage earlier, since
the bounds change only with a configuration packet, or the ingress
registers that feed the decoders could be clocked from a branch that
arrives no later than the decoders'. Neither is needed at 82 ps of slack.

In ``shift`` the worst paths run from the ``core_rst_n`` pin through the
synchronizer bypass into the configuration registers, inside the 909 ps
bound of the reset pins. The worst hold paths at FF are scan shift paths,
from a flip-flop's output to the scan input of the next one on its chain,
with no logic between them, and they are the same in both modes because
``func`` keeps the hold checks at the scan inputs.

Placed cells by class
=====================

From the final database by ``flow/cell_classes.tcl``:

.. code-block:: text

   cell classes: 44981 instances in the synthesized netlist
   ============================  =======  =======  =========
   Class                           Count  Resized   Area um2
   ============================  =======  =======  =========
   logic                           29430    14833     2785.9
   scan flip-flops                 12831      926     4692.2
   plain flip-flops                    0        0        0.0
   clock gates                        13       13        3.9
   lockup latches                      2                 0.4
   clock tree buffers                417                74.4
   port buffers                      339                24.7
   slew and load repair buffers      253                20.0
   setup repair buffers             6387               454.1
   setup repair logic               2429               218.5
   hold buffers                     4021               245.7
   taps and end caps                2823                82.3
   fill and decap                 583389             16735.0
   macros                             16             11235.8
   other                               0                 0.0
   ============================  =======  =======  =========
   total                          642350             36572.9
   ============================  =======  =======  =========
   placed cells, all but taps, end caps, fill and macros: 56122, 8519.7 um2
   standard cells in the synthesized netlist: 44965, of which 42274 keep their name in the layout

The specification's planned size now follows this breakdown (``Size`` in
the design specification).

Congestion
==========

.. image:: signoff-release-congestion.png
   :width: 100%

Global route usage against capacity in each gcell after the repairs at
global routing, summed over the horizontal (M2, M4, M6) and over the
vertical (M3, M5, M7) signal layers, drawn by ``make records``
(``flow/congestion_dump.tcl`` and ``flow/congestion_image.py``). Over the
macros the layers that a macro blocks throughout are left out. The first
global route had 2,196 tracks of overflow, the router's extra iterations
left none, and detailed routing ended with no violation.

.. code-block:: text

   congestion: M2  HORIZONTAL usage   1021170, capacity   1941408,  52.6%
   congestion: M3  VERTICAL   usage    815233, capacity   2071675,  39.4%
   congestion: M4  HORIZONTAL usage    796577, capacity   1561212,  51.0%
   congestion: M5  VERTICAL   usage    291135, capacity   1553713,  18.7%
   congestion: M6  HORIZONTAL usage    464267, capacity   1170288,  39.7%
   congestion: M7  VERTICAL   usage    248474, capacity   1165328,  21.3%
   congestion image: horizontal (M2 M4 M6): worst gcell 100.0%, up to 30% 51272, 30 to 50% 30240, 50 to 70% 29479, 70 to 80% 12637, 80 to 90% 4381, 90 to 100% 2779, over 100% 0 of 130788 gcells
   congestion image: vertical (M3 M5 M7): worst gcell 91.9%, up to 30% 83051, 30 to 50% 30536, 50 to 70% 14604, 70 to 80% 1783, 80 to 90% 667, 90 to 100% 147, over 100% 0 of 130788 gcells

The busiest horizontal gcells lie in the strip above banks 1 and 2, where
the store's write and read buses run, and none is over capacity.

Mutants
=======

The mutation check caught 29 of 30 drawn mutants and 20 of 20 in control
logic. One survived:

.. table:: Surviving mutants

   =======================  ====  ================================  ===========================================
   Module                   Line  Mutation                          Outcome
   =======================  ====  ================================  ===========================================
   ``mdp_config_status``    138   ``dropped`` bit 24 stuck at 0     killed by ``tb/run_bench.sh long``, which
                                  (register output)                 ``make signoff`` runs and which passed;
                                                                    the command's own bench cannot reach it
                                                                    within 40 s, so it stays a survivor there
   =======================  ====  ================================  ===========================================

The three survivors of the first sign-off of this RTL change are described
in ``rtl-prune``: two sat in logic that no input reaches at
``STARTS_PER_BEAT`` = 2 and are no longer built, and a boundary case now
kills the third.

Not checked, or estimated
=========================

* DRC ran on 88 of the die's 440 windows, as the command draws them.
* Timing through the macros, their power and the drop rest on the SRAM's
  typical-only Liberty and 1.5 mW for each macro, and are estimates.
* The command found 62,751 markers in 13 rules that stock blocks break
  too, and did not judge them.
