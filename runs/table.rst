====
Runs
====

One row per run that decided something. Figures are at SS, 0.63 V, 100 C
with 5% OCV and 27 ps setup uncertainty, from the run's own reports; the
placement rows use ideal clocks and placement parasitics. Each run has a
record of its own in this folder.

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
