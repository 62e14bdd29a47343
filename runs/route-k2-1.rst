================================
First route at STARTS_PER_BEAT 2
================================

The placed design of ``place-k2`` was taken through the clock tree, global
and detailed routing, fill and the GDS merge for the first time, and
signed off for slack, electrical limits and clocks.

The tree builder kept the SRAM clock pins as sinks of the core_clk tree.
Each SRAM was clocked within 6.4 ps of the registers that drive it, so
the SRAMs were not moved to a tree of their own (``sram_clocks.rpt``).
Global routing ended without overflow, and detailed routing with no
violation.

.. table:: Figures

   ==============================  ============  ============
   Figure                          Flow          Sign-off
   ==============================  ============  ============
   Setup WNS at SS                 +49.5 ps      +54.7 ps
   Setup TNS at SS                 0             0
   Hold WNS at FF                  +3.0 ps       +0.8 ps
   Hold WNS at SS                  n/a           +29.6 ps
   core_clk latency at SS          n/a           271 ps
   Clock skew                      n/a           21.2 ps
   Port register skew              n/a           6.9 ps
   Clock pin slew at TT            n/a           43.1 ps
   ==============================  ============  ============

Slack passed on all 36 items and clocks on all 16. Electrical failed:

.. code-block:: text

   fail slew/func/SS: 12 pins over; worst rebuffer370/A 0.3665 ns (at most 0.32)
   fail port_buffers: 22 ports meet logic with no buffer or pad between:
        core_rst_n, pl_valid, scan_out[0], tod_rst_n, tod_time_gray[17] and 17 more

The slew misses are the 11 loads of one net, an INVx1 left by setup
repair that drives 11 INVx3 spread over 15 um. Repair had met the limit
on the estimate with nothing to spare, and the routed wire added 46 ps.
The port misses are inputs that reach a gate or a flip-flop directly
(the 18 upper time bus bits, ``pl_valid``, both resets) and one scan
output driven straight from a flip-flop.

The next run buffers every port whose net meets anything but a buffer or
an inverter before the tree is built, repairs slew and load with a 20%
margin after the tree and at global routing, and raises the hold margin
from 10 to 15 ps, since sign-off read hold 2.2 ps below the flow.

Not checked in this run: everything but slack, electrical and clocks.
