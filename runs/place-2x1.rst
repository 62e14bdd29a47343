==========================================
Macro arrangements of the 2:1 outline
==========================================

The derivative's core (288.09 by 141.75 um) cannot hold release 1.5's
single row of eight mirrored pairs (347.5 um), so three arrangements of
two rows of four pairs were laid out from the same netlist to global
route and compared. Each was built with ``make global_route-2x1``, with
``OUTLINE_2X1_ARRANGEMENT``, ``OUTLINE_2X1_EAST_END_UM`` and a flow root of
its own, at five threads pinned to five cores, side by side. Release 1.5's
figures at the same stage come from a build of commit ``1325897`` at eight
threads. The design specification (``Floorplan of the 2:1 outline``)
gives the arrangements and their expected bus runs.

- ``edges``: banks 0 and 1 in a row on the south core edge, banks 2 and 3
  on the north core edge, over the same columns, with a band of logic
  57.4 um high between them. West end 96.3 um, east end 18.0 um.
- ``stacked``: both rows on the south edge, the upper one 1.2 um above the
  lower one, with the band above them. The pin channels run 85.2 um deep,
  and the lower row's pins leave through the upper row's channel.
- ``edges, east 48``: as ``edges`` with the rows 30 um further west, so
  that the aligner can take a full-height east end.

The window run is the Manhattan distance from a register that feeds a
bank's write register (``in_word``) to that register, and the read-back
run the distance from a macro's pin edge to the first registers that its
read data reaches (``scripts/bus_lengths.py`` on the global route DEF).
Setup and hold are the flow's own figures at SS after its repair at
global route, which aims at 45 ps. The congestion figures are those of
``make congestion_image``: usage against capacity in the worst gcell,
over the signal layers of each direction, outside the macros.

.. table:: Candidates at global route

   ====================================  ==============  ==============  ==============  ==============
   Figure                                Release 1.5     edges           stacked         edges, east 48
   ====================================  ==============  ==============  ==============  ==============
   Setup at placement, before the tree   not read        +29.4 ps        -66.6 ps        +43.7 ps
   Setup at global route                 +57.7 ps        +57.6 ps        +57.3 ps        +55.4 ps
   Hold at global route                  +15.2 ps        +15.1 ps        +15.0 ps        +15.1 ps
   Hold buffers, tree and global route   1,738           1,556           2,264           1,671
   Total wire length                     828,616 um      663,966 um      752,119 um      672,926 um
   Window run, worst bank                227.1 um        156.9 um        189.4 um        168.1 um
   Read-back run, worst bank             194.5 um        104.0 um        161.5 um        135.7 um
   Worst gcell, horizontal / vertical    100 / 97.3%     100 / 89.2%     100 / 94.6%     100 / 94.6%
   Gcells over 90%, vertical             not read        0               42              292
   Overflow after repair                 0               0               0               0
   Densest region                        44.6%           48.2%           42.1%           49.2%
   Spare groups (plan of these runs)     38              36              35              38
   ====================================  ==============  ==============  ==============  ==============

.. table:: Runs per bank, in um (worst, mean)

   ====  =====================  =====================  =====================  =====================
   Bank  Release 1.5            edges                  stacked                edges, east 48
   ====  =====================  =====================  =====================  =====================
   0     117.6 / 39.5, 194.5    123.3 / 30.3, 104.0    135.9 / 42.1, 161.5    134.7 / 28.5, 135.7
   1     128.6 / 45.9, 131.7    140.8 / 39.4, 66.2     189.4 / 75.3, 115.2    163.5 / 44.0, 53.9
   2     185.4 / 63.5, 74.0     111.6 / 43.5, 100.8    138.9 / 41.9, 121.4    116.5 / 38.6, 132.1
   3     227.1 / 84.0, 134.5    156.9 / 50.8, 73.0     188.0 / 76.9, 74.1     168.1 / 54.8, 52.9
   ====  =====================  =====================  =====================  =====================

Each cell gives the window run's worst and mean, then the read-back
run's worst.

``edges`` is chosen. It has the shortest wires of the four layouts (20%
less than release 1.5), the shortest window and read-back runs, the
fewest hold buffers, no vertical gcell above 90% and the best setup
before the tree. The regions' densities are all under 49%, against the
bound of about 65%.

``stacked`` misses setup by 67 ps at placement and needs 708 more hold
buffers than ``edges``. The lower row's read data climbs 42 um through
the upper row's channel before it reaches the band, so banks 0 and 1 have
the longest read-back runs of any candidate (161.5 and 115.2 um), and the
channel mouths at the band are the worst vertical gcells (42 over 90%).
Moving the rows west to widen the east end (``edges, east 48``) lets the
aligner spread over the east end, which shortens bank 1 and 3's reads,
but lengthens bank 0 and 2's by 30 um and the window runs to banks 1 and
3 by 11 to 23 um. Its band at banks 0 and 2 is the densest region of any
candidate (49.2%), with 292 vertical gcells over 90%.

In ``edges`` the logic forms one band from the west end to the east edge:
the resolver and the ingress stage in the west end at the band's height,
the store's bank interfaces between the rows, and the aligner in the
band's east part and the east end. The west end's corners above and
below the band stay nearly empty (21% over the whole west end), which
leaves the band's density as the measure to watch. The north row's
macros carry the band's horizontal traffic on M6 (70 to 90% of the gcells
over them); the south row's are emptier.

.. figure:: place-2x1-edges-layout.png

   ``edges`` at global route, cells shaded by unit, with the 36 spare
   groups of this run framed.

.. figure:: place-2x1-edges-congestion.png

   ``edges``: global route usage by gcell.

.. figure:: place-2x1-stacked-layout.png

   ``stacked`` at global route.

.. figure:: place-2x1-stacked-congestion.png

   ``stacked``: global route usage by gcell.

.. figure:: place-2x1-edges-east48-layout.png

   ``edges, east 48`` at global route.

.. figure:: place-2x1-edges-east48-congestion.png

   ``edges, east 48``: global route usage by gcell.

The spare plan of these runs gave the ends' parts outside the band a
reach of 32 um. On ``edges``, ``make check-spares`` then found two of the
ingress stage's time registers 18.1 and 19.3 um from a complete group, so
every part of the ends now keeps the 18 um reach, which the chosen
layout's build uses.

Not done: the candidates ran at five threads, which do not repeat the
eight of ``make signoff-2x1``, so their figures differ from an 8-thread
build of the same inputs by the flow's own spread as well as by the
arrangement. A turned arrangement (R90) was not laid out: it puts the
macros' M4 pins on a horizontal side and their M4 supply stripes parallel
to the SRAM grid's M5 straps, so its pin access and grid would have to be
derived first, and the upright arrangements already fit.
