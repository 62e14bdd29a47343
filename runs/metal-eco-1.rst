==========================================
Metal-only ECO stage on release 1.3
==========================================

The metal-only ECO stage (``make metal-eco``) was run on the final DEF of
release 1.3 (commit ``5300bea``, 649,239 components with fill) with the
test patch ``tests/cases/metal_eco_moves.tcl``. Release 1.3 places no
spare cells, so the patch moves pins of logic cells and has no function:
three input pins near x = 101 um and three near x = 301 um go to the
outputs of neighbouring cells, and a new net ``metal_eco_probe`` joins the
output of an inverter at x = 152 um to an input at x = 303 um. Each layout
session ran on four cores with four threads.

Result
======

The patch touched 15 nets: the six old nets and six new nets of the moved
inputs, the new net, the inverter's old net and its load's old net. The
final DEF differs from the start in exactly these 15 nets and the count of
the NETS section:

.. code-block:: text

   metal eco: 52417 nets held, 1288715 shapes made special, 15 nets to route
   [INFO GRT-0014] Routed nets: 14
   [INFO DRT-0199]   Number of violations = 0.
   metal eco: the scratch layout keeps every held net and cell
   metal eco: COMPONENTS identical (649239 cells)
   metal eco: 15 nets rerouted, 15 touched, 1 created
   metal eco: touched net _23231_ has a single pin and is left without wiring
   metal eco: 52417 other nets identical to the start
   metal eco: 0 router violations in the final layout

The inverter's old net keeps only its load, so it is left without a
driver and without wiring. The new routing adds 384 um of wire and 340
vias, most of it the probe net on M4 to M6 (43.4 fF extracted).

.. table:: Steps of the run

   ======================  ========  ==============================================
   Step                    Time (s)  Result
   ======================  ========  ==============================================
   patch                   2.3       15 touched nets, 1 created, no cell changed
   route                   7.7       14 nets routed, 7 violations in the first
                                     pass and none after the fourth
   splice and compare      8.5       15 nets rerouted, every other net and every
                                     component identical to the start
   netlist, check, SPEF    7.0       0 router violations
   GDS                     9.7       wires changed on M2 to M7 only, 231 more
                                     via instances
   ======================  ========  ==============================================

The netlist differs from the start's in the eight moved pins and the new
net alone. In the parasitics, 2,674 untouched nets changed their total
capacitance through coupling to the new and removed wires, 138 of them by
more than 1% (at most 31.8%).

Held and regular neighbours
===========================

The same patched DEF was also routed with the other nets left as regular
wiring. The router then gave new wiring to 12 untouched nets to make room
(``_03637_``, ``_03679_``, ``_13346_`` and nine more), which the frozen
check counts as rerouted.

.. table:: Untouched nets rerouted by the ECO's routing

   =================================  ===================  ==================
   Other nets                         Untouched rerouted   Router violations
   =================================  ===================  ==================
   regular wiring                     12                   0
   held as special wiring             0                    0
   =================================  ===================  ==================

The routing session was also started from a database of the patched
layout instead of its DEF. It did not crash and wrote the same scratch
DEF.

Not checked
===========

Timing was not run, since the test patch has no function. No sign-off run
was made: the stage has no sign-off configuration with a frozen table yet,
so the frozen check was not run on the result. The refused patch
(``tests/cases/metal_eco_refused.tcl``, which names a spare inverter that
release 1.3 does not place) was refused as expected.
