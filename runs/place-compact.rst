==================================================
Sizes of the smaller outline at global route
==================================================

The smaller outline keeps release 1.5's 4.35:1 shape and macro row on a
die at most 85% of release 1.5's (design specification, ``Floorplan of the
smaller outline``). Four sizes in steps of about 5% were laid out from the
same netlist to global route with ``make global_route-compact
OUTLINE_COMPACT_SIZE=N`` (85, 80, 75 and 70), each in a flow root of its
own, at eight threads, two side by side with their late stages pinned to
seven cores each. The figures are those of the final plan (spare groups
covering the rows in x plus y, the long edges' keep-out, the SRAM gate
move of ``sram_balance.tcl``). Release 1.5's column comes from the build
of its clean ``make signoff`` at ``acd2d98``, whose layout equals that of
``1325897``, and release 1.6's from the build of its base ``0f018ad``,
both at eight threads.

Only what global route measures is judged here. The flow's setup figure
after its repair lands near the repair's aim (57 ps for the smaller
outline and release 1.6, 45 ps for release 1.5), and hold at FF, power,
skew and the sign-off's reset bound are not measured at this stage.

.. table:: Sizes at global route

   =====================================  =========  =========  =========  =========  =========  =========
   Figure                                 1.5        1.6        85%        80%        75%        70%
   =====================================  =========  =========  =========  =========  =========  =========
   Die area (um2)                         42,715.9   42,712.3   36,231.0   34,116.5   32,079.5   30,096.3
   Setup at placement (ps)                +21.2      +29.6      +8.4       -14.9      -28.5      -16.1
   Setup before the repair (ps)           -5.1       +22.7      +18.7      -23.0      -18.7      +33.9
   Setup after the repair (ps)            +57.7      +69.5      +68.4      +68.8      +75.1      +68.5
   Shift reset bound, repaired (ps)       227.2      264.9      196.7      235.1      233.6      234.7
   Hold buffers, tree and global route    1,738      1,510      2,146      2,716      3,634      3,021
   Repair buffers, tree and global route  1,886      948        1,641      2,055      2,185      1,378
   Clock tree buffers                     385        434        699        562        518        472
   Total wire (um)                        828,616    664,308    808,237    813,579    827,986    794,187
   Window run, worst bank (um)            227.1      157.2      215.8      219.9      224.6      293.2
   Read-back run, worst bank (um)         194.5      103.8      200.6      222.2      250.9      292.5
   Worst gcell, horizontal / vertical     100/97.3%  100/91.9%  100/97.2%  100/100%   100/95.2%  100/97.3%
   Gcells over 90%, horizontal            2,708      4,397      2,630      2,763      2,949      3,551
   Gcells over 90%, vertical              168        1          144        437        12         78
   Overflow after the repair              0          0          0          0          0          0
   Densest region (floorplan check)       44.9%      47.7%      52.8%      56.0%      60.6%      69.8%
   Spare groups, with flip-flops          38, 19     46, 19     72, 24     65, 21     57, 20     48, 18
   =====================================  =========  =========  =========  =========  =========  =========

The window run is the Manhattan distance from a register that feeds a
bank's write register to that register, and the read-back run from a
macro's pin edge to the first registers of its read data
(``scripts/bus_lengths.py`` on the global route DEF). The congestion
figures come from ``make congestion_image``, which leaves out the layers
that a macro blocks and, for the smaller outline, the gcells at the long
edges' routing keep-outs that read full. The densities are those of the
floorplan check on the global route DEF (cells over each region's area).
Hold and repair buffers are summed from the clock tree and global route
logs.

The worst setup class before the repair moves with the size: release 1.5's
was the store's merge word into the aligner (-5.1 ps), 80%'s the store's
lead group into bank 1's write register (-23.0 ps), 75%'s bank 1's read
into its head word (-18.7 ps), and at 70% no path was within 33.9 ps.
Every size reached its aim after the repair, with no overflow.

Every size but 70% passes at this stage. At 70% the ends beside the macro
row (6.05 and 4.02 um) are narrower than the 14 um that a row needs, so
the floorplan cuts them and every cell stands in the strip: the strip
above bank 3 reads 69.8% and above bank 0 65.1%, over the 65% that no
region may pass (67.2% above bank 3 already at placement). The floorplan
check takes the core from the rows, which at 70% start at the strip, so
its ends, core aspect and utilization are not valid there; the strip
regions are. 75% is therefore the smallest size that passes at global
route, and 70% the next size down. Both were routed and timed at sign-off
(run ``route-compact``).

As the strip gets lower, the read-back run from bank 0 grows from
200.6 um at 85% to 292.5 um at 70%, and the hold buffers rise from 2,146
to 3,634 at 75%, against 1,738 in release 1.5. The vertical gcells over
90% at 80% lie in single columns over the macros, as the picture shows.

.. figure:: place-compact-85-layout.png

   85% at global route, cells shaded by unit, with the 72 spare groups
   framed.

.. figure:: place-compact-85-congestion.png

   85%: global route usage by gcell.

.. figure:: place-compact-80-layout.png

   80% at global route.

.. figure:: place-compact-80-congestion.png

   80%: global route usage by gcell.

.. figure:: place-compact-75-layout.png

   75% at global route: the ingress stage (red) in the west end, the
   resolver (green) over banks 0 and 1, the store (blue) over the middle
   and the aligner (orange) over bank 3.

.. figure:: place-compact-75-congestion.png

   75%: global route usage by gcell.

.. figure:: place-compact-70-layout.png

   70% at global route: no cell beside the macros.

.. figure:: place-compact-70-congestion.png

   70%: global route usage by gcell.

The first builds of the four sizes used a spare plan whose flip-flop
groups were snapped to the nearest landing group and planned groups in
ends without rows, and no edge keep-out. Their figures were close to
these (85%: 804,875 um of wire, 1,755 hold buffers) and were replaced by
the final plan's after the review (cases R1, R2 and R4). The 85% build's
flow root was reused for the chosen size, so its worst setup class before
the repair was not kept; its figures above come from the run's log and
the pictures and reports taken from it before then.

Not done: the sizes ran at eight threads two side by side, which repeats
an eight-thread build, but the congestion and density reports were taken
from those builds and not from the sign-off builds.
