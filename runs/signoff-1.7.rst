===============================================
Release 1.7: the smaller outline's sign-off
===============================================

The smaller outline at 80% of release 1.5's die (run ``route-compact``)
was built from an empty flow root and signed off in the main checkout:

1. ``make signoff-compact SIGNOFF_FLAGS=--record`` at ``5322ea9`` (the
   commits after it change no input of the base), at eight threads pinned
   to cores 0 to 7: SIGNOFF PASS, 28 checks, with every project check
   (floorplan and scan check with the window of 57% to 65%, chains of 801
   and 802 flops and 84 unused spare flip-flops on no chain, the spare
   check in x plus y, reset and scan shift simulations, SLVT 5.1%, the
   long bench run), the hand-off read back in all twelve modes and corners
   and the withdrawn-shape check. The final DEF is byte for byte that of
   the 80% build of run ``route-compact``. Its rows were committed as
   ``48af088``.
2. ``make metal-eco-rehearsal-compact SIGNOFF_FLAGS=--record`` on that
   base (cores 8 to 14): SIGNOFF PASS, 29 checks. Its first attempt
   stopped at the stage's own router check with three M2 end-of-line
   violations where two new nets met on one spare NAND2's B and Y pins
   under held wiring. The stage now releases the held signal nets within
   1 um of such a place and routes them again with the touched ones
   (``a2d3c19``): 96 were released, 90 of them took new wiring, and the
   final layout has no violation. Every cell, pin and other net is the
   base's (the ``frozen`` check).
3. ``make metal-eco-full-beat-compact SIGNOFF_FLAGS=--record``: SIGNOFF
   PASS, 29 checks, 16 spares, 38 nets rerouted, all of them touched.
   The rows of both rehearsals were committed as ``48af088`` and
   ``c16f706``.
4. With the rows committed, every configuration of the three products was
   run once more without ``--record`` against them, two sign-off runs side
   by side (cores 0 to 7 at eight threads and 8 to 14 at seven cores):

   * ``signoff run signoff/mdp_parser_1200_compact.toml --release`` on the
     base's build at ``c16f706``: SIGNOFF PASS, 29 checks, ``record``
     passed, release bars met.
   * The smaller outline's rehearsals with ``signoff run`` on their
     builds: the stall flag change SIGNOFF PASS, 30 checks with
     ``record``; the full-beat change SIGNOFF PASS, 30 checks with ``record``.
   * ``make signoff`` of release 1.5 from an empty build folder with the
     tree of ``3ed121e``: SIGNOFF PASS, 29 checks with ``record``, every project
     check, the hand-off read back and the withdrawn-shape check. ``make
     check-layout-same`` against the build of ``1325897``: the final DEF
     the same byte for byte, the GDS record for record apart from 342
     date records.
   * ``make signoff-2x1`` of release 1.6 from an empty flow root at
     ``48af088``: SIGNOFF PASS, 29 checks with ``record``, every project
     check, the hand-off read back and the withdrawn-shape check. Against
     the build that wrote its rows (``3c55351``) the final DEF is the same
     byte for byte and the GDS record for record apart from 349 date
     records.
   * Release 1.5's rehearsals, never before run without ``--record``, at
     ``c16f706``:
     ``make metal-eco-rehearsal``: SIGNOFF PASS, 30 checks with
     ``record``. ``make metal-eco-full-beat``: SIGNOFF PASS, 30 checks with ``record``. Their changed
     layouts equal, by ``make check-metal-eco-same``, those built at the
     commits that their records name: the stall flag change that of
     ``10ec1d8`` and the full-beat change that of ``5ef2630`` (rebuilt for
     this comparison in a worktree of that commit on a copy of the
     ``1325897`` base, whose inputs are the same), each DEF byte for byte.
     The full-beat run predates the stage's ``upstream`` rule, which
     does not change its mapping (18 spares, 43 nets rerouted, all
     touched).
   * Release 1.6's rehearsals: ``make metal-eco-rehearsal-2x1``:
     SIGNOFF PASS, 30 checks with ``record``; ``make metal-eco-full-beat-2x1``: SIGNOFF PASS, 30 checks with ``record``. Their
     changed layouts equal those of the runs that wrote their rows
     (``3c55351`` and ``c9011e4``), each DEF byte for byte.

   The metal-only stage changed in this release (released nets and
   their splice) and the spare check gained its metric; no release 1.5
   or 1.6 layout moved, and no row differed.
5. A clean CI run (``.ci/run`` on a fresh clone of ``a15c39d``, empty
   home) alone on the machine: passed in 843 s (14.1 minutes), within the
   aim of about 20 minutes, with the main product's part on cores 0 to 7
   at eight threads, the 2:1 outline's on 8 to 11 at four and the smaller
   outline's on 12 to 14 at three; the three floorplan, spare and pin
   order checks passed. The one commit after it adds only this figure.

