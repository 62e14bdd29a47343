===============================================
Second metal-only change: a zero end beat count
===============================================

The second rehearsed change of the metal-only stage is the full-beat
correction of ``tests/metal_eco_full_beat``: a new enables bit
(``port_data[51]`` of a configuration write) that makes the ingress take a
zero byte count on an end beat as a full beat of 32 bytes. It adds one
register, ``u_ingress.zero_full_beat``, which joins a scan chain, and
changes one endpoint, bit 5 of the registered beat count
(``u_ingress.s1_bytes[5]``), at the west end, away from the store and the
aligner where the stall flag lands. It is off the beat-to-record path, and
the bench checks it inside its twelve runs. The four patches were written
before the spare plan of release 1.5 was fixed, and the plan was not
changed for this change.

Run
===

``make metal-eco-full-beat FLOW_CPUS=0-7 SIGNOFF_FLAGS=--record`` at commit
``5ef2630``, on the build of a clean ``make signoff`` of that commit (the
base of release 1.5, SIGNOFF PASS), with the stage's defaults: reach
36 um, rules ``slack drive``. The change has its own build folder
(``build/metal_eco_full_beat``), configuration
(``signoff/mdp_parser_1200_metal_eco_full_beat.toml``), sign-off output and
rows in ``runs/signoff.csv``.

Mapping
-------

Synthesis of the patched RTL found 1 changed endpoint and 1 new register.
The endpoint's new function is its old net ORed with an AND of three nets,
so 10 cells join it beside the register, and the new register's own cone
takes 4. The patch report lists 18 spares used, 9.1 um from their pins'
centre on average and 14.1 um at most:

.. table:: Spares used by the full-beat change (``patch.rpt``, um from the pins' centre)

   ===========  =====  =============
   Type         Count  Distance
   ===========  =====  =============
   NAND2x1      5      5.4 to 12.8
   INVx1        4      0.3 to 11.5
   NOR2x1       3      1.0 to 14.1
   BUFx4        2      2.2, 9.8
   AO21x1       1      13.6
   AO22x1       1      12.1
   OA21x2       1      13.1
   SDFHx1       1      11.4
   ===========  =====  =============

The spares come from four groups at the west end (``g01``, ``g03``,
``g04``, ``g05``). The AO21x1 ORs the term into ``s1_bytes[5]``, and the
SDFHx1 (``spare_g04_SDFHx1_2``) is ``zero_full_beat``, linked into chain
15.

Two rules of the drive step acted. A new load of the weak base net
``_38631_`` (412 ps estimated slew) was moved to its complement
``_11231_`` (the ``port_data[51]`` register) through a spare inverter, and
a far branch of ``_39178_`` (366 ps without a buffer) got ``spare_g01_BUFx4_1``.
The new register's scan link runs 55.5 um and has its own BUFx4, so its
wire does not load the functional output.

The router rerouted 43 nets, exactly the touched ones, with 18 created
and 0 violations left, and the splice kept every cell (``COMPONENTS
identical (648762 cells)``) and the 50,916 other nets.

Estimate
--------

``make metal-eco-estimate`` after the splice read MEETS:

.. table:: Estimate of the full-beat change (ps)

   =====  ======  =====  ======  ======  =====
   Mode   Corner  Check  Base    Change  Delta
   =====  ======  =====  ======  ======  =====
   func   SS      setup  +81.7   +81.6   -0.1
   func   FF      hold   +10.2   +10.3   +0.1
   shift  SS      setup  +245.5  +239.7  -5.8
   shift  FF      hold   +10.2   +10.3   +0.1
   =====  ======  =====  ======  ======  =====

The changed endpoint keeps +87.3 ps at ``func`` SS (from the new
register), and its hold at FF rises from +41.0 to +92.3 ps. The shift
figure moved by 5.8 ps on the reset path to ``u_config.header_length[4]``,
whose net the change does not touch but whose neighbour nets were
rerouted.

Sign-off
========

The whole sign-off run of the change's configuration, after the project's
checks on the changed layout (floorplan and scan targets with 1 used and
75 unused spare flip-flops, every chain 802 long; the spare check with 18
of 1,026 spares used; the scan shift through every chain; the SLVT share;
the long bench run), took about 38 minutes::

   PASS  frozen       5 of 5 items passed, 426 s
   PASS  slack        36 of 36 items passed, 537 s
   PASS  electrical   13 of 13 items passed, 530 s
   PASS  goals        14 of 14 items passed, 0 s
   SIGNOFF PASS mdp_parser_1200-metal-eco-full-beat: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable because the run wrote its rows to
``runs/signoff.csv`` (``--record``); they are committed with this record.

.. table:: The full-beat change against the base (sign-off, ps)

   ======================  =========  ==========
   Figure                  Base 1.5   Change
   ======================  =========  ==========
   Setup ``func`` SS       +81.9      +81.4
   Setup ``func`` TT / FF  +170.1 /   +170.8 /
                           +216.0     +216.0
   Setup ``shift`` SS      +245.3     +239.9
   Hold SS / TT / FF       +33.8 /    +33.8 /
                           +21.8 /    +21.8 /
                           +10.2      +10.3
   Worst slew, SS          n/a        258 ps (limit 320)
   Power on the workload   53.3 mW    53.4 mW
   ======================  =========  ==========

The frozen check found no change to the base layers, ports, pins, pin
order or outline, and the goals held 0 cells added, removed, moved and
resized and hold at FF at +10.3 ps against the goal of at least +9.2 ps.
Equivalence proved every output, register and macro input of the changed
layout equal to the patched RTL's synthesis, and the sign-off counted 43
nets rerouted, the 43 that the stage touched. The change's worst new
path, into ``s1_bytes[5]`` from the new register, does not appear among
the worst of any check. The shift-mode worst moved to the reset path into
``u_config.header_length[4]`` (+239.9 ps), as the estimate read it
(+239.7 ps).

Not checked: the change was run once, on the final base, as planned, so no
other mapping of it was tried.
