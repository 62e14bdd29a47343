=================================================
Metal-only mapping by the base's timing (1.5)
=================================================

The mapping of the metal-only ECO stage was changed to choose by the
base's timing, and tried on the release 1.4 base (``rel14``, commit
``365f0d5``, the build of ``flow/`` copied whole so that no base stage
ran again) with the stall flag change of ``tests/metal_eco``, the same
change as the rehearsal of ``metal-eco-rehearsal``. Every try ran::

   make metal-eco build/metal_eco/design.json METAL_ECO_PATCHES="tests/metal_eco/01-interface.patch ..." \
       METAL_ECO_RULES="..." FLOW_CPUS=6-8 TOOL_THREADS=3
   signoff run signoff/mdp_parser_1200_metal_eco.toml --only slack,electrical -j 3 --out build/signoff/meco-tryN

with ``METAL_ECO_REACH_UM`` at 100 um. The base's timing comes from two
sessions on the base's final DEF and SPEF (``flow/metal_eco_slack.tcl``,
5 s of timing each), which read its worst setup slack at SS as +66.3 ps
and its worst hold slack at FF as +10.9 ps, against the sign-off's +70.8
and +8.5 ps.

Causes in the rehearsal
=======================

The rehearsal's worst path (-255.3 ps into bank 0's ``in_word[106]``) ran
through five spare gates and two spare buffers in three groups after the
base's ``_56422_`` (AO32, 0.669 ns). The term was built with the late net of the
bank's select first, so it passed a NAND2 and an INV before the AO21 that
joins the old net, and the cone's AO21 took a spare 48.8 um away in
``g04`` because nearer AO21 had been taken by cells with more fixed pins.
Each 60 um span then got a BUFx4 (65 ps). The seven slew pins came from
new loads on weak base drivers: ``_68351_`` (INVxp33, 0.486 ns at four
pins), ``hold13743`` (a hold buffer, HB1xp67, two pins) and the input of
an OA22x2, where the rule of the time found no buffer within 20 um.

Rules
=====

The term's nets are ranked by their arrival at SS with the wire to the
endpoint, and of the products that the prover accepts the one is kept
whose nets arrive first after their gates. The net that would arrive last
enters the joining AO21 straight, the others are ANDed first (join). Where
one spare can take the old last gate's inputs and the term, it replaces
that gate, but in this change the last gates are AO332 and AO222, so no
replacement was found. The new cells are chosen for in order of their
path's room (the base's required time at the endpoint less the cell's
arrival and the gates after it), so that a late path takes the nearest
spares (slack). Each changed net's load is estimated from the SS tables,
and a net that would pass 288 ps is given a spare buffer beside its
driver, an equal base net with drive to spare, or the complement of one
through a spare inverter beside its loads, never a net before a hold
buffer or one that arrives earlier at FF (drive).

The first version (try 1) estimated wire at the kit's 0.173 fF/um, and the
seven slew pins moved to new nets of x1 spares. The routed ECO nets
extracted to 1.27 to 1.29 times the estimate (``metal_eco_net_29_Y``:
23.3 fF against 18.0 fF for 98 um of spanning tree), so the estimate now
takes 0.23 fF/um. Try 2 then met the slew limit, but the aligner's
joining gate, placed near its late net's driver, took a spare 35 um from
its endpoint, and the product of the smaller estimate sent the aligner's
``rec_ready`` path through four gates (-120.7 ps). Try 3 takes the
straight net by the cost of the whole term and puts the joining gate
where the late net's detour is least, nearest the endpoint.

Results
=======

.. table:: Tries on the 1.4 base (sign-off slack and electrical)

   ===========  ============  ======  ===========  ==========  =========  =========  =========  =========  ==========
   Try          Rules         Spares  Distance     Nets        Setup SS   Setup SS   Hold FF    Hold FF    Slew pins
                                      (mean, max)  (rerouted,  ``func``   ``shift``  ``func``   ``shift``  (``func``,
                                                   touched)    (ps)       (ps)       (ps)       (ps)       ``shift``)
   ===========  ============  ======  ===========  ==========  =========  =========  =========  =========  ==========
   rehearsal    1.4 mapping   52      19.5, 48.8   136, 136    -255.3     +44.0      +8.4       +8.4       7, 7
   1            all, first    40      19.9, 45.1   118, 118    -79.7      +42.4      +8.0       +8.0       7, 7
   2            all           43      19.2, 45.1   121, 121    -120.7     -38.3      +8.3       +8.3       0, 0
   3            all, final    43      18.5, 45.1   121, 121    -41.2      +45.1      +8.2       +8.2       0, 0
   4            join          45      19.1, 45.1   127, 127    -123.0     +44.2      +9.0       +9.0       7, 7
   5            slack         51      20.4, 48.6   137, 137    -71.0      +45.1      +9.9       +9.9       7, 7
   6            drive         47      20.1, 48.8   127, 127    -441.3     +44.4      +8.7       +8.7       0, 0
   ===========  ============  ======  ===========  ==========  =========  =========  =========  =========  ==========

