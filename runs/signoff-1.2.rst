==============================
Whole sign-off and release 1.2
==============================

This is the sign-off of release 1.2, the end-of-session packet as a
functional ECO on release 1.1 (``eco-1.2``). From an empty build folder,
on commit ``a4c3507``:

* ``make signoff SIGNOFF_FLAGS=--record`` rebuilt release 1.1 to GDS, ran
  its project checks, the long bench run, the whole sign-off command, the
  hand-off views with their read-back and the withdrawn-shape check. It
  then built the ECO on the routed 1.1 database and ran the same for it
  with the ECO's configuration, together with the check of the frozen
  table and the planted fault of the patch check;
* ``signoff run signoff/mdp_parser_eco.toml --release`` then judged the
  ECO build against the release bars;
* ``signoff run signoff/mdp_parser_eco_stalls.toml --only power`` gave the
  power of the ECO layout on ``test=stalls``.

.. code-block:: text

   $ make signoff SIGNOFF_FLAGS=--record
   SIGNOFF PASS mdp_parser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   withdrawn shape check passed
   eco: 163 endpoints changed, 1277 cells in their cones, 517 copied, 451 removed
   flow: routed func SS   setup    29.0 ps, tns       0.0 ps,     0 ends; hold   35.9 ps, tns      0.0 ps,     0 ends
   flow: nothing to repair, wrote 7_eco.odb and 7_eco.def unchanged
   ok   the frozen table names the cells that the patch removes
   ok   the patch check rejected a planted fault: eco: the patch is wrong at 2 endpoints: \u_config.errors[0]$_SDFF_PP0_ D, \u_config.errors[10]$_SDFF_PP0_ D
   ok SLVT 2.5% of 50045 cells (limit 32%)
   ok   chains balanced within one flop (lengths 801 802)
   xprop check PASS
   scan check PASS
   PASS  frozen       7 of 7 items passed, 310 s
           note: placement: frozen.except allows 451 changes
   PASS  equiv        6 of 6 items passed, 444 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS mdp_parser-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   check: func  SS setup netlist    37.66 ps, sign-off    37.66 ps, difference   0.00 ps
   check:   netlist path u_resolver.s5_end_code[0]$_DFF_P_/QN to u_store.g_bank[1].u_bank.in_word[30]$_SDFF_PP0_/D
   withdrawn shape check passed

.. code-block:: text

   $ signoff run signoff/mdp_parser_eco.toml --release
   PASS  frozen       7 of 7 items passed, 358 s
   PASS  mutants      2 of 2 items passed, 1618 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS mdp_parser-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1 against 1.2
=======================

The 1.1 column is the release 1.1 part of the same ``make signoff``, and
the 1.2 column the ECO's sign-off run. The ECO configuration keeps the
limits of release 1.1 and adds the frozen table and two goals.

.. table:: Sign-off figures

   =====================================  ==============  ==============
   Figure                                 Release 1.1     Release 1.2
   =====================================  ==============  ==============
   Setup WNS ``func`` SS / TT / FF        +51.7 / +180.9  +37.7 / +180.2
                                          / +248.2 ps     / +247.7 ps
   Setup WNS ``shift`` SS / TT / FF       +163.5 /        +164.3 /
                                          +366.4 /        +367.2 /
                                          +479.1 ps       +479.8 ps
   Hold WNS ``func`` SS / TT / FF         +35.9 / +21.6   +35.9 / +21.6
                                          / +10.3 ps      / +10.9 ps
   Hold WNS ``shift`` SS / TT / FF        +35.9 / +21.6   +35.9 / +21.6
                                          / +10.3 ps      / +10.9 ps
   Static drop VDD / VSS                  0.613 / 0.591%  0.614 / 0.591%
   Cells at synthesis                     41,391          41,688
   Cells placed                           49,387          50,045
   Cell area                              7,999 um2       8,060 um2
   Utilization                            47.8%           47.9%
   Wire length                            698,041 um      712,126 um
   Cells added / removed (frozen)         n/a             1,109 / 451
   Cells moved / resized (frozen)         n/a             0 / 0
   Nets rerouted (frozen)                 n/a             3,472
   Ports, pins, pin order, outline,       n/a             unchanged
   placement, clock tree (frozen)
   Power at TT, workload                  51.3 mW         51.5 mW
   Power at TT, ``test=stalls``           67.0 mW         67.2 mW
   Clock skew / port skew, SS             27.5 / 11.7 ps  27.6 / 12.2 ps
   Beat to record, no backlog             13 cycles (12   13 cycles (12
                                          in workload)    in workload)
   End-of-session record latency          n/a             12 alone, 13
                                                          behind a
                                                          ``CUT_BY_SOP``
   Payload rate                           281.63 Gb/s     281.63 Gb/s
   Mutants caught                         29/30, 20/20    29/30, 20/20
   =====================================  ==============  ==============

The setup margin at SS fell by 14 ps. The worst path runs from the
resolver's end code register through the copied cone that maps code 3 to
code 6, into bank 1's interface register, 37.7 ps inside its bound. The
release 1.1 post-route stage found nothing to repair on the ECO layout.
Hold is unchanged at SS and TT. At FF its worst path, a scan path into
the store's merge register, reads 0.6 ps more. Power rose by 0.2 mW:
combinational power from 6.54 to 6.71 mW and switching power from 10.08
to 10.23 mW, with 14,085 um more wire.

Not run: the DRC deck checked 88 of the die's 440 windows, as in every
run. The records of ``make records`` (worst paths, cell classes,
congestion picture) were not made for the ECO layout.
