===========================
Release 1.0 power breakdown
===========================

Release 1.0 (commit ``fba8c43``) signed off at 104.6 mW at TT on the
bench's workload, the ``power_mw`` of the sign-off command's power check in
run ``signoff-release``. Seven tenths of it is in the sixteen SRAM macros,
and most of that is the energy of their clock pins, paid in every cycle
although no bank is ever enabled on the workload. This record breaks the
figure down and gives the reason for the RTL change after the release:
clock gates in front of each bank's SRAM clocks, and gates for the sparse
register groups of the candidate store.

Nothing was run again. The breakdown reads the run's folder as it stands:
the power check's per-instance report, the workload's activity on every pin
(4,354 ``core_clk`` cycles of ``test=workload``, seed 1: back-to-back
1,472-byte packets, then 200GbE pacing), the run's figures and the netlist
that the sign-off exported from the final database. The per-instance power
sums to 80.59 mW, and the check adds the specification's fixed 1.5 mW for
each of the 16 macros (24 mW) to reach ``power_mw``. The script holds its
sums to the run's own figures and stops on any difference. You can break
down another run the same way by giving its folder:

.. code-block:: text

   $ python3 scripts/power_breakdown.py build/signoff/release
   power breakdown: instances 80.592 mW + 16 x 1.5 mW = power_mw 104.592 mW
   power breakdown: u_resolver.u_stage2_gate.u_cell: 1155 flip-flops, clock passed in 79.8% of cycles
   power breakdown: u_store.g_bank[0].u_bank.in_word: 256 of 256 selects found, loads in 11.1% of cycles
   power breakdown: u_store.g_bank[0].u_bank.second_word: 253 of 253 selects found, loads in 0.0% of cycles
   power breakdown: done

The cause shows in the run's files. The macro's Liberty model, as the power
check read it, gives the clock pin an internal energy of 1.345 pJ for each
rising and each falling edge, with no condition on the enables, so a macro
costs 2.96 mW at 1.1 GHz whether it is accessed or not.

The activity gives two edges per cycle at every macro's clock and none at
its enables, as here for one macro of bank 2:

.. code-block:: text

   set "::so::activity(u_store.g_bank\[2\].u_bank.g_column\[0\].u_sram.u_macro.ce_in)" {0 0}
   set "::so::activity(u_store.g_bank\[2\].u_bank.g_column\[0\].u_sram.u_macro.clk)" {2.20033e+09 0.500518}
   set "::so::activity(u_store.g_bank\[2\].u_bank.g_column\[0\].u_sram.u_macro.we_in)" {0 0}

Breakdown
=========

The rest of this section is generated output. It was printed by
``scripts/power_breakdown.py`` on the run's folder and is pasted as
printed, so regenerate it rather than edit it.

.. table:: Power by cell class at TT on the workload

   ===========================  =========  =============  ==============  ============  ==========  =========
   Class                        Instances  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)  Share (%)
   ===========================  =========  =============  ==============  ============  ==========  =========
   SRAM macros                         16         47.351           0.000         2.062      49.414       47.2
   SRAM macros, fixed figure                                                                24.000       22.9
   flip-flops                       12831         15.884           1.792         0.005      17.681       16.9
   clock gates                         13          0.023           0.011         0.000       0.034        0.0
   lockup latches                       2          0.001           0.000         0.000       0.002        0.0
   clock tree buffers                 417          1.584           4.451         0.012       6.046        5.8
   hold buffers                      4021          0.197           0.160         0.000       0.357        0.3
   other buffers and inverters      18083          0.535           4.424         0.006       4.965        4.7
   logic                            20755          1.025           1.062         0.007       2.093        2.0
   taps, fill and decap            586212          0.000           0.000         0.000       0.000        0.0
   total                           642350         66.599          11.899         2.093     104.592      100.0
   ===========================  =========  =============  ==============  ============  ==========  =========

The SRAM macros' rows are their Liberty power and the fixed 1.5 mW per macro (16 macros) that the power check adds. Hold buffers are the cells named ``holdN``, clock tree buffers those named ``clkbuf_``, and the other buffers and inverters include the port buffers, the setup, slew and load repair buffers and the inverters from synthesis.

