=================================
Hold and setup buffers of the 1.0
=================================

Release 1.0 places 56,122 cells, and 12,837 of them come from timing
repair: 4,021 hold buffers, 6,387 buffers named by setup repair and 2,429
cells of rebuilt logic, with setup at +82.0 ps at sign-off. This run
looked for the cause of each kind and judged every change at the clock
tree and global routing stages, on the databases of the 1.0 build.

Hold buffers
============

Each hold buffer was followed to the pins that it feeds. In the 1.0
database at global routing they sit as follows:

.. table:: Hold buffers of 1.0 by endpoint

   ==========================  =======
   Endpoint                    Buffers
   ==========================  =======
   scan input (SI)               2,898
   data input of a port flop       648
   other data inputs (D)            61
   SRAM pins                       409
   other                             5
   total                         4,021
   ==========================  =======

By unit the SI buffers are 1,787 in the resolver, 631 in the store, 306
in the aligner and the rest in the configuration, ingress and time
units. So almost three quarters of the hold buffers pad shift paths, a
QN pin wired straight to the next SI pin.

The chains are stitched by location after the first global placement,
before the tree exists, and only 6,804 of the 12,813 flop pairs on the
chains ended up under the same leaf buffer. Before any repair, at the
fast corner, the two kinds of pairs differ as follows:

.. table:: Shift path hold slack at FF before repair, 1.0 chains

   ================  =====  ========  =======  ========  ======  =======
   Pair              Pairs  Least     Median   Under 0   Under   Share
                            (ps)      (ps)               15 ps
   ================  =====  ========  =======  ========  ======  =======
   same leaf         6,804  +6.8      +26.7    0         6       53%
   other leaves      6,009  -18.2     +18.4    48        2,005   47%
   ================  =====  ========  =======  ========  ======  =======

The nominal skew between neighbours is small (within 6.4 ps for 80% of
the pairs on different leaves), but a pair on two leaves loses the
common-path credit for the part of the tree below their common buffer,
and the 5% derates on that part cost it about another 10 ps. The clock
to QN delay at FF is only about 34 ps, so such a pair rarely keeps the
8 ps uncertainty and the 15 ps flow margin.

The margin itself is the larger share: 3,173 of the 4,021 buffers (79%)
feed endpoints whose hold slack was already positive at both corners
when the tree was built. At global routing, where hold started at
+5.6 ps and no endpoint missed it, 1,420 more were added to lift
endpoints back to 15 ps. The margin stays,
because the routed design reads fast-corner hold at +9.9 ps in the flow
and +10.8 ps at sign-off, so 15 ps at the tree is what keeps sign-off
above zero.

The fix orders the chains again right after the tree is built
(``flow/scan_reorder.tcl``). Each chain keeps its band of flops by
height, its ports and its length, and chain 0 keeps its lockup latches
into and out of ``tod_clk``. Within a band the flops are grouped by leaf
(a leaf is split where its flops lie more than 10 um apart), the groups
in the southern half are taken west to east and those in the northern
half east to west, and the flops of a group follow one another. Buffers
that repair had put on the old shift paths are removed. The stage
rewrites ``scan_chains.txt`` and writes ``5_cts.v``, and ``make
check-scan`` and ``make check-floorplan`` now read these. The stitch
still writes its own order to ``scan_chains_placed.txt``.

.. code-block:: text

   scan reorder: 16 chains of 801 to 802 flops, 11460 of 12813 neighbours share a clock leaf

The total shift wire between neighbours fell from 39,056 um to 32,702 um.
The setup dip at the tree (-158.5 ps on long shift hops that cross the
macro row at the south edge) is mended by the slew and setup repair of
the same stage. Hold buffers at the tree stage fell from 2,601 to 917.

Setup buffers and logic
=======================

The 6,387 cells named ``rebuffer`` are not from setup repair after the
tree. The timing-driven second global placement keeps the buffers of
its two repair passes (overflow 0.3 and 0.18), and it left 6,690 of them
in ``3_global_place.odb``. The repair after the tree then removed 2,038
and 481 of them and added 1,635 and 235 of its own.

A trial with those passes kept out of the netlist
(``-keep_resize_below_overflow 0``) moved the work to slew repair in
placement, which added 3,617 buffers on the spread placement, and at
global routing it gave setup +21.9 ps against +55.3 ps, 4,601 hold
buffers against 4,021, and 1,478 cells fewer in all. Most of those
buffers therefore answer slew and load on long nets, and the trial was
not taken.

The 2,429 cells of rebuilt logic replace about as many synthesized cells
(29,428 of the 32,119 synthesized cells remain). They come from the
setup repair of the tree stage, which started at +36.4 ps, above the
10 ps margin, with no endpoint to repair:

.. code-block:: text

          0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   36.427 |        0.0 |      0 | ...
   [INFO RSZ-0051] Resized 17827 instances: 4050 up, 0 up match, 1489 down, 12288 VT
   [INFO RSZ-9903] Rebuilt 1627 cones of logic; ...
   flow: reset bypass setup 34.4 ps
   [INFO RSZ-9903] Rebuilt 625 cones of logic; ...

