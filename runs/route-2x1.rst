=====================================
First routed build of the 2:1 outline
=====================================

The chosen arrangement (``edges``, run ``place-2x1``) was built from an
empty flow root with ``make signoff-2x1 SIGNOFF_FLAGS=--record`` on the
inputs of commit ``ad1add1``, at eight threads. The flow reached GDS in
about four minutes, and the sign-off run gave SIGNOFF PASS with 28 checks
(``record`` not applicable, since the rows were being written). Every
project check passed: the floorplan and scan check (chains of 801 and
802 flops, 92 unused spare flip-flops on no chain), the spare check, the
four-state reset and scan shift checks, the SLVT share (2.7%) and the
long bench run. The hand-off was built and read back.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 475 s
   PASS  ir           2 of 2 items passed, 1376 s
   PASS  drc          3 of 3 items passed, 1616 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS mdp_parser_1200_2x1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: First build against release 1.5 (sign-off figures)

   =====================================  ================  ==================
   Figure                                 Release 1.5       First 2:1 build
   =====================================  ================  ==================
   Setup ``func`` SS / TT / FF            +81.9 / +170.1 /  +77.0 / +171.0 /
                                          +216.0 ps         +215.7 ps
   Setup ``shift`` SS (reset bound)       +245.3 ps         +284.2 ps
   Hold SS / TT / FF                      +33.8 / +21.8 /   +38.8 / +22.4 /
                                          +10.2 ps          +10.0 ps
   Cells placed                           50,586            50,038
   Power, workload                        53.3 mW           51.9 mW
   Static drop, worst rail                0.652%            0.613%
   Port skew, insertion delay (SS)        11.3 / 263.7 ps   11.6 / 231.6 ps
   Spare groups, cells, flip-flops        38, 1,178, 76     46, 1,426, 92
   =====================================  ================  ==================

The worst ``func`` path at SS runs from the resolver's record group valid
register into the store's free count (+77.0 ps), beside ``rec_ready`` into
the output register (+80.4 ps), which set release 1.5's figure. The
insertion delay is 32 ps shorter, because the farthest sink lies about
360 um from the west clock pin against about 470 um. The shift-mode reset
bound runs from ``core_rst_n`` to bank 3's macros (+284.2 ps), 39 ps above
release 1.5's.

The build carried the first spare plan of the 2:1 outline, with spare
flip-flops in every second group everywhere: 23 groups with 92 flip-flops.
The plan's review (case F2) showed that the ends need them only where the
36 um reach of a new register asks, which gives release 1.5's 19 groups
and 76 flip-flops. A build of that plan to global route in a flow root of
its own (eight threads) made 434 clock tree buffers against 444 and 1,692
hold buffers against 1,784, so the plan was changed (commit ``acd2d98``).

Second build and the repair's aim
=================================

The base was built again from the changed plan (``make signoff-2x1
SIGNOFF_FLAGS=--record``, commit ``acd2d98``, in a worktree of its own):
SIGNOFF PASS, 28 checks, but setup at ``func`` SS fell to +68.1 ps, under
the +72 ps that the derivative should keep against release 1.5's
+81.9 ps. The five worst endpoints lie within 3 ps of each other in three
classes: the decoders' value registers from the ingress stage's data,
the store's free count from the configuration unit's record pipe, and
bank 0 and 1's write registers from the store's lead flag.

.. code-block:: text

   0.0681 u_ingress.s1_data[162]       -> u_resolver.g_decoder[19].u_decoder.value[14]
   0.0688 u_config.record_pipe[3]      -> u_store.free_count[7]
   0.0690 u_store.lead_pending         -> u_store.g_bank[1].u_bank.in_word[121]

No single path sets the figure, so the cause is the repair's aim rather
than the floorplan. The flow repairs after the tree and at global route to
45 ps on its own estimate, and release 1.5 then gained 24 ps to its
sign-off (+57.7 to +81.9 ps). The derivative gained only 12 ps in both
builds (+65.3 to +77.0 ps and +55.4 to +68.1 ps): its wires are 20%
shorter, so the estimate's pessimism on them is smaller. The derivative's
repair therefore aims 12 ps higher, at 57 ps
(``OUTLINE_2X1_SETUP_MARGIN`` in ``flow/outline_2x1.mk``; release 1.5's
45 ps is unchanged). A build with that aim in a flow root of its own,
judged by ``signoff run ... --only slack,electrical``, gave +85.9 ps at
``func`` SS and +9.9 ps of hold at FF, with 1,510 hold buffers against
1,692, and the base was rebuilt with it (run ``signoff-1.6``).

.. table:: The three builds of the derivative's base (sign-off figures)

   ====================================  ============  ============  ============
   Figure                                First         Second        Aim 57 ps
   ====================================  ============  ============  ============
   Spare flip-flops, groups with them    92, 23        76, 19        76, 19
   Repair aim                            45 ps         45 ps         57 ps
   Flow's setup at global route          +65.3 ps      +55.4 ps      +69.5 ps
   Setup ``func`` SS / TT / FF           +77.0 /       +68.1 /       +85.9 /
                                         +171.0 /      +174.4 /      +170.8 /
                                         +215.7 ps     +219.0 ps     +217.6 ps
   Setup ``shift`` SS                    +284.2 ps     +282.7 ps     +281.1 ps
   Hold FF / SS                          +10.0 /       +11.0 /       +9.9 /
                                         +38.8 ps      +37.9 ps      +38.5 ps
   Hold buffers, tree and global route   1,784         1,692         1,510
   Power, workload                       51.9 mW       51.6 mW       not run
   Static drop, worst rail               0.613%        0.586%        not run
   ====================================  ============  ============  ============

The rows of the first two builds were not kept, and their hand-off
read-back was stopped once the next build was chosen (the first one's
passed).
