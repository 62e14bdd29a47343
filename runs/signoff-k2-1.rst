========================
First whole sign-off run
========================

``make signoff`` rebuilt the flow from a clean build, from synthesis of
the RTL with the store's status fix to GDS, and ran the whole sign-off
command (``signoff run ... --record``). The layout is that of
``route-k2-4``, rebuilt to the same figures.

26 checks passed. The layout, decks, timing and power checks passed on
every item; rtl and crossings failed, both on the netlist as synthesized.

.. code-block:: text

   FAIL  crossings    3 of 5 items passed, 116 s
         fail reset/core_rst_n: core_rst_n reaches u_aligner.u_arrival_gate.u_cell.ENA,
              which is no flip-flop ... and 1112 more
         fail other/core_rst_n: tod_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  rtl          5 of 6 items passed, 1112 s
         fail registers: 392 of 13613 registers' next states differ from the RTL:
              u_aligner.arrival_keep[0][10] ... and 387 more
   SIGNOFF FAIL mdp_parser (not signed off): 26 passed; failed: rtl, crossings

The crossing failure is not the layout's: the same check on the placed
database before the tree failed alike. Synthesis had mapped the reset
bypass multiplexer of ``mdp_reset_sync`` to an OA222 cell with a
consensus term, (~test_mode | ~pin) & (test_mode | sync) & (~pin | sync),
and case analysis on ``test_mode`` does not cut the third term. The rtl
failure is a naming offset: the aligner's trim mask was declared from
bit 2 and the netlist numbers it from 0. Both were fixed in the RTL and
the synthesis script, and the layout keeps the new bypass cells under
``set_dont_touch``.

.. table:: Main figures

   ==============================  ==================
   Figure                          Value
   ==============================  ==================
   Setup WNS at SS                 +53.7 ps
   Setup TNS at SS                 0
   Hold WNS at FF                  +12.9 ps
   Hold WNS at SS                  +36.8 ps
   core_clk latency at SS          271 ps
   Clock skew                      23.8 ps
   Port register skew              9.0 ps
   Clock pin slew at TT            44.8 ps
   IR drop VDD / VSS               0.72% / 0.71%
   Power at TT (workload)          105.9 mW
   DRC, router violations          0, 0
   Placed cells, cell area         59,578, 9,053 um2
   Utilization                     50.1%
   SLVT share                      2.2%
   ==============================  ==================

The SLVT share (2.2%) and the withdrawn shape check passed on this
build. The four-state reset check and the scan chain flush ran after the
sign-off command, by which time the RTL had changed, so make synthesized
and placed again before running them. They passed, but on the newer
netlist. ``make signoff`` now runs the project's own checks first. The
record check wrote 22 figures to ``runs/signoff.csv`` and compared none.
