======================================================
Reset bypass and the timing views of the 1.2 GHz grade
======================================================

The first pass (run ``place-1200``, commit ``8ec89c4``) passed the whole
sign-off run apart from its record item, which needs a recorded run. Its
hand-off views were then built and read back (``make handoff``), and the
read-back failed in ``shift`` at SS (the other sessions of that read-back
stopped with it, so only ``func`` SS was timed flat)::

   check: shift SS setup views   147.05 ps (worst   147.05 ps), sign-off   144.12 ps from core_rst_n, difference   2.93 ps
   FAIL: shift at SS: setup 147.05 ps from core_rst_n against the sign-off's 144.12 ps

The flat read-back of the netlist gave 144.12 ps, equal to the sign-off,
so the difference lies in the timing view, which the layout tool writes
with its own timer. Both timers read the same parasitics on the path from
``core_rst_n`` through ``u_core_reset.u_bypass`` to
``u_config.header_length[4]``, but the bypass output's slew was 51.8 ps in
the sign-off's timer and 42.4 ps in the layout tool's. The bypass is an
AND-OR cell whose ``test_mode`` and ``test_off`` inputs are held in both
modes. Their nets run 160 um from the west pins to the bypass, which
stands among the reset loads, and the sign-off's timer read their slew as
265 ps and 205 ps (116 ps and 137 ps in the layout tool's) and merged it
into the bypass output. The path's later cells then took 2.65 ps more.

Two fixes were tried.

1. The insertion delays and the timing views were taken in an OpenROAD
   session on the hand-off netlist and parasitics, which times as the
   sign-off does. Those views read 3 to 37 ps away from the sign-off in
   every mode and corner, far worse, so the step stayed with the layout
   tool and the change was dropped.
2. The clock tree stage puts a buffer beside each held input of the core
   reset bypass (commit ``2a9b61f``), before the bypass cells are locked.
   The slews at the bypass are then short in both timers.

The second fix changed the layout beyond the two buffers, because the
repair that follows starts from a different netlist. The sign-off's slack
and electrical checks on it (``--only slack,electrical``) and the whole
hand-off read-back then passed:

.. table:: Before and after the bypass buffers

   ===================================  ======================  ======================
   Figure                               First pass              Bypass buffered
   ===================================  ======================  ======================
   Setup, ``func`` SS                   +37.8 ps                +27.7 ps
   Worst setup path                     ``u_config.packets``    ``rec_ready`` to
                                        to ``in_word``          ``output_data``
   Setup, ``shift`` SS                  +144.1 ps               +225.1 ps
   Hold, FF                             +10.9 ps                +9.5 ps
   Views against sign-off, reset bound  +2.93 ps (fails)        -0.02 ps
   Views against sign-off, port paths   within 1.3 ps           within 1.4 ps
   Flat netlist against sign-off        0.00 ps (``func`` SS)   within 0.7 ps
   ===================================  ======================  ======================

The setup margin in ``func`` fell by 10 ps, as repair settled differently,
and stays positive in every mode and corner. The floorplan and scan
checks, the scan shift simulation and the equivalence of the clock tree
stage's netlist passed on the new layout. The worst setup path is now the
``rec_ready`` class (93 endpoints within 60 ps in the first pass), so a
further margin would come from the RTL structure of the output selects,
which this release does not change.
