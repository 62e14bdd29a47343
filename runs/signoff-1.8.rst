=====================================================
Release 1.8: the smaller outline's sign-off
=====================================================

Release 1.8 keeps release 1.7's smaller outline (80% of release 1.5's
die) and changes only where it repairs hold. The routed stage takes out,
on extracted wires, the hold buffers that no endpoint needs, with a floor
of 8.0 ps and a guard of 6.5 ps (run ``hold-compact``). It was built
from an empty flow root and signed off in the main checkout, at most two
sign-off runs side by side, each on cores of its own:

1. ``make signoff-compact SIGNOFF_FLAGS=--record`` at ``bdd3176``, at
   eight threads on cores 0 to 7: SIGNOFF PASS, 28 checks, with every
   project check (floorplan and scan check, spare check in x plus y,
   reset and scan shift simulations, SLVT 5.2% of 51,614 cells, the long
   bench run), the hand-off read back in all twelve modes and corners and
   the withdrawn-shape check. The routed stage took out 1,123 of 2,716
   hold buffers and added none. ``make check-layout-same-compact`` against
   the chosen attempt's flow root (4e, rebuilt at eight threads from its
   routed stage): the final DEF the same byte for byte, the GDS record for
   record apart from 338 date records. Its rows were committed as
   ``5c769ae``.
2. ``signoff run signoff/mdp_parser_1200_compact_stalls.toml --only
   power`` on that build: 71.274 mW on ``test=stalls``, 0.020 mW over
   release 1.5's 71.254 mW. The bound is judged from this figure, since
   the configuration holds no bar of its own at it. The run ends in
   SIGNOFF FAIL with "nothing fails under the pending row", because the
   pending row stays for a bound that the command does not hold. The row
   stands in ``signoff/pending`` with the new figure and cause.
3. ``make signoff`` of release 1.5 from an empty build folder at
   ``bdd3176``, without ``--record`` (cores 8 to 14): SIGNOFF PASS, 29
   checks with ``record``, every project check, the hand-off read back and
   the withdrawn-shape check. ``make check-layout-same`` against the build
   of ``1325897``: the final DEF the same byte for byte, the GDS record
   for record apart from 342 date records.

4. ``make signoff-2x1`` of release 1.6 from an empty flow root at
   ``bdd3176``, without ``--record`` (cores 8 to 14): SIGNOFF PASS, 29
   checks with ``record``, every project check, the hand-off read back and
   the withdrawn-shape check. ``make check-layout-same-2x1`` against the
   build that wrote its rows (``3c55351``): the final DEF the same byte
   for byte, the GDS record for record apart from 349 date records.
5. ``make metal-eco-rehearsal-compact SIGNOFF_FLAGS=--record`` on the new
   base, its hold goal the larger of the base's +9.44 ps less 1 ps and
   +7.7 ps (8.44 ps): the estimate met (setup +34.1 ps, hold +8.8 ps),
   then SIGNOFF PASS, 29 checks. Setup +33.8 ps at ``func`` SS, hold
   +8.47 ps at FF, 52 spares, 137 touched nets and 95 held nets released
   near the one place where the router could not close, 228 nets rerouted,
   no cell added, removed, moved or resized. Its rows were committed as
   ``93bec53``.
6. ``make metal-eco-full-beat-compact SIGNOFF_FLAGS=--record``: its first
   run stopped when the disk filled during its sign-off (``sdc`` and
   ``exceptions`` could not write their files), with no row written. The
   attempts' flow roots were removed and it was run again: SIGNOFF PASS,
   29 checks, setup +85.3 ps, hold +9.92 ps at FF, 16 spares, 38 nets
   rerouted, no cell added, removed, moved or resized. Its rows were
   committed as ``ef0f9f5``.

7. With the rows committed, the base was run once more without
   ``--record`` and with the release bars: ``signoff run
   signoff/mdp_parser_1200_compact.toml --release`` at ``ef0f9f5``
   (cores 8 to 14): SIGNOFF PASS, 29 checks, ``record`` passed on all 28
   rows, release bars met. Its first run stopped when the disk filled.
8. The stall flag rehearsal once more without ``--record`` on its build
   (cores 0 to 7): SIGNOFF PASS, 30 checks with ``record``.
