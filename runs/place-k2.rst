=====================================
Placement at STARTS_PER_BEAT 2
=====================================

The flow was run again at *K* = 2, after the trial synthesis had set it,
with the store as it stood before the status-record fix.

Synthesis gave 47,920 cells (13,579 flip-flops, SLVT 4.7%). The core is
427.52 by 95.04 um (die 431.84 by 99.36 um), 49.2% utilized after
placement, with 58,135 cells and 8,763 um2 of cells.

.. table:: Density by region

   ======================  ========
   Region                  Density
   ======================  ========
   west end                25.4%
   strip above bank 0      46.5%
   strip above bank 1      42.9%
   strip above bank 2      34.9%
   strip above bank 3      19.8%
   east end                43.2%
   ======================  ========

Setup met with +51.0 ps of slack at SS, ideal clocks, and no failing
endpoint; hold before the tree was -5.2 ps. The floorplan check passed on
every item.
