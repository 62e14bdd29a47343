===================================
Layout and deck checks of the route
===================================

The RTL now has the store's status fix, and synthesis gave 47,521 cells
(13,617 flip-flops). The flow ran again from synthesis with the fixes of
``route-k2-1``: 286 ports got a buffer, and the slew repair kept its 20%
margin. This run held the routed layout to the layout and deck checks.

Placement, grid, macros, routing and LVS passed. The workload on the
final netlist gave 105.8 mW at TT (73.4 mW of it the sixteen SRAMs at
1.5 mW each and their Liberty power), and the static drop stayed well
inside the limit.

.. table:: Static IR drop, fed at the 20 supply pin shapes on M9

   ======  =========  =======  ======
   Rail    Drop       Limit    Where
   ======  =========  =======  ======
   VDD     0.996%     3%       clkbuf_leaf_15_core_clk (26.6, 41.9)
   VSS     1.019%     3%       clkbuf_leaf_15_core_clk (26.6, 41.6)
   ======  =========  =======  ======

DRC failed on two rules that stock blocks do not break:

.. code-block:: text

   fail rule/V1.S.3: 70 of 'Min. corner-to-corner spacing between two V1
        instances, both without a 5 nm M2 end-cap: 30nm' at (45.61, 55.64),
        (175.21, 52.94), (175.21, 58.34) and 67 more
   fail rule/V0.M1.AUX.3: 1 at (170.50, 87.89)

The deck ran on 88 of the die's 440 windows, so the whole die holds about
five times as many. Most V1.S.3 markers lie on the x of an M5 strap
(40.21, 132.01, 164.41, 175.21 um, at a pitch of 5.4 um from 2.46 um).
The grid joined the M1 rails straight to the M5 straps, and the V1 of
each of these stacks stood corner to corner with the V1 of a signal
beside it. The router does not know the rule, which the technology LEF
lacks. The V0.M1.AUX.3 marker is an M1 patch that the router drew over a
cell pin.

The next run gives the grid M2 rails over the M1 rails, joins M1 to M2
and M2 to M5 as the platform's own grid does, and keeps signal wires off
M1 (pins are reached from M2 by vias).

Not checked in this run: function, logic and timing groups.
