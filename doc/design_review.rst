=============
Design review
=============

The plan was reviewed before design work by readers who had no part in it,
working concrete cases through the requirements and the plan. A second
reading of the plan added cases S1 to S5. Each row gives the failing case,
its severity, the fix (or the reason for none) and the bench run or flow
run that covers it. Bench runs are named by their plusargs; a case inside
the ``review`` run is printed by name when it runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One stored word stops a strict-order reader while its group is
       written every beat: three 12-byte messages, then 44 of 32 bytes, at
       200GbE pace; the output stands idle and records are dropped after
       about 11 packets.
     - high
     - Two-word head buffer per bank, filled directly while the bank part
       is empty and refilled in any cycle without a write. Superseded in
       part by S1 (striped banks).
     - ``test=review``: R1 shapes with and without a one-cycle drop, run
       with the shortest supported messages (16 bytes at *K* = 2) in place
       of the 11-byte ones
   * - R2
     - A ready registered at the pin cannot carry two records per cycle,
       and a synchronously reset ``rec_valid`` outlives the reset by a
       cycle, so a pair is taken in reset.
     - high
     - ``rec_ready`` steers only the output and skid register selects,
       through its own buffer tree (472 ps). The reset is defined to take
       effect at a stated edge, from which ``rec_valid`` is 0, and every
       clock gate's enable includes its reset (see S3 for why the clear
       is synchronous).
     - ``test=stalls``, ``test=review`` case R2, ``test=resets``;
       the ``rec_ready`` path in the placement timing report
   * - R3
     - A dropped packet word leaves records with another packet's
       sequence number and time.
     - medium
     - A packet is admitted only with room for its header word; a refused
       packet writes none of its records and is reported by a ``DROPPED``
       record of its own.
     - ``test=loss``: a refused packet after a stall that fills the store
   * - R4
     - Waiting for the next beat adds input gaps to the latency.
     - medium
     - Every beat is resolved on arrival. Only the low length byte at
       offset 31 and the window bytes of a record that runs into the next
       beat wait for it, and latency counts from the beat that completes
       the record.
     - ``test=review`` case R4, ``test=workload``
   * - R5
     - The spare latency cycle is not spare: the third record of a
       three-start beat needs a second merge cycle.
     - medium
     - No register on the east-west run. The beat's words take at most two
       merge cycles, so such records leave at 13 at most. At *K* = 2 the
       bench measured 12 for the last start of a beat with the most starts
       and for a first beat with two starts.
     - ``test=review``: R5 figures ``r5_third_start_latency``,
       ``r5_first_beat_latency`` and ``r5_first_beat_second_latency``
   * - R6
     - At *K* = 4 a packet-end error record finds no free group.
     - medium
     - Error records are words of their own in the striped store. A beat
       writes at most four words at *K* = 3, so *K* = 4 is not supported.
     - ``test=errors`` and ``test=review``: a truncation right after a
       beat with the most starts
   * - R7
     - The full-height end regions cannot hold the logic that the plan put
       there (87% local density).
     - high
     - Area and density planned per region. The resolver's later stages
       extend over the strip above bank 0, and the aligner sits in the
       strip above banks 2 and 3.
     - the density report of the placement run and the floorplan check
       (``make check-floorplan``), run ``place-k2``
   * - S1
     - After a burst, one message per beat in one group (every start at
       offset 20) writes that group's bank in 45 of 46 beats, so a backlog
       never drains and records are lost.
     - high
     - Striped store: word *n* goes to bank *n* mod 4 whatever its group,
       so a bank is written at most every second cycle while the stream
       brings two words or fewer per cycle. This replaces the order FIFO.
     - ``test=review``: a burst of the shortest messages, then 1,460-byte
       payloads with every start at offset 20; no loss, last record at 12
   * - S2
     - A packet cut by ``pl_sop`` after an idle gap leaves a pending
       spanning record in the order, which hangs the merge or mixes
       packets.
     - high
     - A record that spans into the next beat is written only when that
       beat arrives. At a first beat it is dropped and the previous
       packet's ``CUT_BY_SOP`` error word is written ahead of the new
       packet's header.
     - ``test=review`` (R6/S2) and ``test=errors``: a cut with and
       without idle cycles, with a spanning record pending
   * - S3
     - An asynchronous clear of ``rec_valid`` can fall inside the book
       builder's setup window, and no scan flip-flop of the kit has an
       asynchronous reset.
     - medium
     - Both resets are synchronized in assertion and release. ``rec_valid``
       falls at a clock edge, and the reset's minimum length covers the
       synchronizer.
     - ``test=resets``, ``test=review`` (R2 reset), and the four-state
       reset check (``make check-xprop``)
   * - S4
     - The error record of a refused packet carries the previous packet's
       sequence number, and may find no room.
     - medium
     - Every error word carries its own sequence number and time. The
       ``DROPPED`` word reports the first refused packet. A report that
       finds no room is written at the first free word, ahead of every
       word of a later packet, and a packet needs only its room to be
       admitted, so none is lost unreported.
     - ``test=loss``: packet 5000 refused and reported with its own
       sequence number, a report that waits for room, and a packet
       admitted into the emptied store after it
   * - S5
     - The read buses carry one word per group per cycle, so two records
       from one group cannot leave together and a stall never clears.
     - medium
     - Lanes are selected at the head buffers: two 256-bit lane buses run
       east. With striping the two oldest words always sit in two banks.
     - ``test=review``: one message per beat in one group after a short
       stall; the last record's latency is 12

Power change of release 1.1
===========================

