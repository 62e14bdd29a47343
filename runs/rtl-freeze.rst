==========
RTL freeze
==========

The RTL is frozen at commit ``7c72427``, the last change to ``rtl/``, which
the whole sign-off run ``signoff-k2-3`` passed on. From here an RTL change
needs a reason from a report, a review case or a failing test.

.. table:: Frozen figures

   ==============================  =========================================
   Item                            Value
   ==============================  =========================================
   ``STARTS_PER_BEAT``             2 (shortest message 16 bytes with prefix)
   Cells at synthesis              46,875 (13,617 flip-flops), 16 macros
   Cell area at the floorplan      8,191 um2, flip-flops at their scan twin's
                                   area; macros 11,235.8 um2
   Core                            426.762 by 94.77 um (aspect 4.50)
   Die                             431.082 by 99.09 um, ``die_area_um2``
                                   42,715.9
   Utilization                     48.0% at the floorplan, 50.3% routed
   ==============================  =========================================

The outline came from 48% utilization at 4.5:1 on this netlist. The flow
now keeps it (``FLOW_CORE_UM`` in ``flow/flow.mk``), and the sign-off
configuration holds the die's width and height as goals.

The RTL changes after the first synthesis, each with its reason:

* The candidate store's status record takes two words, and the aligner's
  outputs come straight from the output register, cleared with the reset
  (bench: a status record at 13 cycles, record outputs not 0 in reset).
* The store's word steering and bank controls were cut into shorter paths
  (synthesis estimate of the store at 750 ps on its own).
* The reset bypass is one instantiated AND-OR cell, and the aligner's trim
  mask is numbered from 0 (``signoff-k2-1``: crossings and rtl).
