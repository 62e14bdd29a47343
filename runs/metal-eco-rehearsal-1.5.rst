======================================
Rehearsal of the metal-only stage, 1.5
======================================

The stall flag change of ``tests/metal_eco`` is the stage's rehearsal: 6
new registers, and the status word's new bits into the four banks'
``in_word`` and the aligner's output register. Its four patches are those
of release 1.4. This record gives every mapping of it on the release 1.5
base and the whole sign-off run of the last one. The tries of the
mapping's rules on the release 1.4 base are in ``metal-eco-stage-1.5``, and
the upstream join in ``metal-eco-cone-1.5``.

Tries
=====

Each try ran ``make metal-eco`` and ``make metal-eco-estimate`` on the
final DEF of a clean ``make signoff`` of the 1.5 base, with the reach at
36 um. The first four were estimated on the build of commit ``1325897``,
whose folders were not kept, and the last two on the build of commit
``5ef2630``, which gives the same base.

.. table:: Mappings of the rehearsal (estimate after the splice, ps)

   ====  ==========================  =========  =====  ==================================
   Try   Rules                       Setup SS   Slew   Worst endpoint
                                     ``func``   pins
   ====  ==========================  =========  =====  ==================================
   1     none (release 1.4's)        -48.2      0      the aligner's ``output_data[249]``
   2     join, slack, drive          -96.1      0      the aligner's ``output_data[249]``
   3     as 2, a new register's far  -96.1      0      the aligner's ``output_data[249]``
         scan link on its own
         buffer
   4     slack, drive                -52.1      0      the aligner's ``output_data[249]``
   5     slack, drive, upstream      +37.4      0      bank 0's ``in_word[106]``
   ====  ==========================  =========  =====  ==================================

The plan alone took the rehearsal from -255.3 ps and 7 slew pins on the
1.4 base (run ``metal-eco-rehearsal``) to -48.2 ps and none (try 1): the
banks' terms found their types in the groups over the strip, and every
bank endpoint closed. The stage's rules alone, on the 1.4 base, gave
-41.2 ps (``metal-eco-stage-1.5``). On the 1.5 base the rules of tries 2
to 4 did not beat the plan alone, because each of them still joined the
aligner's term beside its register. The term needs ``output_next[336]``,
which is formed behind the ``rec_ready`` selects and arrives at about
1.0 ns against a required time of about 1.03 ns, so no gate beside the
register fits. The join rule put the late net straight into the joining
gate but drew that gate toward the net's driver, which cost the aligner
44 ps more (try 2), and it was dropped from the default (commit
``f2c2690``). Try 3's scan link buffer did not move the worst path.

Try 5 joins the aligner's term at the early data inputs of the AO222 where
the selects enter, one AO21 for the packed word and one for the skid
word, so the late path keeps the base's own gates and wires (the rule
``upstream``, run ``metal-eco-cone-1.5``). Its ``--only slack,electrical``
run read +37.5 ps at ``func`` SS, +228.0 ps in ``shift`` and +10.3 ps hold
at FF, with no slew pin, and the stage's slack row left
``signoff/pending``.

Sign-off
========

``make metal-eco-rehearsal FLOW_CPUS=0-7 SIGNOFF_FLAGS=--record`` at
commit ``10ec1d8``, on the build of the clean ``make signoff`` of commit
``5ef2630`` (the base inputs of both commits are the same), with the
defaults (reach 36 um, rules ``slack drive upstream``). The mapping took 53
spares, 11.5 um from their pins' centre on average and 27.9 um at most:
20 INVx1, 7 AO21x1, 5 NAND2x1, 5 BUFx4, 4 NOR2x1, 2 AO22x1, 2 AO222x2, an
AO221x1, an OA22x2 and 6 SDFHx1. The router rerouted 136 nets, exactly
the touched ones, with 0 violations, and the splice kept every cell
(``COMPONENTS identical (648762 cells)``). The estimate read MEETS, and
the project's checks on the changed layout passed: floorplan and scan
targets (6 used spare flip-flops on chains, 70 unused off them), the spare
check (53 of 1,026 used), scan shift through every chain, the SLVT share
and the long bench run. The whole sign-off run of
``signoff/mdp_parser_1200_metal_eco.toml``, 36 minutes for the whole target::

   PASS  frozen       5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  goals        14 of 14 items passed, 0 s
   SIGNOFF PASS mdp_parser_1200-metal-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable because the run wrote the stage's rows
of ``runs/signoff.csv``, which replace release 1.4's failing ones. The
goals held 0 cells added, removed, moved and resized, and hold at FF at
+10.3 ps against the goal of at least +9.2 ps. The sign-off counted 136
nets rerouted, and equivalence proved the changed layout equal to the
patched RTL's synthesis.

.. table:: The rehearsal against the base (sign-off, ps)

   =======================  ========  ==========
   Figure                   Base 1.5  Rehearsal
   =======================  ========  ==========
   Setup ``func`` SS        +81.9     +37.5
   Setup ``func`` TT / FF   +170.1 /  +147.4 /
                            +216.0    +205.9
   Setup ``shift`` SS       +245.3    +228.0
   Hold SS / TT / FF        +33.8 /   +33.8 /
                            +21.8 /   +21.7 /
                            +10.2     +10.3
   Worst slew at SS         n/a       276 ps (limit 320)
   Power on the workload    53.3 mW   53.4 mW
   =======================  ========  ==========

Each new path against the base at its endpoint, from the estimate (setup
at ``func`` SS and hold at FF; the sign-off's worst is within 0.1 ps):

.. table:: Changed endpoints (ps)

   ======================================  ==========  ==========  =========  =========
   Endpoint                                Setup base  Setup now   Hold base  Hold now
   ======================================  ==========  ==========  =========  =========
   bank 0 ``in_word[106]``                 +147.1      +37.4       +69.8      +114.4
   bank 1 ``in_word[106]``                 +177.5      +49.3       +66.4      +106.1
   bank 2 ``in_word[106]``                 +159.4      +79.0       +64.1      +85.9
   bank 3 ``in_word[106]``                 +169.1      +90.5       +54.6      +74.6
   aligner ``output_data[249]``            +109.4      +109.3      +42.6      +52.3
   ``link_held`` (``spare_g36_SDFHx1_0``)  new         +38.6       new        +78.5
   ======================================  ==========  ==========  =========  =========

The four other new registers (the stall report and its delay) keep more
than 440 ps of setup, and their scan links at least +24.5 ps of hold at
FF. The new worst setup path at SS is bank 0's status bit from
``u_store.lead_pending``, and at TT and FF the new ``link_held`` register
from ``rec_ready``; the shift-mode worst stays the reset bound into the
macros' ``ce``, 17.3 ps less than the base's.

Not done: the two spare inverters that stand in series on the aligner's
term (``metal-eco-cone-1.5``) were left, since the change closes with
them. The second change was mapped by the code without the ``upstream``
rule, and its patch is the same byte for byte with it.
