========
Releases
========

Release 1.1
===========

Release 1.1 of ``mdp_parser`` is commit ``a52a7d7``. It is release 1.0's
block with its power recovered: each bank's four SRAMs and the store's
sparse register groups are clocked only in the cycles in which they load,
the scan chains are ordered by clock leaf after the clock tree, and the
hand-off gives one SDC for each mode and corner. The ports, the record
formats, the latency and the abstract are unchanged. The commits after it
change only records, documents, one report script of ``make records`` and
the stalls power configuration.

Runs of release 1.1
-------------------

From an empty build folder:

.. table:: Release runs

   ===========================================================  ===========================================
   Command                                                      Result
   ===========================================================  ===========================================
   ``make signoff SIGNOFF_FLAGS=--record``                      SIGNOFF PASS, 28 checks passed; the
                                                                project's own checks, the long bench run,
                                                                the hand-off read-back and the
                                                                withdrawn-shape check passed
   ``signoff run signoff/mdp_parser.toml --release``            SIGNOFF PASS, 29 checks passed, the 24
                                                                recorded figures as recorded
   ``signoff run signoff/mdp_parser_stalls.toml --only power``  67.0 mW on ``test=stalls``
   ``tb/run_bench.sh``                                          twelve runs pass; worst no-backlog latency
                                                                13 cycles over 48,346 records
   ===========================================================  ===========================================

``runs/signoff-1.1.rst`` gives the report lines, the worst paths and the
figures against release 1.0, and ``runs/power-1.1.rst`` the power of each
change.

Targets of release 1.1
----------------------

.. table:: Targets (run ``signoff-1.1``)

   ======================================  ====================  ==========================
   Target                                  Specification         Measured
   ======================================  ====================  ==========================
   Setup WNS at SS, ``func`` / ``shift``   >= 0                  +51.7 / +163.5 ps
   Hold WNS at FF / SS                     >= 0                  +10.3 / +35.9 ps
   Power at TT, bench workload             <= 62 mW              51.3 mW
   Port registers from the mean arrival    <= 45.5 ps            11.7 ps (``core_clk``, SS)
   Beat to record, no backlog              <= 13 cycles          13 cycles (12 in the
                                                                 workload)
   Lossless payload rate                   >= 281.6 Gb/s         281.63 Gb/s
   Cells as placed                         about 48,000          49,387 (41,391 synthesized)
   Utilization                             48%, 4.5:1 frozen     47.6% at the clock tree,
                                                                 outline as frozen
   Local density per region                < about 65%           45.1% at most
   SLVT share                              <= 32%                2.6%
   Static IR drop per rail                 <= 3%                 0.613% / 0.591%
   Overflow, router violations, DRC        0                     0, 0, 0
   Withdrawn SRAM shape                    in no view            none found
   ======================================  ====================  ==========================

The power, the timing through the macros and the drop rest on the SRAM's
typical-only Liberty and are estimates.

Deliverables of release 1.1
---------------------------

