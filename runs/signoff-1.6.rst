===========================================
Release 1.6: the 2:1 derivative's sign-off
===========================================

The derivative's base (commit ``0f018ad``, with the repair aim of 57 ps,
run ``route-2x1``) was signed off with ``--record`` in a worktree of its
own: SIGNOFF PASS, 28 checks, with every project check. Its rows and
those of the stall flag rehearsal were committed as ``3c55351``, and the
full-beat rehearsal's as ``c9011e4``. Then, in one checkout:

1. ``make signoff`` of release 1.5's configuration at ``acd2d98`` (the
   commits after it change no input of the 1.5 base): SIGNOFF PASS, 29
   checks, ``record`` 27 of 27 against the committed rows, with every
   project check, the hand-off and its read-back and the withdrawn-shape
   check.
2. ``make check-layout-same REFERENCE_FLOW_ROOT=`` a build of
   ``1325897``: the final DEF is the same byte for byte, and the GDS has
   the same 13,198,633 records, apart from the dates of 342 library and
   structure records. The comparison rejected a copy with one coordinate
   changed.
3. ``make signoff-2x1 SIGNOFF_FLAGS=--release`` at ``3c55351``: the
   derivative from an empty flow root, its project checks, the sign-off
   run with the release bars and without ``--record``, the hand-off with
   its read-back and the withdrawn-shape check. SIGNOFF PASS, 29 checks, ``record`` 28 of 28, release bars met, with every
   project check (floorplan and scan check with chains of 801 and 802
   flops and 76 unused spare flip-flops on no chain, spare check, reset and
   scan shift simulations, SLVT 2.5%, the long bench run), the hand-off
   read back in all twelve modes and corners and the withdrawn-shape
   check. The final DEF is byte for byte the one of the recorded build.
   ``make check-pin-order-lef-2x1`` found the abstract's 1,048 signal pins
   on release 1.5's edges in release 1.5's order, and rejected a copy with
   two pins swapped.
4. Both rehearsals on that build without ``--record``: the stall flag change (``make metal-eco-rehearsal-2x1``) and the
   full-beat change (``make metal-eco-full-beat-2x1``) each gave SIGNOFF
   PASS, 30 checks, ``record`` 28 of 28, with their project checks; both
   changed layouts were byte for byte those of the recorded runs. The
   first attempt at the stall flag run was killed by the kernel for lack
   of memory while a CI run shared the machine, and was run again alone.
5. ``make check-handoff`` of release 1.5 once more, after the derivative
   and its hand-off were built in the same checkout: all sixteen read-back
   checks passed, so neither product's targets touched the other's views.
   The derivative's own read-back ran after release 1.5 was built.

.. table:: Release 1.5 against the 2:1 derivative (sign-off figures)

   =====================================  ==================  ==================
   Figure                                 Release 1.5         Release 1.6, 2:1
   =====================================  ==================  ==================
   Die                                    431.08 by 99.09 um  292.41 by 146.07 um
   Setup ``func`` SS / TT / FF            +81.9 / +170.1 /    +85.9 / +170.8 /
                                          +216.0 ps           +217.6 ps
   Setup ``shift`` SS / TT / FF           +245.3 / +394.4 /   +281.1 / +427.1 /
                                          +470.8 ps           +497.5 ps
   Hold SS / TT / FF                      +33.8 / +21.8 /     +38.5 / +21.9 /
                                          +10.2 ps            +9.9 ps
   Routed wire length                     709,786 um          553,691 um
   Window run, worst bank                 227.1 um            157.2 um
   Read-back run, worst bank              194.5 um            103.8 um
   Cells at synthesis / placed            41,386 / 50,586     41,386 / 49,189
   Hold buffers, tree and global route    1,738               1,510
   Spare cells, groups, flip-flops        1,178, 38, 76       1,410, 46, 76
   Spare types in a group                 the same mix        the same mix
   Cell area, utilization (routed)        8,145 um2, 48.1%    8,058 um2, 47.5%
   Regions (floorplan check)              west end 21.2%,     west end 21.8%,
                                          strips 44.5%,       bands 47.3% and
                                          42.1%, 24.2%,       39.4%, east end
                                          23.7%, east end     32.1%
                                          39.9%
   Worst gcell, horizontal / vertical     100 / 97.3%         100 / 91.9%
   SLVT share                             5.6%                2.5%
   Power, workload / ``test=stalls``      53.3 / 71.3 mW      51.6 / 69.2 mW
   Static drop, VDD / VSS                 0.652% / 0.637%     0.587% / 0.607%
   Port skew, insertion delay (SS)        11.3 / 263.7 ps     10.2 / 229.3 ps
   Latency, no backlog                    13 cycles           13 cycles
   Payload rate                           307.32 Gb/s         307.32 Gb/s
   Stall flag rehearsal: setup SS, hold   +37.5 / +10.3 ps,   +9.0 / +9.8 ps,
   FF, slew pins, spares used             0, 53               0, 47
   Full-beat rehearsal: setup SS, hold    +81.4 / +10.3 ps,   +86.6 / +9.9 ps,
   FF, slew pins, spares used             0, 18               0, 17
   =====================================  ==================  ==================