The plan of the power change (clock gates in front of each bank's SRAMs
and of the store's sparse register groups, chains ordered by clock leaf)
was read before the RTL changed by one reader who had no part in it, with
the requirements, the plan and the code that it changes. The reader worked
the gate's enable timing, a read right after a write across the gate,
reset, scan shift and test mode and the SRAM read path of R5 through the
plan, and found the faults P1 to P7. Enable timing, read and write order,
reset, the R5 path and the power figures were found sound, and so were the
enables of the new gates, which close with an estimated 50 to 130 ps at SS
although the gate's clock leads its registers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The flow's SRAM clock check allows a macro clock 25 ps after its
       registers. At FF that is about 17 ps, more than the 17.6 ps hold
       slack of the worst macro input in 1.0 (bank 1, ``wd_in[10]``) once
       the split above two gates costs its derate.
     - medium
     - The check is one-sided: an SRAM clock may lead its registers by
       25 ps but trail them by at most 10 ps (``FLOW_SRAM_CLOCK_LATE``).
     - the SRAM clock check of the clock tree stage; hold at FF in every
       mode in the sign-off run ``signoff-1.1``
   * - P2
     - An enable stated twice, once at the gate and once at the register
       or the SRAM's ``ce``, gives mutants that no test can kill.
     - medium
     - Every new gate carries its register group's enable alone, and the
       register's own condition is removed. The SRAM keeps ``ce`` on the
       gate's enable, because in shift mode the gate is open and ``ce``
       then still blocks writes; both come from one expression, so a
       mutant of it changes both.
     - the mutation check of ``signoff-1.1``
   * - P3
     - ``mdp_store_bank`` has no ``scan_en``, so its new gates could not
       open in shift and the chains through its registers would break.
     - medium
     - ``scan_en`` is a port of ``mdp_store_bank`` and drives the test
       enable of its four gates.
     - ``make check-scan`` (every chain, on the chained netlist)
   * - P4
     - The plan said the first SRAM access can come in the first cycle
       after reset. With the head buffer empty, the earliest is the fourth
       cycle, and only while the merge is stalled.
     - low
     - The design specification states the fourth cycle.
     - ``test=resets`` and ``test=stalls``
   * - P5
     - The workload never accesses a bank, so it never opens an SRAM gate.
     - low
     - The runs that build a backlog in every bank (``test=stalls``,
       ``test=loss``) pass on the RTL and on the synthesized and final
       netlists, where the macros see only the gated clock.
     - ``test=stalls``, ``test=loss`` in the bench and gate-level checks
       of ``signoff-1.1``
   * - P6
     - Chains are stitched before the clock tree, so there is no leaf to
       order them by.
     - low
     - The chains are stitched after global placement as before, and
       ordered again by leaf right after the tree is built (run
       ``closure-buffers``).
     - ``make check-scan``, the hold-buffer count in ``closure-buffers``
   * - P7
     - Gating the configuration registers leaves their 156-flop delay
       pipes clocked, for about 0.06 mW saved.
     - low
     - The configuration block is not gated. The breakdown of 1.0 gives
       it 0.5 mW in all.
     - ``runs/power-1.0.rst``

End-of-session change of release 1.2
====================================

Release 1.2 adds the end-of-session packet as a functional ECO on the
routed layout of release 1.1. The change text was read against the
interface and design specifications before it was accepted, which gave
E1 to E4. The change and the ECO plan were then reviewed once more,
before the RTL patch, with concrete cases against the interface, the
store's word order and the frozen layout, which gave V1 to V4. The new
bench cases are phases of the ``eos`` test, which runs in
``test=errors+eos``. They, the RTL change and the interface text, model
and bench changes were patches in ``eco/`` in release 1.2, and are part of
the sources from release 1.3 on.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The change left in place the sentences that it contradicts. A
       one-beat packet of exactly 20 bytes with 0xFFFF at bytes 18 and 19
       ends cleanly by the old text, and a two-beat end-of-session packet
       without ``pl_eop`` followed by a ``pl_sop`` is still open and gets
       a ``CUT_BY_SOP`` record, a second error record.
     - high
     - The packet is closed at its first beat, as at an error, and every
       contradicting sentence of the interface text is reworded.
     - ``eos`` phases "end-of-session packet of exactly 20 bytes, alone"
       and "end-of-session packets without pl_eop, followed by a pl_sop"
   * - E2
     - "A count below byte 20" cancels the rule, because the count always
       lies at bytes 18 and 19.
     - medium
     - The rule reads "a packet shorter than 20 bytes".
     - ``eos`` phase "one-beat packets of 17 to 22 bytes with 0xFF from
       byte 18 on" (19 bytes ends with ``TRUNCATED``)
   * - E3
     - At *K* = 2 no message record can complete in the first beat of
       such a packet, so logic that suppresses one is unreachable and its
       mutants survive.
     - low
     - No such logic is built. The later beats of the packet are ignored
       as after an error.
     - ``eos`` phase "end-of-session packets whose later beats hold valid
       messages"
   * - E4
     - "Every other field 0" zeroes ``rec_kind`` and the code byte when
       read literally.
     - medium
     - ``rec_kind`` 2, ``rec_msg[7:0]`` 6, the packet's sequence number
       and time, every other bit 0. The kinds table and the code list
       name code 6.
     - every ``eos`` phase compares whole records
   * - V1
     - Synthesis of the patched RTL with the release 1.1 script moves
       logic that the change does not touch: a comparison of the two
       netlists by structure alone marks 5,778 of 27,647 endpoints
       changed (the aligner, the decoders and the time synchronizers
       among them), whose cones hold over 20,000 cells.
     - high
     - The endpoints are compared by function. Equal structure means
       equal logic, a different simulation means changed logic, and the
       rest is proved. Inside the changed cones every net that the old
       netlist already has, by structure or by proof, is taken from the
       routed database.
     - the patch report of ``make eco-patch``: 163 endpoints changed,
       622 cells copied of 1,277 in their cones; the equivalence check of
       the ECO's sign-off run
   * - V2
     - The plan listed 43 changed registers. The status word carries the
       ``errors`` count including this beat's events into every bank's
       ``in_word[31:0]``, so those 128 bits change too, although a status
       record and an end-of-session word never meet in one beat.
     - medium
     - The comparison finds every changed endpoint itself: ``s5_end``,
       ``s5_end_code[1:0]``, ``errors[31:0]`` and ``in_word[31:0]`` of
       the four banks.
     - the patch report of ``make eco-patch``; the ``eos`` phase
       "configuration packets right after end-of-session packets"
   * - V3
     - The routed cones are not the synthesized ones: the driver of
       ``s5_end``'s input is a repair buffer, and 508 cells of the 163
       cones came from timing repair. A removal list taken from the
       synthesized netlist would leave cells dangling or name cells that
       do not exist.
     - medium
     - The cells to remove are found in the routed database, by sweeping
       what drives nothing once the endpoints are moved, and the frozen
       table lists exactly those (``make eco-check-frozen``).
     - the frozen check of the ECO's sign-off run
   * - V4
     - The plan placed the ``errors`` counter in the west end and each
       bank's ``in_word`` over its own macros. In the routed layout the
       counter is above bank 1 and bank 3's ``in_word`` spreads from 172
       to 385 um.
     - low
     - Each new cell is placed at the middle of the pins that it meets
       in the routed database and legalized there, with every start cell
       locked. The local density around them is 23 to 53%.
     - the placement figures of ``make eco-route`` (4.2 um from the pin
       centres on average)

The reviewer also worked through the interface cases (the 20-byte and
19-byte packets, the packet without ``pl_eop``, a code 6 behind a
``CUT_BY_SOP`` at 13 cycles, a first-beat error replaced by code 6, the
status counters, reset around the packet's first beat) on the patched RTL,
and found them sound. The end code 3 that the patch uses is never produced
in release 1.1, because the carry selects at most one entry, whose code is
0, 1 or 2, and the far end and the bad carry exclude it and each other.
An assertion in the patched resolver states it in every bench run.

1.2 GHz speed grade of release 1.3
==================================

Release 1.3 builds the release 1.2 function at ``core_clk`` 833 ps with
the outline, pins and port budgets of the 1.1 GHz grade. The targets and
the work order were read against the requirements, the released design
and the sign-off command's help before they were accepted, which gave F1
and F2. The plan for the grade (the ``Timing`` section of the design
specification) and the path classes of its first pass (run
``place-1200``) were then reviewed once by a reader with no part in them,
with concrete cases against the pipeline, the latency bound, the store's
word order, the scan and clock gate structure, the floorplan's data flow
and the power goal, which gave P1 to P8. No case showed a fault of the
function or a target that the first pass misses.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The locked bench folder holds a list of open items of its own. Copied
       whole, the project has two such lists, and every sign-off run stops
       on them, the lock check included.
     - high
     - The locked files are copied without that list, ``signoff/pending``
       stays the one list, and each miss is a row of its own there.
     - ``signoff lock`` (every locked file equal, no pending row off the
       locked list) and the lock check of every sign-off run
   * - F2
     - The new period given to each run as a plusarg, with the design file
       at 909 ps: the command adds the design file's period to every run,
       so the bench's clock item fails, and every run is renamed, so the
       stalls power configuration finds no run.
     - high
     - The design file's ``core_clk`` takes 0.833 ns and the runs keep
       their names. Make passes the period to ``tb/run_bench.sh``, and the
       constraints derive every bound from it.
     - the bench's clock item (0.833 ns applied), and the power check of
       ``signoff/mdp_parser_1200_stalls.toml`` on ``test=stalls``
   * - P1
     - The interface and integration texts still gave ``core_clk`` at
       909 ps, the reset bound at 909 ps and a port register window of
       45.5 ps, so a top that bounds ``core_rst_n`` at 909 ps can break
       the block's 833 ps bound. The locked bench script defaults to
       909 ps, so a plain run reads 281.63 Gb/s, under the 307.2 Gb/s goal.
     - medium
     - Both texts give 833 ps and 41.65 ps. ``make bench`` runs the bench
       at the period of the design file, and the sign-off and ``make
       signoff`` pass it too.
     - the bench's clock item and its 307.32 Gb/s in run ``signoff-1.3``;
       ``make bench``
   * - P2
     - The integration notes gave about 3 mW for each bank clocked in
       every cycle. The records give about 3 mW for each macro, so 12.9 mW
       a bank at 833 ps. Full-rate 16-byte messages over a backlog make
       two words a beat while the merge drains two, so every bank stays
       clocked and the block would draw about 106 mW.
     - medium
     - The notes and the specification give 12.9 mW a bank and about
       106 mW for a held backlog, as an estimate. The goal covers the
       workload, as locked.
     - the power check on ``test=stalls`` (72.1 mW in run
       ``signoff-1.3``). No bench run holds a backlog in every bank at
       full rate, so the 106 mW stays an estimate.
   * - P3
     - The plan scaled the whole 51.5 mW with the clock, though 26.1 mW
       of it is the macros' fixed figure and leakage, which do not follow
       the clock: about 53.8 mW, not 56.2 mW.
     - low
     - The specification scales only the switching part, and gives the
       measured figure.
     - the power check of run ``signoff-1.3``
   * - P4
     - The SRAM read was given as about 218 ps with the derate. The
       Liberty gives 218 ps, and the 10% derate makes it 240 ps.
     - low
     - The specification gives 240 ps. The read feeds only the bank's own
       head buffer, within 806 ps.
     - the slack check (paths through the macros are estimates)
   * - P5
     - The budget table gave the scan ports' external share (249.9 ps)
       where every other row gives the time left inside the block.
     - low
     - The row gives 833 - 249.9 - 27 = 556.1 ps, with the share beside
       it.
     - the slack check in ``func``, which times the scan inputs
   * - P6
     - Some chain links cross the block (356 um from a resolver register
       to ``skid_data``), though the specification says that neighbours on
       a chain share a leaf buffer. Before repair they read -165 ps in
       ``func``.
     - low
     - None in the layout: repair buffers the links, and setup and hold
       pass on them at sign-off. The specification says that the links
       between the chain's clusters run far and are buffered.
     - the slack check; ``make check-scan``; the tree-stage class list of
       run ``place-1200``
   * - P7
     - The SLVT plan said that no cell class is swapped as a whole, while
       all 30 clock gates change threshold (22 SLVT, 8 LVT).
     - low
     - The specification says that the clock gates take the thresholds
       of the clock tree around them.
     - the SLVT counts by class of ``make records``
   * - P8
     - The period was set in both mode files, so a later grade that edits
       one of them leaves the other mode's crossing and reset bounds
       behind.
     - low
     - The period is set once, in ``constraints/mdp_parser_period.sdc``,
       which both modes read.
     - the sign-off's ``sdc`` and ``exceptions`` checks, which hold the
       period and every bound to the limits; the hand-off read-back of
       each constraint command

The reviewer also recomputed the budgets of the plan, the payload rate
(307.32 Gb/s), the floorplan's sizes and the SLVT share, walked the
latency of a record and of the third word of a three-word beat through the
pipeline (12 and 13 cycles), and traced the store's order for the cut,
header, record, end-of-session and status words, and found them sound.

Spare cells and the metal-only ECO stage of release 1.4
========================================================

Release 1.4 adds spare cells to the 1.2 GHz base and a stage that makes a
small change in metal only (``Spare cells`` and ``Metal-only ECO`` in the
design specification). The targets and the work order were read against
the requirements, release 1.3 and the sign-off command's help before they
were accepted, which gave X1 to X5. The plan was then reviewed once by a
reader with no part in it, with concrete cases against the floorplan's
density, the scan chains, the clock tree, hold at FF, the sign-off's
structure and equivalence checks and the stage's mapping, which gave Y1
to Y7. The rehearsal change is the stall flag of status records
(``tests/metal_eco``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The floorplan and scan check fails when any scan flip-flop is off a
       chain, so a base with unused spare flip-flops fails CI and ``make
       signoff``. A new register put on any chain but the shortest leaves
       803 against 801 flip-flops, past the one-flop balance.
     - high
     - The check counts spare flip-flops apart by their prefix: an unused
       one must be on no chain, a used one on exactly one. The stage puts
       a new register on a shortest chain.
     - ``make check-floorplan`` on the base (68 unused spares, none on a
       chain) and on the rehearsal; ``make check-own`` (an unused spare on
       a chain and a used spare off the chains are both rejected)
   * - X2
     - A frozen start taken before fill, as release 1.2's ECO did, makes
       every filler a new cell once the layout is filled again, so the
       frozen check fails on ``cells_added``.
     - high
     - The stage starts from the base's final DEF with its fill and adds,
       removes and moves no cell, filler included.
     - the rehearsal's frozen check and its goals of 0 cells added,
       removed, moved and resized
   * - X3
     - An allow entry by prefix fits no kind of unused spare and would also
       pass a used spare whose tie was cut but never reconnected. A pending
       row stands only where a check fails, so it cannot stand beside a
       ``--release`` pass.
     - medium
     - The configuration lists no entry for the spares, which the command
       takes with tied inputs and open outputs. The spare check holds every
       unused spare's inputs on its own group's ties and its outputs open.
     - the structure and equivalence items of the base's sign-off, passed
       with no entry; ``make check-spares``
   * - X4
     - The rehearsal's configuration includes the locked limits, whose
       latency bound release 1.3 meets exactly, so a register on the
       beat-to-record path fails the goals. The design file already holds
       the twelve runs that the command allows.
     - medium
     - The new registers hold configuration and link state off the record
       path, and the new behaviour is checked inside the twelve runs. The
       patches stay in ``tests/metal_eco``, out of ``eco/``.
     - the rehearsal's bench latency and design items
   * - X5
     - The incremental router reroutes neighbours and the ``core_clk``
       trunks, which moves clock arrivals far from the change and with
       them the hold margin at FF.
     - high
     - The touched nets are routed in a scratch session with every other
       net held as special wiring, and their wiring is spliced into the
       patched DEF.
     - the rehearsal's ``nets_rerouted`` against its touched nets, and
       hold at FF before and after
   * - Y1
     - A used spare flip-flop joins a chain between two neighbours on
       other clock leaves, often gated ones. In release 1.3 such links
       needed hold cells in about half the cases, against 39 of 10,814
       links within a leaf, and the shift hold margin at FF is under
       10 ps, with no hold cell in the mix.
     - high
     - The stage takes a link whose two ends share the spare's own clock
       leaf wherever a shortest chain offers one, and reports each link's
       crossings. Stitching the spares into the base's chains, which the
       reader proposed, was not taken, because the work order keeps unused
       spares off the chains.
     - the rehearsal's patch report (crossings per link) and its shift
       hold at FF; ``make check-scan`` on the rehearsal
   * - Y2
     - The cone reuse took the first three equal nets of the base in
       database order, so a new cell could hang on a weak driver 100 to
       300 um away, and nothing repairs a metal-only change.
     - medium
     - Every equal net is proved, and the one whose driver lies nearest to
       the cone's endpoint is taken. The spares are chosen near their pins.
     - the rehearsal's patch report and its setup at SS
   * - Y3
     - A new cell that reads an input port would load the bare pin net,
       which the electrical check's port buffer rule fails.
     - medium
     - A port is read behind its port buffer, and the stage refuses a
       change where there is none.
     - the rehearsal's electrical check
   * - Y4
     - The insertion rule allowed a link next to a lockup latch or between
       ``tod_clk`` flip-flops, which a ``core_clk`` spare would need two
       lockup latches to join.
     - low
     - Only a link between two ``core_clk`` flip-flops is taken, as the
       specification now says.
     - the rehearsal's patch report
   * - Y5
     - The functional ECO copies the base's chain list, which is wrong once
       a register joins a chain.
     - low
     - The stage writes the new chain list, which the scan check and the
       hand-off of the change read.
     - ``make check-scan`` on the rehearsal
   * - Y6
     - The strip above bank 0 has no group, so its middle is the worst
       reached point (about 50 um), and once the single XOR of the flank
       groups is used, the nearest free XOR lies about 62 um away.
     - low
     - None. The work order keeps the spares out of the densest region,
       and the reach is stated for the unused base. A change that needs
       more than the reach gives is refused with the type named.
     - ``make check-spares``; ``make metal-eco-check-unmappable``
   * - Y7
     - The stall flag's text described two status records in one pair,
       which the block cannot produce: a status word always follows its
       own header word, which takes no lane.
     - low
     - The text says that a status record is always offered in lane 0.
     - the rehearsal's bench, which checks the lane of every status record

Spare plan and metal-only stage of release 1.5
==============================================

Release 1.5 rebuilds the base with a spare plan derived from the delay that
a spare adds and from what the first rehearsal consumed, and changes the
stage's mapping so that a small change closes timing (``Spare cells`` and
``Metal-only ECO`` in the design specification). The targets and the work
order were read against the requirements, release 1.4 with its rehearsal
record and the sign-off command's help before they were accepted, which
gave Q1 to Q5. The plan was then reviewed once by a reader with no part in
it, with concrete cases against the density per region, the store's write
path, the scan chains, hold at FF, the stage's mapping and the second
rehearsal change (the zero-count end beat of ``tests/metal_eco_full_beat``),
which gave R1 to R14.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The record check holds the main figures to ``runs/signoff.csv``
       within 2% (16.7 ps of slack), and the file kept release 1.3's base
       rows (setup +51.3 ps, 54.1 mW) and the rehearsal's failing rows
       (setup -255.3 ps), so a clean ``make signoff`` of release 1.4 as
       committed fails ``record``, and so would a passing rehearsal.
     - high
     - Each configuration's rows are renewed with ``--record`` from its
       final run and committed. The release's clean ``make signoff`` runs
       without ``--record`` against the committed file.
     - the release's clean ``make signoff``
   * - Q2
     - A second change run through the stage's one configuration would
       share its build folder, its pending rows and its csv rows with the
       rehearsal, so either change would overwrite the other's figures.
     - high
     - The second change has a configuration of its own
       (``mdp_parser_1200-metal-eco-full-beat``), with its own design
       file, build and output folders and csv rows, and the same frozen
       table and goals.
     - both changes' sign-off runs, each under its own name
   * - Q3
     - The base meets hold at FF with hold buffers and the mix holds no
       hold cell. Taking a stronger equal net from the input side of a
       hold buffer, or giving a short new path the nearest spare, drops
       hold delay that no metal change can restore, and nothing judged
       hold within 1 ps.
     - high
     - The stage never takes the input side of a hold buffer and keeps
       hold at FF in view when it chooses spares. Its estimate covers hold
       at FF, and each change's configuration carries a ``hold_slack_ns``
       goal at the base's figure less 1 ps.
     - that goal in each change's sign-off run; the stage's estimate
   * - Q4
     - A timing estimate before the stage routes cannot exist, and one in
       ``func`` alone misses the shift-mode reset bound, the base's
       weakest shift path, which a new register's reset joins.
     - medium
     - After the splice and before the sign-off run, the stage extracts
       and times the changed layout with the hand-off timer, one corner a
       session: setup and slew at SS and hold at FF, in ``func`` and
       ``shift``.
     - ``make metal-eco-estimate`` against the sign-off's figures
   * - Q5
     - The mapping refused only past 100 um, while the reach derived from
       delay is far shorter, so a change whose spares lie between the two
       is mapped and fails sign-off. The planted unmappable change was
       sized for the east end of release 1.4.
     - medium
     - The refusal limit follows the derived reach, and the planted change
       is sized again against the new groups.
     - ``make metal-eco-check-unmappable``, in CI
   * - R1
     - The landing classes of the spare check are name patterns with
       brackets, which a Tcl reader would match against nothing, so the
       18 um check would pass without looking at the write registers.
     - low
     - None needed: the check reads the patterns in Python, where they
       match as meant. It prints the count that each pattern matches and
       fails on a pattern that matches no cell.
     - ``make check-spares`` (1,035, 678, 371, 416 and 90 cells)
   * - R2
     - The usual last gates before the write registers and the output
       register are AND-OR cells of three or four inputs (AO22, AO32,
       AO221). ORing a term into them needs AO211, AO221 or AO222, which
       the mix did not hold, so the stage would fall back to a gate in
       front of the endpoint, which fits only within about 6 to 8 um of
       the output register's and the write registers' worst endpoints.
     - high
     - Every group holds one AO211x2, one AO221x1 and one AO222x2, and the
       stage tries one spare in place of the old last gate first. Not
       done: a refusal before anything is written of a join that the
       endpoint's slack cannot carry. The estimate after the splice
       judges it instead, and stops the run on a miss.
     - the rehearsal's patch report and estimate
   * - R3
     - The stage measured the reach from the centre of a spare's pins. A
       term from the configuration unit joined at a bank 3 write register
       has its pin centre 90 um west of the endpoint, so a spare beside
       that centre passed the limit while adding about 300 ps.
     - high
     - A spare's distance is measured from the nearer of its pins' centre
       and the late net's driver, and the gate that joins a late net is
       placed on that net's way to the endpoint. Not done: a limit from
       the endpoint's slack. The reach is one limit of 36 um, and the
       estimate after the splice judges the delay.
     - the rehearsal's patch report; ``make metal-eco-check-unmappable``
   * - R4
     - A pipeline of four new registers, as the stall flag has, does not
       fit within 18 um, where most points see one group with two
       flip-flops.
     - high
     - New registers take the flip-flop reach (36 um) and cells of new
       paths the general reach (32 um). The flip-flops stand four to a
       group in every second group.
     - the rehearsal's patch report
   * - R5
     - The cost per um used the mean of the rising and falling edges. The
       rising edge of an x1 cell is 6.4 ps/fF at SS, so a gate at 18 um
       costs about 118 ps, 121 ps with the 5% derate, above the write
       registers' 10th percentile.
     - medium
     - The specification gives the worse edge, and the grid stays at
       18 um. Not done: a limit for a joining gate that follows each
       endpoint's slack. The estimate after the splice judges each join
       against the signed-off base instead.
     - the stage's estimate against the sign-off
   * - R6
     - A metal-only change can shorten a hold path: a spare joined
       straight to a register's input bypasses a hold buffer in front of
       it, an equal net taken ahead of a hold buffer drops its delay, and
       a net that loses a load and its wire arrives earlier at its other
       loads, about 8 ps at FF for 10 um and one pin.
     - medium
     - A joining gate drives the input of an existing hold buffer chain,
       never the register past it, and an equal net is never taken from
       a hold buffer's input side. The estimate times every endpoint at
       FF in both modes, and each change's configuration holds hold at
       the base's figure less 1 ps.
     - the ``hold_slack_ns`` goal in each change's sign-off run
   * - R7
     - Near the west pins 74% of the 10 um strip lies beyond 18 um of any
       group, and the 18 um rule was applied to the configuration unit
       and the ingress stage, whose slack needs no such limit.
     - medium
     - The landing registers of the west end (the ingress stage's control
       registers and the configuration unit) lie within 18 um as built.
       The stage refuses by one reach of 36 um for every class.
     - ``make check-spares``
   * - R8
     - With 15 chains of 802 and one of 801, the one-flop balance sends a
       first used spare to the single shortest chain, wherever it runs,
       possibly over a long link on another clock leaf.
     - medium
     - None in the base: the spares stay off the chains, as release 1.4's
       plan keeps them. The stage takes that chain's link nearest the
       spare, and the estimate and the sign-off judge its shift timing.
     - the second change's estimate and sign-off in ``shift``
   * - R9
     - If any stage-1 logic read the byte count before ``s1_bytes``, a
       one-beat end-of-session packet with a zero count would be judged
       short, since only ``s1_bytes[5]`` changes.
     - medium
     - None needed in the RTL: the count is read only through the port
       register into ``s1_bytes``. The change's bench sends one-beat and
       two-beat end-of-session packets with zero counts.
     - the change's bench (``errors+eos`` and ``config+boundary`` runs)
   * - R10
     - A zero count while ``zero_full_beat`` is 0 was not allowed, and no
       status record reports the bit, so its reset value, its clear on a
       core reset and a write of 0 could not be seen, and those mutants
       survive.
     - medium
     - The interface text defines such a beat as one of no bytes, by the
       rule for bytes at and above ``pl_bytes``, and the bench sends it
       after reset, after a clearing write and after a core reset.
     - the change's bench and the sign-off's mutants
   * - R11
     - The second change is small (about 14 spare gates and one register)
       and lands at one endpoint with much slack, so it exercises neither
       the reach at the write registers nor the widening of a last gate.
     - low
     - None: it stays a change of another kind in another place, as
       asked, and the stall flag rehearsal covers the write registers and
       the output register.
     - both changes' sign-off runs
   * - R12
     - The interface change left ``enables`` bit 2 unstated.
     - low
     - The text says that bit 2 and bits 4 to 7 are ignored.
     - the change's bench (writes that set bit 3 alone)
   * - R13
     - The strip's north-east corner lies 18.5 um from the nearest group.
     - low
     - None: no landing register lies there, and the general reach of
       32 um covers the corner.
     - ``make check-spares``
   * - R14
     - A new register's synchronous reset joins the reset tree, and the
       shift-mode reset bound had only +73.8 ps on release 1.4.
     - low
     - The flow repairs that bound under the shift constraints at global
       routing (run ``reset-shift-1.5``), and the estimate times shift
       mode.
     - the second change's estimate and sign-off in ``shift``

The 2:1 outline of release 1.6
==============================

Release 1.6 builds the 1.2 GHz grade again in an outline of about 2:1
with the same area (``Floorplan of the 2:1 outline`` in the design
specification). The targets and the work order were read against the
requirements, release 1.5 and the sign-off command's help before they
were accepted, which gave T1 to T5. The plan was then reviewed once by a
reader with no part in it, with the requirements, the specification, the
integration notes, the macro's abstract and the derivative's limits, and
with concrete cases against the macros' pin access, the bus runs, the
abutting edges, the pin density on the short edges, the scan chains,
hold at FF and the spare reaches, which gave F1 to F7.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Release 1.5's die width and height goals (431.07 to 431.09 um,
       99.08 to 99.10 um) sat in the configuration part that the
       derivative must include, and an included goal cannot be
       overridden, so the derivative failed ``goals`` at 292.41 by
       146.07 um.
     - high
     - Both goals moved unchanged into the base and both metal-only
       configurations of release 1.5 (the stalls variant includes the
       base). The derivative's configurations carry their own width,
       height and ratio goals.
     - ``signoff validate`` on every configuration; the goals item lists
       the same six or eleven goals for each 1.5 configuration before and
       after the move; the derivative's sign-off run (``goals``); the
       clean ``make signoff`` of release 1.5 at the release
   * - T2
     - One flow root, sign-off output, hand-off folder and frozen start
       served both outlines, so a derivative build overwrote 1.5's base,
       and 1.5's ``make signoff``, which cleans its folders first, deleted
       the derivative's views.
     - high
     - The derivative's targets (``TARGET-2x1``) set their own flow root,
       sign-off output, hand-off folder, records input and simulation
       folders, and its rehearsals' frozen start is its own final DEF.
     - both outlines built from one checkout at the release, each
       hand-off read back after the other was built (run
       ``signoff-1.6``)
   * - T3
     - The record check allows 16.7 ps on a slack, so it cannot show
       that a shared flow file left release 1.5's base unchanged.
     - high
     - The derivative's differences live in its own files and settings,
       and the 1.5 defaults are unchanged. ``make check-layout-same``
       compares the 1.5 base's final DEF byte for byte and its GDS record
       by record (all but the library and structure dates) with a build
       of ``1325897``, and rejects a copy with one coordinate changed.
     - ``make check-layout-same`` at the final commit (run
       ``signoff-1.6``)
   * - T4
     - A pin-order reference taken from a hand-off folder would be
       overwritten by the derivative's hand-off and would be absent in a
       CI run that stops after placement.
     - medium
     - Release 1.5's pin names, edges and order are committed as
       tests/cases/pin_order_release_1.5.txt with their generator.
       ``make check-pin-order`` compares a placed DEF with it and
       ``make check-pin-order-lef`` an abstract, and each rejects a copy
       with two west pins swapped.
     - CI (``ci-2x1``) on the derivative's placed DEF; the derivative's
       abstract at the release
   * - T5
     - The order placed the macro pins on a short side. They lie on M4
       along a 42 um side, so a turned macro (R90) has them on a
       horizontal side and its M4 supply stripes parallel to the SRAM
       grid's M5 straps, which then make no vias.
     - medium
     - Every macro stays upright (R0 or MY) in both rows, which the grid
       and the floorplan check accept. No turned arrangement is used.
     - the derivative's ``grid``, ``macros`` and ``routing`` items; the
       floorplan check
   * - F1
     - The reaches are straight lines from a group's centre, but wire runs
       in x and y: a register at the corner of a band cell lies 18 um from
       its group in a straight line and 25.3 um in x plus y, where a
       joining x1 gate costs about 129 ps rather than 110 ps.
     - medium
     - None in the plan: the reach stays as release 1.5 defined it and as
       ``make check-spares`` measures it. The specification states the
       rectilinear figure, and the rehearsed changes judge it.
     - both rehearsals' sign-off runs on the derivative
   * - F2
     - The plan gave no group count. Flip-flops in every second group
       everywhere made 23 groups with 92 spare flip-flops, four more
       branches of the ungated clock tree than release 1.5's 19, whose
       cost release 1.5 measured (47 ps of insertion delay for 38
       branches).
     - medium
     - The band keeps its checkerboard, and the ends hold flip-flops only
       where the 36 um reach asks: 19 groups, 76 spare flip-flops, 46
       groups and 1,410 cells in all, which the specification states.
     - ``make check-spares-2x1``; the tree of the derivative's build
   * - F3
     - The chains' bands by height were given as 8.9 um, but a band holds
       a sixteenth of the flops, so it is narrow inside the logic band and
       tall beside the macros.
     - low
     - The figure was taken out.
     - the floorplan check (chains of 801 and 802 flops)
   * - F4
     - The east end's width was derived from release 1.5's skid buffer
       and output registers, while the plan also puts the rotators' last
       stages there, and the macros' halo leaves 16.9 um beside them.
     - low
     - The derivation names what the 832 um2 held and the halo, and the
       measured density is given.
     - the floorplan check's east end density
   * - F5
     - The runs estimated for the east end of 48 um were those of rows
       moved east, not west.
     - low
     - Corrected to about 180 um (window) and 200 um (bank 0's reads).
     - run ``place-2x1``
   * - F6
     - The plan's cell area at the floorplan (7,380.6 um2) disagreed with
       the ``Floorplan`` section's 8,191 um2.
     - low
     - The plan names the netlist and the stage that each figure comes
       from.
     - both outlines' floorplan logs
   * - F7
     - The north row's lower edge was said to lie 0.39 um below the core
       edge, where its upper edge does.
     - low
     - Corrected.
     - the floorplan check (rows on the long edges)

Checked and found sound: the outline arithmetic and the die goals; the
2.16 um grid as the common step of the rows, the sites and the M4 tracks;
the row and band geometry; pin access in a channel (267 nets against
about 461 usable tracks of M3, M5 and M7); the pin order in the macro's
abstract; the long edges' keep-out (macro obstructions and supply stripes
2.16 um and 2.6 um from the die edges, the grid at 2.137 um or more); the
pin spacing on both short edges; the column step of 23 um; the power
grid's pitches; and the clock span, whose farthest sink from the west
pins is about 359 um against 474 um in release 1.5.

The smaller outline of release 1.7
==================================

Release 1.7 builds the 1.2 GHz grade again at release 1.5's 4.35:1 shape
on a die at least 15% smaller (``Floorplan of the smaller outline`` in the
design specification). The targets and the work order were read against
the requirements, releases 1.5 and 1.6 and the sign-off command's help
before they were accepted, which gave U1 to U5. The plan was then
reviewed once by a reader with no part in it, with the requirements, the
specification, the integration notes, the flow's scripts and the first
builds of the four sizes, and with concrete cases against the ends'
widths and the resolver's place, the window and pointer-jump runs, pin
access on the short edges and in the channels, hold at FF, the spare
reaches in x plus y, the static drop and the long edges' keep-out, which
gave R1 to R6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The smallest size was to be judged at global route against the
       sign-off margins, but that stage reports only the repair's own
       setup, which lands near its aim (every 2:1 candidate read +55 to
       +58 ps, one of them 67 ps short at placement), and no hold at FF,
       power or skew. Release 1.5 itself would have failed that test.
     - high
     - The sizes are judged at global route only on what the stage
       measures (overflow, worst gcells, region density, setup before
       the repair, repair and hold cells). The smallest size that passes
       there and the next size down are routed and timed with the
       sign-off command's slack, clocks, electrical, power and IR groups,
       and the floor is stated from those figures.
     - runs ``place-compact`` and ``route-compact``
   * - U2
     - The release changes the spare check's metric and the floorplan
       check's windows, which release 1.6's sign-off and rehearsals run.
       The layout of release 1.6's base alone cannot show a broken check,
       a changed rehearsal layout or a stale row, nor can the record
       check's 16.7 ps.
     - high
     - Both products' defaults stay as they were. At the release both
       bases and all four rehearsals are compared by layout with the
       builds that wrote their rows, and every configuration of both
       products is run once without ``--record``.
     - run ``signoff-1.7``
   * - U3
     - The margins were written as "about +72 ps" and "about +225 ps"
       beside a sentence that no margin of release 1.5 may be lost, so
       +73 ps passed one and failed the other, and "about" let +70 ps
       through. Detailed routing had no entry figure.
     - medium
     - Exact bounds (setup at least +72.0 ps, hold at least +7.7 ps,
       reset bound at least +225.0 ps, every region under 65%), each a
       goal or a check, and every figure below release 1.5's with its
       cause. Detailed routing starts only with no overflow and the
       repair's setup at or above its aim.
     - the goals of the smaller outline's configuration; the
       before-and-after table of run ``signoff-1.7``
   * - U4
     - CI's aim was raised for a third product, while the last CI run
       took 20.7 minutes on four loaded cores, and three sign-off runs
       side by side had failed on their time-outs in release 1.6.
     - medium
     - CI keeps its aim of about 20 minutes, with the derivatives' parts
       on cores of their own, timed alone. At most two sign-off runs run
       side by side and none beside CI, and each run record states its
       thread counts.
     - run ``signoff-1.7`` (CI time and thread counts)
   * - U5
     - A rehearsal's hold goal at its base's hold less 1 ps could fall
       under the grade's +7.7 ps (a base at +8.2 ps gives +7.2 ps).
     - medium
     - The goal's minimum is the larger of the base's hold less 1 ps and
       0.0077 ns, with both figures in its comment.
     - both rehearsal configurations of the smaller outline
   * - R1
     - Rows shorter than 14 um are cut by the floorplan, so the east end
       beside the macros (10.9 um and less after the halo) holds no rows
       at any size, nor the west end at 70%. The plan put the skid
       buffer and the output registers in the east end, which cannot
       hold them; on the first 85% layout most of them stood over bank 3,
       and at 70% the east end and the strip above bank 3 read 77.3% and
       70.7%.
     - high
     - The plan states which ends hold rows at each size and puts the
       skid buffer and the output registers in the strip's east part.
       The east end beside the macros carries only the pins' escape. No
       spare group is planned in an end without rows.
     - the floorplan check's densities of each size (run
       ``place-compact``); the sign-off of the chosen size
   * - R2
     - Each spare flip-flop group was the landing group nearest a point
       of a 34 um grid. That snap moved groups by up to 9 um, so on the
       first 85% layout a write register lay 36.8 um in x plus y from
       the nearest flip-flop group, over the check's 36 um.
     - high
     - The flip-flop groups are picked from the landing groups one at a
       time, each covering the most uncovered points of a 2 um sample of
       the rows within 34 um, until every point is covered; the script
       stops if a point cannot be.
     - ``make check-spares-compact`` in x plus y on every layout
   * - R3
     - The plan expected the window and read-back runs to be the same as
       release 1.5's or shorter, but the first builds read 201 to 292 um
       from bank 0 against 194.5 um, and 295.7 um to bank 3 at 70%.
     - medium
     - The measured runs of each size are in the plan and the run
       record, beside their paths' slack.
     - run ``place-compact``
   * - R4
     - Nothing kept routing out of the 1.9 um keep-out along the long
       edges. Wires under the macro row came within 1.920 um (release
       1.3) and 1.968 um (2:1 outline), one track from the limit.
     - medium
     - The smaller outline blocks M1 to M7 over the outer 1.9 um of both
       long edges.
     - the edge metal report of ``make records-compact``
   * - R5
     - The configuration held none of the margins: hold repair on the
       routed design pads only to 5 ps, so a hold of +2 to +7.7 ps at FF
       would have passed sign-off.
     - medium
     - Goals on setup at ``func`` SS, hold at ``func`` FF, the reset
       bound at ``shift`` SS, the port skew and the workload power.
     - the sign-off run of the chosen size
   * - R6
     - Text: the layout's own cells were "about 10 points" of
       utilization (they are about 2); the drop scaled with the die
       where it scales with the rows' area; release 1.4's skew and
       insertion delay were quoted as 1.5's; the SRAM clock's 10 ps late
       limit was left out; some M6 pins on the east edge are three
       tracks apart, not four.
     - low
     - Corrected in the plan.
     - the plan

