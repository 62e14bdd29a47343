=================================
Whole sign-off at the RTL freeze
=================================

``make signoff SIGNOFF_FLAGS=--record`` ran once more from a clean build
after the outline was frozen (``FLOW_CORE_UM``) and the die's width and
height joined the sign-off goals, on commit ``dea4df7``. The flow is
repeatable at its pinned thread count: the core, the cell counts and every
sign-off figure came out as in ``signoff-k2-3``.

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  drc          3 of 3 items passed, 937 s
   PASS  mutants      2 of 2 items passed, 974 s
   SIGNOFF PASS mdp_parser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's floorplan and scan target check failed in this run on the
chains (375 flip-flops left out, one chain of 476). The chain trace
followed scan nets through at most 8 buffers and inverters, and the
placement repair had put the scan input behind a ninth on the high-fanout
net of the aligner's stall register. The trace now follows up to 24, and
the check, the scan shift check and the four-state reset check then passed
on this build. The scan shift check had already shown every chain whole.

.. table:: Main figures (unchanged from ``signoff-k2-3``)

   ==============================  ==================
   Figure                          Value
   ==============================  ==================
   Setup WNS at SS, func / shift   +51.5 / +172.2 ps
   Hold WNS at FF / SS             +12.2 / +39.4 ps
   Port register skew              6.3 ps
   IR drop, VDD                    0.72%
   Die                             431.082 by 99.09 um
   Placed cells, cell area         59,190, 9,022 um2
   Utilization (routed)            50.3%
   ==============================  ==================
