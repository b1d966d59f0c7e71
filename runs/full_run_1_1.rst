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
    PASS  drc          3 of 3 items passed, 4383 s
    PASS  routing      5 of 5 items passed, 5405 s
    PASS  mutants      2 of 2 items passed, 5680 s
    PASS  clocks       24 of 24 items passed
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS itx: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: 6978 s, exit 0

The run took 6,978 s against release 1.0's 10,773 s. The mutant check caught 27 of 30 over all
modules (90.0%) and 19 of 20 in control logic (95.0%), and coverage reached 99.3% of lines and
98.0% of branches. The routing check found markers in one tile on the whole die (68 of them
end-of-line keep-outs on M2 to M4) and cleared them on the strips it checks them again in, as it
did for release 1.0. The ``rtl`` check notes that 9 of its 55,661 compare points (``u_pass1.x_pre[41]`` and eight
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
   * - cells after synthesis, cell area
     - 121,157, 18,586 um2
     - 107,089, 17,682 um2
   * - placed cells, SLVT share
     - 130,389, 19.2%
     - 122,079, 18.7%
   * - clock latency, clock skew (SS)
     - 283, 30.4 ps
     - 346, 31.4 ps
   * - wire length
     - 871,938 um
     - 794,728 um
   * - mutants (control), coverage of lines and branches
     - 93.3% (85.0%), 99.3% / 98.2%
     - 90.0% (95.0%), 99.3% / 98.0%

Hold at FF on the flow's own extraction, with the flow's fast corner now reading the same
Liberty files as sign-off, was +13.0 ps on this layout (``6_final.log``), and sign-off read
+13.0 ps in func and mbist and +12.3 ps in shift. The two names of the kit's SIMPLE RVT FF
library that release 1.0's flow read are one file (the 211120 name links to the 250407 one), so
release 1.0's flow read the same delays twice and took no other delays from it. The correction
removes the second read and its 56-cell warning, and fails on a pattern that names more or fewer
files than one.

Hand-off
--------

``make handoff`` in the same checkout wrote every view and passed its checks in 23 s::

    handoff sdc: func SS: setup 36.9 ps (sign-off 38.7), hold 27.9 ps (sign-off 27.8): pass
    handoff sdc: func FF: setup 238.7 ps (sign-off 241.0), hold 13.1 ps (sign-off 13.0): pass
    handoff sdc: shift SS: setup 433.4 ps (sign-off 434.6), hold 22.3 ps (sign-off 22.4): pass
    handoff sdc: shift FF: setup 646.9 ps (sign-off 649.8), hold 12.2 ps (sign-off 12.3): pass
    handoff model: SS: 425 port slacks compared, largest difference 0.67 ps: pass
    handoff model: FF: 425 port slacks compared, largest difference 0.42 ps: pass
    handoff: exit 0

``mbist`` read the same as ``func``. The committed LEF and timing models equal the built ones
(``rebuilt``, 3 of 3).

What was not run
----------------

The run under the release bars, which compares with the record that this run wrote, was not
run. Nor were two more DRC draws of this layout with ``--seed``: each takes over an hour, and
beside this run, which needs most of the machine's memory, they could not run safely.
