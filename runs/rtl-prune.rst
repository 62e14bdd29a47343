==============================
RTL change after the freeze
==============================

The sign-off run at the freeze (``signoff-freeze``) left two mutants of
the mutation check alive in the candidate store and the chain resolver.
Both sat in conditions that only ``STARTS_PER_BEAT`` = 3 traffic could
raise, although the RTL was built at 2. This is the reason for the one
change to ``rtl/`` after the freeze, made in three commits (``f432073``,
``940c83e`` and ``fba8c43``).

Reachability at *K* = 2
=======================

Before any logic was removed, the bench's boundary program
(``+test=boundary``, in the run ``config+boundary``) drove the cases
below at *K* = 2 against the model. It stays in the bench.

* Lengths 0 to 15, with ``min_length`` written below, at and above the
  shortest supported length.
* Lengths at and beside both configured bounds.
* The first message of a packet at every offset, for headers of 16 to 64
  bytes.
* Starts carried to every offset by four kinds of spanning message, each
  followed by the shortest messages.
* A cut by ``pl_sop`` at every offset.
* Beats that bring three store words while ``rec_ready`` is low.

The program reached the store's fifth free-space step, which it now
checks (a mutant of that step was killed by the trains and this program),
but no case raised the sixth step, the fourth write slot, a record room
flag for a third record, or the resolver's comparisons of a chain's second
node in groups below ``p + 16``. The reason holds for every input:
``min_length`` never falls below the shortest supported length, so every
accepted message is at least ceil(32/*K*) = 16 bytes long at *K* = 2, two
hops from any offset leave the beat, a beat completes at most two records
and writes at most three store words, and no record starts after offset
16. The specification gives the whole argument under ``Starts per beat``.

The change
==========

That logic is now built only for *K* of 3 or more, by generate on
``STARTS_PER_BEAT`` and on the offset. The offset decoders tie off the
outputs that their position never raises, and the resolver registers an
entry's record flags and offsets only for the groups that the entry can
reach. Nothing that an input can reach was removed: the boundary program
and the other eleven bench runs pass against the same model as before.

.. table:: Synthesis at *K* = 2, same script and constraints

   ============================  ========  ===========  ===========  ===========
   Figure                        Freeze    ``f432073``  ``940c83e``  ``fba8c43``
   ============================  ========  ===========  ===========  ===========
   Cells (macros apart)          46,875    46,694       44,584       44,965
   Flip-flops                    13,617    13,614       12,859       12,831
   Flip-flops with a constant    329       not counted  0            0
   input
   ============================  ========  ===========  ===========  ===========

The last step removed 28 flip-flops but synthesis, which maps for delay,
came out with 381 more cells and an estimated 17 ps of slack against 1 ps
before, so the cell count moves by that much between netlists of the same
function.

Second round
============

The first whole sign-off of ``940c83e`` (``make signoff``, not kept)
failed on two checks, and its mutation check showed three new survivors:

* ``rtl``: 319 resolver registers of the netlist had a next state that
  differed from the RTL as the sign-off reads it. In the resolver some
  elements of an array were registered and others assigned a constant by
  generate, and the reader merged those drivers across the elements. The
  registers that a position can leave out are now declared in their own
  generate branch and drive the element by an assignment. Equivalence and
  the gate-level bench had passed on that netlist, and pass again.
* ``structure``: the sixteen ``scan_out`` ports read as driven twice in the
  netlist written from the layout, since the scan stitch left the buffers
  that synthesis had put behind the tie cell driving a net with the
  port's name. The stitch now removes them.
* Survivors in ``mdp_offset_decoder`` line 145 (decoder 20's chain flag
  stuck at 0) and line 94 (decoder 25's end check inverted in its chain
  logic): a start at offset *p* chains within its beat only with a length
  below 30 - *p*, and no accepted length is below 14, so no start after
  offset 15 chains in its beat. That output is now built only up to offset
  31 - ceil(32/*K*), by generate, and the specification gives the reason.
* A survivor in ``mdp_chain_resolver`` (entry 0's second node with its
  length error held at 0) is reachable: a start carried to offset 0 and a
  second message whose length is above ``max_length``. The boundary program
  now sends that pair with the first start at each offset from 0 to 15 and
  every first size that keeps the second start in the beat. The same change,
  planted by hand at one offset, fails the boundary run.

The synthesized netlist of ``fba8c43`` was proved equivalent to the RTL,
and so was the placed netlist with its scan chains in functional mode (the
flow's equivalence targets). The flow and the whole sign-off were run
again on this RTL: see ``signoff-release``, which also lists every mutant
that survived.

Bit 24 of the dropped counter
=============================

The third surviving mutant held bit 24 of the 32-bit dropped counter at
its value. Only a run that refuses more than 2^24 packets reaches it, so
``tb/run_bench.sh long`` builds a second top that refuses 16,781,331
one-beat packets while ``rec_ready`` is 0. It checks the status record's
``dropped`` count against the model, and the count of the ``DROPPED`` error
record, which saturates at 65535. A preset of the counter near 2^32
checks that it wraps, as the interface specification states. The run
took 151 s in ``signoff-release``, longer than the 40 s that the sign-off
command allows its bench, so ``make signoff`` runs it, and the command's
own mutation check still counts that mutant as a survivor.
