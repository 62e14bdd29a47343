===========================================
Release 1.4: clean sign-off and release run
===========================================

Commit ``365f0d5`` was built from an empty build folder in a fresh
worktree with ``make signoff SIGNOFF_FLAGS=--record`` (33.5 min): SIGNOFF
PASS, 28 checks, with the floorplan and scan check (68 unused spare
flip-flops on no chain), the spare check (17 of 17 groups complete, every
point within 49.8 um of one), the four-state reset and scan shift checks,
the SLVT share (3.3%), the long bench run, the hand-off read-back and the
withdrawn-shape check. ``signoff run signoff/mdp_parser_1200.toml
--release`` on that build gave SIGNOFF PASS, 29 checks, and the stalls
variant read 71.1 mW. The congestion picture with the spare groups framed
is ``runs/signoff-1.4-congestion.png``.

.. table:: Release 1.3 against 1.4 (sign-off figures)

   =====================================  ==================  ==================
   Figure                                 Release 1.3         Release 1.4
   =====================================  ==================  ==================
   Setup ``func`` SS / TT / FF            +51.3 / +154.6 /    +70.8 / +165.6 /
                                          +207.6 ps           +212.6 ps
   Setup ``shift`` SS / TT / FF           +222.1 / +393.9 /   +73.8 / +302.9 /
                                          +476.0 ps           +424.1 ps
   Hold SS / TT / FF                      +34.9 / +21.3 /     +35.1 / +20.6 /
                                          +9.7 ps             +8.5 ps
   Cells at synthesis / placed            41,386 / 51,232     41,386 / 50,056
   Spare cells (of the placed)            none                629, 73.4 um2
   Hold buffers                           2,765               1,633
   Utilization, routed                    48.1%               48.0%
   Worst region                           44.5%               44.1% (bank 0)
   SLVT share                             6.9%                3.3%
   Power, workload / ``test=stalls``      54.1 / 72.1 mW      53.2 / 71.1 mW
   Static drop VDD / VSS                  0.654 / 0.653%      0.633 / 0.650%
   Latency, no backlog                    13 cycles           13 cycles
   Payload rate                           307.32 Gb/s         307.32 Gb/s
   =====================================  ==================  ==================

The shift-mode setup fell from +222.1 to +73.8 ps. Its worst path is the
reset bound from ``core_rst_n`` through the core reset bypass to
``u_config.dropped[31]`` (0.729 ns against 0.833 ns): repair, which times
``func`` only, where the bypass's pin input is held off, left that branch
of the reset tree with weak cells (an INVxp67 and 20- and 31-load
buffers). It is no margin of the work order and passes; it is listed as
open. The layout tool's timer read it 7.3 ps lower, because it counts the
three reset inputs of the AO33 at its end as switching together; the
hand-off sessions now time inputs one by one as the sign-off does, and the
views read within 0.05 ps.
