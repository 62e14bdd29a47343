==========================================
Power recovery of release 1.1, by change
==========================================

Release 1.0 signed off at 104.6 mW on the bench's workload at TT, and its
breakdown (``power-1.0``) put 47.35 mW into the clock pins of SRAMs that the
workload never enables and 3.85 mW into store registers clocked at edges at
which they hold. The changes below were each judged by the sign-off
command's power check alone (``signoff run signoff/mdp_parser.toml --only
power``) on a layout built to GDS, so that each delta is the figure that the
goal is judged by. Every figure rests on the SRAM's typical-only Liberty for
the macros and is an estimate.

.. table:: Runs and what they held

   ===========  ============================================================  ===================
   Run          RTL and flow                                                  ``power_mw``
   ===========  ============================================================  ===================
   1.0          release 1.0 (``fba8c43``, run ``signoff-release``)            104.59
   ``power-B``  1.0 with one clock gate in front of each bank's SRAMs,        57.10
                1.0 flow
   ``power-A``  B with gates on each bank's ``in_word`` and head buffer       52.73
                words, 1.0 flow
   ``power-E``  A in the flow that orders the chains by clock leaf and        52.56
                repairs setup only on a miss (``closure-buffers``), with
                the reorder fix
   ``power-D``  E with a gate on the refused packet's sequence and time:      51.32
                the RTL of commit ``c0d336c``
   ===========  ============================================================  ===================

The power-B to power-D folders were made by hand from uncommitted RTL
variants (B, A and E differ from ``c0d336c`` in the gates named), each
flow run from synthesis in a build folder of its own.

.. table:: Power by cell class in mW at TT on the workload (``scripts/power_breakdown.py``)

   ===========================  ===========  =======  =======  =======  =======
   Class                        1.0          B        A        E        D
   ===========================  ===========  =======  =======  =======  =======
   SRAM macros (Liberty)        49.41        2.06     2.06     2.06     2.06
   SRAM macros (fixed 1.5 mW)   24.00        24.00    24.00    24.00    24.00
   flip-flops                   17.68        17.71    14.20    14.39    14.20
   clock gates                  0.03         0.04     0.06     0.06     0.07
   clock tree buffers           6.05         6.06     5.38     5.39     4.47
   hold buffers                 0.36         0.33     0.37     0.18     0.20
   other buffers and inverters  4.97         4.81     4.53     4.34     4.22
   logic                        2.09         2.08     2.12     2.14     2.10
   total                        104.59       57.10    52.73    52.56    51.32
   ===========================  ===========  =======  =======  =======  =======

The SRAM gates took 47.5 mW off, as the breakdown expected (47.3 mW): the
macros' internal power is 0 on the workload, because no bank is read or
written there and the gate passes no edge, and what remains of them is
their leakage and the fixed figure. The word registers' gates then took
4.4 mW off, against 3.65 mW expected: 3.5 mW from the flip-flops, and the
rest from the leaf buffers behind the gates and from the enable
multiplexers that synthesis no longer builds (41,391 cells against
44,965).

The chain order and the repair on a miss took 2,931 hold buffers out
(0.19 mW). The gate on the refused packet's sequence and time took
0.19 mW off the flip-flops, as estimated (0.17 mW), but the total fell by
1.24 mW, because the clock tree of that layout came out with 439 buffers
against 758 and 0.9 mW less power. The tree builder's result moves that
much from one placement to the next, so deltas under about 1 mW between
runs are not the changes' own.

Holding a bank's address and write data still while it is idle was not
done. The address does not move while a bank is idle, and the power check
gave each macro of 1.0 exactly its clock pin's energy, although ``wd_in``
toggled at 5.8e7 per second: the check charges the data pins nothing on this
workload. The configuration block (0.5 mW in all) was not gated, because
its largest groups are delay pipes without an enable, and a gate there
would save about 0.06 mW.

Not checked
===========

The runs above judged power alone. The whole sign-off of the final set is
recorded in ``signoff-1.1``, with the timing of the new gates' enables.
The SRAM gates were opened only by runs that build a backlog (``test=stalls``
and ``test=loss``), which the workload does not.
