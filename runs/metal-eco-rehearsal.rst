=====================================
Rehearsal of the metal-only ECO stage
=====================================

The stage was tried on the release 1.4 base with the stall flag change of
``tests/metal_eco`` (an ``enables`` bit that makes status records report
whether the book builder held the record link): 6 new registers (the
``stall_report`` register, its four-stage delay to the status word and the
link state at the output register) and the status word's bit 106 into
the four banks' ``in_word`` and bit 105 into the output register. Synthesis
of the patched RTL with the flow's settings gave 41,453 cells against
41,386. The base is the final DEF of the build of commit ``d750eba`` (the
base of release 1.4 as built by ``flow/``, unchanged since), and every try
used ``make metal-eco`` and the stage's own configuration
``signoff/mdp_parser_1200_metal_eco.toml``.

Trials
======

.. table:: Tries of the mapping (sign-off timing on the changed layout)

   ====================================  =======  =========  ============  =========  ==============
   Mapping                               Spares   Nets       Setup, SS     Slew over  Cause of the
                                         used     rerouted   ``func``      limit      worst path
   ====================================  =======  =========  ============  =========  ==============
   whole cones from the spare-type       61       190        -997.3 ps     74 pins    a chain of six
   netlist, spares by pin centre                                                      AO21 across four
                                                                                      groups
   old net ORed with a term where the    64       157        -314.7 ps     9 pins     a far branch on
   prover allows (banks), far branches                                                a weak base
   buffered                                                                           inverter
   new registers near the registers      58       136        -116.4 ps     7 pins     the aligner's
   they read                                                                          whole cone behind
                                                                                      ``rec_ready``
   flag ORed into bit 105 (aligner by a  56       141        -267.1 ps     9 pins     the four-stage
   term too)                                                                          delay at the west
                                                                                      end, far from the
                                                                                      banks
   new registers also drawn toward the   52       136        -255.3 ps     7 pins     a bank's term
   cells that read them                                                               spread over three
                                                                                      groups
   ====================================  =======  =========  ============  =========  ==============

Every try kept the layout's base layers: ``COMPONENTS identical``, and the
rerouted nets equal to the touched nets in each. The first whole sign-off
run of the stage's configuration (first row) passed every check but slack,
electrical and the record (27 passed), the frozen check among them
(``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
0), and equivalence of the changed layout with the patched RTL.

The first mapping built each changed cone whole from the synthesis onto
the spare types, whose structure differs from the base's, so the four
banks' bit 106 took 33 cells and long chains of x1 cells across the strip.
The stage now looks first for a term that the new function adds to the
endpoint's old net (an AND of up to four nets of the base or of the new
registers, proved by the solver) and joins it beside the endpoint with one
to five cells, and the banks took 4 to 7 cells each. What remains is
placement: each group holds three AO21, three NAND2 and three INVx1, so
four patches near banks 0 and 1 spread over three groups 50 um apart, and
the delay pipeline of the status bit starts at the configuration unit
beside the west end.

Last run
========

``make metal-eco-rehearsal`` at commit ``365f0d5`` (52 spares used: 6
SDFHx1, AO21, NAND2, INV, BUFx4 and others, 19.5 um from their pins' centre
on average and 48.8 um at most; 136 nets rerouted, 136 touched, 52
created; 0 router violations; the project's floorplan, spare and scan
shift checks passed with the 6 used spare flip-flops on chains of 802 and
803). The stage's sign-off run::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 7 pins over; worst spare_g02_NOR2x1_2/A 0.486 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.2553 ns (at least 0), u_resolver.s5_data[42]$_DFF_P_/QN to
           u_store.g_bank[0].u_bank.in_word[106]$_SDFF_PP0_/D; 4 of 26880 endpoints miss
   SIGNOFF FAIL mdp_parser_1200-metal-eco: 27 passed; failed: slack, electrical

Hold at FF stayed at +8.4 ps against the base's +8.5 ps, and every check of
the function, equivalence, the frozen layout, routing, DRC and LVS passed.
The rehearsal is therefore a listed miss, not a pass. Not tried: a fourth
AO21 and NAND2 per group or a group in the strip above bank 0, which the
placement trials point to, since either changes the base.
