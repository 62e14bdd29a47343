======================================================
Rehearsed metal-only changes on the 2:1 derivative
======================================================

Both rehearsed changes of release 1.5 were made on the derivative's
signed-off base, each under its own configuration
(``signoff/mdp_parser_1200_2x1_metal_eco.toml`` and
``signoff/mdp_parser_1200_2x1_metal_eco_full_beat.toml``) and in its own
build folder, with their patches in tests/ unchanged. The configurations
keep release 1.5's frozen keep list and cell goals, start from the
derivative base's final DEF, and hold hold at FF to the base's +9.85 ps
less 1 ps. The stage's settings are release 1.5's (``METAL_ECO_RULES`` =
``slack drive upstream``, reach 36 um).

The rows were renewed with ``--record`` from sign-off runs on the base of
commit ``0f018ad`` built in a worktree of its own (``make
metal-eco-rehearsal-2x1`` and ``make metal-eco-full-beat-2x1``, the
sign-off command run again with ``--record`` on the same layouts), and
committed. Each change was then made again on the clean build of the
final commit, and its whole sign-off run, without ``--record``, compared
with the committed rows (run ``signoff-1.6``).

.. table:: Both changes on the derivative against release 1.5 (sign-off figures)

   ====================================  ==============  ==============  ==============  ==============
   Figure                                Stall flag,     Stall flag,     Full beat,      Full beat,
                                         1.5             2:1             1.5             2:1
   ====================================  ==============  ==============  ==============  ==============
   Verdict                               PASS, 29        PASS, 30            PASS, 29        PASS, 30
   Setup ``func`` SS                     +37.5 ps        +9.0 ps            +81.4 ps        +86.6 ps
   Hold FF (goal: base less 1 ps)        +10.3 ps        +9.8 ps            +10.3 ps        +9.9 ps
   Pins over the slew limit              0               0               0               0
   Spares used, farthest from its pins   53, 27.9 um     47, 19.2 um     18, 14.1 um     17, 17.5 um
   Nets rerouted, all touched            136             126             43              41
   Cells added, removed, moved, resized  0               0               0               0
   ====================================  ==============  ==============  ==============  ==============

The stall flag change costs the write registers' bit 106 of every bank
70 to 95 ps, and bank 3's register ends with the least slack: the stage's
estimate read +8.9 ps there against +103.9 ps on the base. The change's
term reaches all four banks' registers, which the derivative places
together in the band from x = 127 to 161 um, and the spares that build it
lie within 12.2 um of their pins, so the cost is the term's own depth on
a register class with less slack than in release 1.5, not the reach.
Release 1.5's rehearsal ended at +37.5 ps on the aligner's output
register instead. The change still passes, and the review's case F1 (the
straight-line reach) is judged by this run: no spare of either change
lies more than 19.2 um from its pins.

The planted unmappable change of CI stays on release 1.5's base. On the
derivative's groups it was refused once (``make check-unmappable-2x1`` on
the clock tree stage of commit ``0f018ad``'s base):

.. code-block:: text

   ok   the mapping refused the change of tests/metal_eco/refused/rtl.patch: no free XNOR2x1_ASAP7_75t_R
        within 36 um of (281.3, 37.9) for _051464_; 42 free in the block, nearest at 49.0 um

The first attempt at the stall flag change's sign-off run, with three
sign-off runs side by side, failed ``gatesim`` when the workload's gate
simulation had no verdict after 20 minutes, and a base run beside it
failed ``routing`` when the router's rule check had not finished after
30 minutes. Both were run again with at most two runs side by side. The
first clean run of the stall flag change was killed by the kernel for
lack of memory while a CI run shared the machine, and was run again
alone.
