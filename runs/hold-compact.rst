=======================================================
The smaller outline's hold buffers: causes and attempts
=======================================================

Release 1.7's smaller outline (80% of release 1.5's die, signed off at
``5322ea9``) needed 2,716 hold buffers against release 1.5's 1,738, and
missed release 1.5's power on ``test=stalls`` by 0.130 mW (run
``route-compact``). This run classifies the hold buffers of four builds by
the register that each one protects, finds the causes in figures, and
records the attempts made at them.

What was run
============

Builds classified, each with the sign-off folder that timed it:

* release 1.5's base, rebuilt in release 1.7's checkout, whose layout
  equals the build of ``1325897`` that wrote its rows (``make signoff``,
  and ``--only power`` with ``signoff/mdp_parser_1200_stalls.toml`` for
  ``test=stalls``);
* release 1.6's base, rebuilt there too, equal to the build of
  ``3c55351`` (``make signoff-2x1``);
* release 1.7's 80% build, signed off at ``5322ea9`` (``make
  signoff-compact``, and the stalls configuration's ``--only power``);
* release 1.7's first 75% build of run ``route-compact``, timed with
  ``--only slack,clocks,electrical,power,ir``.

For each, ``make hold-classes`` (``flow/hold_classes.mk``) ran
``flow/hold_report.tcl`` on the sign-off's own ``func`` FF session (its
database, libraries, SDC and SPEF, in OpenROAD) and ``flow/hold_stage.tcl``
on the flow's clock tree stage (placement estimates) and global route
stage (its routes) at FF, in the layout tool, then
``scripts/hold_classes.py``. The four builds' tables are in run
``hold-compact-tables``, with ``HOLD_BUILDS`` set to
``r15=build/signoff/mdp_parser_1200:build/flow:build/signoff/rel15_stalls
r16=build/signoff/mdp_parser_1200_2x1:build/flow_2x1
c80=build/signoff/mdp_parser_1200_compact:build/flow_compact:build/signoff/compact_80_stalls
c75=build/signoff/compact_75_only:build/flow_compact_75``. The sessions ran
at four threads, and the tables were written from their files by
``scripts/hold_classes.py``. The target run again with 80% alone at three
threads wrote the same files and the same 80% tables. Run again with all
four builds, it wrote the same files, but its last step stopped because
release 1.8's build had by then replaced the 80% flow root. That step run
by hand, with 80%'s tree and global route DEFs from a copy of the flow
root, wrote the same tables but for 80%'s workload power, whose sign-off
folder release 1.8's run had also replaced.

