Release 1.1
===========

The release run is one ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit
``319ce14`` with the locked limits beside it, followed by ``make handoff`` in the same checkout.
Sign-off ran on four cores, as in the candidate's run. The RTL, constraints and flow are those of
the candidate (``cc1b2fb``); the commits between them change documents, the record that the
candidate's run wrote (``runs/signoff.csv``), the file that holds the power goal, and the
equivalence job against release 1.0, which the run does not call. The run rebuilt the design from
synthesis, and its final DEF has the same SHA-256 as the candidate's (``144927079ec936e2``).

Sign-off
--------

The own checks passed, then sign-off passed under the release bars in 4,208 s, with
``signoff/pending`` empty::

    scan shift: PASS
    RESET-X clock gates    31 checked, 0 failed  PASS
    RESET-X load gates     363 checked, 0 failed  PASS
    RESET-X gate count     394 checked, 394 in the design  PASS
    floorplan check: PASS (0 faults)
    macro clock check: 0 of 48 pin readings more than 20.0 ps from their registers
    macro paths check: func, 0 of 24 readings below zero
    macro paths check: mbist, 0 of 24 readings below zero
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 302 s
    PASS  power        4 of 4 items passed, 1190 s
    PASS  rtl          7 of 7 items passed, 1236 s
    PASS  slack        63 of 63 items passed, 1772 s
    PASS  gatesim      24 of 24 items passed, 2069 s
    PASS  drc          3 of 3 items passed, 2970 s
    PASS  routing      5 of 5 items passed, 3225 s
    PASS  mutants      2 of 2 items passed, 3484 s
    PASS  clocks       24 of 24 items passed, 3883 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS itx: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: 4208 s, exit 0

The power-up reset check passed on the RTL and on the final netlist. ``frozen`` had nothing to
judge because release 1.1 is a new layout, not an ECO, ``antenna`` because the kit has no antenna
rules, ``levels`` because no macro is a hardened block, and ``faults`` because the run lists no
planted fault. Every figure of ``runs/signoff.csv`` came out within the record check's 2%, and
``make power-report`` on the run gave 29.57 mW for the standard cells. The mutant check drew the
same survivors as the candidate's run (the testbench notes give each one's reason).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``cab1799``)
     - Candidate (``cc1b2fb``)
     - Release run (``319ce14``)
   * - setup slack, func and mbist, SS / FF
     - +45.3 / +239.2 ps
     - +38.7 / +241.0 ps
     - +38.7 / +241.0 ps
   * - hold slack, FF
     - +11.7 ps
     - +12.3 ps (shift)
     - +12.3 ps (shift)
   * - shift setup, SS
     - +466.7 ps
     - +434.6 ps
     - +434.6 ps
   * - power at TT on the workload, total / standard cells
     - 136.3 / 41.5 mW
     - 124.3 / 29.6 mW
     - 124.3 / 29.6 mW
   * - static IR drop, worse rail
     - 1.67%
     - 1.46%
     - 1.46%
   * - cells after synthesis, cell area
     - 121,157, 18,586 um2
     - 107,089, 17,682 um2
     - 107,089, 17,682 um2
   * - wire length
     - 871,938 um
     - 794,728 um
     - 794,728 um
   * - mutants (control), coverage of lines and branches
     - 93.3% (85.0%), 99.3% / 98.2%
     - 90.0% (95.0%), 99.3% / 98.0%
     - 90.0% (95.0%), 99.3% / 98.0%
   * - checks passed
     - 30
     - 29 (``record`` N/A)
     - 30
   * - sign-off time on four cores
     - 10,773 s
     - 6,978 s
     - 4,208 s

The machine's memory in use, sampled every 30 s, peaked at 28.7 GB of 47 GB, with the
module-wise equivalence proofs and the first of the DRC draws below running beside the run.

Hand-off
--------

