====
Runs
====

One row per run that decided something. Figures are at SS, 0.63 V, 100 C
with 5% OCV and 27 ps setup uncertainty, from the run's own reports; the
placement rows use ideal clocks and placement parasitics, and the route
rows the sign-off command's extracted parasitics, with hold at the corner
named. Each run has a record of its own in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - State
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``synth-k2-k3``
     - RTL of 2026-12-23, first full synthesis
     - synthesis, *K* = 2 and 3
     - -52 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 18,630 (*K* = 3, with macros)
   * - ``place-k3``
     - same RTL, *K* = 3
     - placement
     - +41.7
     - 0
     - -5.2 (ideal clocks)
     - not routed
     - not routed
     - 9,131 cells, 11,236 macros
   * - ``place-k2``
     - *K* = 2, store before the status fix
     - placement
     - +51.0
     - 0
     - -5.2 (ideal clocks)
     - not routed
     - not routed
     - 8,763 cells, 11,236 macros
   * - ``route-k2-1``
     - first route, store before the status fix
     - GDS, sign-off of slack, electrical, clocks
     - +54.7
     - 0
     - +0.8 (FF)
     - 0
     - 0 (router); decks not run
     - not measured
   * - ``route-k2-2``
     - store with the status fix, ports buffered
     - GDS, sign-off of layout and decks
     - not run
     - not run
     - not run
     - 0
     - 71 (V1.S.3 70, V0.M1.AUX.3 1)
     - 9,072
   * - ``route-k2-3``
     - M2 rails, no M1 routing
     - GDS, sign-off of slack, electrical, clocks, DRC, routing
     - +42.7
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - not measured
   * - ``route-k2-4``
     - scan enable slew repair, port buffers kept
     - GDS, sign-off of slack, electrical, clocks
     - +53.7
     - 0
     - +12.9 (FF)
     - 0
     - 0 (router)
     - 9,053 (59,578 cells)
   * - ``signoff-k2-1``
     - store with the status fix, clean build
     - whole sign-off: FAIL (crossings, rtl)
     - +53.7
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 9,053 (59,578 cells)
   * - ``signoff-k2-2``
     - reset bypass cell, trim mask from 0
     - whole sign-off, stopped: FAIL (slack, shift mode)
     - -60.0 (shift mode)
     - -1,774
     - not reached
     - 0
     - not reached
     - not reached (59,849 cells)
   * - ``signoff-k2-3``
     - reset bypass paths repaired, clean build
     - whole sign-off: PASS
     - +51.5
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 9,022 (59,190 cells)
   * - ``signoff-freeze``
     - outline frozen, commit ``dea4df7``, clean build
     - whole sign-off: PASS
     - +51.5
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 9,022 (59,190 cells)
   * - ``rtl-prune``
     - K = 3 logic built only for K of 3 or more, commits ``f432073`` to
       ``fba8c43``
     - synthesis, equivalence, bench
     - +17 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 44,965 cells at synthesis
   * - ``signoff-release``
     - release 1.0, commit ``fba8c43``, clean build, ECO stage
     - whole sign-off: PASS; release run: PASS
     - +82.0
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 8,520 (56,122 cells)
   * - ``closure-buffers``
     - scan chains ordered by clock leaf after the tree, setup repair only
       on a miss
     - GDS, flow figures only (no sign-off run)
     - +86.7 (flow, extracted)
     - 0
     - +12.6 (FF, flow)
     - 0
     - 0
     - 8,387 (53,853 cells)
   * - ``power-B``, ``power-A``, ``power-E``, ``power-D``
     - power of each change of release 1.1, each built to GDS
     - power check only: 57.1, 52.7, 52.6, 51.3 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``signoff-1.1``
     - release 1.1, commit ``a52a7d7``, clean build, ECO stage
     - whole sign-off: PASS; release run: PASS
     - +51.7
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 7,999 (49,387 cells)
   * - ``eco-1``
     - release 1.2 ECO on the release 1.1 build, nets reused by their
       synthesized names
     - whole sign-off: FAIL (equiv, rtl, gatesim; power and drop not run)
     - +40.7
     - 0
     - +10.9 (FF)
     - not recorded
     - 0
     - 8,070 (50,150 cells)
   * - ``eco-2``
     - release 1.2 ECO on the release 1.1 build, nets reused only when
       proved on the routed database
     - whole sign-off: PASS
     - +37.7
     - 0
     - +10.9 (FF)
     - 5 edges over the adjusted capacity, with free
       tracks (incremental global route)
     - 0
     - 8,060 (50,045 cells)
   * - ``signoff-1.2``
     - release 1.2, commit ``a4c3507``, clean build of release 1.1 and its
       ECO
     - whole sign-off of both: PASS; release run of the ECO: PASS
     - +37.7
     - 0
     - +10.9 (FF)
     - 5 edges over the adjusted capacity, with free
       tracks (incremental global route)
     - 0
     - 8,060 (50,045 cells)
   * - ``place-1200``
     - release 1.2 RTL folded in, ``core_clk`` 833 ps, release 1.1
       floorplan and flow, commit ``8ec89c4``
     - whole sign-off: PASS but the record item (no recorded run yet)
     - +37.8
     - 0
     - +10.9 (FF)
     - 2 edges one track over (global route), none left after detailed
       routing
     - 0
     - 8,149 (51,012 cells)
   * - ``route-1200``
     - core reset bypass buffered, commit ``9aa696a``
     - whole sign-off: PASS, release run: PASS
     - +27.7
     - 0
     - +9.5 (FF)
     - 2 edges one track over (global route), none left after detailed
       routing
     - 0
     - 8,145 (51,230 cells)
   * - ``route-1200``
     - hold repair keeps 40 ps of setup slack, commit ``53281c6``
     - whole sign-off: PASS; hand-off read-back: FAIL on a rounding of
       0.01 ps
     - +51.3
     - 0
     - +9.7 (FF)
     - 2 edges one track over (global route), none left after detailed
       routing
     - 0
     - 8,145 (51,232 cells)
   * - ``signoff-1.3``
     - release 1.3, commit ``5300bea``, clean build
     - whole sign-off: PASS; release run: PASS
     - +51.3
     - 0
     - +9.7 (FF)
     - 2 edges one track over (global route), none left after detailed
       routing
     - 0
     - 8,145 (51,232 cells)
   * - ``metal-eco-1``
     - metal-only ECO stage, test patch on release 1.3's final DEF
     - final views and GDS of the ECO; no sign-off run
     - not timed
     - not timed
     - not timed
     - 5 edges one track over at first, none at the end of global route
     - 0
     - 8,145 (51,232 cells), no cell changed
   * - ``place-1.4``
     - spare groups after global placement, commit ``65b406f``
     - global route, then routed: ``--only slack,electrical,structure`` PASS
     - +70.8
     - 0
     - +8.5 (FF)
     - none left after global route
     - 0
     - 8,082 (50,056 cells)
   * - ``signoff-1.4``
     - release 1.4, commit ``365f0d5``, clean build
     - whole sign-off: PASS; release run: PASS
     - +70.8
     - 0
     - +8.5 (FF)
     - none left after global route
     - 0
     - 8,082 (50,056 cells)
   * - ``metal-eco-rehearsal``
     - stall flag change on the 1.4 base, commit ``365f0d5``
     - whole sign-off of the stage: FAIL on slack and electrical
     - -255.3
     - -581.9
     - +8.4 (FF)
     - none (136 nets rerouted, all touched)
     - 0
     - 8,082 (no cell changed)
   * - ``metal-eco-stage-1.5``
     - stall flag change on the 1.4 base, mapping by the base's timing
     - slack and electrical of the stage's sign-off: slack misses, electrical passes
     - -41.2
     - -94.3
     - +8.2 (FF)
     - none (121 nets rerouted, all touched)
     - 0
     - 8,082 (no cell changed)

   * - ``metal-eco-cone-1.5``
     - stall flag change on the 1.5 base, term joined at the aligner's
       AO222 data inputs (rule ``upstream``)
     - estimate: MEETS; sign-off slack and electrical: PASS but the
       pending row
     - +37.5
     - 0
     - +10.3 (FF)
     - none (136 nets rerouted, all touched)
     - not checked
     - 8,145 (no cell changed)
   * - ``metal-eco-estimate``
     - the rehearsal's layout and its base, timed by ``make metal-eco-estimate``
     - estimate after the splice: MISS (setup and 7 slew pins), as the sign-off
     - -255.3
     - -582.5
     - +8.6 (FF)
     - not routed again
     - not checked
     - 8,082 (no cell changed)
   * - ``metal-eco-estimate-buffer``
     - a spare buffer before one bank register on the 1.4 base
     - estimate: MEETS; sign-off slack and electrical: PASS
     - +70.8
     - 0
     - +8.5 (FF)
     - none (3 nets rerouted, all touched)
     - not checked
     - 8,082 (no cell changed)
   * - ``reset-try1``
     - reset bound repaired under the shift constraints behind the tree
       and at global routing (record ``reset-shift-1.5``)
     - GDS; ``--only slack,electrical`` PASS, shift reset bound +250.6
     - +40.2
     - 0
     - +8.6 (FF)
     - none left after global route
     - 0
     - 8,091 (50,152 cells)
   * - ``reset-try2``
     - reset bound repaired under the shift constraints at global routing
       alone, commit ``39c8315`` (record ``reset-shift-1.5``)
     - GDS; ``--only slack,electrical`` PASS, shift reset bound +249.3
     - +70.0
     - 0
     - +9.0 (FF)
     - none left after global route
     - 0
     - 8,082 (50,056 cells)
   * - ``place-1.5`` (p15a to p15e)
     - 38 spare groups, then the tree's size, the wider AND-OR spares, the
       45 ps repair aim and the shift reset repair, one layout each
     - routed; ``--only slack,electrical`` on each: PASS, setup from +48.1
       (p15a) to +81.9 (p15e)
     - +81.9
     - 0
     - +10.2 (FF)
     - none left after global route
     - 0
     - 8,145 (50,586 cells)
   * - ``signoff-1.5``
     - release 1.5, commit ``1325897``, clean build; again at ``5ef2630``
       on a new machine
     - whole sign-off: PASS (record against the committed rows); release
       run: PASS
     - +81.9
     - 0
     - +10.2 (FF)
     - none left after global route
     - 0
     - 8,145 (50,586 cells)
   * - ``metal-eco-full-beat``
     - zero-count end beat change on the 1.5 base, commit ``5ef2630``
     - whole sign-off of its configuration: PASS (29 checks)
     - +81.4
     - 0
     - +10.3 (FF)
     - none (43 nets rerouted, all touched)
     - 0
     - 8,145 (no cell changed)
   * - ``metal-eco-rehearsal-1.5``
     - stall flag change on the 1.5 base, rules ``slack drive upstream``,
       commit ``10ec1d8``
     - whole sign-off of the stage: PASS (29 checks)
     - +37.5
     - 0
     - +10.3 (FF)
     - none (136 nets rerouted, all touched)
     - 0
     - 8,145 (no cell changed)
   * - ``place-2x1`` (edges, stacked, edges with a 48 um east end)
     - 2:1 outline, three arrangements of two macro rows from the 1.5
       netlist, five threads each
     - global route; flow's own timing
     - +57.6 (edges), +57.3 (stacked), +55.4 (east 48)
     - 0
     - +15.1, +15.0, +15.1 (flow, SS)
     - 0 after repair on each
     - not routed
     - 7,863, 7,894, 7,855 at placement
   * - ``route-2x1`` (three builds)
     - 2:1 ``edges``: first spare plan; flip-flops by reach; repair aim
       57 ps
     - whole sign-off: PASS (28 checks) on each; the third with
       ``--only slack,electrical``
     - +77.0, +68.1, +85.9
     - 0
     - +10.0, +11.0, +9.9 (FF)
     - 0
     - 0
     - 8,088, 8,054, 8,058
   * - ``signoff-1.6``
     - release 1.6: the 2:1 derivative's base of ``0f018ad``, rows
       recorded, then the clean build of the final commit with
       ``--release``
     - GDS; whole sign-off with ``--release``: PASS (29 checks, record 28 of 28)
     - +85.9
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 8,058 (49,189 cells)
   * - ``metal-eco-2x1`` (stall flag, full beat)
     - both rehearsed changes on the derivative's base, rows recorded and
       run again on the clean build
     - whole sign-off of each, recorded then run again: PASS (30 checks, record 28 of 28)
     - +9.0 ps, +86.6 ps
     - 0
     - +9.8 ps, +9.9 ps (FF)
     - none (126 and 41 nets rerouted, all touched)
     - 0
     - 8,058 (no cell changed)
   * - ``place-compact``
     - release 1.7: the smaller outline at 85%, 80%, 75% and 70% of
       release 1.5's die, final spare plan and edge keep-out
     - global route of each size
     - +68.4, +68.8, +75.1, +68.5 (flow's own, after repair)
     - 0
     - +15.0, +15.1, +15.1, +15.1 (flow's own)
     - 0 at every size
     - n/a
     - die 36,231.0, 34,116.5, 32,079.5, 30,096.3 um2
   * - ``route-compact``
     - release 1.7: 80%, 75% and 70% routed and timed with the sign-off
       command's slack, clocks, electrical, power and IR groups
     - GDS; partial sign-off: 80% passes every margin, 75% misses power
       (53.9 mW) and one slew pin, 70% misses hold and density
     - +87.3, +89.3, +78.7
     - 0
     - +13.0, +10.7, +6.4 (FF)
     - 0
     - 0 (router)
     - die 34,116.5, 32,079.5, 30,096.3 um2
   * - ``signoff-1.7``
     - release 1.7: the smaller outline at 80%, rows recorded, both
       rehearsals on its base, runs again without ``--record``; releases
       1.5 and 1.6 run again and compared by layout
     - GDS; whole sign-off: PASS (28 checks; rehearsals 29); ``test=stalls``
       power 0.130 mW over release 1.5, pending
     - +87.3 (base), +47.9 (stall flag)
     - 0
     - +13.0, +12.7 (FF)
     - 0
     - 0
     - 8,304 (52,737 cells), die 34,116.5 um2
   * - ``hold-compact``
     - release 1.8: hold buffers of releases 1.5, 1.6 and 1.7 (80% and
       75%) classified; attempts on the 80% outline, the chosen one
       taking out on extracted wires the hold buffers that no endpoint
       needs
     - GDS; partial sign-off of each routed attempt: the chosen one keeps
       every margin, ``test=stalls`` 71.274 mW, 0.020 mW over release 1.5
     - +85.3 (chosen), +80.0 to +87.3
     - 0
     - +9.4 (chosen), +8.1 to +13.0 (FF)
     - 0
     - 0 (router)
     - die 34,116.5 um2, 1,593 hold buffers (chosen)
   * - ``signoff-1.8``
     - release 1.8: the smaller outline with the routed stage's hold
       recovery, rows recorded, both rehearsals on its base; releases 1.5
       and 1.6 run again and compared by layout
     - GDS; whole sign-off: PASS (28 checks; rehearsals 29);
       ``test=stalls`` power 0.020 mW over release 1.5, pending
     - +85.3 (base), +33.8 (stall flag)
     - 0
     - +9.4, +8.47 (FF)
     - 0
     - 0
     - 8,238 (51,614 cells), die 34,116.5 um2
   * - ``signoff-1.9``
     - release 1.9: the four port repairs, all three outlines built again
       from empty flow roots, rows recorded and run again; the clock tree
       traced as the cause of the power rise, the smaller outline's leaf
       clusters bounded at 50 um
     - GDS; whole sign-off of each outline: PASS (28 checks; 29 with
       ``--release``); the 2:1 outline's ``shift`` views at TT and FF 0.05
       and 0.09 ps over the read-back's tolerance
     - +78.5 (main), +77.8 (2:1), +85.2 (smaller)
     - 0
     - +10.4, +11.9, +9.3 (FF)
     - 0
     - 0
     - 8,245, 8,104, 8,255 (51,667, 50,381, 51,641 cells)
   * - ``signoff-1.10``
     - release 1.10: the 2:1 outline's inputs buffered at their pins, the
       smaller outline's routed stage giving setup slack back to power
       and its power bounds at release 1.5's again; both laid out from
       empty flow roots, rows recorded and run again with ``--release``
     - GDS; whole sign-off of each: PASS (28 checks; 29 with
       ``--release``), hand-off read back in every mode and corner; the
       smaller outline 0.098 mW over release 1.5 on ``test=stalls``
     - +80.7 (2:1), +79.8 (smaller)
     - 0
     - +11.9, +8.5 (FF)
     - 0
     - 0
     - 8,142, 8,211 (50,367, 51,643 cells)
   * - ``stalls-check-compact``
     - ``e81fb1a``: the smaller outline's ``test=stalls`` power judged by
       a project check on the signed-off build
     - GDS, rebuilt from an empty flow root to release 1.10's DEF;
       sign-off PASS (29 checks); ``check-stalls-power-compact`` fails at
       71.352 mW against 71.254 mW
     - +79.8
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 8,211 (51,643 cells)
