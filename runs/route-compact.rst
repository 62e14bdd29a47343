=====================================================
The smaller outline's floor: routed sizes at sign-off
=====================================================

75% was the smallest size that passed at global route and 70% the next
size down (run ``place-compact``). Both were routed with ``make
gds-compact`` and timed with ``signoff run
signoff/mdp_parser_1200_compact.toml -D flow=ROOT --only
slack,clocks,electrical,power,ir`` in output folders of their own, at
eight flow threads and seven or eight sign-off cores, two side by side.
When 75% missed the power bound, 80% was routed and timed the same way.

.. list-table:: Routed sizes at sign-off (``func`` unless named)
   :header-rows: 1

   * - Figure
     - Bound
     - 1.5
     - 85%
     - 80%
     - 75%
     - 70%
   * - Setup, SS (ps)
     - +72.0
     - +81.9
     - **+70.6**
     - +87.3
     - +89.3
     - +78.7
   * - Setup, TT / FF (ps)
     - none
     - +170.1 / +216.0
     - +165.1 / +213.4
     - +178.8 / +224.7
     - +179.4 / +223.4
     - +174.1 / +220.1
   * - Shift reset bound, SS (ps)
     - +225.0
     - +245.3
     - **+210.0**
     - +256.0
     - +251.5
     - +235.4
   * - Hold, FF (ps)
     - +7.7
     - +10.2
     - +13.6
     - +13.0
     - +10.7
     - **+6.4**
   * - Port register skew (ps)
     - 41.65
     - 11.3
     - 4.0
     - 8.9
     - 17.3
     - 10.6
   * - Insertion delay (ps)
     - none
     - 263.7
     - 286.7
     - 252.5
     - 232.9
     - 248.0
   * - Power, workload (mW)
     - 53.342
     - 53.342
     - **53.545**
     - 53.324
     - **53.926**
     - 53.060
   * - Power, ``test=stalls`` (mW)
     - 71.254
     - 71.254
     - not run
     - **71.384**
     - not run
     - not run
   * - Static drop, worst rail
     - 3%
     - 0.650%
     - 0.763%
     - 0.777%
     - 0.741%
     - 0.732%
   * - Slew, capacitance, fanout
     - pass
     - pass
     - pass
     - pass
     - **1 pin**
     - pass

Bold figures miss their bound. The bound on power is release 1.5's
signed-off 53.342 mW, which its records round to 53.3 mW.

70%
===

70% misses hold at FF by 1.3 ps: ``pl_data[12]`` into the ingress stage's
port register ``u_ingress.port_data[12]`` reads +6.4 ps, the next ones
+7.7 to +8.0 ps. With no rows beside the macros the port registers stand
in the strip, above the lower half of the west edge's pins, and the
routed design's hold repair pads only to 5 ps. It also misses the local
density (strip above bank 3 at 67.2% at placement and 69.8% at global
route). 70% is not a candidate.

75%
===

75% first failed the electrical group on one pin: the hold buffer
``hold16277`` (HB1xp67) drove bank 0's ``wd_in[8]`` from 75 um away at
386 ps against the 320 ps limit. Hold repair at global route comes after
the slew repair, and the routed design's stage did not look at slew.
Sizing the buffer up in the routed stage did not help (HB1 to HB4 all
read over 320 ps on that wire), so the stage now moves such a buffer to
the row nearest its loads, where an outline sets
``FLOW_ECO_HOLD_BUFFER_MOVE`` (the smaller outline does), and fails if a
pin is still over its limit. The buffer moved to (44.66, 45.36) um and
the pin met its limit; the timing figures did not move.

75% then meets every margin but power: 53.926 mW, 0.58 mW over release
1.5. The difference is in the logic, not the macros (26.06 mW in both):

.. table:: Power by group at TT on the workload (mW)

   ==============  =======  =======  =======  =======
   Group           1.5      1.6      80%      75%
   ==============  =======  =======  =======  =======
   Clock tree      4.947    4.737    4.920    5.070
   Sequential      15.151   15.043   15.152   15.161
   Combinational   7.183    5.804    7.189    7.633
   Leakage         2.117    2.098    2.113    2.118
   ==============  =======  =======  =======  =======