The smaller outline's hold repair (release 1.8)
===============================================

Release 1.8 looks for why the smaller outline needs more hold buffers than
release 1.5, fixes that at its cause, and closes release 1.5's power on
``test=stalls`` (``Floorplan of the smaller outline`` in the design
specification). The targets and the work order were read once against the
requirements, release 1.7 as landed, the flow's repair scripts and the
sign-off command's help before they were accepted, which gave H1 to H5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The routed stage repaired hold only where an endpoint was
       negative, so the global route margin (15 ps) held the +7.7 ps
       bound alone. Between global route and sign-off, 80% lost at most
       2.0 ps on its worst endpoint, and 75%, 1.5 and 1.6 lost 4.3 to
       5.1 ps. A margin derived from 80%'s end figure (about 10 ps)
       would let such endpoints sign off near +5 ps. A base at +8.0 ps
       would also leave a rehearsal only 0.3 ps.
     - high
     - The loss of every endpoint from global route to sign-off is
       shown as a histogram. A lower margin must be at least the bound
       plus the largest loss plus room for the rehearsals, or the
       routed stage must repair below the bound on the smaller outline
       alone. Both rehearsals' estimates run before a fix is chosen.
     - run ``hold-compact`` (loss histogram, the rule at 16.8 ps, the
       routed floor of 11 ps, the estimates)
   * - H2
     - Hold buffers cannot close 75%'s workload power: it was 0.584 mW
       over, and its clock tree and other combinational cells hold most
       of that.
     - high
     - 75% is classified too, and routed only if a projection with every
       group counted falls under the bound.
     - run ``hold-compact`` (the 75% projection, about 53.671 mW)
   * - H3
     - The order did not fit between two deliveries, and a shared record
       file made the older products' runs certain. An idea dropped at
       global route was not said to count as an attempt.
     - medium
     - Every changed file is listed with the lines that each product
       uses. Equal layouts stand for the older products' runs where no
       used line changes. An idea lost at global route counts as an
       attempt. The classification and the attempts land before the
       release's runs.
     - run ``hold-compact``; the release's run record
   * - H4
     - The stalls figure that clears the pending row was measured only
       on an attempt's flow root, not on the signed-off layout.
     - medium
     - The stalls configuration's power run on the signed-off build, and
       that build compared by layout with the chosen attempt's.
     - the release's run record
   * - H5
     - The gated pass-through stages cross from one gate to the next, so
       no leaf below one gate can clock both ends, and the RTL is frozen.
     - medium
     - The attempt is stated as the consecutive stages' gates driven from
       one point of the free tree.
     - run ``hold-compact`` (why the classification at 80% did not call
       for it)

