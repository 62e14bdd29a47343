=================================
Grid with M2 rails, no M1 routing
=================================

The fixes of ``route-k2-2`` went into the grid and the router. The grid
now has M2 rails over the M1 rails, joined M1 to M2 and M2 to M5, and the
router keeps signal wires on M2 to M7. Nothing else changed.

DRC and routing passed on the same 88 windows that had failed:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 454 s
   PASS  drc          3 of 3 items passed, 1073 s
         note: 64887 markers lie in 13 rules that stock blocks break too, and are not judged

The M2 rails take one track of each row, and the first global route of
this layout read setup 20 ps worse than before. Repair at global routing
recovered it.

.. table:: Before and after

   =============================  ==============  ==============
   Figure                         ``route-k2-2``  ``route-k2-3``
   =============================  ==============  ==============
   Setup WNS at SS (sign-off)     not run         +42.7 ps
   Hold WNS at FF (sign-off)      not run         +12.4 ps
   Hold WNS at SS (sign-off)      not run         +32.2 ps
   Clock skew                     not run         23.1 ps
   Port register skew             not run         10.1 ps
   Clock pin slew at TT           not run         45.4 ps
   V1.S.3 markers                 70              0
   V0.M1.AUX.3 markers            1               0
   Global route overflow          0               0
   Router violations              0               0
   =============================  ==============  ==============

Electrical failed again, on two other causes:

.. code-block:: text

   fail slew/func/SS: 6 pins over; worst u_config.record_pipe[3]$_DFF_P_/SE 0.3615 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The scan enable tree is held constant by case analysis in both modes, and
the flow's timer then checks no slew on it, while sign-off does. One of
its inverters drove 18 enables from x = 26 um to x = 171 um. The buffer
on ``core_rst_n`` had been put in before the tree, and setup repair then
rebuilt the net around the port and tied a synchronizer's first stage to
it directly.

The next run lifts the case analysis on ``scan_en`` and ``test_mode``
for each slew repair and reads the constraints again after it, keeps the
port buffers and the port nets under ``set_dont_touch``, and checks at
global routing that every port meets only buffers and inverters.

Not checked in this run: function, logic, the layout checks other than
routing, and LVS.
