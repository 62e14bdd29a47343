======================================
Shift-mode reset bound on the 1.4 base
======================================

Release 1.4 signs off at +73.8 ps on the shift-mode reset bound
(``setup/shift/SS``), against +222.1 ps in release 1.3. The bound is the
one-period max delay from ``core_rst_n`` through the core reset bypass
(``u_core_reset.u_bypass``, an AO22) to every register that the core reset
clears. Its worst path in run ``base1``, as the sign-off reported it::

   0.1096 ^ rebuffer12558/Y (INVx5_ASAP7_75t_SL)
   0.1775 v rebuffer9045/Y (INVxp67_ASAP7_75t_R)         4.6 fF, 67.9 ps
   0.2153 v u_core_reset.u_bypass/Y (AO22x1_ASAP7_75t_SL)
   ...
   0.5429 ^ rebuffer5538/Y (BUFx3_ASAP7_75t_R)           20 loads, 67.9 ps
   0.6353 ^ rebuffer14816/Y (BUFx5_ASAP7_75t_R)          31 loads, 92.4 ps
   0.7285 ^ _60331_/Y (AO33x2_ASAP7_75t_R)
   0.7291 ^ u_config.dropped[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
   0.0738   slack (MET)

Cause
=====

In the functional mode case analysis holds ``test_mode`` at 0, so the pin
side of the bypass is never timed there, and the reset branches behind it
were sized for the synchronizer's path alone. The flow's only repair of
the pin's paths holds ``test_mode`` at 1 under the functional constraints
and aims at the 10 ps setup margin, and only when these paths miss it. On
the 1.4 base it raised them from -50.0 ps to the margin behind the tree,
and at global routing they read +27.0 ps and were left alone. Release
1.3's +222.1 ps was therefore where its repairs happened to leave the
tree, not a margin that the flow kept. Timed again with the sign-off's SS
parasitics, 1,092 reset endpoints of the 1.4 base lay within 300 ps of the
bound, 585 of them between 180 and 200 ps.

Fix
===

Global routing now repairs the bound a second time, under the shift
constraints (``flow/reset_repair.tcl``, called after the functional setup
repair and before hold repair). At the 10 ns scan period the reset pins'
bounds are the only tight paths there. The repair aims at
``FLOW_RESET_MARGIN`` (230 ps), never sizes a cell down or removes a
buffer, and changes only the cells of failing paths (the layout tool's
option for that is set in ``tools/``). The functional constraints are
then read again. The constraints themselves are unchanged.

On the 1.4 base the step took the bound from +27.0 ps to +219.7 ps on
global routes. It resized 50 cells (14 larger, 36 to a lower threshold
voltage), swapped the pins of 2 and added no buffer. The tree stage is
release 1.4's, and the functional repair before the step and the hold
repair after it printed the same tables as in release 1.4 (+48.6 ps of
setup at global route, 449 hold buffers there).

The same path after the fix, timed with the sign-off's SS parasitics of
run ``reset-try2``::

   0.1026 v rebuffer12558/Y (INVx8_ASAP7_75t_SL)
   0.1320 ^ rebuffer9045/Y (INVx5_ASAP7_75t_SL)          4.5 fF, 29.4 ps
   0.1676 ^ u_core_reset.u_bypass/Y (AO22x1_ASAP7_75t_SL)
   ...
   0.3894 v rebuffer5538/Y (BUFx3_ASAP7_75t_SL)          20 loads, 40.6 ps
   0.4419 v rebuffer14816/Y (BUFx5_ASAP7_75t_SL)         31 loads, 52.5 ps
   0.5423 v _60331_/Y (AO33x2_ASAP7_75t_R)
   0.5430 v u_config.dropped[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
   0.2728   slack (MET)

The sign-off's worst reset path is now ``core_rst_n`` to
``u_config.max_length[7]`` at +249.3 ps, and 487 reset endpoints lie
within 300 ps of the bound, none under 240 ps.

Tries
=====

Both tries started from a copy of release 1.4's build. The first ran the
new step behind the tree as well as at global routing. Behind the tree it
read the bound 215.0 ps on placement estimates, and global routes then
read the same netlist at 63.0 ps, so the estimate was no guide there. The
tree stage's changes also gave the functional repair at global routing
another start, from which it settled at +24.7 ps instead of +48.6 ps, and
the functional setup at sign-off fell 30.6 ps. The second try, which is
the commit's flow, repairs at global routing alone. Run again from the
commit (the tool option moved into its hook), it wrote the same global
route DEF to the byte, so the later stages did not run again.

Figures are from ``signoff run signoff/mdp_parser_1200.toml --only
slack,electrical -j 4`` (both items PASS in every run), apart from the
rows named as the flow's own.

.. table:: Release 1.4 against the tries

   ==================================  ============  ===============  ============
   Figure                              ``base1``     ``reset-try1``   ``reset-try2``
   ==================================  ============  ===============  ============
   Reset step                          none          tree and         global route
                                                     global route
   Bound at global route, flow         +27.0 ps      +63.0 to         +27.0 to
                                                     +224.1 ps        +219.7 ps
   Functional setup at global route,   +48.6 ps      +24.7 ps         +48.6 ps
   flow
   Setup ``func`` SS                   +70.8 ps      +40.2 ps         +70.0 ps
   Shift reset bound (``shift`` SS)    +73.8 ps      +250.6 ps        +249.3 ps
   Hold FF                             +8.5 ps       +8.6 ps          +9.0 ps
   Hold buffers                        1,633         1,674            1,633
   Slew and capacitance, pins over     0             0                0
   Cells, cell area                    50,056,       50,152,          50,056,
                                       8,082 um2     8,091 um2        8,082 um2
   SLVT share                          3.27%         2.20%            3.31%
   ==================================  ============  ===============  ============

The functional worst path of ``reset-try2`` is the one of ``base1``
(``u_ingress.s1_data[107]`` into a decoder's ``value[15]``), 0.8 ps
lower. Hold at FF is set by ``pl_data[29]`` into its port register, as
before. The hold buffer count comes from the final DEF (``hold`` cells on
buffer masters).

Hand-off and equivalence
========================

``make handoff`` built every view of ``reset-try2`` and read them back
against that sign-off run, and every check passed. The bound read::

   check: shift SS setup views   249.61 ps (worst   249.61 ps), sign-off   249.26 ps from core_rst_n, difference   0.35 ps
   check: shift SS setup netlist   249.26 ps, sign-off   249.26 ps, difference   0.00 ps

The final netlist, with the 50 resized cells and 2 pin swaps, was proved
equal to the RTL with the project's equivalence script (``EQUIVALENT``,
scan enable held at 0). The spare check passed on the final DEF (``make
check-spares SPARE_DEF=build/flow/k2/final/mdp_parser.def``, none of the
527 spares used).

Not run
=======

The whole sign-off was not run on the new layout, so power, IR drop, DRC,
LVS, antennas, the structure check and the rest stand as judged on
release 1.4. The router reported no violation, and no overflow was left
after global route. The scan shift and four-state reset simulations and
the metal-only stage's rehearsal were not run again.