``make handoff`` in the same checkout wrote every view and passed its checks in 15 s::

    handoff sdc: func SS: setup 36.9 ps (sign-off 38.7), hold 27.9 ps (sign-off 27.8): pass
    handoff sdc: func FF: setup 238.7 ps (sign-off 241.0), hold 13.1 ps (sign-off 13.0): pass
    handoff sdc: mbist SS: setup 36.9 ps (sign-off 38.7), hold 27.9 ps (sign-off 27.8): pass
    handoff sdc: mbist FF: setup 238.7 ps (sign-off 241.0), hold 13.1 ps (sign-off 13.0): pass
    handoff sdc: shift SS: setup 433.4 ps (sign-off 434.6), hold 22.3 ps (sign-off 22.4): pass
    handoff sdc: shift FF: setup 646.9 ps (sign-off 649.8), hold 12.2 ps (sign-off 12.3): pass
    handoff model: SS: 425 port slacks compared, largest difference 0.67 ps: pass
    handoff model: FF: 425 port slacks compared, largest difference 0.42 ps: pass
    handoff: exit 0

The committed LEF and timing models equal the built ones (``rebuilt``, 3 of 3).

DRC draws
---------

Sign-off's DRC checks 107 of the die's 532 windows on each run, a fifth of them, drawn at random.
Two more draws of the release layout ran with ``signoff run signoff/itx.toml --only drc --seed 3``
and ``--seed 4`` in the release checkout, each with its own ``--out``, beside the release run once
its timing checks had finished. Each took 16 minutes on four cores with a peak of 5.1 GB in one
process. Neither found a judged marker::

    PASS  drc          3 of 3 items passed, 976 s
            note: 73193 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 972 s
            note: 68367 markers lie in 16 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Windows in no other draw
     - Judged markers
     - Markers in the stock rules
   * - sign-off's own, release run
     - 107
     - 56
     - 0
     - 70,785
   * - ``--seed 3``
     - 107
     - 55
     - 0
     - 73,193
   * - ``--seed 4``
     - 107
     - 59
     - 0
     - 68,367

Together the three draws checked 239 of the 532 windows, and 293 windows were checked by none.
``make drc-windows`` (``scripts/drc_windows.py``) finds the window of each clipped GDS that a draw
leaves in its ``drc/`` folder, from the median extent of its layers on the grid of 28 by 19
windows of 9.92 by 9.75 um, and fails on a folder without windows or on two windows of one draw on the same place
(seen on a folder with one window copied twice). Its output is ``runs/drc_windows_1_1.txt``; the
map below has the die's top row first, each window marked with the first draw that took it
(1 sign-off's own, 2 seed 3, 3 seed 4, a dot none)::

    .........2.........2........
    ......2312.......1..22......
    .2....121...3....11.1.3.....
    .....21311.22.2...1231....3.
    .....313.11.231..1111.1...1.
    23.3..2311.132211..21....21.
    12...3.2.32.22.1.1.2312...2.
    1....12.323.2..1.12211......
    .1......32.12..1..1..1......
    .2...333.11....3.2.3..1...2.
    ...111..3..1.1.2211132.2.2..
    ..3..11.31231...122.1...1.1.
    ...31.2112..31.1.1..3.1.2.3.
    .2.1...33.2.221.121111.113..
    .1213.1232333212.1211..223.3
    ..21..21..23....2.31...111..
    .3111..3232..1..3..112.2.3..
    ..133.13223.....1.31..11....
    ....3.....2.3......133..11..

Equivalence with release 1.0
----------------------------

Release 1.1's RTL was proved against release 1.0's module by module (``make equiv-modules``),
with the gates read as load enables. Every changed module and the top with its modules boxed were
proved, 377 of the 394 gates, and the transpose buffer's 17 gates found no answer, so the target
fails and the RTL as a whole is not proved equal to release 1.0's. The run on the commit that
added the target gave the same lines as the development run, in 623 s::

    equiv_modules: transpose_buffer, 33 gates, exit 2, no answer through the release's netlist, 2467 points, 515 listed as different, 451 s
    equiv_modules: itx, 5 gates, exit 0, proved, 1187 points, none listed as different, 15 s
    equiv-modules: 623 s, exit 1

The runs, and what a proof by module leaves out, are in `equivalence_release <equivalence_release.rst>`_. This proof is not
part of sign-off, whose ``equiv`` and ``rtl`` checks proved the final netlist against the RTL of
release 1.1 in the release run.