The margins are those of the design specification's ``Floorplan of the
smaller outline``; all but the ``test=stalls`` power are held by goals of
the configuration, and the run passed every one of them.

.. list-table:: Releases 1.5, 1.6 and 1.7 (sign-off figures)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6, 2:1
     - Release 1.7, smaller
   * - Die (um), area
     - 431.08 by 99.09, 42,715.9 um2
     - 292.41 by 146.07, 42,712.3 um2
     - 385.236 by 88.56, 34,116.5 um2
   * - Core (um), area
     - 426.762 by 94.77, 40,444.4 um2
     - 288.09 by 141.75, 40,836.8 um2
     - 380.916 by 84.24, 32,088.4 um2
   * - Cell area, utilization (routed)
     - 8,145 um2, 48.1%
     - 8,058 um2, 47.5%
     - 8,304 um2, 61.1%
   * - Setup ``func`` SS / TT / FF
     - +81.9 / +170.1 / +216.0 ps
     - +85.9 / +170.8 / +217.6 ps
     - +87.3 / +178.8 / +224.7 ps
   * - Setup ``shift`` SS / TT / FF (reset bound at SS)
     - +245.3 / +394.4 / +470.8 ps
     - +281.1 / +427.1 / +497.5 ps
     - +256.0 / +405.1 / +478.3 ps
   * - Hold SS / TT / FF
     - +33.8 / +21.8 / +10.2 ps
     - +38.5 / +21.9 / +9.9 ps
     - +29.9 / +22.0 / +13.0 ps
   * - Routed wire length
     - 709,786 um
     - 553,691 um
     - 693,055 um
   * - Window run, read-back run, worst bank
     - 227.1 um, 194.5 um
     - 157.2 um, 103.8 um
     - 219.9 um, 222.2 um
   * - Cells at synthesis / placed
     - 41,386 / 50,586
     - 41,386 / 49,189
     - 41,386 / 52,737
   * - Placed cells by class: logic, scan flip-flops, clock tree, ports,
       setup repair, hold buffers, spares
     - 27,461; 12,831; 395; 559; 6,032; 1,738; 1,178
     - 27,400; 12,831; 441; 620; 4,818; 1,510; 1,410
     - 27,337; 12,831; 569; 573; 6,409; 2,716; 1,969
   * - Spare cells, groups, flip-flops (groups with them)
     - 1,178, 38, 76 (19)
     - 1,410, 46, 76 (19)
     - 1,969, 65, 84 (21)
   * - Spare reaches: rows, landing, flip-flops (metric)
     - 30.3, 17.8, 31.1 um (straight)
     - 17.7, 17.7, 30.7 um (straight)
     - 16.2, 16.0, 29.6 um (x plus y)
   * - Regions (floorplan check, tree stage)
     - west end 21.2%, strips 44.5%, 42.1%, 24.2%, 23.7%, east end 39.9%
     - west end 21.8%, bands 47.3% and 39.4%, east end 32.1%
     - west end 49.7%, strips 55.5%, 48.2%, 42.4%, 45.1%, east end 27.3%
   * - Worst gcell, horizontal / vertical
     - 100 / 97.3%
     - 100 / 91.9%
     - 100 / 100% (437 vertical gcells over 90%)
   * - SLVT share
     - 5.6%
     - 2.5%
     - 5.1%
   * - Power, workload / ``test=stalls``
     - 53.342 / 71.254 mW
     - 51.6 / 69.2 mW
     - 53.324 / **71.384** mW
   * - Static drop, VDD / VSS
     - 0.652% / 0.637%
     - 0.587% / 0.607%
     - 0.777% / 0.753%
   * - Port skew, insertion delay (SS)
     - 11.3 / 263.7 ps
     - 10.2 / 229.3 ps
     - 8.9 / 252.5 ps
   * - Latency, no backlog; payload rate
     - 13 cycles; 307.32 Gb/s
     - 13 cycles; 307.32 Gb/s
     - 13 cycles; 307.32 Gb/s
   * - Stall flag rehearsal: setup SS, hold FF, slew pins, spares used
     - +37.5 / +10.3 ps, 0, 53
     - +9.0 / +9.8 ps, 0, 47
     - +47.9 / +12.7 ps, 0, 52
   * - Full-beat rehearsal: setup SS, hold FF, slew pins, spares used
     - +81.4 / +10.3 ps, 0, 18
     - +86.6 / +9.9 ps, 0, 17
     - +87.3 / +13.0 ps, 0, 16