.. table:: Power by unit at TT on the workload

   ===============================  =========  =============  ==============  ============  ==========  =========
   Unit                             Instances  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)  Share (%)
   ===============================  =========  =============  ==============  ============  ==========  =========
   u_ingress                             1745          1.101           0.356         0.001       1.458        1.4
   u_resolver                           17094          6.756           2.760         0.005       9.521        9.1
   u_store                              24345         53.365           2.712         2.071      58.148       55.6
   u_aligner                            10593          2.844           1.466         0.003       4.314        4.1
   u_config                               867          0.509           0.014         0.001       0.524        0.5
   u_time                                 716          0.363           0.004         0.000       0.368        0.4
   reset synchronizers                     22          0.004           0.000         0.000       0.004        0.0
   clock tree                             417          1.584           4.451         0.012       6.046        5.8
   port buffers                           339          0.074           0.135         0.000       0.209        0.2
   repair cells outside units               0          0.000           0.000         0.000       0.000        0.0
   synthesized cells outside units          0          0.000           0.000         0.000       0.000        0.0
   taps, fill and decap                586212          0.000           0.000         0.000       0.000        0.0
   SRAM macros, fixed figure                                                                    24.000       22.9
   total                               642350         66.599          11.899         2.093     104.592      100.0
   ===============================  =========  =============  ==============  ============  ==========  =========

Cells with a unit in their name are charged to that unit. Cells named by synthesis (``_N_``) or by repair (``rebufferN``, ``holdN``, ``remapN``, ``load_slewN``) are charged to the unit that most of their load pins belong to, worked back from the registers, so a repair buffer goes to the unit that it drives. A cell whose loads lie in no unit, such as an inverter in front of an output pin, is charged to the unit that drives it. Repair cells charged: u_store 5948, u_resolver 4883, u_aligner 1253, u_ingress 788, u_config 133, u_time 73, reset synchronizers 12.

.. table:: Clock gates on the workload

   ======================================  =====  ==========  =======================  ===================  ===============  =========
   Gate                                    Cell   Flip-flops  Clock passed (% cycles)  ENA high (% cycles)  Flip-flops (mW)  Gate (mW)
   ======================================  =====  ==========  =======================  ===================  ===============  =========
   ``u_aligner.u_arrival_gate.u_cell``     ICGx5         838                     41.5                 41.4            0.724      0.003
   ``u_aligner.u_pack_gate.u_cell``        ICGx3         676                     39.4                 39.4            0.575      0.002
   ``u_aligner.u_skid_gate.u_cell``        ICGx3         676                     39.4                 39.4            0.491      0.002
   ``u_ingress.u_beat_gate.u_cell``        ICGx4         281                     79.8                 79.8            0.585      0.003
   ``u_ingress.u_first_beat_gate.u_cell``  ICGx5          64                      2.4                  2.4            0.003      0.001
   ``u_resolver.u_carry_gate.u_cell``      ICGx2          53                     80.8                 80.8            0.068      0.003
   ``u_resolver.u_sequence_gate.u_cell``   ICGx2          64                      2.4                  2.4            0.016      0.001
   ``u_resolver.u_stage2_gate.u_cell``     ICGx3        1155                     79.8                 79.8            1.999      0.003
   ``u_resolver.u_stage3_gate.u_cell``     ICGx3        1546                     79.8                 79.8            2.287      0.003
   ``u_resolver.u_stage4_gate.u_cell``     ICGx4        1248                     79.8                 79.8            1.921      0.004
   ``u_resolver.u_stage5_gate.u_cell``     ICGx3         353                     79.8                 79.8            0.693      0.003
   ``u_store.u_beat_gate.u_cell``          ICGx4         389                     79.8                 79.8            0.602      0.003
   ``u_store.u_merge_gate.u_cell``         ICGx3         506                     41.5                 41.4            0.565      0.002
   ======================================  =====  ==========  =======================  ===================  ===============  =========

Clock passed is GCLK toggles over CLK toggles. The flip-flops are traced from GCLK through the clock buffers, and their registers are:

``u_aligner.u_arrival_gate.u_cell``
   ``arrival_keep`` (44), ``arrival_length`` (32), ``arrival_seq`` (64), ``arrival_time`` (64), ``arrival_word`` (506), ``current_seq`` (64), ``current_time`` (64)

``u_aligner.u_pack_gate.u_cell``
   ``pack_data`` (676)

``u_aligner.u_skid_gate.u_cell``
   ``skid_data`` (676)

``u_ingress.u_beat_gate.u_cell``
   ``s1_bytes`` (6), ``s1_cfg`` (1), ``s1_data`` (256), ``s1_eop`` (1), ``s1_header_length`` (7), ``s1_parsed`` (1), ``s1_previous_byte`` (8), ``s1_sop`` (1)

``u_ingress.u_first_beat_gate.u_cell``
   ``s1_time`` (64)

``u_resolver.u_carry_gate.u_cell``
   ``carry_bad`` (1), ``carry_entry`` (33), ``carry_far`` (1), ``carry_lead`` (1), ``carry_value`` (17)

