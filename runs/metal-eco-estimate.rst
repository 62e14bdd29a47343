=====================================
Timing estimate of the metal-only ECO
=====================================

``make -j2 metal-eco-estimate`` was run on a copy of the release 1.4 build
(commit ``365f0d5``) with the stall flag rehearsal of ``tests/metal_eco``
already spliced, two threads on two cores. Before the run the key of every
stage from the setup to the splice was written again into a scratch file
and compared with the copy's own, and all were equal, so make rebuilt no
stage before the estimate. The figures are compared with the two sign-off
runs of that build, the base's and the rehearsal's (``func`` and ``shift``
mode, setup at SS and hold at FF).

Result
======

.. table:: Worst slack, estimate against sign-off (ps)

   ==========  ======  =====  ==============  ============  ==============  ============
   Mode        Corner  Check  Base, estimate  Base, sign-   Change,         Change,
                                              off           estimate        sign-off
   ==========  ======  =====  ==============  ============  ==============  ============
   ``func``    SS      setup  +70.8           +70.8         -255.3          -255.3
   ``func``    FF      hold   +8.5            +8.5          +8.6            +8.4
   ``shift``   SS      setup  +73.8           +73.8         +44.2           +44.0
   ``shift``   FF      hold   +8.5            +8.5          +8.6            +8.4
   ==========  ======  =====  ==============  ============  ==============  ============

The worst path of each row is the sign-off's own. At ``func`` SS the
estimate counts the same 4 missing endpoints (the ``in_word[106]`` of
banks 0, 1 and 2 and ``u_aligner.output_data[249]``), with a sum of
-582.5 ps against -581.9 ps. Slew at SS is over the 320 ps limit on the
same 7 pins in both modes, on the touched nets ``_39815_`` and
``net13016``, and the worst is ``spare_g02_NOR2x1_2/A`` at 485.6 ps
against the sign-off's 486.0 ps. The base has none. No capacitance is
over its limit in either layout. The report's last line:

.. code-block:: text

   verdict: MISS, the change fails the estimate: setup -255.3 ps in func mode at SS; 7 slew or capacitance violations in func mode at SS; 7 slew or capacitance violations in shift mode at SS

Compared endpoint by endpoint with the sign-off's slack of the same
layout, every register endpoint reads within -0.7 to +1.2 ps, but for the
two lockup latches (-5.7 and -3.9 ps). Every output port reads low, by 21
to 27 ps at SS and 12 to 18 ps at FF. The session takes the clock pin of
``u_store.previous_seq[15]`` as the reference of the port budgets in
``func`` mode, where the sign-off takes that of
``u_store.g_bank[3].u_bank.head_word[203]``, and the two differ in their
clock reconvergence credit. The estimate is therefore pessimistic on
output ports, whose worst path has 141 ps at SS.

The parasitics decide the agreement. The SPEF that the stage's views
step writes with the router's own extraction read the rehearsal's worst
setup at -284.7 ps and the worst slew at 528.3 ps. The estimate extracts
in OpenROAD with the cut layers given their resistance, as the sign-off
does, and its SPEF of the changed layout equals the sign-off's but for the
header.

A change that meets
===================

The hand-written patch ``tests/cases/metal_eco_buffer.tcl`` puts the
spare buffer ``spare_g10_BUFx4_1`` in front of the D pin of
``u_store.g_bank[3].u_bank.second_word[29]``, 0.8 um away. ``make -j2
metal-eco-estimate METAL_ECO_DIR=build/metal_eco_buffer
METAL_ECO_PATCH=tests/cases/metal_eco_buffer.tcl METAL_ECO_PATCH_REPORT=``
patched, routed and spliced the change (3 touched nets) and estimated it
in 70 s, with the base's sessions kept from the first run. The verdict was
``MEETS``, with the base's worst slack in every mode and corner and no
slew or capacitance violation. ``signoff run --only slack,electrical`` on
the same layout passed both groups in 523 s, with the same worst slacks.

.. table:: Endpoints behind the touched nets, estimate against sign-off (ps)

   ===========================  =====  ======  ========  ========
   Endpoint                     Check  Base    Estimate  Sign-off
   ===========================  =====  ======  ========  ========
   ``second_word[29]`` D        setup  +371.4  +313.2    +313.4
   ``head_word[29]`` D          setup  +293.5  +293.3    +293.3
   ``second_word[29]`` D        hold   +93.7   +119.3    +119.4
   ``head_word[29]`` D          hold   +39.4   +39.3     +39.3
   ===========================  =====  ======  ========  ========

Every other register endpoint read within -0.5 to +1.2 ps of the sign-off
here too.

Time
====

.. table:: Wall time of the steps, two cores

   ============================================  ========
   Step                                          Time (s)
   ============================================  ========
   extraction, base or change                    30 to 35
   one timing session                            6 to 8
   whole estimate, base and change side by side  63
   change alone, with the base's sessions kept   64
   nothing changed (content keys and report)     3
   ============================================  ========

With ``-j2`` the base's sessions run beside the change's, so a new base
costs no more time than a new change.

Not checked
===========

The TT corner, setup and slew at FF, recovery, removal, pulse width,
clock slew and the port budgets are not estimated. The buffer change was
judged with the grade's configuration (``-D flow=`` on a folder that links
its DEF and the base's netlist), not with the stage's own, and only its
slack and electrical groups ran. ``make metal-eco-estimate-check-bad``
shows that the report rejects a missing session, an unread line and a
session that ended early.