Release 1.5's and 1.6's columns are those of runs ``signoff-1.5`` and
``signoff-1.6``, but for release 1.5's exact power figures (its
``test=stalls`` run was made again on its build of ``acd2d98``, 71.254 mW)
and its cells by class (``make cell_classes`` on that build). The
setup-repair count joins the repair buffers and logic. The bus runs come
from ``scripts/bus_lengths.py`` on the final DEF, the regions from the
floorplan check at the clock tree stage, the worst gcells from ``make
records-compact`` (global route), and the spare reaches from ``make
check-spares`` and ``make report-spare-reaches``.

Every figure of the smaller outline that is below release 1.5's, and its
cause:

* ``test=stalls`` power, 0.130 mW over: the 978 hold buffers more than
  release 1.5 draw 0.136 mW on that run (run ``route-compact``). It stands
  in ``signoff/pending``.
* Hold at SS (+29.9 against +33.8 ps): the worst path is a scan link,
  ``u_ingress.s1_data[80]`` QN into bank 0's ``head_word[64]`` SI, two
  neighbours by place where the strip meets the west end; its capture
  branch behind bank 0's head gate arrives 39 ps after the launch. At FF,
  which sets the bound, the smaller outline keeps more (+13.0 against
  +10.2 ps).
* Static drop (0.777% against 0.652%): the same power on 75% of the rows'
  area, as the plan estimated (0.87% expected at 85%).
* Read-back run from bank 0 (222.2 against 194.5 um): the lower strip
  spreads the read side along it.
* Utilization and region densities: the same cells in 79% of the core.
* Spare groups (65 against 38): the reaches measured in x plus y.

Release 1.5's spare reaches measured in x plus y (``make
report-spare-reaches``, the layouts unchanged) would miss two of its
bounds: 40.3 um from the rows (32 um) and 24.8 um at a landing register
(18 um), with 35.6 um to a flip-flop group (36 um). Release 1.6's would
miss two too: 25.0 um at a landing register and 37.8 um to a flip-flop
group, with 24.9 um from the rows. Both keep their straight-line checks.

The refusal of a change that the spares cannot take was tried once on the
smaller outline's groups (``make check-unmappable-compact``): "no free
XNOR2x1_ASAP7_75t_R within 36 um of (359.6, 52.0) for _051456_; 57 free
in the block, nearest at 37.8 um".

The worst ``func`` paths at SS are the resolver's lead write into the
store's free count (+87.3 ps) and ``rec_ready`` into the output register
(+90.1 ps); ``make records-compact`` lists ten for each mode and corner.

.. figure:: signoff-1.7-layout.png

   The smaller outline's final placement, cells shaded by unit, with the
   65 spare groups framed (``make records-compact``).

.. figure:: signoff-1.7-congestion.png

   The smaller outline's global route usage by gcell.

No metal of the smaller outline comes within 1.9 um of a long edge
(``make records-compact``, nearest metal to each die edge in um):

.. code-block:: text

   edge: layer kind        south     north      west      east
   edge: M1    power       2.151     2.151     2.160     2.160
   edge: M2    signal      5.976     2.232     0.036     0.054
   edge: M3    signal      3.747     2.043     0.036     0.054
   edge: M4    signal      2.208     1.992     0.000     0.000
   edge: M4    pin         3.168     3.144     0.000     0.000
   edge: M5    signal      2.100     1.992     0.048     0.060
   edge: M6    signal      2.112     2.128     0.044     0.000
   edge: M7    signal      3.136     2.320     0.064     0.052
   edge: M8    power       5.360    13.600     3.888     2.804
   edge: M9    power       2.151     2.151     5.360     7.876

Not done, or done only in part:

* The ``test=stalls`` power of the smaller outline misses release 1.5's
  by 0.130 mW and stands in ``signoff/pending``. Its stalls run was made
  with ``--only power`` on the 80% build of run ``route-compact``, whose
  final DEF is byte for byte the signed-off one.
* 85% was routed and timed with the partial groups only (run
  ``route-compact``); it was not signed off in full.
* The hold repair's margin at global route (15 ps) was not derived again
  for the smaller outline, which keeps +13.0 ps at FF against the +7.7 ps
  bound. Fewer hold buffers would lower the ``test=stalls`` power.
* ``make records`` was not run again for releases 1.5 and 1.6, whose
  layouts are unchanged; release 1.5's cells by class come from ``make
  cell_classes`` on its rebuilt layout.
* The smaller outline's hand-off was read back before releases 1.5 and
  1.6 were built again in the same checkout, and not again after them.
  Each of those two read back its own views after the smaller outline's
  were built.
