=======================================
Whole sign-off on the reset bypass cell
=======================================

The RTL now instantiates each reset bypass as one AO22 cell, kept through
synthesis, and numbers the aligner's trim mask from 0. The layout keeps
both bypass cells under ``set_dont_touch``. ``make signoff`` rebuilt the
flow from a clean build (46,875 cells at synthesis, 59,849 placed).

The project's own checks passed first (SLVT 2.6%, the withdrawn shape,
the four-state reset check and the scan flush). Crossings and rtl passed
now, and so did every layout and deck check that had finished. Slack
failed in scan shift mode:

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 112 s
   PASS  rtl          6 of 6 items passed, 305 s
   FAIL  slack        35 of 36 items passed, 440 s
         fail setup/shift/SS: -0.059977 ns (at least 0), core_rst_n to
              u_config.packets[19]$_SDFF_PP0_/D; 51 of 28104 endpoints miss, by 1.774 ns in all

In shift mode ``test_mode`` is 1, and each reset pin reaches every
register it resets through the bypass, under the one-period bound of the
common constraints. The flow times only the functional mode, where
``test_mode`` is 0 and the bypass cuts these paths, so no step had
repaired them. Before the bypass became one cell, the consensus term of
the mapped multiplexer had kept them timed in the functional mode too.

A first try repaired setup with the shift constraints loaded. At their
10 ns period the repair took back area from functional paths, which then
missed 909 ps by 900 ps, so that try was dropped. The fix holds
``test_mode`` at 1 for one more setup repair after the tree and at global
routing, with the functional clocks, then reads the constraints again.
The flow read -71.5 ps on these paths after the tree and +41.1 ps after
the repair at global routing.

The run was stopped after 15 minutes to start the fixed one. Not reached:
power, IR drop, DRC, clocks, sdc, constrained, exceptions, mutants, goals
and record.