A hold buffer is an instance ``hold<N>`` of the repair. It counts to the
class of the endpoint in its fan-out (through combinational cells) with
the least hold slack at sign-off, the one that it protects. The stage
that put it in is the first of the clock tree and global route DEFs that
holds it; the routed stage added none in any build. Re-reading a stage
gives its own worst hold within 0.2 ps (80%: 15.06 ps at global route
against the stage's 15.07 ps, 14.97 against 15.0 ps at the tree), once
the constraints are read again on the stage's wires, as its repairs read
them, so that the port budgets take their reference register there.

What the classification shows
=============================

Counts and stages (mW at TT from the power reports' instances):

.. table:: Hold buffers and their power

   ==============================  ==========  ==========  ==========  ==========
   Figure                          1.5         1.6         80%         75%
   ==============================  ==========  ==========  ==========  ==========
   Hold buffers                    1,738       1,510       2,716       3,634
   Put in at the clock tree        1,039       1,179       1,537       1,850
   Put in at global route          699         331         1,179       1,784
   Workload power, hold buffers    0.207       0.207       0.304       0.462
   Stalls power, hold buffers      0.200       not run     0.336       not run
   ==============================  ==========  ==========  ==========  ==========

The 978 extra buffers at 80% are in three classes. By the register that
they protect, against release 1.5:

* the ingress stage's payload port registers ``u_ingress.port_data``,
  ``D`` pin: 823 against 490 (+333);
* the bank write registers' ``head_word``, ``D`` pin: 309 against 8
  (+301);
* the SRAM write data ``wd_in``: 494 against 275 (+219).

The resolver's pass-through stages, which drove 75%'s rise, have fewer at
80% than in release 1.5 (``r_value_q`` 21 against 91, ``s5_data`` none
against 38, ``s5_time`` none against 34). At 75% they are the extra:
``r_value_q`` 338, ``s5_data`` 308, ``s1_data`` 281, ``s4_data`` 111.

The causes, class by class, in the mean over each class's endpoints at FF
(run ``hold-compact-tables``):

* ``port_data``: the port's input delay counts from the clock arrival at
  the port budgets' reference register (the one nearest the mean). The
  port registers' free-tree leaf arrives after it by 27.9 ps at 80%
  against 18.7 ps in release 1.5 and 18.5 ps in 1.6. The data path is the
  port buffer and 2.7 ps of wire. No clock path is common, so the 5%
  derates weigh on both whole paths (16.9 ps). The repair then put 66.6 ps
  of hold buffers on each (39.5 ps in release 1.5), and the endpoints sign
  off at +39.9 ps (+24.4 ps): 457 buffers went in at the tree stage, 366 at
  global route.
* ``head_word`` ``D``: the path runs from the same bank's ``second_word``
  register (``u_second_gate``) to ``head_word`` (``u_head_gate``), 60.5 ps
  of clock-to-output and logic against a skew of +33.0 ps. The common
  path ends above both gates, leaving 9.6 ps of derate on the uncommon
  branches after 8.8 ps of pessimism removal. 307 of its 309 buffers went
  in at global route. These endpoints read +21.8 ps at the end of the
  tree stage, under the 15 ps margin at global route, and +38.7 ps at
  sign-off with 17.3 ps of buffers: without them they would sign off
  near +21 ps.
* ``wd_in``: the bank's input register (``u_in_gate``) drives the SRAM
  (``u_sram_gate``) through one inverter, against the macro's 50 ps hold
  time and a skew of +24.2 ps. Pessimism removal gives back 9.7 ps against
  16.5 ps in release 1.5: the two gates' branches part higher in the
  smaller outline's tree. 438 of the 494 buffers went in at the tree
  stage. Each is one HB cell of 44.8 ps on the way to the macro pin, and
  the endpoints sign off at +47.5 ps.

Across all classes, the repair gives away far more than its margin. The
endpoints behind hold buffers sign off at a median of 27.6 ps over 8.0 ps
at 80% (21.0 ps in release 1.5), and 1,258 of 1,829 sign off at 30 ps or
more (600 of 1,397 in release 1.5). Without its buffers, 930 of these
endpoints would still keep 8.0 ps at sign-off. They hold 1,028 of the
2,716 buffers (682 in release 1.5, 497 in 1.6, 1,536 at 75%); 487
buffers protect endpoints that would keep 15 ps. The sum leaves out that
taking a buffer out also unloads its driver.

Why the flow overfills: its timing at global route reads the clock later
than sign-off does. On 13 endpoints of the five largest classes at 80%,
timed the same way at the tree stage, at global route and at sign-off
(``report_checks -format json``), the launch clock reads 145 to 161 ps at
sign-off, within 4 ps of the tree stage, but 166 to 191 ps at global
route. On the gated pairs the skew grows with it, by 5 to 8 ps:
``head_word[79]`` reads +35.7 ps at the tree, +42.5 ps at global route
and +35.1 ps at sign-off. The ``port_data`` and ``head_word`` ``D``
endpoints at 80% sign off 6.1 and 6.8 ps better than global route reads
them (medians). Release 1.5's same classes read 2.3 ps worse and 3.4 ps
better. Hold repaired at global route is therefore repaired against a
skew that sign-off does not see. Each repair step is also one buffer of
13 to 45 ps, so an endpoint short by a few ps ends 10 to 30 ps over its
margin.

The loss that a margin must cover
=================================

The loss of each endpoint is its hold slack at FF in the flow's timing at
global route less its slack at sign-off. For endpoints under 30 ps at
global route:

* the largest loss is 8.8 ps at 80% (``u_store.g_bank[1].u_bank.in_word[6]``,
  ``SI`` pin: 28.9 ps at global route, 20.2 ps at sign-off);
* 9.8 ps in release 1.5, 12.3 ps in 1.6 and 9.3 ps at 75%;
* at 80%, 23 endpoints lose 6 ps or more and 3 lose 8 ps or more.

The rule for a margin below 15 ps at global route is the bound plus the
largest loss plus room for the rehearsals: 7.7 + 8.8 + 0.3 = 16.8 ps at
80%, and 17.3 ps at 75%. Neither allows a margin under release 1.5's
15 ps. So no lower global route margin is kept on this ground. The 15 ps
itself is below the rule: 80% ended at +13.0 ps only because the
endpoints that lost most stood higher. Only a repair on extracted wires
can hold the bound with a smaller margin.

The 75% projection
==================

At 75% the workload power was 53.926 mW, 0.584 mW over release 1.5's
53.342 mW. Its hold buffers draw 0.462 mW against release 1.5's 0.207 mW.
Even if a fix brought them to release 1.5's draw, 75% would read about
53.671 mW, 0.33 mW over, since its clock tree (+0.123 mW) and its other
combinational cells (+0.195 mW) stay. 75% was therefore not routed with
any fix (design specification, ``Floorplan of the smaller outline``).

Attempts
========

All attempts ran on the 80% outline with settings that only the smaller
outline passes (``flow/outline_compact.mk``). Each had a flow root of its
own, copied from the signed-off build at the stage that it changes. Global
route runs were at four threads, four side by side on cores 0-3, 4-7,
8-11 and 12-14. At four threads the base's settings rebuilt the signed-off
build's global route DEF byte for byte (2,716 hold buffers), and a rebuilt
routed attempt matched its first build exactly. Routed attempts were timed
with ``signoff run signoff/mdp_parser_1200_compact.toml -D flow=ROOT
--only slack,clocks,electrical,power,ir`` and ``signoff run
signoff/mdp_parser_1200_compact_stalls.toml -D flow=ROOT --only power``,
each in its own output folder. At most two ran side by side, at seven or
eight sign-off cores. The region densities come from the floorplan check,
the spare reaches from the spare check and the SLVT share from its count,
all on each attempt's final DEF.

.. table:: Attempts at global route (80%)

   ===============================  =========  =========  =========  =========  =========
   Figure                           Base       1          2          3          5
   ===============================  =========  =========  =========  =========  =========
   Tree hold margin (ps)            15         0          10         15         15
   Global route hold margin (ps)    15         15         10         15         15
   Tree skew aim (ps)               25         25         25         15         25
   SRAM gate                        own leaf   own leaf   own leaf   own leaf   beside
   Hold buffers at the tree         1,537      906        1,004      1,639      1,328
   Hold buffers after global route  2,716      2,544      2,609      2,338      2,147
   Clock tree buffers               569        569        569        720        569
   Setup at the tree stage (ps)     +72.1      +72.1      +72.1      +47.9      +37.4
   Setup at global route (ps)       +68.8      +67.6      +68.8      +67.4      +70.2
   Hold at global route (ps)        +15.1      +15.0      +10.1      +15.1      +15.0
   ===============================  =========  =========  =========  =========  =========

1. Hold repair at one stage. The tree stage's buffers are judged on
   placement estimates, and global route adds 1,179 more. With no margin
   at the tree (only negative endpoints repaired there), 906 went in at the
   tree and global route added 1,638, 172 fewer in all. It gained at global
   route, so it was routed and timed (below).
2. Lower margins at both stages (10 ps) gave only 107 fewer buffers, since
   global route still repairs the skew that it adds. It also breaks the
   rule above (16.8 ps at 80%) unless the routed stage repairs under the
   bound, which attempt 4 provides. Lost at global route.
3. A tighter tree skew aim (15 ps), to balance the gated branches against
   the free tree, gave 378 fewer hold buffers but 151 more clock tree
   buffers. At 80%'s measured draw (4.92 mW over 569 buffers, about 8.6 uW
   each, against about 0.12 uW per hold buffer on the stalls run) that is
   about +1.3 mW against -0.05 mW. Setup at the tree stage also fell from
   +72.1 to +47.9 ps. Lost at global route.
4. Hold judged on extracted wires. The routed stage first takes out each
   hold buffer whose endpoints keep a floor plus a guard without it, in
   every mode and corner, with the buffer's delay taken together with the
   wire before it. It then repairs hold wherever an endpoint is under the
   floor, not only where one is negative (``FLOW_ECO_HOLD_RECOVER``,
   ``FLOW_ECO_HOLD_FLOOR``, ``FLOW_ECO_HOLD_RECOVER_GUARD``,
   ``FLOW_ECO_HOLD_MARGIN``, which only the smaller outline sets). Five
   settings were run on the signed-off build's routed stage:

   * 4a: floor 11 ps, guard 2 ps, buffers tried in database order. It took
     out 1,167 buffers and kept 1,549. It signed off at +8.1 ps of hold at
     FF, only 0.4 ps over the bound. On this layout the routed stage's
     timing read up to 6.5 ps more hold than sign-off on endpoints under
     25 ps (a payload port register, whose budget the two timers refer to
     different registers, and ``u_resolver.s3_data[85]`` at ``SI``: 14.1
     against 8.1 ps). The guard must cover that loss, so 4a is not kept.
   * 4b: floor 14.5 ps. The floor repair added 2,018 buffers, 3,805 in all.
     Lost at the routed stage and not timed.
   * 4c: floor 11 ps, guard 6.8 ps (the measured 6.5 ps and the 0.3 ps
     for the rehearsals). It took out 853 and kept 1,863.
   * 4d: as 4c, with the smallest hold cells tried first, so that the
     slack that an endpoint can give up buys as many removals as it can.
     It took out 916. Its sign-off was stopped for 4e.
   * 4e: floor 8.0 ps (the bound and 0.3 ps), guard 6.5 ps, smallest cells
     first. A buffer goes only where its endpoints keep 14.5 ps in the
     routed stage's timing, which is 8.0 ps at sign-off after the largest
     measured loss. It took out 1,123 and kept 1,593.
5. The SRAM gate beside the input register gate. ``wd_in`` loses 6.8 ps of
   pessimism removal against release 1.5, because each bank's input
   register gate and SRAM gate part high in the smaller outline's tree.
   With ``FLOW_SRAM_GATE_BESIDE=u_in_gate`` the tree stage hangs each
   bank's SRAM gate on the clock net of its input register gate, so that
   the clock paths from the input registers to the macros part only at the
   gates. This is the review's one-point form for the one gated pair that
   80% shows; the resolver's stage gates are not a class at 80%. The SRAM
   clocks then led their registers by 5.3 to 10.8 ps, inside the 25 ps
   limit. Global route ended with 2,147 hold buffers, 569 fewer, and
   setup at +70.2 ps. It was routed with 4e's recovery.
6. Attempt 1's tree margin with 4d's recovery. The tree left the routed
   design at +8.3 ps in the routed stage's timing, so the floor repair
   added 986 buffers (2,676 in all). Lost at the routed stage; its
   sign-off was stopped.

7. Attempt 4e with the setup repair aimed at 54 ps instead of 57 ps. The
   hold buffers that remain draw no more than release 1.5's, so the rest
   of the stalls gap lies in the cells that the setup repair sizes up.
   The aim is the +72.0 ps bound less the 18.5 ps that 80% gained from
   global route to sign-off (design specification, ``Clock, scan, resets
   and repairs`` of the smaller outline), 53.5 ps, rounded up. Global
   route ended at +65.3 ps with 2,679 hold buffers, and recovery took out
   1,123 and kept 1,556.

.. table:: Routed attempts at sign-off (80%, ``--only`` runs)

   ===================================  =========  =========  =========  =========  =========  =========  =========
   Figure                               Base       1          4a         4c         4e         5          7
   ===================================  =========  =========  =========  =========  =========  =========  =========
   Hold buffers put in at the tree      1,537      906        1,537      1,537      1,537      1,328      1,512
   Hold buffers put in at global route  1,179      1,638      1,179      1,179      1,179      819        1,167
   Hold buffers taken out when routed   0          0          1,167      853        1,123      564        1,123
   Hold buffers in the final layout     2,716      2,544      1,549      1,863      1,593      1,583      1,556
   Hold, ``func`` FF (ps)               +13.0      +10.0      +8.1       +13.0      +9.4       +12.7      +12.2
   Hold, ``func`` SS (ps)               +29.9      +28.1      +30.0      +29.9      +29.9      +35.6      +25.2
   Setup, ``func`` SS (ps)              +87.3      +80.0      +84.8      +85.3      +85.3      +81.0      +77.4
   Setup, ``func`` TT (ps)              +178.8     +172.6     +181.6     +181.4     +181.4     +170.7     +169.2
   Setup, ``func`` FF (ps)              +224.7     +219.9     +225.5     +225.8     +225.2     +216.9     +217.2
   Reset bound, ``shift`` SS (ps)       +256.0     +233.3     +256.1     +256.0     +256.0     +238.0     +243.0
   Port register skew (ps)              8.9        7.9        8.9        8.9        8.9        8.0        9.0
   Insertion delay (ps)                 252.5      251.2      252.5      252.5      252.5      257.3      252.0
   Workload power (mW)                  53.324     53.285     53.225     53.244     53.222     53.275     53.183
   Hold buffers' share (mW)             0.304      0.281      0.200      0.224      0.199      0.197      0.197
   ``test=stalls`` power (mW)           71.384     71.327     71.276     71.298     71.274     71.341     71.228
   Hold buffers' share (mW)             0.336      0.315      0.220      0.249      0.220      0.200      0.218
   Slew pins over the limit             0          0          0          0          0          0          0
   Wire, router's last count (um)       693,054    692,523    692,433    692,481    692,158    693,128    692,918
   Densest region                       56.0%      55.9%      55.6%      55.8%      55.7%      55.6%      55.7%
   SLVT share                           5.1%       4.1%       5.2%       5.2%       5.2%       4.0%       4.2%
   ===================================  =========  =========  =========  =========  =========  =========  =========

Every attempt kept the spare reaches (16.2, 16.0 and 29.6 um in x plus
y), and every floorplan and spare check passed on its final DEF. The
``--only`` runs do not hold the goals, so the bounds were compared here:
setup at least +72.0 ps, hold at least +7.7 ps, reset bound at least
+225.0 ps, port skew within 41.65 ps, workload power at most 53.342 mW and
``test=stalls`` at most 71.254 mW. The stalls runs end in SIGNOFF FAIL
only because the pending row of the base no longer fails there; their
figure is the power.

Attempts 4a to 4c ran before the stage tried the smallest hold cells
first, so the committed stage rebuilds 4d, 4e and 7 but not 4a to 4c. An
estimate run on 4a's flow root without the attempt's settings rebuilt
its routed stage as the base's while 4a's sign-off ran. The sign-off had
read 4a's layout at its start (its figures are 4a's), but its report
names the base's DEF. 4a was rebuilt from the committed settings of that
time before its ``test=stalls`` run.