``u_resolver.u_sequence_gate.u_cell``
   ``s5_seq`` (64)

``u_resolver.u_stage2_gate.u_cell``
   ``g_decoder[].u_decoder.beyond`` (31), ``g_decoder[].u_decoder.chain`` (17), ``g_decoder[].u_decoder.code`` (66), ``g_decoder[].u_decoder.exit_bad`` (22), ``g_decoder[].u_decoder.exit_link`` (32), ``g_decoder[].u_decoder.exit_near`` (32), ``g_decoder[].u_decoder.lead`` (23), ``g_decoder[].u_decoder.record`` (18), ``g_decoder[].u_decoder.stop`` (33), ``g_decoder[].u_decoder.value`` (544), ``s2_bytes`` (6), ``s2_cfg`` (1), ``s2_data`` (256), ``s2_eop`` (1), ``s2_header_length`` (7), ``s2_parsed`` (1), ``s2_sop`` (1), ``s2_time`` (64)

``u_resolver.u_stage3_gate.u_cell``
   ``g_entry[].g_bad.n_exit_bad_q`` (22), ``g_entry[].g_beyond.n_beyond_q`` (31), ``g_entry[].g_chain.n_chain_q`` (17), ``g_entry[].g_lead.n_lead_q`` (23), ``g_entry[].g_link.n_exit_link_q`` (32), ``g_entry[].g_link.n_exit_near_q`` (32), ``g_entry[].g_value.n_value_q`` (544), ``g_entry[].second_chain`` (1), ``g_entry[].second_code`` (34), ``g_entry[].second_exit_bad`` (16), ``g_entry[].second_exit_link`` (16), ``g_entry[].second_exit_near`` (16), ``g_entry[].second_lead`` (17), ``g_entry[].second_record`` (2), ``g_entry[].second_stop`` (17), ``g_entry[].second_value`` (272), ``n_code`` (66), ``n_record`` (18), ``n_stop`` (33), ``s3_bytes`` (6), ``s3_cfg`` (1), ``s3_data`` (256), ``s3_eop`` (1), ``s3_header_length`` (7), ``s3_parsed`` (1), ``s3_sop`` (1), ``s3_time`` (64)

``u_resolver.u_stage4_gate.u_cell``
   ``g_entry[].g_group[].offset_q`` (9), ``g_entry[].g_group[].valid_q`` (20), ``g_entry[].g_index.r_index_q`` (85), ``g_entry[].g_last_bad.r_bad_q`` (32), ``g_entry[].g_last_lead.r_lead_q`` (33), ``g_entry[].g_last_link.r_at_q`` (32), ``g_entry[].g_last_link.r_link_q`` (32), ``g_entry[].g_last_value.r_value_q`` (544), ``g_entry[].g_pass.r_pass_q`` (32), ``r_code`` (66), ``r_stop`` (33), ``s4_bytes`` (6), ``s4_cfg`` (1), ``s4_data`` (256), ``s4_eop`` (1), ``s4_parsed`` (1), ``s4_sop`` (1), ``s4_time`` (64)

``u_resolver.u_stage5_gate.u_cell``
   ``g_record_group[].g_reached.offset_q`` (9), ``packet_open`` (1), ``s5_data`` (256), ``s5_end_code`` (2), ``s5_end_length`` (16), ``s5_lead_group`` (2), ``s5_lead_offset`` (3), ``s5_time`` (64)

``u_store.u_beat_gate.u_cell``
   ``lead_group`` (2), ``lead_offset`` (3), ``previous_data`` (256), ``previous_seq`` (64), ``previous_time`` (64)

``u_store.u_merge_gate.u_cell``
   ``merge_word`` (506)

.. table:: SRAM banks on the workload (typical-only Liberty, estimates)

   ============================  ======  =====================  =====================  ======================  =============  ============
   Bank                          Macros  ce_in high (% cycles)  we_in high (% cycles)  Clock edges (% cycles)  Internal (mW)  Leakage (mW)
   ============================  ======  =====================  =====================  ======================  =============  ============
   ``u_store.g_bank[0].u_bank``       4                    0.0                    0.0                   100.0         11.838         0.516
   ``u_store.g_bank[1].u_bank``       4                    0.0                    0.0                   100.0         11.838         0.516
   ``u_store.g_bank[2].u_bank``       4                    0.0                    0.0                   100.0         11.838         0.516
   ``u_store.g_bank[3].u_bank``       4                    0.0                    0.0                   100.0         11.838         0.516
   ============================  ======  =====================  =====================  ======================  =============  ============

