==============================
Whole sign-off and release 1.1
==============================

This is the sign-off of the power change (``power-1.1``), with the chains
ordered by clock leaf (``closure-buffers``) and the hand-off constraints
and read-back for every mode and corner. From an empty build folder:

* ``make signoff SIGNOFF_FLAGS=--record`` on commit ``bdb41e1`` built the
  flow to GDS, ran the project's own checks and the long bench run, the
  whole sign-off command, the hand-off views with their read-back and the
  withdrawn-shape check. The hand-off step ran with the read-back of commit
  ``a52a7d7``, which changes only the hand-off scripts, so the layout and
  the sign-off are those of ``a52a7d7`` too;
* ``signoff run signoff/mdp_parser.toml --release`` then judged the same
  build against the release bars;
* ``signoff run signoff/mdp_parser_stalls.toml --only power`` gave the
  power of the same layout on ``test=stalls``.

.. code-block:: text

   $ make signoff SIGNOFF_FLAGS=--record
   ok SLVT 2.6% of 49387 cells (limit 32%)
   ok   chains balanced within one flop (lengths 801 802)
   xprop check PASS
   scan check PASS
   test=refusals: BENCH PASS (186.5 s)
   PASS  slack        36 of 36 items passed, 949 s
   PASS  power        4 of 4 items passed, 1036 s
   PASS  mutants      2 of 2 items passed, 1939 s
           note: survivor 6 (all): rtl/mdp_config_status.sv:138: u_config.dropped[24] stuck at 0 (Yosys's $dff, pin Q, bit 24 of 32)
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS mdp_parser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check: func  SS setup netlist    51.96 ps, sign-off    51.74 ps, difference   0.22 ps
   check: func  FF hold  netlist    10.11 ps, sign-off    10.33 ps, difference  -0.22 ps
   check: layout passed
   withdrawn shape check passed

.. code-block:: text

   $ signoff run signoff/mdp_parser.toml --release
   PASS  mutants      2 of 2 items passed, 1951 s
           note: survivor 6 (all): rtl/mdp_config_status.sv:138: u_config.dropped[24] stuck at 0 (Yosys's $dff, pin Q, bit 24 of 32)
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS mdp_parser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   $ signoff run signoff/mdp_parser_stalls.toml --only power
   figures: power_mw=67.049

Two earlier whole runs of this release failed and decided the last two
flow changes. The first stopped in the clock tree stage on the new SRAM
clock check (``an SRAM clock comes 14.2 ps after its registers, over
10 ps``): the tree balanced the macros with the whole tree, while their
input registers, behind gates of their own, came earlier. The stage now
hangs such a bank's SRAM gate one level up the tree (banks 1 to 3 here),
which leaves every SRAM clock between 16.9 ps before and 1.0 ps after its
registers. The second failed ``structure`` (``2 combinational loops``,
``2 nets with drivers that can fight: rec_lane_valid[1], rec_valid``)
after the flow first split the ports that shared a net with the block's
cells: the block's net kept the port's name, and the netlist reader joined
them again. The port now keeps its name on its own net.

Results against release 1.0
===========================

.. table:: Before (``signoff-release``, ``fba8c43``) and after (this run)

   ================================  ================  ===================  ===================
   Figure                            Target            Release 1.0          Release 1.1
   ================================  ================  ===================  ===================
   Power at TT, bench workload       <= 62 mW          104.6 mW             51.3 mW
   SRAM macros (with 24 mW fixed)                      73.4 mW              26.1 mW
   Flip-flops                                          17.7 mW              14.2 mW
   Clock tree buffers                                  6.05 mW (417)        4.48 mW (439)
   Hold buffers                                        0.36 mW (4,021)      0.18 mW (1,859)
   Other buffers and inverters                         4.97 mW              4.26 mW
   Logic                                               2.09 mW              2.09 mW
   Clock gates                                         0.03 mW (13)         0.07 mW (30)
   Setup WNS at SS, func / shift     >= 0              +82.0 / +144.8 ps    +51.7 / +163.5 ps
   Hold WNS at FF / SS               >= 0              +10.8 / +29.3 ps     +10.3 / +35.9 ps
   Clock pin slew at TT              <= 60 ps          46.5 ps              43.0 ps
   Port registers from the mean, SS  <= 45.5 ps        10.6 ps              11.7 ps
   core_clk insertion at SS                            266.2 ps             259.1 ps
   IR drop, VDD / VSS                <= 3%             0.716% / 0.710%      0.613% / 0.591%
   Cells at synthesis                                  44,965               41,391
   Flip-flops                                          12,831               12,831
   Placed cells, cell area                             56,122, 8,520 um2    49,387, 7,999 um2
   Utilization, routed                                 49.0%                47.8%
   Wire length                                         726,177 um           698,041 um
   SLVT share                        <= 32%            2.3%                 2.6%
   DRC, router violations            0                 0, 0                 0, 0
   Beat to record, no backlog        <= 13 cycles      13 (12 in workload)  13 (12 in workload)
   Payload rate                      >= 281.6 Gb/s     281.63 Gb/s          281.63 Gb/s
   ================================  ================  ===================  ===================

The power breakdown is ``scripts/power_breakdown.py`` on the sign-off
folder; the worst no-backlog latency is from ``tb/run_bench.sh`` on this
RTL (48,346 records, as in 1.0). The macros' internal power is 0 on the
workload, because no bank is read or written there and its gate passes no
edge. On ``test=stalls``, which builds a backlog in every bank, the same
layout reads 67.0 mW: each bank's macros are clocked in 34.0% to 34.2% of
the cycles, their ``ce_in`` is high in the same share, and each macro's
internal power is 1.02 mW, 34.6% of the 2.96 mW that a free-running clock
costs. Every figure that rests on the SRAM's typical-only Liberty (the
macro power, the drop and the paths through the macros) is an estimate.

The setup margin at SS fell by 30 ps because setup repair now runs only on
a miss (``closure-buffers``): the worst path is the ``rec_ready`` input
through its buffer tree to the output and skid registers, at +51.7 ps. In
the sign-off's own timing at SS the enables of the new gates have at least
+102.0 ps (the SRAM gate of bank 3, whose enable depends on the merge's
``pop`` from the far end of the strip), and the word registers' gates
+145.5 ps. At FF the worst hold on a macro input is +17.6 ps (bank 0,
``wd_in[17]``), as in 1.0, with the SRAM clocks no later than their
registers.

Worst paths
===========

The tables come from fresh timing sessions on the sign-off command's own
netlist, parasitics and constraints, generated by ``make records``
(``flow/path_report.tcl`` and ``scripts/worst_paths.py``) and pasted as
printed. The worst setup paths at SS now start at ``rec_ready``, the one
input that steers registers in its own cycle (review case R2), with 3
cells of logic behind its buffer tree.

Setup at SS, functional mode
----------------------------

The worst slack is 51.7 ps, as in the sign-off report.

==  =============  =============================================  ====================  =====  =======  ==========  ====
#   Startpoint     Endpoint                                       Units                 Logic  Buffers  Slack (ps)  SRAM
==  =============  =============================================  ====================  =====  =======  ==========  ====
1   ``rec_ready``  ``u_aligner.output_data[489]$_SDFFE_PP0P_/D``  rec_ready, u_aligner  3      5        51.7        no
2   ``rec_ready``  ``u_aligner.output_data[31]$_SDFFE_PP0P_/D``   rec_ready, u_aligner  3      7        55.2        no
3   ``rec_ready``  ``u_aligner.output_data[502]$_SDFFE_PP0P_/D``  rec_ready, u_aligner  3      5        55.9        no
4   ``rec_ready``  ``u_aligner.output_data[532]$_SDFFE_PP0P_/D``  rec_ready, u_aligner  3      5        56.5        no
5   ``rec_ready``  ``u_aligner.output_data[47]$_SDFFE_PP0P_/D``   rec_ready, u_aligner  3      7        56.6        no
6   ``rec_ready``  ``u_aligner.output_data[167]$_SDFFE_PP0P_/D``  rec_ready, u_aligner  3      5        56.7        no
7   ``rec_ready``  ``u_aligner.output_data[212]$_SDFFE_PP0P_/D``  rec_ready, u_aligner  3      5        57.1        no
8   ``rec_ready``  ``u_aligner.output_data[6]$_SDFFE_PP0P_/D``    rec_ready, u_aligner  3      7        57.3        no
9   ``rec_ready``  ``u_aligner.output_data[36]$_SDFFE_PP0P_/D``   rec_ready, u_aligner  3      7        57.4        no
10  ``rec_ready``  ``u_aligner.output_data[230]$_SDFFE_PP0P_/D``  rec_ready, u_aligner  3      5        58.0        no
==  =============  =============================================  ====================  =====  =======  ==========  ====

Setup at SS, shift mode
-----------------------

The worst slack is 163.5 ps, as in the sign-off report.

==  ==============  =============================================  ===================================  =====  =======  ==========  ====
#   Startpoint      Endpoint                                       Units                                Logic  Buffers  Slack (ps)  SRAM
==  ==============  =============================================  ===================================  =====  =======  ==========  ====
1   ``core_rst_n``  ``u_aligner.output_data[279]$_SDFFE_PP0P_/D``  core_rst_n, u_core_reset, u_aligner  4      12       163.5       no
2   ``core_rst_n``  ``u_aligner.output_data[284]$_SDFFE_PP0P_/D``  core_rst_n, u_core_reset, u_aligner  4      12       164.3       no
3   ``core_rst_n``  ``u_aligner.output_data[248]$_SDFFE_PP0P_/D``  core_rst_n, u_core_reset, u_aligner  4      12       165.6       no
4   ``core_rst_n``  ``u_aligner.output_data[273]$_SDFFE_PP0P_/D``  core_rst_n, u_core_reset, u_aligner  4      12       165.6       no
5   ``core_rst_n``  ``u_aligner.output_data[313]$_SDFFE_PP0P_/D``  core_rst_n, u_core_reset, u_aligner  4      12       165.7       no
6   ``core_rst_n``  ``u_aligner.output_data[293]$_SDFFE_PP0P_/D``  core_rst_n, u_core_reset, u_aligner  4      12       165.9       no
7   ``core_rst_n``  ``u_aligner.output_data[325]$_SDFFE_PP0P_/D``  core_rst_n, u_core_reset, u_aligner  4      12       166.0       no
8   ``core_rst_n``  ``u_aligner.output_data[335]$_SDFFE_PP0P_/D``  core_rst_n, u_core_reset, u_aligner  4      12       166.1       no
9   ``core_rst_n``  ``u_aligner.output_data[329]$_SDFFE_PP0P_/D``  core_rst_n, u_core_reset, u_aligner  4      12       166.2       no
10  ``core_rst_n``  ``u_aligner.output_data[198]$_SDFFE_PP0P_/D``  core_rst_n, u_core_reset, u_aligner  4      12       166.5       no
==  ==============  =============================================  ===================================  =====  =======  ==========  ====

Hold at FF, functional mode
---------------------------

The worst slack is 10.3 ps, as in the sign-off report.

==  ==========================================  ======================================  =======================  =====  =======  ==========  ====
#   Startpoint                                  Endpoint                                Units                    Logic  Buffers  Slack (ps)  SRAM
==  ==========================================  ======================================  =======================  =====  =======  ==========  ====
1   ``pl_data[2]``                              ``u_ingress.port_data[2]$_DFF_P_/D``    pl_data[2], u_ingress    0      2        10.3        no
2   ``u_aligner.arrival_word[0][211]$_DFF_P_``  ``u_store.merge_word[218]$_DFF_P_/SI``  u_aligner, u_store       0      0        10.9        no
3   ``pl_data[198]``                            ``u_ingress.port_data[198]$_DFF_P_/D``  pl_data[198], u_ingress  0      2        12.3        no
4   ``u_resolver.s2_data[234]$_DFF_P_``         ``u_resolver.s3_data[249]$_DFF_P_/SI``  u_resolver               0      0        12.5        no
5   ``u_resolver.s2_data[42]$_DFF_P_``          ``u_resolver.s5_data[149]$_DFF_P_/SI``  u_resolver               0      0        13.1        no
6   ``pl_data[232]``                            ``u_ingress.port_data[232]$_DFF_P_/D``  pl_data[232], u_ingress  0      2        13.6        no
7   ``pl_data[183]``                            ``u_ingress.port_data[183]$_DFF_P_/D``  pl_data[183], u_ingress  0      2        13.6        no
8   ``pl_data[215]``                            ``u_ingress.port_data[215]$_DFF_P_/D``  pl_data[215], u_ingress  0      2        13.7        no
9   ``pl_data[167]``                            ``u_ingress.port_data[167]$_DFF_P_/D``  pl_data[167], u_ingress  0      2        13.8        no
10  ``scan_in[4]``                              ``u_resolver.s4_time[13]$_DFF_P_/SI``   scan_in[4], u_resolver   0      2        14.0        no
==  ==========================================  ======================================  =======================  =====  =======  ==========  ====

Hold at FF, shift mode
----------------------

The worst slack is 10.3 ps, as in the sign-off report.

==  ==========================================  ======================================  =======================  =====  =======  ==========  ====
#   Startpoint                                  Endpoint                                Units                    Logic  Buffers  Slack (ps)  SRAM
==  ==========================================  ======================================  =======================  =====  =======  ==========  ====
1   ``pl_data[2]``                              ``u_ingress.port_data[2]$_DFF_P_/D``    pl_data[2], u_ingress    0      2        10.3        no
2   ``u_aligner.arrival_word[0][211]$_DFF_P_``  ``u_store.merge_word[218]$_DFF_P_/SI``  u_aligner, u_store       0      0        10.9        no
3   ``pl_data[198]``                            ``u_ingress.port_data[198]$_DFF_P_/D``  pl_data[198], u_ingress  0      2        12.3        no
4   ``u_resolver.s2_data[234]$_DFF_P_``         ``u_resolver.s3_data[249]$_DFF_P_/SI``  u_resolver               0      0        12.5        no
5   ``u_resolver.s2_data[42]$_DFF_P_``          ``u_resolver.s5_data[149]$_DFF_P_/SI``  u_resolver               0      0        13.1        no
6   ``pl_data[232]``                            ``u_ingress.port_data[232]$_DFF_P_/D``  pl_data[232], u_ingress  0      2        13.6        no
7   ``pl_data[183]``                            ``u_ingress.port_data[183]$_DFF_P_/D``  pl_data[183], u_ingress  0      2        13.6        no
8   ``pl_data[215]``                            ``u_ingress.port_data[215]$_DFF_P_/D``  pl_data[215], u_ingress  0      2        13.7        no
9   ``pl_data[167]``                            ``u_ingress.port_data[167]$_DFF_P_/D``  pl_data[167], u_ingress  0      2        13.8        no
10  ``scan_in[4]``                              ``u_resolver.s4_time[13]$_DFF_P_/SI``   scan_in[4], u_resolver   0      2        14.0        no
==  ==========================================  ======================================  =======================  =====  =======  ==========  ====

Logic counts the cell stages between startpoint and endpoint, less the buffers and inverters
(hold buffers included), which are counted apart. Cells named by synthesis or repair
(``_NNNNN_``, ``rebufferN``) carry no unit in their names, so the units column lists
the units of the named cells and ports on the path. A slack on a path through a
``fakeram_256x64`` macro is an estimate, because the macro has a typical-corner model only.

The critical path runs from ``rec_ready`` to ``u_aligner.output_data[489]$_SDFFE_PP0P_/D`` (rec_ready, u_aligner), with 51.7 ps of slack.


The global route's congestion map of this layout
(``runs/signoff-1.1-congestion.png``, drawn by ``make records`` from the
stage's saved grid) shows no overflow.

Not checked
===========

The DRC deck ran on 88 of the die's 440 windows, as the command draws
them. Glitch power is left out, because the activity comes from a run
without cell delays. The workload never opens an SRAM gate, so the gates
are exercised only by the runs that build a backlog.
