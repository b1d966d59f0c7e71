Placement of the frozen trial netlist with setup repair
=======================================================

The engine revision that overlaps back-to-back units (every bench run passes) was synthesized at
``MULTIPLIERS`` = 10 and placed with the CI flow. The earlier placement of the previous revision
had missed the 5% bar at -171.8 ps on one path::

    u_pass2.x_pre[68]  ->  u_pass2.g_unit[3].u_d2u.sum[31]   -171.8 ps
      ... _224919_/SN  137.1 ps   slew 162.6 ps
          _224926_/SN  226.2 ps   slew 247.7 ps, 4.9 fF

Two full-adder outputs of minimum drive carried a long wire into a multiplier register. Placement
ran no timing repair, only ``repair_design`` for slew and load. The detailed placement stage now
runs ``repair_timing -setup`` on the placement estimate with a 10 ps margin and a 70% utilization
ceiling, before legalization.

====================================== ================ ================
Figure                                 before           after
====================================== ================ ================
Cells after synthesis                  120,418          121,112
WNS func / mbist / shift (ps)          -171.8 / -171.8 / 0   +50.0 / +50.0 / +692.8
TNS (ps)                               -1,002.6         0
Hold WNS, ideal clocks (ps)            29.6             31.4
Die                                    278.75 x 185.76  279.50 x 186.30
Utilization after placement            51.9%            52.0%
Cells after placement                  125,593          126,932
SLVT share                             6.7%             12.1%
Chains                                 15 x 835 + 66    15 x 835 + 66
====================================== ================ ================

The repair took 21 s and raised the SLVT share to 12.1%, within the 35% limit. Equivalence of the
placed netlist with the RTL was proved, and sign-off's early checks (lock, placement taps,
constrained, exceptions, sdc) passed on the placed DEF in every mode and corner.

Not run yet: clock tree, routing, parasitic extraction and the fast corner, so hold is judged
only with ideal clocks.