Of the 12831 flip-flops, 7849 are behind the clock gates, 4916 are clocked every cycle from ``core_clk`` and 66 are on other clocks.

.. table:: Register groups with an enable, clocked every cycle

   ========================================  ==========  =============  ============  ================  ==============================  =============  ==========  ===============
   Register                                  Flip-flops  Selects found  Select root   Loads (% cycles)  Busiest bit changes (% cycles)  Internal (mW)  Total (mW)  Idle clock (mW)
   ========================================  ==========  =============  ============  ================  ==============================  =============  ==========  ===============
   ``u_aligner.output_data``                        676            676  3 nets                   100.0                            39.2          0.993       1.080            0.000
   ``u_store.drop_seq``                              64             64  ``_034680_``               0.0                             0.0          0.085       0.085            0.085
   ``u_store.drop_time``                             64             64  ``_034680_``               0.0                             0.0          0.085       0.085            0.085
   ``u_store.g_bank[0].u_bank.head_word``           253            253  ``_022709_``              11.1                             6.4          0.328       0.351            0.291
   ``u_store.g_bank[0].u_bank.in_word``             256            256  ``_027171_``              11.1                             6.4          0.331       0.349            0.294
   ``u_store.g_bank[0].u_bank.second_word``         253            253  ``_026819_``               0.0                             0.0          0.336       0.336            0.336
   ``u_store.g_bank[1].u_bank.head_word``           253            253  ``net7421``               11.1                             6.3          0.327       0.353            0.291
   ``u_store.g_bank[1].u_bank.in_word``             256            256  ``_030633_``              11.1                             6.3          0.331       0.340            0.294
   ``u_store.g_bank[1].u_bank.second_word``         253            253  ``_030354_``               0.0                             0.0          0.336       0.336            0.336
   ``u_store.g_bank[2].u_bank.head_word``           253            253  ``_024753_``              11.1                             6.2          0.327       0.343            0.290
   ``u_store.g_bank[2].u_bank.in_word``             256            256  2 nets                    11.1                             6.2          0.331       0.349            0.294
   ``u_store.g_bank[2].u_bank.second_word``         253            253  ``_031599_``               0.0                             0.0          0.336       0.336            0.336
   ``u_store.g_bank[3].u_bank.head_word``           253            253  ``_025791_``              11.1                             6.2          0.327       0.354            0.291
   ``u_store.g_bank[3].u_bank.in_word``             256            256  2 nets                    11.1                             6.2          0.331       0.349            0.294
   ``u_store.g_bank[3].u_bank.second_word``         253            253  ``net7723``                0.0                             0.0          0.336       0.336            0.336
   ========================================  ==========  =============  ============  ================  ==============================  =============  ==========  ===============

The select is found from the netlist: the search walks back from D through the cells in front of it until one takes the flip-flop's own output (through buffers and inverters), and takes the other inputs of that AND term (AO cells) or OR term (OA cells) as the select. The flip-flop holds while the select is at its passing value, so it loads in the other cycles, by the select pin's duty. Where the term has several selects the share is given as a range. The select root is the net behind the select's buffers and inverters. Idle clock is the internal power times the share of cycles in which the group does not load. Cells at which the selects were found: AO32x1 1021, NOR2xp33 1007, OA332x1 708, AO22x1 425, AO21x1 238, AO332x1 188, OR2x2 132, AND2x2 107, OAI22xp33 8, OAI22xp5 6, OAI21xp33 5, OAI21xp5 2, OAI32xp33 2, AO22x2 1, AO32x2 1, NAND2xp33 1.

.. table:: Register groups of 32 or more without an enable, clocked every cycle

   ========================  ==========  ==============================  =============  ==========
   Register                  Flip-flops  Busiest bit changes (% cycles)  Internal (mW)  Total (mW)
   ========================  ==========  ==============================  =============  ==========
   ``u_config.dropped``              32                             0.0          0.042       0.042
   ``u_config.errors``               32                             0.0          0.042       0.042
   ``u_config.lost``                 32                             0.0          0.042       0.042
   ``u_config.max_pipe``             64                             0.0          0.085       0.085
   ``u_config.messages``             32                            35.7          0.042       0.043
   ``u_config.min_pipe``             64                             0.0          0.085       0.085
   ``u_config.packets``              32                             2.0          0.042       0.042
   ``u_ingress.port_data``          256                            52.3          0.502       0.600
   ``u_time.byte_suffix_q``          64                            28.0          0.084       0.085
   ``u_time.time_binary``            64                            28.2          0.084       0.085
   ========================  ==========  ==============================  =============  ==========

