=================================
Spare plan of release 1.5: build
=================================

The 38 spare groups of the design specification (``Spare cells``) replaced
release 1.4's 17, and the base was built from release 1.4's stages (the
synthesis, floorplan, grid and global placement did not change) and judged
by ``signoff run signoff/mdp_parser_1200.toml --only slack,electrical``
after each layout. Five layouts were made, each after reading the paths of
the one before.

.. table:: Layouts of the 1.5 plan (sign-off slack in ps; tree and global route from the flow's reports)

   ====  ======================================================================  ============  ===========  ============  ========  =======  ===========
   Run   Change against the run before                                           Tree buffers  Latency, ps  Global route  Setup SS  Hold FF  Shift reset
   ====  ======================================================================  ============  ===========  ============  ========  =======  ===========
   1.4   release 1.4 (run base1)                                                 441           275 to 289   +48.6         +70.8     +8.5     +73.8
   p15a  38 groups, 2 flip-flops in each, 3 threads                              734           323 to 334   +25.8         +48.1     +9.9     not read
   p15b  flip-flops 4 to a group in every second group, 4 threads                450           281 to 294   not kept      +43.0     +9.9     not read
   p15c  AO211, AO221, AO222 in every group, 8 threads                           385           272 to 285   +20.1         +37.1     +9.7     not read
   p15d  repair aims at 45 ps of setup                                           385           272 to 285   +57.7         +81.8     +10.5    +99.6
   p15e  shift reset bound repaired at global route, repair options from a hook  385           272 to 285   +57.7         +81.9     +10.2    +245.3
   ====  ======================================================================  ============  ===========  ============  ========  =======  ===========

The first layout lost 23 ps of setup, broadly over the
store and the aligner. Its clock tree had 734 buffers against 441 and
47 ps more insertion delay: the spare flip-flops sit on the ungated
``core_clk`` tree, where most registers sit behind clock gates, and two
of them in each of 38 groups gave the tree builder 38 branches of its
own to balance. Four flip-flops in every second group brought the tree
back to release 1.4's size.

Setup stayed about 30 ps under release 1.4's in the next two layouts,
with the tree as small as before. The repair after the tree and at global
route aimed at 10 ps of setup, and the base's figure was only what it
overshot that by: +48.6 ps at global route in release 1.4, +16.8 ps in
release 1.3 and +20.1 ps with the new groups, from the same settings.
``FLOW_SETUP_MARGIN`` is now 45 ps, which gave +81.8 ps at sign-off. The
repair at global route of the shift-mode reset bound (run
``reset-shift-1.5``) was then taken in, with the same functional figures
and +245.3 ps on that bound.

.. table:: The base of release 1.5 against release 1.4

   ====================================  ================  ================
   Figure                                Release 1.4       Run p15e
   ====================================  ================  ================
   Spare groups, cells, flip-flops       17, 629, 68       38, 1,178, 76
   Hold buffers, tree and global route   1,633             1,738
   SLVT share of the cells               3.3%              5.6% (run p15d)
   West end density                      20.4%             20.5%
   Strip above bank 0                    44.1%             44.6%
   Strip above bank 1                    42.5%             42.7%
   Strip above banks 2 and 3             24.6%, 23.5%      24.7%, 23.7%
   East end                              38.7%             39.2%
   ====================================  ================  ================

Every region gained at most 0.5 points and stays far under the bound of
about 65%. The higher repair margin cost 105 hold buffers and 2.3 points
of SLVT, inside the limit of 32%. ``make check-spares`` passed on the
final layout: every landing register within 17.8 um of a complete group
and within 31.1 um of a group with flip-flops, every point of the rows
within 30.3 um.

Not done: the layouts p15a and p15b ran at 3 and 4 threads, which do not
repeat ``make signoff``'s 8, so their figures differ from an 8-thread
build of the same inputs by the flow's own spread as well as by the
change. The density and SLVT figures come from run p15d's layout, whose
placement p15e kept.
