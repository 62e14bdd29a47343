===============================================
Metal-only mapping with the upstream join (1.5)
===============================================

The stall flag change of ``tests/metal_eco`` was mapped on the release 1.5
base (commit ``5ef2630``, the build of ``flow/`` from a clean ``make
signoff`` copied whole). Before the first try the key of every base stage
from the setup to the fill was written again into a scratch file and
compared with the copy's own, and all were equal, so no base stage ran
again. Every try ran::

   make metal-eco metal-eco-estimate METAL_ECO_PATCHES="tests/metal_eco/01-interface.patch ..." \
       METAL_ECO_DIR=build/metal_eco_cone METAL_ECO_RULES="..." FLOW_CPUS=8-14 TOOL_THREADS=6
   signoff run signoff/mdp_parser_1200_metal_eco.toml --only slack,electrical -j 6 --out build/signoff/cone-tryN

with ``METAL_ECO_REACH_UM`` at 36 um. The sign-off configuration reads
``build/metal_eco``, so the try's folder was copied there for that run.

Cause
=====

With the rules of release 1.5 (``slack drive``) the estimate read MISS:

.. code-block:: text

   func   SS      setup  +81.7   -52.1   -133.8  1       -52.1  rec_ready to u_aligner.output_data[249]$_SDFFE_PP0P_/D
   verdict: MISS, the change fails the estimate: setup -52.1 ps in func mode at SS

The aligner's ``output_data[249]`` is loaded by one AO222x2 (``_44912_``)
that synthesis made of the register's enable, its synchronous reset and
the skid select. Its pairs are the register's own value, the packed word
and the skid word, each with a select derived from ``rec_ready``:

.. table:: Inputs of ``_44912_`` in the base dump (SS, ps)

   =====  ========================  ===============================  =======  =====
   Pin    Net                       Driver                           Arrival  Slack
   =====  ========================  ===============================  =======  =====
   A1     ``port_split_source_22``  INVx1 of ``output_data[249]``    424      165
   A2     ``net11808``              INVx4, hold select               854      100
   B1     ``_16366_``               INVxp33 of ``pack_data[249]``    440      560
   B2     ``net13022``              BUFx6f, pack select              866      81
   C1     ``_16367_``               INVxp33 of ``skid_data[249]``    409      597
   C2     ``net13030``              BUFx6f, skid select              865      82
   Y      ``_16368_``               to the register's D              927      100
   =====  ========================  ===============================  =======  =====

The slack of A1 is that of its other load, a record output pin. The term
ORed in beside the register needs ``output_next[336]``, which is formed
behind the same selects, so the mapping estimated it at 1106 ps against a
required time of 1027 ps. The data inputs B1 and C1, by contrast, have
more than 500 ps of slack.

Fix
===

The new ``upstream`` rule takes such an endpoint further up its cone. It
found the AO222 itself as the gate where the late nets enter, with B1 and
C1 as the early inputs that must rise, and built for each an AO21 that
gives the old net OR an AND of three early nets. The term for B1 is
``pack_data[336]``, ``pack_data[250]`` and ``link_held``, and for C1 the
same bits of ``skid_data``. The selects keep their base wiring, so the
register's setup slack stays at its base figure (+109.3 ps against
+109.4 ps), and the worst path is now bank 0's ``in_word[106]``, which
maps as before. The estimate's last line:

.. code-block:: text

   verdict: MEETS, the change passes the estimate; the sign-off run decides

The sign-off run of try 1:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 281 s
   FAIL  slack        36 of 37 items passed, 282 s
           fail pending/*: nothing fails under the pending row mdp_parser_1200-metal-eco:slack: remove the row
   figures: period_ns=0.833 setup_slack_ns=0.037517 hold_slack_ns=0.010285

Every slack item passed, so the pending row of the stage's slack was
removed.

Results
=======

.. table:: Tries on the 1.5 base (estimate, and sign-off slack and electrical where the estimate met)

   ====================  ======  ===========  ==========  =========  =========  =========  =========  ==========
   Try                   Spares  Distance     Nets        Setup SS   Setup SS   Hold FF    Hold FF    Slew pins
                                 (mean, max,  (rerouted,  ``func``   ``shift``  ``func``   ``shift``  (``func``,
                                 um)          touched)    (ps)       (ps)       (ps)       (ps)       ``shift``)
   ====================  ======  ===========  ==========  =========  =========  =========  =========  ==========
   0, ``slack drive``    51      10.5, 22.9   138, 138    -52.1      +145.2     +10.2      +10.2      0, 0
   1, estimate           53      11.5, 27.9   136, 136    +37.4      +228.1     +10.2      +10.2      0, 0
   1, sign-off                                            +37.5      +228.0     +10.3      +10.3      0, 0
   ====================  ======  ===========  ==========  =========  =========  =========  =========  ==========

Try 1 ran with ``METAL_ECO_RULES="slack drive upstream"``, now the
default. Both tries kept ``COMPONENTS identical (648762 cells)``, routed
only the touched nets and ended with 0 router violations. The register's
hold at FF rose from +42.6 ps to +52.3 ps, and every changed endpoint's
setup at ``func`` SS reads +37.4 ps (bank 0) or more, with the new
``link_held`` register at +38.6 ps from ``rec_ready``. The worst slew at SS
in the sign-off is 276 ps on ``spare_g06_INVx1_3/A``.

The full-beat change of ``tests/metal_eco_full_beat`` maps exactly as
before: its patch report, patch and chain list are the same files byte
for byte as those that the code without the rule writes, because its
term arrives before its required time beside the endpoint. Its estimate
MEETS (+81.6 ps setup at ``func`` SS, +10.3 ps hold at FF, 43 nets
rerouted, all touched). ``make metal-eco-check-unmappable`` still refuses
its planted change::

   ok   the mapping refused the change of tests/metal_eco/refused/rtl.patch: no free XNOR2x1_ASAP7_75t_R within 36 um of (415.0, 25.2) for _051465_; 36 free in the block, nearest at 36.8 um

Not checked
===========

The whole sign-off of the stage's configuration (equivalence, the frozen
layout, DRC, LVS, the bench) was not run in this record; it followed on
the same mapping in run ``metal-eco-rehearsal-1.5``. The patched
connectivity was proved at every changed endpoint and simulated at every
other one by the stage itself. The full-beat change was judged by its
estimate alone.

The rule costs two spares here. The drive rule moved the new load of
``_17392_`` (an INVxp33 of ``pack_data[336]``'s output, 485 ps in its
estimate) to the flip-flop's own output through a spare inverter, and
that inverter now feeds the inverter that the term had put on
``_17392_``, so two spare inverters stand in series where none is needed.
The walk above the last gate was not exercised, because in this change
the last gate already had early inputs. The walk takes only gates whose
output reaches no other endpoint.