The window run is measured from the registers that feed a bank's write
register to that register, and the read-back run from a macro's pin edge
to the first registers that its data reaches (``scripts/bus_lengths.py``
on the final DEF). The worst gcells and the cells by class come from
``make records-2x1`` (on the same build). The stalls power comes from ``signoff
run signoff/mdp_parser_1200_2x1_stalls.toml --only power`` on the base of
``0f018ad``.

Against the margins that the work order set: setup at ``func`` SS
+85.9 ps (at least about +72 ps), hold at FF +9.9 ps (at least +7.7 ps),
the shift-mode reset bound +281.1 ps (35.8 ps above release 1.5's
+245.3 ps, so more than the 20 ps from it that the order named, on the
safe side), every region under 48% (bound about 65%), port skew 10.2 ps
(bound 41.65 ps), power 51.6 and 69.2 mW beside release 1.5's 53.3 and
71.3 mW. The shift-mode reset bound is longer because the reset pin's
tree is repaired to the same 230 ps aim on shorter wires.

The worst ``func`` paths at SS are the ``rec_ready`` input into the output
register (+85.9 ps), as in release 1.5, and the store's lead flag into
banks 0 and 1's write registers (+88.0 ps); ``make records-2x1`` lists
ten for each mode and corner.

.. figure:: signoff-1.6-layout.png

   The derivative's final placement, cells shaded by unit, with the 46
   spare groups framed (``make records-2x1``).

.. figure:: signoff-1.6-congestion.png

   The derivative's global route usage by gcell.

No metal of the derivative comes within 1.9 um of a long edge, as the
integration notes promise for release 1.5 (``make records-2x1``, nearest
metal to each die edge in um):

.. code-block:: text

   edge: layer kind        south     north      west      east
   edge: M1    power       2.151     2.151     2.160     2.160
   edge: M2    signal      3.276     2.466     0.036     0.036
   edge: M3    signal      3.171     2.433     0.036     0.036
   edge: M4    signal      1.968     2.430     0.000     0.000
   edge: M4    pin         3.168     3.150     0.000     0.000
   edge: M5    signal      1.968     2.218     0.048     0.066
   edge: M6    signal      2.048     2.230     0.044     0.000
   edge: M7    signal      5.312     2.230     2.176     0.090
   edge: M8    power       5.360     6.310     3.888     1.450
   edge: M9    power       2.151     2.151     5.360     1.450

.. table:: Placed cells of the derivative by class (``make records-2x1``)

   ============================  =======  =========
   Class                           Count   Area um2
   ============================  =======  =========
   logic                          27,400    2,565.7
   scan flip-flops                12,831    4,699.1
   clock gates                        30       11.2
   clock tree buffers                441       89.0
   port buffers                      620       45.2
   setup repair cells              4,818      383.8
   hold buffers                    1,510       96.3
   spare cells                     1,410      157.8
   other repair, latches, ties       129       10.2
   ============================  =======  =========

Not done: ``make records`` of release 1.5 was not run again on this
build, since its base is the same layout as ``signoff-1.5``'s; its
figures above come from that run. The candidates of ``place-2x1`` ran at
five threads. The first attempts at the base's and the stall flag
rehearsal's recorded runs, made with three sign-off runs side by side,
failed on time-outs (``routing`` and ``gatesim``) and were run again with
at most two side by side; their figures are not used.
