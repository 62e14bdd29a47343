=====================================
Logic checks of the routed design
=====================================

The routed design of ``route-k2-4`` was held to the logic group of the
sign-off command (size, equivalence, RTL match, structure, crossings).
Two checks failed, each on a cause in the RTL's form rather than its
function.

.. code-block:: text

   fail registers: 392 of 13613 registers' next states differ from the RTL:
        u_aligner.arrival_keep[0][10], u_aligner.arrival_keep[0][11] ... and 387 more
   fail reset/core_rst_n: core_rst_n reaches u_aligner.u_arrival_gate.u_cell.ENA,
        which is no flip-flop ... and 1112 more
   fail other/core_rst_n: tod_rst_n: matches no crossing that an earlier entry
        has not taken

The aligner's trim mask was declared with bits 23 to 2. The netlist
numbers the bits of such a register from 0, so the check paired each bit
with its neighbour two places off, and every packed data bit behind the
mask then differed too (352 of ``pack_data``). The mask now runs from 0,
with its byte index offset in the code. Equivalence of the placed netlist
with the RTL had passed, because it matches registers by function.

The crossing trace found the raw reset pins at every reset in functional
mode. Synthesis had mapped the test-mode bypass ``rst = test_mode ? ~pin
: ~synchronized`` to an OR-AND cell with a third, consensus term
``(~pin | ~synchronized)``, so holding ``test_mode`` at 0 left a
structural path from the pin. The bypass is now one instantiated AND-OR
cell (``AO22x2``) kept through synthesis, through which ``test_mode`` at 0
cuts the pin gate by gate. In shift mode the scan multiplexers block
``tod_rst_n``'s paths, so the shift entry names only ``core_rst_n``.

Not run here: function, timing, layout and decks, which ``route-k2-4``
and the whole sign-off run cover.
