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

Only the rehearsal was estimated, which misses, so the verdict for a
change that meets was seen on no layout. The TT corner, setup and slew at
FF, recovery, removal, pulse width, clock slew and the port budgets are
not estimated. ``make metal-eco-estimate-check-bad`` shows that the report
rejects a missing session, an unread line and a session that ended early.