9. The full-beat rehearsal was not run again without ``--record``: its
   first recorded run was lost to the full disk, and the run again did not
   fit in the time of this release. It stays open.
10. After the last build in this checkout (release 1.6's), every
    product's hand-off was read back: ``make check-handoff``, ``make
    check-handoff-2x1`` and ``make check-handoff-compact`` passed, each
    view against its sign-off run in all twelve modes and corners. ``make
    check-pin-order-compact`` on the placed DEF and ``make
    check-pin-order-lef-compact`` on the abstract passed (1,048 pins in
    release 1.5's order on both edges), and ``make edge_metal-compact``
    read the nearest signal wire 1.992 um from the north edge and 2.100 um
    from the south edge, as in release 1.7. The layout picture below is
    ``make placement_image-compact`` on the final DEF. The rest of ``make
    records-compact`` (worst paths, cell classes, congestion picture) was
    not run again; global route is release 1.7's, so its congestion
    picture stands.

.. image:: signoff-1.8-layout.png
   :width: 100%

Files that release 1.8 changes
==============================

.. table:: Changed files and the lines that each product's targets use

   =========================================  ==========================================  ==============================
   File                                       Release 1.8's lines                         Used by releases 1.5 and 1.6
   =========================================  ==========================================  ==============================
   ``flow/eco.tcl``                           the hold floor, the recovery and its        yes: the routed stage runs the
                                              guard, in the routed stage                  changed lines with recovery off
                                                                                          and a floor of 0
   ``flow/flow.mk``                           three routed-stage settings, exported and   yes: the routed stage's key
                                              in the routed stage's key                   gains three lines
   ``flow/outline_compact.mk``                the smaller outline's settings              no
   ``flow/hold_classes.mk``,                  ``make hold-classes`` and its scripts       no
   ``flow/hold_report.tcl``,
   ``flow/hold_stage.tcl``,
   ``scripts/hold_classes.py``
   ``Makefile``                               the include of ``flow/hold_classes.mk``     parsed, no target of theirs
   ``signoff/mdp_parser_1200_compact*.toml``  the rehearsals' hold goal, the stalls       no
                                              configuration's comment
   ``signoff/pending``                        the smaller outline's stalls row            no (another name)
   ``runs/signoff.csv``                       the smaller outline's rows                  read by every run's record
                                                                                          check, their rows unchanged
   documents                                  records, specification, notes               no
   =========================================  ==========================================  ==============================

``flow/sram_balance.tcl`` carried the SRAM gate attempt in ``f001633`` and
is back to release 1.7's text since ``c69546a``. Since lines that
releases 1.5 and 1.6 use changed, ``make signoff`` and ``make
signoff-2x1`` were run once each without ``--record`` (items 3 and 4).
Their rehearsals' stages and configurations did not change, and their
start is the base's final DEF, which is the same byte for byte, so they
were not run again. ``make check-metal-eco-same`` on the four rehearsals'
builds in this checkout against the builds that wrote their rows
(``10ec1d8`` and ``5ef2630`` for release 1.5's, ``c9011e4`` for release
1.6's) passed: DEFs the same byte for byte, GDS record for record apart
from 342 and 349 date records.

Before and after
================

.. table:: Release 1.5, release 1.7 and release 1.8 (sign-off figures)

   ==========================================  ==================  ==================  ==================
   Figure                                      Release 1.5         Release 1.7         Release 1.8
   ==========================================  ==================  ==================  ==================
   Die                                         431.08 by 99.09 um  385.236 by 88.56    385.236 by 88.56
   Cell area, utilization (routed)             8,145 um2, 48.1%    8,304 um2, 61.1%    8,238 um2, 60.9%
   Hold buffers put in at the tree             1,039               1,537               1,537
   Hold buffers put in at global route         699                 1,179               1,179
   Hold buffers taken out when routed          0                   0                   1,123
   Hold buffers in the final layout            1,738               2,716               1,593
   of them, tree / global route                1,039 / 699         1,537 / 1,179       1,321 / 272
   by class: payload port registers            490                 823                 471
   SRAM write data                             275                 494                 413
   banks' head word, ``D`` / ``SI``            8 / 86              309 / 159           1 / 93
   banks' input word, ``SI``                   131                 152                 106
   every other class                           748                 779                 509
   Hold ``func`` FF / SS                       +10.2 / +33.8 ps    +13.0 / +29.9 ps    +9.4 / +29.9 ps
   Setup ``func`` SS / TT / FF                 +81.9 / +170.1 /    +87.3 / +178.8 /    +85.3 / +181.4 /
                                               +216.0 ps           +224.7 ps           +225.2 ps
   Setup ``shift`` SS (reset bound) / TT / FF  +245.3 / +394.4 /   +256.0 / +405.1 /   +256.0 / +408.1 /
                                               +470.8 ps           +478.3 ps           +478.3 ps
   Port skew, insertion delay (SS)             11.3 / 263.7 ps     8.9 / 252.5 ps      8.9 / 252.5 ps
   Clock tree buffers                          395                 569                 569
   Setup repair cells (with logic)             6,032               6,409               6,409
   Routed wire                                 709,786 um          693,055 um          692,158 um
   Regions (floorplan check, tree stage)       west end 21.2%,     west end 49.7%,     as release 1.7
                                               strips 44.5%,       strips 55.5%,
                                               42.1%, 24.2%,       48.2%, 42.4%,
                                               23.7%, east end     45.1%, east end
                                               39.9%               27.3%
   Densest region, final DEF                   n/a                 56.0%               55.7%
   Worst gcell, horizontal / vertical          100 / 97.3%         100 / 100%          100 / 100%
   Power, workload                             53.342 mW           53.324 mW           53.222 mW
   of it hold buffers                          0.207 mW            0.304 mW            0.199 mW
   Power, ``test=stalls``                      71.254 mW           71.384 mW           **71.274 mW**
   of it hold buffers                          0.200 mW            0.336 mW            0.220 mW
   Static drop, VDD / VSS                      0.652% / 0.637%     0.777% / 0.753%     0.777% / 0.753%
   SLVT share                                  5.6%                5.1%                5.2%
   Spare cells, groups (with flip-flops)       1,178, 38 (19)      1,969, 65 (21)      1,969, 65 (21)
   Spare reaches: rows, landing, flip-flops    30.3, 17.8, 31.1    16.2, 16.0, 29.6    16.2, 16.0, 29.6
                                               um (straight)       um (x plus y)       um (x plus y)
   Stall flag rehearsal: setup SS, hold FF,    +37.5 / +10.3 ps,   +47.9 / +12.7 ps,   +33.8 / +8.47 ps,
   slew pins, spares used                      0, 53               0, 52               0, 52
   Full-beat rehearsal: setup SS, hold FF,     +81.4 / +10.3 ps,   +87.3 / +13.0 ps,   +85.3 / +9.92 ps,
   slew pins, spares used                      0, 18               0, 16               0, 16
   ==========================================  ==================  ==================  ==================

Release 1.5's and 1.7's columns are those of runs ``signoff-1.5`` and
``signoff-1.7``, the hold buffers' classes and shares those of run
``hold-compact-tables``. Release 1.8's classes follow from release 1.7's
binding endpoints, since its hold buffers are those of release 1.7 less
the ones taken out. The final DEF's densest region comes from the
floorplan check run on it (run ``hold-compact``). The tree, global route
and their regions and congestion are release 1.7's, since the stages up
to detailed routing are unchanged.

Figures below release 1.5's, and their causes:

* ``test=stalls`` power, 0.020 mW over (``signoff/pending``). The 1,593
  hold buffers draw 0.220 mW against release 1.5's 0.200 mW, more of them
  on long wires to the SRAM write data and the payload ports, and the
  macros and registers draw 0.041 mW more; the other combinational cells
  draw 0.046 mW less (run ``hold-compact``).
* Hold at FF, +9.4 against +10.2 ps. The repair now keeps what the bound
  and the rehearsals need, rather than release 1.7's surplus. The worst
  endpoint is the payload port register ``u_ingress.port_data[96]``,
  whose input budget the flow's timer and the sign-off refer to different
  registers.
* Hold at SS and the static drop, as in release 1.7 (run ``signoff-1.7``).