The choice
==========

Before the choice, ``make metal-eco-estimate`` ran both rehearsed
changes on the flow roots of 4e and 7, with each attempt's settings:

.. table:: Estimates of the rehearsed changes (ps)

   ======================  ==================  ==================  ====================
   Base                    Change              Setup, ``func`` SS  Hold, FF
   ======================  ==================  ==================  ====================
   4e (+85.3, +9.4)        stall flag          +34.1               +8.8
   4e                      full beat           +85.3               +9.8
   7 (+77.2, +12.2)        stall flag          **-25.0** (miss)    +12.5
   7                       full beat           +76.8               +12.2
   ======================  ==================  ==================  ====================

Attempt 7 is the only one that meets ``test=stalls`` (71.228 mW, 0.026 mW
under release 1.5), but the stall flag change misses setup on its base by
25.0 ps in the estimate. The change's term costs bank 0's
``in_word[106]`` 157.9 ps on 7 against 81.7 ps on 4e, and 7's base keeps
8 ps less setup. A base on which a rehearsed change cannot sign off misses
a target of the release, so 7 is not kept.

4e is the fix: hold judged on extracted wires, with the floor at the bound
and the rehearsals' room and the guard at the largest measured loss. It
keeps every margin. Setup is +85.3 ps and hold +9.4 ps at FF, the reset
bound is +256.0 ps, skew 8.9 ps and the workload 53.222 mW. It has 1,593
hold buffers, 145 fewer than release 1.5, and leaves the placement, the
tree and global route as they were. The stall flag change's estimate
keeps +8.8 ps of hold on it, 1.1 ps over the bound, with the rehearsal's
hold goal at the larger of the base's hold less 1 ps and +7.7 ps.

``test=stalls`` still misses: 71.274 mW against 71.254 mW, 0.020 mW over.
Three well-founded attempts that keep every other target (1, 4 and 5)
have missed it, and the one that meets it (7) loses the stall flag
rehearsal, so it stays in ``signoff/pending`` with its best figure. What limits it is
no longer the hold buffers' count. The 1,593 remaining draw 0.220 mW on
the stalls run against release 1.5's 1,738 at 0.200 mW, because more of
them drive the SRAM write data and the payload ports' long wires. The
macros (+0.029 mW) and the registers (+0.012 mW) draw more than release
1.5's, and the combinational cells other than hold buffers draw 0.046 mW
less.

75% was not routed again. Its projection (above) stays at about 53.67 mW
with every group counted, 0.33 mW over the workload bound, even with
release 1.5's hold buffer draw.

Not done: the gate pairs of the resolver's pass-through stages were not
driven from one point, since 80% has no class there (75% has); the SRAM
gate's attempt (5) was the one gated pair with a class at 80%. The delay
cell that the repair chooses was not changed.