Before detailed routing the repair resizes and rebuilds over the whole
design whatever the slack. ``flow/setup_repair.tcl`` now runs the setup
repair, and the one of the reset bypass paths, only when a path misses
the margin. With the new chains the tree stage still has one endpoint
4.3 ps under the margin after slew repair, so its setup repair runs,
but the bypass repair and the rebuilt cones there are gone.

Results
=======

.. table:: Before and after, flow figures

   ==============================  ===========  ===========  ===========  ===========
   Figure                          1.0 tree     New tree     1.0 global   New global
                                   stage        stage        routing      routing
   ==============================  ===========  ===========  ===========  ===========
   Hold buffers                    2,601        917          4,021        1,602
   Setup repair buffers            6,297        6,552        6,387        6,607
   Setup repair logic              2,420        0            2,429        314
   Setup WNS at SS                 +34.3 ps     +28.9 ps     +55.3 ps     +63.1 ps
   Hold WNS (both corners)         +15.0 ps     +15.0 ps     +15.0 ps     +15.0 ps
   Placed cells                    54,638       53,122       56,122       53,853
   Cell area                       8,423 um2    8,309 um2    8,520 um2    8,387 um2
   Utilization                     49.0%        48.7%        49.2%        48.9%
   ==============================  ===========  ===========  ===========  ===========

Placed cells leave out taps, end caps, fill and macros. The stage reports
give hold over both corners at once, and at both stages repair leaves it
at the 15 ps margin.

The whole flow then ran to GDS (``make gds``) on the new scripts. The
global placement came out the same as in 1.0 (the placement stage's key
was unchanged), detailed routing left no violation, and the ECO stage
found nothing to repair on extracted wires:

.. code-block:: text

   Mode   Corner Setup WNS   Setup TNS Setup ends  Hold WNS  Hold TNS Hold ends
   func   SS          86.7         0.0          0      31.6       0.0         0
   func   FF         270.4         0.0          0      12.6       0.0         0
   shift  SS         153.9         0.0          0      31.6       0.0         0
   shift  FF         517.8         0.0          0      12.6       0.0         0

.. table:: Before and after, final stage (extracted wires)

   ==============================  ===========  ===========
   Figure                          1.0          New
   ==============================  ===========  ===========
   Hold buffers                    4,021        1,602
   Setup repair buffers            6,387        6,607
   Setup repair logic              2,429        314
   Setup WNS at SS (func)          +72.2 ps     +86.7 ps
   Hold WNS at FF                  +9.9 ps      +12.6 ps
   Hold WNS at SS                  +27.9 ps     +31.6 ps
   Placed cells                    56,122       53,853
   Cell area                       8,520 um2    8,387 um2
   Utilization                     49.2%        48.9%
   ==============================  ===========  ===========

``make check-scan`` passed (16 chains of 801 and 802 flip-flops shifted
through ``5_cts.v``, and the swapped and cut chains were rejected), and
``make check-floorplan`` passed on ``5_cts.def``, with utilization 48.5%,
the densest region at 42.1%, every flop on one of the 16 chains, no chain
ending on a synchronizer first stage, and lengths 801 and 802.

Not checked
===========

The sign-off command was not run on the new layout, so the setup, hold,
clock slew and port register skew of sign-off are not known for it. The
flow's own extracted figures of the ECO stage stand in for them above.
The placement without kept repair buffers was judged at global routing
only. The equivalence of the new netlist with the RTL was not run; the
reorder moves only SI pins and lockup latch inputs, which the check holds
constant with ``scan_en`` at 0.

Functional fault of the first reorder
=====================================

The reasoning above about the equivalence was wrong. When the RTL with the
new SRAM and word gates went through this flow, the bench's workload failed
on the netlist of the clock tree stage and on the final netlist, with wrong
bytes in the records from the edge-49 record on, while it passed on
``4_place.v``. The equivalence proof of the clock tree stage's netlist then
failed too: it found a difference first at ``wd_in[55]`` of bank 0's
second SRAM and ended not equivalent (its log excerpt is in
``tools/README.rst``).

The same failure showed on this run's own 1.0 netlist. Placement's repair
had merged the end of 15 of the 16 chains with inverters or buffers that
also drive functional loads (for example ``port_data[134]`` through
``_67192_``, which also feeds ``s1_data[134]``), and the reorder walked back
from each ``scan_out`` port through those shared cells and moved their
inputs to the new chain ends. A comparison of the netlists before and after
the reorder, through buffers and inverters, found 16 flip-flop inputs
moved. The scan shift check could not see it, since the chains themselves
shifted correctly.

The walk now stops at the first net with another load, so only the cells
that serve the chain alone are cut. Where an odd number of inverters is
left in front of the port, an inverter (``scan_tail_inverter_N``) keeps the
polarity, and where the port itself is cut from a shared net it gets a
buffer of its own (``scan_port_buffer_0``). After the fix the comparison
found only the two lockup latch inputs moved, the proof passed
(``EQUIVALENT``), and the workload and ``test=stalls`` passed on the
clock tree stage's and the final netlists. CI now proves the clock tree
stage's netlist (``make tree_equivalence``) in place of the placed one.