Tries 4 to 6 ran the final code with one rule alone (``METAL_ECO_RULES``),
the others as in release 1.4. Every try kept ``COMPONENTS identical
(650348 cells)``, routed only the touched nets and left 0 router
violations.

Alone, the join rule took the worst path from -255.3 to -123.0 ps: bank
0's select now enters the AO21 after its own two cone gates, but the
cone's AO21 still took a spare in ``g05``, 40 um from the others, and
only two endpoints miss. The slack rule alone did more (-71.0 ps), since
the 1.4 ordering by fixed pins had sent bank 0's cone gates to the far
groups, and three endpoints miss (banks 0 and 2, the aligner). Neither
changes the seven slew pins, which sit behind ``_68351_`` and the hold
buffer ``hold13743``. The drive rule alone cleared every slew pin: the
new loads of ``_68351_`` moved to its complement ``_39814_`` (AND2x2)
through a spare INVx2, those of ``hold13743`` to the equal ``net1289``,
which arrives 63 ps later at FF. It also buffers only the nets that pass
the slew aim, where the 1.4 rule buffered every span over 60 um, so on
the 1.4 placement bank 0's five-gate term drove 18 and 19 fF unbuffered
(0.175 and 0.196 ns per gate) and the worst path fell to -441.3 ps. The
drive rule is only sound behind the other two, which keep a late term
short. Hold at FF stays between +8.0 and +9.9 ps in every try, at or
above the rehearsal's +8.4 ps with one rule alone and 0.1 to 0.4 ps under
it with all three.

Try 3's sign-off, run while the electrical row still stood in
``signoff/pending``::

   FAIL  electrical   13 of 14 items passed, 396 s
           fail pending/*: nothing fails under the pending row mdp_parser_1200-metal-eco:electrical: remove the row
   OPEN  slack        35 of 36 items passed, 397 s
           fail setup/func/SS: -0.041245 ns (at least 0), rec_ready to u_aligner.output_data[249]$_SDFFE_PP0P_/D; 4 of 26880 endpoints miss, by 0.09429 ns in all

The four endpoints that miss in try 3 are the aligner's
``output_data[249]`` (-41.2 ps), banks 0 and 1 (-25.9 and -19.5 ps) and
the aligner's ``output_data[336]`` (-7.7 ps), which the change does not
touch but whose base net ``_16580_`` (INVxp67) now also drives the
aligner's joining AO21 54 um away. The aligner's term needs the base's
``output_next[336]``, which arrives at 1.005 ns from ``rec_ready``, so a
term ORed in beside the endpoint cannot meet the required 1.031 ns with
an x1 gate and its wire. The banks' paths pass an AO22 and an AO21 of
the select's cone (0.103 and 0.089 ns, against 0.060 ns per gate in the
estimate), and then an INV and a NOR2, because the estimate made the
base net ``net8421`` the straight one by 6 ps.

Open items
==========

The stage still misses setup at func SS (-41.2 ps), and its slack row in
``signoff/pending`` now holds that figure. The electrical row was removed,
since tries 2 and 3 met the slew limit in both modes. Not run: the whole
sign-off of the stage's configuration (equivalence, the frozen layout,
DRC, LVS, the bench), because the layout of each try differed only in
the touched nets and time went to the tries. What should come next: a
gate delay of about 80 ps for an x1 spare with its wire in the estimate,
which would put the banks' select straight into the AO21, and a term
joined further up the aligner's cone, before ``output_next[336]`` is
formed. The reach was also tried at 45 um on the mapping alone: the
rehearsal mapped (44.8 um at most, an INVx2 standing in for an INVx1 at
45.1 um) and the planted unmappable change was still refused, naming
``XNOR2x1_ASAP7_75t_R`` at (415.1, 25.2), nearest free at 60.4 um. At
40 um the rehearsal is refused for an AO21 at 40.5 um beside bank 0.