The combinational rise follows the hold buffers: 3,634 at 75% against
1,738. By the registers that they serve, the extra ones stand in front
of pass-through pipeline stages: the resolver's ``s5_data`` (187 against
37), ``s4_data`` (103 against none) and ``r_value_q`` (295 against 91),
and the ingress stage's ``s1_data`` (172 against none). Those stages sit
behind clock gates whose branches the tree builder left late against the
free tree at 75%: the ingress beat gate by +18.5 ps and the resolver's
stage 5 gate by +13.0 ps (``clock_gates.rpt``), where release 1.5's gates
lay within 3.3 ps. A path from the stage before into such a branch then
has 13 to 18 ps more hold to make up. The tree also has 518 buffers
against 385.

Three attempts were made at 75%:

1. The repair aimed at 45 ps instead of 57 ps, for fewer sized-up cells.
   Power fell only to 53.855 mW, and setup (+68.5 ps) and the reset bound
   (+213.6 ps) fell under their bounds. Not kept.
2. Each clock gate whose registers lay more than 5 ps from the free
   tree's mean was moved to the tree net within 40 um whose driver's
   arrival best made up the difference. The two latest gates (beat
   +18.1 ps, stage 5 +13.1 ps) found no net within 40 um that did better,
   because a level of the tree is worth about 40 ps; the two that moved
   (first beat 9.6 to 5.5 ps, sequence 8.7 to 5.7 ps) put an SRAM clock
   12.2 ps after its registers, so the tree stage stopped. Not kept.
3. The routed buffer move above, which mended the slew pin but not the
   power.

80% and 85%
===========

80% meets every margin but one: setup +87.3 ps, reset bound +256.0 ps,
hold +13.0 ps at FF, skew 8.9 ps and 53.324 mW on the workload, 0.018 mW
under release 1.5. On ``test=stalls`` it reads 71.384 mW against release
1.5's 71.254 mW (``signoff run signoff/mdp_parser_1200_stalls.toml --only
power`` on release 1.5's build of ``acd2d98``, which its records round to
71.3 mW), 0.130 mW or 0.18% over. Its gated branches lay within 3.8 ps
of the free tree, and it had 2,716 hold buffers.

.. table:: Power by unit on ``test=stalls``, standard cells only (mW)

   ==================  =======  =======  ========
   Cells               1.5      80%      Change
   ==================  =======  =======  ========
   hold buffers        0.200    0.336    +0.136
   repair buffers      2.702    2.615    -0.088
   synthesized glue    4.056    4.121    +0.065
   resolver            6.107    6.168    +0.061
   port buffers        0.240    0.199    -0.041
   ingress stage       1.248    1.209    -0.040
   all cells           47.254   47.384   +0.130
   ==================  =======  =======  ========

The macros (24.0 mW of the total) are left out of the table, as the
power report lists them apart. The 978 hold buffers more than release 1.5
draw all of the difference. On the workload the same buffers cost
+0.097 mW, which the repair buffers and the ports make up.

85% was then routed and timed as well, since it holds fewer hold buffers
(2,146). It misses three margins: setup +70.6 ps, the reset bound
+210.0 ps (its repair at global route reached only 196.7 ps) and
53.545 mW on the workload. Its tree has 699 buffers and 286.7 ps of
insertion delay against 252.5 ps at 80%.

No size meets every margin. 80% misses only the ``test=stalls`` power,
by 0.130 mW, and is the smallest size that keeps all the others, so it is
the product, signed off in full (run ``signoff-1.7``), with that miss
listed in ``signoff/pending``. 75% misses the workload power by 0.58 mW
and 85% three margins. The hold buffers were 2,146 at 85%, 2,716 at 80%
and 3,634 at 75%, against 1,738 in release 1.5. These counts do not follow
density, and a later classification by the register that each buffer
protects (run ``hold-compact``) puts 80%'s extra buffers on the payload
port registers, the bank's head word and the SRAM write data. About 1,000
of them protect endpoints that would keep the hold bound at sign-off
without them. They were put in against global route's timing, which reads
the clock later than extraction. The line that this record first gave
here, that a denser placement needs them, is withdrawn.

Not done: the hold repair's own margin (15 ps at global route) was not
lowered for the smaller outline, although 80% kept +13.0 ps at FF against
the +7.7 ps bound; the gate move of attempt 2 was not tried with a reach
over 40 um or on the tree's own levels below the gate.
