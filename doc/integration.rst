=================
Integration notes
=================

``mdp_parser`` is handed to chip integration as a hard block, one copy per
feed port. This page says what the top must provide and what it receives.
Ports and their behaviour are in ``mdp_parser ports, formats and records``
(doc/interface.rst).

Views
=====

``make handoff`` builds every view from a clean checkout into
``build/handoff``.

.. table:: Hand-off views

   ===============================  ==============================================
   View                             Use at the top
   ===============================  ==============================================
   ``mdp_parser.gds``               layout, merged with the kit's cell layouts
   ``mdp_parser.lef``               abstract for placement and routing
   ``mdp_parser_SS.lib``,           timing views, one corner each, written from an
   ``mdp_parser_FF.lib``            SDC without driving cells
   ``mdp_parser.v``                 final netlist, with the scan chains stitched
   ``mdp_parser.spef``              parasitics of the routed block
   ``mdp_parser_func.sdc``,         the block's own constraints by mode
   ``mdp_parser_shift.sdc``
   ===============================  ==============================================

The macros are ``fakeram_256x64`` from the ASAP7 platform and have no
layout of their own in the kit, so the top's GDS merge must allow them as
empty cells. No view names the withdrawn ``fakeram_256x128`` shape, and
``make check-withdrawn`` shows it.

Pins and abutment
=================

Every signal pin is on a short edge: the west edge holds the payload, the
clocks, the resets, the time bus and the scan ports on M4, and the east
edge holds the record link on M4 and M6. The long edges abut the
neighbouring blocks and carry no pins. Signals inside the block use M1 to
M7. M8 and M9 carry power only, and the supply pins ``VDD`` and ``VSS``
are straps on M9, which the top's grid joins from above.

Clocks and resets
=================

``core_clk`` and ``tod_clk`` come in at the west edge and are
asynchronous to each other. The port budgets count from the mean clock
arrival at the block's registers, so the top balances its clock tree to
the block's insertion delay as the timing views state.

``core_rst_n`` and ``tod_rst_n`` may be asserted and released at any time.
Each is synchronized inside the block in both directions, and must stay low
for at least four cycles of its own clock while the clock runs.

Power
=====

The block's static drop was analysed with 1.5 mW for each macro and feed
points on its own M9 straps. The 3% budget of each rail is the block's
share. The top's own drop adds to it, so the top must plan its grid for the
rest of the chip's budget.

Test
====

In shift mode both clocks run at 10 ns with ``scan_en`` and ``test_mode``
at 1. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]`` on the west
edge. A chain that crosses from ``tod_clk`` to ``core_clk`` flip-flops
holds a lockup latch at the crossing.
