Full run of the release 1.1 candidate
=====================================

One ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit ``cc1b2fb``, with the
locked limits beside it, rebuilt the design from synthesis and ran the own checks and every
sign-off check on four cores. Its final DEF has the same SHA-256 as the working copy's layout of
the same commit (``144927079ec936e2``). The record option renews ``runs/signoff.csv``, whose
figures the release run compares with, so the record check had nothing to judge in this run. The
run is not the release run: that one needs the record of this one committed first.

Own checks
----------

::

    scan shift: PASS
    RESET-X clock gates    31 checked, 0 failed  PASS
    RESET-X load gates     363 checked, 0 failed  PASS
    RESET-X gate count     394 checked, 394 in the design  PASS
    floorplan check: PASS (0 faults)
    macro clock check: 0 of 48 pin readings more than 20.0 ps from their registers
    macro paths check: func, 0 of 24 readings below zero
    macro paths check: mbist, 0 of 24 readings below zero

The power-up reset check passed on the RTL and on the final netlist.

Sign-off
--------

::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  bench        16 of 16 items passed, 201 s
    PASS  coverage     3 of 3 items passed, 305 s
    PASS  equiv        6 of 6 items passed, 430 s
    PASS  rtl          7 of 7 items passed, 1487 s
    PASS  power        4 of 4 items passed, 1858 s
    PASS  slack        63 of 63 items passed, 2991 s
    PASS  ir           2 of 2 items passed, 3080 s
    PASS  gatesim      24 of 24 items passed, 3152 s

The ``rtl`` check notes that 9 of its 55,661 compare points (``u_pass1.x_pre[41]`` and eight
more) rest on 20,000 random cycles rather than a proof.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``cab1799``)
     - Release 1.1 candidate (``cc1b2fb``)
   * - setup slack, func and mbist, SS / FF
     - +45.3 / +239.2 ps
     - +38.7 / +241.0 ps
   * - hold slack, FF (every mode) / SS
     - +11.7 / +34.3 ps
     - +12.3 (shift), +13.0 (func, mbist) / +22.4 ps
   * - shift setup, SS
     - +466.7 ps
     - +434.6 ps
   * - power at TT on the workload, total / standard cells
     - 136.3 / 41.5 mW
     - 124.3 / 29.6 mW
   * - static IR drop, worse rail
     - 1.67% (11.7 mV)
     - 1.46% (10.2 mV, VDD)

Hold at FF on the flow's own extraction, with the flow's fast corner now reading the same
Liberty files as sign-off, was +13.0 ps on this layout (``6_final.log``), and sign-off read
+13.0 ps in func and mbist and +12.3 ps in shift. The two names of the kit's SIMPLE RVT FF
library that release 1.0's flow read are one file (the 211120 name links to the 250407 one), so
release 1.0's flow read the same delays twice and took no other delays from it. The correction
removes the second read and its 56-cell warning, and fails on a pattern that names more or fewer
files than one.
