=====================================
First placement, STARTS_PER_BEAT 3
=====================================

The first run of the flow through placement used the RTL at *K* = 3,
before *K* was set. It checked the floorplan, the grid, the scan stitching
and the timing of the pipeline at the slow corner.

The core came out at 431.46 by 95.85 um (die 435.78 by 100.17 um), 48.0%
utilized at the floorplan and 49.2% after placement. The macro row is
347.52 um long, with a west end of 61.94 um and an east end of 22 um. The
16 chains hold 857 or 858 flip-flops each, with 2 lockup latches.

.. table:: Density by region

   ======================  ========
   Region                  Density
   ======================  ========
   west end                29.6%
   strip above bank 0      46.5%
   strip above bank 1      40.0%
   strip above bank 2      36.7%
   strip above bank 3      18.8%
   east end                43.4%
   ======================  ========

Setup met with +41.7 ps of slack and no failing endpoint, with ideal
clocks and placement parasitics. The worst paths were:

::

   u_config.record_pipe[3] -> u_store.g_bank[3].u_bank.in_word[41]   +41.7 ps  (31 levels)
   u_store.free_count[10]                                            +56.3 ps
   u_resolver.g_decoder[0].u_decoder.stop                            +56.8 ps
   u_aligner.pack_data[165]                                          +61.5 ps
   rec_* outputs +158 ps, rec_ready -> u_aligner.output_data +132 ps, pl_* inputs +270 ps

The worst path is the word steering at edge 6: the record enable, the
admission count and the slot order select each bank's input word. It has
40 ps of margin before the tree and routing, which is the first place to
look if routing loses time. The carry loop was not among the worst paths.

Not checked in this run: clock tree, routing, hold with real clocks, and
the equivalence of the scan netlist.