``make handoff`` builds the views into ``build/handoff``: the GDS, the
abstract (equal to release 1.0's), the netlist with its new chain file, the
SPEF, ``mdp_parser_MODE_CORNER.sdc`` and ``mdp_parser_MODE_CORNER.lib`` for
``func`` and ``shift`` at SS, TT and FF. The integration notes say what
changed for the top (``Changes in release 1.1``).

Open items of release 1.1
-------------------------

None of these fails a check.

* The mutation check keeps bit 24 of the dropped counter as a survivor,
  which only the long run reaches (187 s, over the command's 40 s bench
  limit); ``make signoff`` runs that run, and it passes.
* The DRC deck checks a draw of 88 of the die's 440 windows per run.
* The timing views hold no path inside the block; the flat read-back from
  the netlist covers the figures whose worst path lies there.
* The abstract obstructs M1 to M8, since M8 carries the block's power
  straps.
* Under a backlog held in the SRAMs, beats with a packet header or an
  error record slow the drain.
* The workload never opens an SRAM gate; the runs that build a backlog do.

Release 1.0
===========

Release 1.0 of ``mdp_parser`` is commit ``fba8c43``. It is the block that
the chip team integrates twice, once for each feed port: the RTL at
``STARTS_PER_BEAT`` = 2, its layout on ASAP7 at 1.1 GHz with sixteen
``fakeram_256x64`` macros, and the views that the top reads. The commits
after it change only records, documents and one report script of ``make
records``.

Runs of release 1.0
-------------------

From an empty build folder on that commit:

.. table:: Release runs

   ======================================================  ===========================================
   Command                                                 Result
   ======================================================  ===========================================
   ``make signoff SIGNOFF_FLAGS=--record``                 SIGNOFF PASS, 28 checks passed; the
                                                           project's own checks, the long bench run,
                                                           the hand-off read-back and the
                                                           withdrawn-shape check passed
   ``make handoff`` (within ``make signoff``)              every view built and read back
   ``signoff run signoff/mdp_parser.toml --release``       SIGNOFF PASS, 29 checks passed,
                                                           the 24 recorded figures as
                                                           recorded by ``make signoff``
   ``tb/run_bench.sh``                                     twelve runs pass; worst no-backlog latency
                                                           13 cycles over 48,346 records
   ======================================================  ===========================================

``runs/signoff-release.rst`` gives the report lines, the worst paths, the
placed cells by class, the congestion map and the surviving mutant.

Targets of release 1.0
----------------------

.. table:: Targets (run ``signoff-release``)

   ======================================  ====================  ==========================
   Target                                  Specification         Measured
   ======================================  ====================  ==========================
   Setup WNS at SS, ``func`` / ``shift``   >= 0                  +82.0 / +144.8 ps
   Hold WNS at FF / SS                     >= 0                  +10.8 / +29.3 ps
   Port registers from the mean arrival    <= 45.5 ps            10.6 ps (``core_clk``, SS)
   Beat to record, no backlog              <= 13 cycles          13 cycles (12 in the
                                                                 workload)
   Lossless payload rate                   >= 281.6 Gb/s         281.63 Gb/s
   Cells as placed                         about 48,000          56,122 (44,965 synthesized)
   Utilization at the floorplan            48%, 4.5:1 frozen     48.2%, 4.50
   Local density per region                < about 65%           42.1% at most
   SLVT share                              <= 32%                2.3%
   Static IR drop per rail                 <= 3%                 0.716% / 0.710%
   Overflow, router violations, DRC        0                     0, 0, 0
   Withdrawn SRAM shape                    in no view            none found
   ======================================  ====================  ==========================

Timing through the macros, their power and the drop rest on the SRAM's
typical-only Liberty and are estimates. The block's power at TT on the
bench workload is 104.6 mW, 73.4 mW of it in the macros.

Deliverables of release 1.0
---------------------------

``make handoff`` builds the views into ``build/handoff`` from the final
database, and ``make signoff`` builds them too:

* ``mdp_parser.gds``, the merged layout, with the macros as empty cells;
* ``mdp_parser.lef``, the abstract;
* ``mdp_parser.v`` and ``mdp_parser_scan_chains.txt``, the final netlist
  and the chain order;
* ``mdp_parser.spef``, the parasitics;
* ``mdp_parser_func.sdc`` and ``mdp_parser_shift.sdc``, the constraints;
* ``mdp_parser_func_SS.lib`` to ``mdp_parser_shift_FF.lib``, the timing
  views of both modes at SS, TT and FF.

The integration notes (``Integration notes``) tell you how to use them.
You need the installed ``signoff`` command, the ASAP7 platform of the
OpenROAD flow scripts and the tools that ``tools/README.rst`` lists.

Open items of release 1.0
-------------------------

None of these fails a check. Each is listed with its reason, as in the
README.

* The mutation check of the sign-off command keeps bit 24 of the dropped
  counter as a survivor: only a run of more than 2^24 refusals reaches it,
  which takes longer than the command's bench allows. ``make signoff``
  runs that run (``tb/run_bench.sh long``), and it passes.
* The DRC deck checks a draw of 88 of the die's 440 windows per run.
* The hand-off SDC gives setup at SS and hold at FF as they are; at the
  other corners time with that corner's insertion delay, as the
  integration notes say.
* The abstract obstructs M1 to M8, since M8 carries the block's power
  straps.
* Under a backlog held in the SRAMs, the store drains four words per
  cycle less the words that arrive, so beats with a packet header or an
  error record slow the drain.