The 2:1 outline's views and the smaller outline's power (release 1.10)
======================================================================

Release 1.10 mends the 2:1 outline's hand-off read-back and holds the
smaller outline to release 1.5's power bounds again (``Floorplan of the
2:1 outline`` and ``Floorplan of the smaller outline`` in the design
specification). Nobody outside the work reviewed it. The cases below
were found while the changes were made and measured, from the layouts,
the read-back and the sign-off runs of run ``signoff-1.10``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A timing view gives an input its wire to the first buffer as one
       pin capacitance. The clock tree stage kept as it was a port that
       met only buffers, wherever they stood, and setup repair at
       placement had left the 2:1 outline's ``core_rst_n`` 68 um from
       its first buffer; the views read the reset bound 2.05 ps off.
     - high
     - The 2:1 outline buffers every input whose buffers lie over 10 um
       from its pin (``FLOW_PORT_BUFFER_REACH``).
     - ``make check-handoff-2x1`` in ``make signoff-2x1``
   * - V2
     - The main and smaller outlines have 62 and 40 such inputs, which
       the read-back does not compare, since it compares the worst path
       of each mode and corner only.
     - high
     - None in this release: both outlines keep their layouts. ``make
       report-port-views`` compares every input: at FF the views read
       hold up to 3.04 ps (main) and 3.82 ps (smaller) optimistic, and
       the README and the integration notes list it as open.
     - report only, no check
   * - V3
     - The power recovery takes all of its moves back when its last step
       leaves an endpoint under the margin, so a change elsewhere in the
       flow can silently drop the whole recovery (it did at 70 and
       72 ps).
     - medium
     - The routed stage counts the cells that the recovery changed in
       its log and report, and the workload power is a goal of the
       smaller outline's sign-off run.
     - ``goals`` in ``make signoff-compact``
   * - V4
     - The recovery's timer reads no slew limit on the nets that case
       analysis holds constant, so it made the scan enable and test mode
       trees too weak (0.71 ns at SS against 0.32 ns).
     - high
     - The cones of ``scan_en`` and ``test_mode`` are held with the reset
       cone and the spares.
     - ``electrical`` in ``make signoff-compact``
   * - V5
     - The recovery spends hold slack too: the smaller outline's hold at
       FF fell from +9.3 to +8.5 ps, toward the +7.7 ps bound that the
       rehearsed metal-only changes must also keep.
     - medium
     - The hold goal of the sign-off run judges it. The rehearsals were
       not run on release 1.10's base.
     - ``goals``; the rehearsals not covered
