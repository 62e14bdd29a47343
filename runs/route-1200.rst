======================================================
Reset bypass and the timing views of the 1.2 GHz grade
======================================================

The first pass (run ``place-1200``, commit ``8ec89c4``) passed the whole
sign-off run apart from its record item, which needs a recorded run. Its
hand-off views were then built and read back (``make handoff``), and the
read-back failed in ``shift`` at SS (the other sessions of that read-back
stopped with it, so only ``func`` SS was timed flat)::

   check: shift SS setup views   147.05 ps (worst   147.05 ps), sign-off   144.12 ps from core_rst_n, difference   2.93 ps
   FAIL: shift at SS: setup 147.05 ps from core_rst_n against the sign-off's 144.12 ps

The flat read-back of the netlist gave 144.12 ps, equal to the sign-off,
so the difference lies in the timing view, which the layout tool writes
with its own timer. Both timers read the same parasitics on the path from
``core_rst_n`` through ``u_core_reset.u_bypass`` to
``u_config.header_length[4]``, but the bypass output's slew was 51.8 ps in
the sign-off's timer and 42.4 ps in the layout tool's. The bypass is an
AND-OR cell whose ``test_mode`` and ``test_off`` inputs are held in both
modes. Their nets run 160 um from the west pins to the bypass, which
stands among the reset loads, and the sign-off's timer read their slew as
265 ps and 205 ps (116 ps and 137 ps in the layout tool's) and merged it
into the bypass output. The path's later cells then took 2.65 ps more.

Two fixes were tried.

1. The insertion delays and the timing views were taken in an OpenROAD
   session on the hand-off netlist and parasitics, which times as the
   sign-off does. Those views read 3 to 37 ps away from the sign-off in
   every mode and corner, far worse, so the step stayed with the layout
   tool and the change was dropped.
2. The clock tree stage puts a buffer beside each held input of the core
   reset bypass (commit ``2a9b61f``), before the bypass cells are locked.
   The slews at the bypass are then short in both timers.

The second fix changed the layout beyond the two buffers, because the
repair that follows starts from a different netlist. The sign-off's slack
and electrical checks on it (``--only slack,electrical``) and the whole
hand-off read-back then passed:

.. table:: Before and after the bypass buffers

   ===================================  ======================  ======================
   Figure                               First pass              Bypass buffered
   ===================================  ======================  ======================
   Setup, ``func`` SS                   +37.8 ps                +27.7 ps
   Worst setup path                     ``u_config.packets``    ``rec_ready`` to
                                        to ``in_word``          ``output_data``
   Setup, ``shift`` SS                  +144.1 ps               +225.1 ps
   Hold, FF                             +10.9 ps                +9.5 ps
   Views against sign-off, reset bound  +2.93 ps (fails)        -0.02 ps
   Views against sign-off, port paths   within 1.3 ps           within 1.4 ps
   Flat netlist against sign-off        0.00 ps (``func`` SS)   within 0.7 ps
   ===================================  ======================  ======================

The setup margin in ``func`` fell by 10 ps, as repair settled differently,
and stays positive in every mode and corner. The floorplan and scan
checks, the scan shift simulation and the equivalence of the clock tree
stage's netlist passed on the new layout. The worst setup path is now the
``rec_ready`` class (93 endpoints within 60 ps in the first pass), so a
further margin would come from the RTL structure of the output selects,
which this release does not change.

Margin of the ``rec_ready`` class
=================================

The clean sign-off of commit ``9aa696a`` passed at +27.7 ps, and 153 of the
154 setup endpoints within 60 ps at ``func`` SS were one class,
``rec_ready`` into ``u_aligner.output_data`` (``make records``). Its worst
path, as the sign-off reported it::

   0.7056 ^ input external delay
   0.7337 ^ port_buffer10674/Y (BUFx2_ASAP7_75t_R)
   0.7679 ^ hold15531/Y (HB1xp67_ASAP7_75t_R)
   0.7943 ^ remap13605/Y (OR2x6_ASAP7_75t_SL)
   ...
   0.9026 v rebuffer12629/Y (BUFx6f_ASAP7_75t_SL)
   0.9569 v _45270_/Y (OA332x1_ASAP7_75t_L)
   0.9975 ^ hold15954/Y (HB1xp67_ASAP7_75t_R)
   0.9976 ^ u_aligner.output_data[405]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
   0.0277   slack (MET)

Two causes were read from it. The output select could be built with
``rec_ready`` on its last level alone, as the plan asked, and two hold
buffers (34 and 30 ps) sat on the path, one on the trunk behind the port
buffer that every one of the 680 selects shares.

1. The output register was written with its reset folded into the next
   value and a load of ``rst || !output_valid[0] || rec_ready``. Synthesis
   gave a netlist byte-identical to the released one, so the structure was
   already that, and the RTL was left as it was.
2. Hold repair at the clock tree and global route stages was given a setup
   margin of 40 ps (``FLOW_HOLD_SETUP_MARGIN``, commit ``53281c6``), so
   that it places hold buffers where the setup paths can spare them. The
   sign-off's slack check on that flow gave:

.. table:: Before and after the hold repair margin

   ============================  ==================  ==================
   Figure                        Commit ``9aa696a``  Commit ``53281c6``
   ============================  ==================  ==================
   Setup, ``func`` SS            +27.7 ps            +51.3 ps
   Setup, ``shift`` SS           +225.0 ps           +222.1 ps
   Hold, FF                      +9.5 ps             +9.7 ps
   Output setup, ``func`` SS     +155.6 ps           +151.2 ps
   SLVT share                    6.9%                6.9%
   ============================  ==================  ==================

The worst path is still in the ``rec_ready`` class, now 51.3 ps inside its
bound. The clean ``make signoff`` of ``53281c6`` gave SIGNOFF PASS with the
same figures, but its hand-off read-back failed on a port delay::

   FAIL: func at SS: set_input_delay -clock core_clk -max 544.68 [get_ports {scan_en test_mode scan_in*}] does not add up to its budget and insertion (544.69)

The delay is 249.9 ps plus the late insertion of 294.785 ps, written as
544.68, and the check added the header's insertion as written (294.79),
so the two roundings of 0.005 ps met at 0.01 ps, the check's own bound.
The check now allows one unit of the last digit (commit ``5300bea``), and
the clean sign-off of that commit (run ``signoff-1.3``) is the release.
