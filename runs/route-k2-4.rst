======================================
Scan enable slew and kept port buffers
======================================

The fixes of ``route-k2-3`` went into the clock tree and global routing
stages. Slew repair now runs with the case analysis on ``scan_en`` and
``test_mode`` lifted, and the 286 port buffers and their port nets are
kept under ``set_dont_touch``. Global routing checks that every port meets
only buffers and inverters. The clock tree report now also holds the
registers behind each clock gate against the free tree.

Slack, electrical and clocks passed on every item:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 396 s
   PASS  slack        36 of 36 items passed, 397 s
   PASS  clocks       16 of 16 items passed, 855 s
   figures: period_ns=0.909 setup_slack_ns=0.053664 hold_slack_ns=0.012933

.. table:: Before and after

   =============================  ==============  ==============
   Figure                         ``route-k2-3``  ``route-k2-4``
   =============================  ==============  ==============
   Setup WNS at SS                +42.7 ps        +53.7 ps
   Setup WNS at TT                n/a             +195.8 ps
   Hold WNS at FF                 +12.4 ps        +12.9 ps
   Hold WNS at SS                 +32.2 ps        +36.8 ps
   core_clk latency at SS         270 ps          271 ps
   Clock skew                     23.1 ps         23.8 ps
   Port register skew             10.1 ps         9.0 ps
   Clock pin slew at TT           45.4 ps         44.8 ps
   Slew misses                    6               0
   Ports without a buffer         1               0
   =============================  ==============  ==============

Every SRAM clock lies within 5.8 ps of the registers that drive it, and
the registers behind each of the 13 clock gates lie within 7 ps of the
mean of the free tree (``reports/sram_clocks.rpt`` and
``reports/clock_gates.rpt``). The flow's own figures after extraction
were setup +44.6 ps and hold +12.3 ps.

Not checked in this run: function, logic, layout and decks. DRC on this
layout is checked on another draw of windows in a separate run.
