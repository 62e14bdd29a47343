=================================================
The smaller outline's ``test=stalls`` power check
=================================================

The smaller outline keeps release 1.5's 71.254 mW on ``test=stalls``
(design specification, ``Floorplan of the smaller outline``). Until
``e81fb1a`` no check compared its figure with that bound. The stalls
configuration cannot hold it as a goal, because it includes the limits,
whose 62 mW bound on ``power_mw`` is meant for the workload, so it runs
with ``--only power`` and its goals are not run. The miss stood in
``signoff/pending`` as ``mdp_parser_1200_compact-stalls:power:power_mw``,
but nothing failed under that row, since the power check has no bar of
71.254 mW. The sign-off command fails a pending row under which nothing
fails, so a run of the stalls configuration with that row in place fails
on its own pending list.

Change
======

``make check-stalls-power`` (``scripts/check_stalls_power.py``) runs an
outline's stalls configuration with ``--only power`` and holds the
figure to the outline's bound. Only the smaller outline names one
(``OUTLINE_COMPACT_STALLS_POWER_MAX``, 71.254 mW), and ``make
signoff-compact`` runs the check after its sign-off run. The check takes
``power_mw`` from the run's report, and fails unless the power check
passed, its total item names ``test=stalls`` and agrees with the figure,
and every input that both runs read, the final DEF and the synthesized
netlist included, has the same hash in both reports. The miss moved to the
row ``check-stalls-power-compact``, the make target that fails. No bound,
goal or tolerance changed, and ``signoff lock`` passes.

Runs
====

All runs are on the smaller outline's flow root in the main checkout, the
sign-off runs pinned to cores 0 to 7 and 8 to 14.

1. ``make check-stalls-power-compact`` on release 1.10's build (the flow
   root built at ``1e8cc19``, whose sign-off output was that of run
   ``signoff-1.10``): the stalls run ended SIGNOFF PARTIAL with its power
   check passed (357 s), and the check failed::

     ok   both runs read the same 23 inputs, the layout included
     read 71.352 mW on test=stalls, mode func, corner TT
     FAIL 71.352 mW on test=stalls is over the bound of 71.254 mW by 0.098 mW

2. The check on edited copies of that run's report, against the same
   sign-off report:

   .. table::

      ====================================================  ======  ==================================================
      Copy                                                  Result  Line
      ====================================================  ======  ==================================================
      ``power_mw`` and the total item at 71.200 mW          pass    ``ok 71.200 mW ... (0.054 mW under)``
      ``power_mw`` alone at 71.200 mW                       fail    ``power_mw 71.200 disagrees with ... 71.35 mW``
      another hash for the final DEF                        fail    ``the runs read different copies of ...def``
      the total item on ``test=workload``                   fail    ``the power total is on the run test=workload``
      no report                                             fail    ``cannot read the sign-off report ...``
      ====================================================  ======  ==================================================

3. ``make signoff-compact`` at ``e81fb1a`` from an empty flow root (eight
   threads): the same final DEF and netlist as release 1.10's build
   (SHA-256 ``5bb627e8...`` and ``7756b5ab...``). Every project check
   passed, and the sign-off run against the committed rows gave SIGNOFF
   PASS with 29 checks: setup +79.755 ps, hold +8.478 ps at FF,
   53.297 mW. Then ``check-stalls-power-compact`` ran and failed at
   71.352 mW, as in item 1. The hand-off views were read back in every
   mode and corner, and the withdrawn-shape check passed. The target
   exited with an error, from that check alone.
4. ``signoff run signoff/mdp_parser_1200_compact.toml --release`` on that
   build with the new pending list (six threads): SIGNOFF PASS, 29
   checks, ``lock`` and ``record`` passed. A pending row under a project
   check's key leaves the sign-off command's runs and the release bars
   as they were.
5. ``make check-docs`` and ``signoff lock``: passed.
6. ``.ci/run`` on a fresh clone of ``ea1c8dc`` with an empty home, alone
   on the machine: passed in 540 s.

What stays open
===============

The miss itself: 71.352 mW on ``test=stalls`` against 71.254 mW, 0.098 mW
over, with the cause traced in run ``signoff-1.10``. ``make
signoff-compact`` now exits with an error for it alone, and the row
``check-stalls-power-compact`` in ``signoff/pending`` lists it.
