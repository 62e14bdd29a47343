=====================================
Functional ECO of release 1.2: trials
=====================================

Release 1.2 adds the end-of-session packet to the routed layout of release
1.1 as a functional ECO (``make eco-gds``, ``flow/eco_release.mk``). The
RTL patch adds no register. It changes the resolver's end flag and end
code and the store's end word and error count. These runs built the ECO
on the release 1.1 build of the last session (commit ``bdb41e1``'s flow,
unchanged since) and decided how the patch is found, placed and repaired.

Finding the changed logic
=========================

Synthesis of the patched RTL with the release 1.1 script gives 41,688
cells against 41,391, and moves logic far from the change. A comparison
of the two netlists by structure alone marked most of the block changed:

.. code-block:: text

   eco: 5778 endpoints changed, 23185 cells in their cones, 15611 copied, 17366 removed

``flow/eco_cones.py`` now compares every endpoint (register inputs, clock
gate enables, macro inputs and output ports) by function. Equal structure
settles it as unchanged, a different simulation over 2,048 random vectors
as changed, and the rest goes to the solver:

.. code-block:: text

   eco: 27647 endpoints, 21869 of equal structure, 15 with a different simulation, 5763 to prove
   eco: 5615 proved equal, 148 proved different

The 163 changed endpoints are ``s5_end``, ``s5_end_code[1:0]``,
``errors[31:0]`` and ``in_word[31:0]`` of the four banks. The last 128
change because the status word carries the ``errors`` count with this
beat's events, although a status record and an end-of-session word never
meet in one beat. Their cones hold 1,277 cells as synthesized.

First patch (run ``eco-1``)
===========================

The first patch reused, inside the changed cones, every net of the old
netlist that matched by structure or by proof, and took it from the
routed database by the name of its driver: 622 cells copied, 459 removed.
The routed patch missed setup by 190.7 ps. The post-route stage repaired
it by sizing, but 43 of the cells it sized were release 1.1 cells, some to
a wider outline, which would move them. The repair before routing was
therefore limited to the copied cells, with every start cell held and
locked, since the repair otherwise shifted 53 neighbours by up to 0.2 um
to make room for its buffers. That layout met timing and passed the
frozen check (``cells_moved`` 0), but the sign-off failed equivalence:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 694 s
           fail registers: 41 of 12835 registers' next states differ from the synthesised netlist:
           u_resolver.s5_end, u_store.g_bank[0].u_bank.in_word[0], ... and 36 more
   FAIL  gatesim      12 of 24 items passed, 853 s

Timing repair of release 1.1 had rebuilt logic under the synthesized
names (133 ``remap`` cells and 373 ``rebuffer`` cells in these cones), so
a gate of the old name no longer computed the old net. The patch now
matches the new cones against the routed database's own logic: each
candidate net of equal simulation is proved equal by the solver before it
is reused. Before it writes the patch, the script also builds the patched
database in memory and proves every changed endpoint equal to the new
netlist, and simulates every other endpoint against the start database.
With two endpoints' cones swapped on purpose it stops with ``the patch is
wrong at 2 endpoints`` (``make eco-check-patch-bad``).

Second patch (run ``eco-2``)
============================

.. code-block:: text

   eco: 1264 candidate nets tried, 853 proved equal to nets of the start database
   eco: checked the patch: 163 changed endpoints proved equal to the new netlist, 27484 others simulate as before
   eco: 163 endpoints changed, 1277 cells in their cones, 517 copied, 451 removed
   eco: new cells lie 3.0 um from their pin centres on average, 21.2 um at most
   eco: placed patch, setup -377.4 ps at SS, hold 8.7 ps at FF
   eco: repair changed 1864 cells, setup 19.5 ps at SS, hold 8.7 ps at FF
   flow: routed func SS   setup    29.0 ps, tns       0.0 ps,     0 ends; hold   35.9 ps
   flow: nothing to repair, wrote 7_eco.odb and 7_eco.def unchanged

The placed patch missed by 377 ps because the copied cones, sized for an
ideal synthesis, now drive wires across the strip from weak cells of the
start database. The repair before routing, with the start cells held,
sized the copied cells and added 592 buffers, and the release 1.1
post-route stage then found nothing to repair. The sign-off run
``eco-2`` passed on this build:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 342 s
   PASS  equiv        6 of 6 items passed, 488 s
   PASS  gatesim      24 of 24 items passed, 1077 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS mdp_parser-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. table:: Release 1.1 against the ECO runs (sign-off figures)

   ===============================  ============  ===========  ===========
   Figure                           1.1           ``eco-1``    ``eco-2``
   ===============================  ============  ===========  ===========
   Setup WNS, ``func`` at SS        +51.7 ps      +40.7 ps     +37.7 ps
   Hold WNS at FF                   +10.3 ps      +10.9 ps     +10.9 ps
   Cells added / removed            n/a           1,222 / 459  1,109 / 451
   Cells moved / resized            n/a           0 / 0        0 / 0
   Nets rerouted                    n/a           3,664        3,472
   Equivalence with the new RTL     n/a           41 fail      pass
   Power at TT, workload            51.3 mW       not run      51.5 mW
   ===============================  ============  ===========  ===========

Not done: the repair before routing times global routes, not extracted
wires, and its 40 ps margin left 29.0 ps after routing in the flow and
37.7 ps at sign-off. The 592 repair buffers are more than half the added
cells. A patch that reused stronger drivers, or one built from a
placement-aware synthesis of the cones, could add fewer.

Cell types of the copied cones
==============================

For the spare cell mix of release 1.4 the patch of run ``eco-2`` was made
again from release 1.2's commit (``a4c3507``, ``make eco`` and ``make
eco-patch``), which gave the same figures as above (163 endpoints, 1,277
cells in their cones, 517 copied, 451 removed). The copied cells by type:

.. table:: Cells copied into the changed cones

   ==========================  =====
   Type                        Cells
   ==========================  =====
   AO32, AO221, AO332          298
   AO22, AO21, AO331           14
   OA332, OA21, OA33           47
   AND2, OR2                   58
   INV                         35
   XOR2, XNOR2                 16
   NAND2, NOR2, AOI21          19
   AND4, AND5, OR3, OR4, OR5   29
   FA                          1
   total                       517
   ==========================  =====
