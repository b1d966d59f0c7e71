Full run of release 1.2
=======================

One ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit ``b48cef9`` (the RTL with
the revision bit cells, the flow with the spare groups, and the timing models rebuilt from that
layout), with the locked limits beside it and sign-off on four cores. It rebuilt the design from
synthesis; its final DEF has the SHA-256 of the layout in `spares_1_2 <spares_1_2.rst>`_
(``41fb2203cbeea504``). The run renewed ``runs/signoff.csv``, so its own ``record`` check had
nothing to compare. It took 4,024 s.

Sign-off and the own checks
---------------------------

::

    scan shift: PASS
    RESET-X clock gates    31 checked, 0 failed  PASS
    RESET-X load gates     363 checked, 0 failed  PASS
    RESET-X spare gates    0 checked, 0 failed, 0 in the spare table  PASS
    RESET-X gate count     394 checked, 394 in the design  PASS
    RESET-X clock gates    31 checked, 0 failed  PASS
    RESET-X load gates     363 checked, 0 failed  PASS
    RESET-X spare gates    27 checked, 0 failed, 27 in the spare table  PASS
    RESET-X gate count     421 checked, 421 in the design  PASS
    spares: 1347 cells in 110 groups, ao22 110, aoi22 110, buf 110, dff 110, icg 27, inv 220, nand2 220, nor2 220, tie 110, xor2 110
    spares: 108 grid points at 15.0 um and 10 extra, 8 without a group (8 under a macro)
    spares: 17931 registers, the farthest 24.16 um from a logic spare group (u_res_pack.res_data[9]$_DFFE_PP_), 0 beyond 30.0 um
    floorplan check: PASS (0 faults)
    macro clock check: 0 of 48 pin readings more than 20.0 ps from their registers
    macro clock check: 0 of 48 pin readings more than 20.0 ps from their registers
    macro paths check: func, 0 of 24 readings below zero
    macro paths check: mbist, 0 of 24 readings below zero
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 65 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 94 s
    PASS  crossings    9 of 9 items passed, 197 s
    PASS  equiv        6 of 6 items passed, 379 s
    PASS  bench        16 of 16 items passed, 644 s
    PASS  placement    4 of 4 items passed, 687 s
    PASS  coverage     3 of 3 items passed, 952 s
    PASS  lvs          7 of 7 items passed, 971 s
    PASS  grid         7 of 7 items passed, 1106 s
    PASS  rtl          7 of 7 items passed, 1149 s
    PASS  power        4 of 4 items passed, 1548 s
    PASS  parasitics   3 of 3 items passed, 1648 s
    PASS  electrical   19 of 19 items passed, 1648 s
    PASS  slack        63 of 63 items passed, 1652 s
    PASS  corners      14 of 14 items passed, 1652 s
    PASS  gatesim      24 of 24 items passed, 1782 s
    PASS  macros       11 of 11 items passed, 1804 s
    PASS  ir           2 of 2 items passed, 1899 s
    PASS  drc          3 of 3 items passed, 2609 s
    PASS  routing      5 of 5 items passed, 3145 s
    PASS  mutants      2 of 2 items passed, 3329 s
    PASS  exceptions   3 of 3 items passed, 3712 s
    PASS  clocks       24 of 24 items passed, 3712 s
    PASS  constrained  26 of 26 items passed, 3712 s
    PASS  sdc          33 of 33 items passed, 3713 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS itx: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: 4024 s, exit 0

The power-up reset check ran on the RTL (no spares, 394 gates) and on the final netlist (421
gates: 31 clock, 363 load and the 27 spare clock gates of the table). The floorplan check found
every spare where the plan puts it and every register within 24.2 um of a logic spare group.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``319ce14``)
     - This run (``b48cef9``)
   * - setup slack, func and mbist, SS / FF
     - +38.7 / +241.0 ps
     - +17.8 / +211.3 ps
   * - hold slack, FF
     - +12.3 ps (shift)
     - +11.1 ps (shift), +14.1 ps in func and mbist
   * - shift setup, SS
     - +434.6 ps
     - +390.0 ps
   * - power at TT on the workload, total / standard cells
     - 124.34 / 29.57 mW
     - 124.67 / 29.90 mW
   * - static IR drop, worse rail
     - 1.46%
     - 1.69% (11.8 mV)
   * - cells after synthesis (sign-off's count), placed cells
     - 107,089, 122,079
     - 107,927, 123,774
   * - cell area after synthesis
     - 17,682 um2
     - 17,898 um2
   * - wire length
     - 794,728 um
     - 800,827 um
   * - clock insertion at SS (``clk``)
     - 346 ps
     - 333 ps
   * - coverage, lines / branches
     - 99.3% / 98.0%
     - 99.3% / 98.0%
   * - mutants (control)
     - 90.0% (95.0%)
     - 90.0% (95.0%)
   * - DRC, judged markers / router markers
     - 0 / 0
     - 0 / 0

Every limit holds, and so do the power goal of 128.0 mW and the standard-cell target of 33.2 mW.
The setup margin at SS fell from +38.7 to +17.8 ps. The worst path is the input ``res_ready``
into the output packer's load enable of ``res_data[53]``: its port budget leaves 470 ps from the
mean clock arrival, and the path carries five hold buffers that the flow put in for the port's
minimum budget, with a rebuffered net of 38 loads behind them. The next path, +27.3 ps, is
register to register in the first engine (``u_pass1.d_pair_copy[7]`` into ``out_data[30]``). The
spares take rows that the placer would otherwise have used, and synthesis took other choices
across the design after the read multiplexer changed, so the slack moved across the design rather
than at one place. No path in sign-off's setup and hold reports (the worst paths of each group,
every mode and corner) runs through a spare.
