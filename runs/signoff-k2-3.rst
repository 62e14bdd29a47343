=============================================
Whole sign-off with the bypass paths repaired
=============================================

The flow now holds ``test_mode`` at 1 for one more setup repair after the
tree and at global routing (``signoff-k2-2``). ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt the flow from a clean build and ran the
project's own checks and then the whole sign-off command.

.. code-block:: text

   ok SLVT 4.7% of 59190 cells (limit 32%)
   withdrawn shape check passed
   xprop check PASS
   scan check PASS
   PASS  slack        36 of 36 items passed, 416 s
   PASS  clocks       16 of 16 items passed, 795 s
   PASS  drc          3 of 3 items passed, 968 s
   SIGNOFF PASS mdp_parser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed. Antenna is not applicable (the kit has no antenna
rules), and record only wrote the 22 figures of this run to
``runs/signoff.csv``. DRC ran on 88 of the die's 440 windows; the same
rules passed on another draw of 88 windows of ``route-k2-4``.

.. table:: Results against the targets

   ==============================  ================  ===================
   Figure                          Target            Result
   ==============================  ================  ===================
   Setup WNS at SS, func           >= 0              +51.5 ps
   Setup WNS at SS, shift          >= 0              +172.2 ps
   Setup TNS                       0                 0
   Hold WNS at FF                  >= 0              +12.2 ps
   Hold WNS at SS                  >= 0              +39.4 ps
   Clock pin slew at TT            <= 60 ps          42.9 ps
   Port register skew, core_clk    <= 45.5 ps        6.3 ps (953 regs)
   Port register skew, tod_clk     <= 160 ps         1.3 ps (64 regs)
   core_clk latency at SS          n/a               290 ps
   Clock skew                      n/a               14.2 ps
   IR drop, VDD                    <= 3%             0.716% (5.0 mV)
   IR drop, VSS                    <= 3%             0.710% (5.0 mV)
   SLVT share                      <= 32%            4.7%
   DRC, router violations          0                 0, 0
   Global route overflow           0                 0
   Cells at synthesis              <= 96,000         46,875
   Placed cells, cell area         n/a               59,190, 9,022 um2
   Utilization                     n/a               50.3%
   Power at TT (workload)          n/a               106.9 mW
   Beat to record                  <= 13 cycles      12 cycles
   Payload rate                    >= 281.6 Gb/s     281.63 Gb/s
   ==============================  ================  ===================

The tree builder placed 577 clock buffers on core_clk (302 to 309 ps of
latency in the flow's estimate) and 10 on tod_clk. Every SRAM clock lies
within 3.1 ps of the registers that drive it, and the registers behind
each of the 13 clock gates within 2.0 ps of the free tree. Timing rests
on the SRAM's typical-only Liberty with a 10% derate, and the SRAM power
on 1.5 mW for each macro, so the figures that touch the SRAMs are
estimates.