A register without an enable loads every cycle. The busiest bit is the one whose output changes most often, and bounds from below the share of cycles in which the group changes.

What the figures show
=====================

The macros take 73.4 mW (70.2%): 47.35 mW of internal power, 2.06 mW of
leakage and the fixed 24 mW. The internal power is all energy at the clock
pins (2.96 mW for each macro, 11.84 mW for each bank), because ``ce_in`` and
``we_in`` stay low through the whole workload in all four banks. So 45% of
``power_mw`` clocks SRAMs that are never read or written. The banks stay
idle because the workload never builds a backlog (``rec_ready`` is high in
99.7% of cycles): each bank receives a word in 11.1% of cycles, the word
passes from ``in_word`` into the empty head buffer, and the merge takes it
before the next one arrives. ``second_word`` therefore never loads, and no
word goes to the SRAM (see ``Pipeline`` in the ``mdp_parser`` design
specification, edges 7 and 8).

The flip-flops take 17.7 mW, 15.9 mW of it internal power, and the clock
tree 6.0 mW. The 13 clock gates already hold 7,849 flip-flops. The
resolver's stage gates and the ingress and store beat gates pass the clock
in 79.8% of cycles, the share of cycles with a valid beat, the carry gate
in 80.8%, the aligner's and merge gates in 39% to 42%, and the first-beat
and sequence gates in 2.4%. Each gate's ENA duty equals the
share of edges that it passes, to within 0.1%.

The other 4,916 ``core_clk`` flip-flops are clocked in every cycle. Among
them, the store's word registers (``in_word``, ``head_word`` and
``second_word`` of the four banks, 3,048 flip-flops, 3.98 mW of internal
power) load in 11.1% of cycles or never, and ``drop_seq`` and
``drop_time`` (128 flip-flops) never load. Together they spend 3.85 mW on
clock edges at which they hold. The aligner's ``output_data`` (676
flip-flops) also has an enable, but ``output_free`` stays high on the
workload, so it loads in every cycle and a gate would save nothing there.
The configuration block holds no enable register of 32 flip-flops or more.
Its counters and the delay pipes of the length bounds have no enable, and
five of those groups (``dropped``, ``errors``, ``lost``, ``min_pipe`` and
``max_pipe``) never change on the workload, at 0.30 mW together.

Savings
=======

The figures justify these changes, largest first. Each saving is the
internal power of the cells behind the new gate times the share of
workload cycles in which the gate would stay closed, less 0.003 mW for
each new gate (the power of an existing gate of the same kind).

#. A clock gate in front of each bank's four macros, enabled by the bank's
   SRAM enable: 47.3 mW (47.35 mW of macro clock power, closed in all
   cycles, less four gates). This rests on the macro's typical-only
   Liberty, so it is an estimate.
#. Clock gates for the store's word registers in each bank, enabled by
   their load conditions: 3.65 mW for twelve gates, from the idle clock
   power of ``second_word`` (1.34 mW), ``in_word`` (1.18 mW) and
   ``head_word`` (1.16 mW).
#. One clock gate for ``drop_seq`` and ``drop_time``, enabled by the
   capture of a refused packet's sequence and time: 0.17 mW.

The configuration block's counters and delay pipes (0.30 mW) would first
need an enable of their own, and are not worth a change at that size.

.. table:: Power at TT on the workload, before and after the gates (estimates after)

   ===============================  ===========  ===================  ======================
   Figure                           Release 1.0  With the bank gates  With all three changes
   ===============================  ===========  ===================  ======================
   ``power_mw``                     104.6 mW     57.3 mW              53.4 mW
   SRAM macros, with the 24 mW      73.4 mW      26.1 mW              26.1 mW
   Flip-flops                       17.7 mW      17.7 mW              13.8 mW
   Clock gates                      13           17                   30
   ===============================  ===========  ===================  ======================

The power goal of the sign-off limits (62 mW on the workload) would be met
by the bank gates alone, by this estimate with 4.7 mW to spare.

Not checked, or estimated
=========================

* The macro figures rest on the SRAM's typical-only Liberty and are
  estimates. The fixed 1.5 mW for each macro does not change with a gate.
* The savings count no clock tree power. The leaf buffers behind a new gate
  would also stop, which the figures leave out, while the gates' enable
  logic and any buffers that a new gate needs are not counted either.
* The shares hold for this workload only. Under a backlog a bank is
  enabled in more cycles, and its gate saves less in proportion.
* The selects of all 3,852 flip-flops in the groups shown were found in
  the netlist, and no bit changes in more cycles than its select lets it
  load. Timing of the new gates' enables is not checked here.
