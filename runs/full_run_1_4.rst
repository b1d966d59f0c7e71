Record run of release 1.4
=========================

One ``make signoff SIGNOFF_ARGS=--record`` on commit ``062934e`` (the transpose buffer allocated by
words, STATUS.ERROR_ANY in the RTL, revision byte 0x03, and the timing models of that layout), with
the locked limits beside it and sign-off on four cores. The flow rebuilt the design from
synthesis in about four minutes on eight threads, and the whole run took 4,284 s. The run renewed
the ``itx`` rows of ``runs/signoff.csv``, so its own ``record`` check had nothing to compare.

Sign-off and the own checks
---------------------------

::

    scan shift: PASS
    RESET-X clock gates    31 checked, 0 failed  PASS
    RESET-X load gates     392 checked, 0 failed  PASS
    RESET-X spare gates    0 checked, 0 failed, 0 in the spare table  PASS
    RESET-X gate count     423 checked, 423 in the design  PASS
    RESET-X clock gates    31 checked, 0 failed  PASS
    RESET-X load gates     392 checked, 0 failed  PASS
    RESET-X spare gates    27 checked, 0 failed, 27 in the spare table  PASS
    RESET-X gate count     450 checked, 450 in the design  PASS
    spares: 1347 cells in 110 groups, ao22 110, aoi22 110, buf 110, dff 110, icg 27, inv 220, nand2 220, nor2 220, tie 110, xor2 110
    spares: 108 grid points at 15.0 um and 10 extra, 8 without a group (8 under a macro)
    revision bits: 8 pairs, revision byte 0x03
    spares: 18430 registers, the farthest 26.00 um from a logic spare group (u_pass2.o_store[201]$_DFF_P_), 0 beyond 30.0 um
    floorplan check: PASS (0 faults)
    macro clock check: 0 of 48 pin readings more than 20.0 ps from their registers
    macro clock check: 0 of 48 pin readings more than 20.0 ps from their registers
    macro paths check: func, 0 of 24 readings below zero
    macro paths check: mbist, 0 of 24 readings below zero
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 78 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 100 s
    PASS  bench        16 of 16 items passed, 187 s
    PASS  crossings    9 of 9 items passed, 259 s
    PASS  coverage     3 of 3 items passed, 286 s
    PASS  equiv        6 of 6 items passed, 368 s
    PASS  grid         7 of 7 items passed, 649 s
    PASS  lvs          7 of 7 items passed, 717 s
    PASS  placement    4 of 4 items passed, 824 s
    PASS  rtl          7 of 7 items passed, 1294 s
    PASS  gatesim      24 of 24 items passed, 1843 s
    PASS  power        4 of 4 items passed, 1915 s
    PASS  macros       11 of 11 items passed, 2038 s
    PASS  parasitics   3 of 3 items passed, 2139 s
    PASS  electrical   19 of 19 items passed, 2139 s
    PASS  slack        63 of 63 items passed, 2143 s
    PASS  corners      14 of 14 items passed, 2143 s
    PASS  ir           2 of 2 items passed, 2286 s
    PASS  drc          3 of 3 items passed, 2839 s
    PASS  routing      5 of 5 items passed, 3524 s
    PASS  mutants      2 of 2 items passed, 3614 s
    PASS  exceptions   3 of 3 items passed, 4226 s
    PASS  constrained  26 of 26 items passed, 4226 s
    PASS  clocks       24 of 24 items passed, 4226 s
    PASS  sdc          33 of 33 items passed, 4226 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS itx: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: itx: 4284 s, exit 0

The power-up reset check ran on the RTL (423 gates: 31 clock and 392 load gates) and on the final
netlist (450, with the 27 spare clock gates of the table). The gate-level runs of ``gatesim`` give
the same figures as the RTL on both netlists, among them ``FIGURE cycles_per_kilosample 1306`` in
every ``review`` run and 1,370 in every ``workload`` run.

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``b48cef9``)
     - This run (``062934e``)
   * - setup slack, func and mbist, SS / FF
     - +17.8 / +211.3 ps
     - +21.2 / +212.7 ps
   * - hold slack, FF
     - +11.1 ps (shift), +14.1 ps in func and mbist
     - +8.0 ps in every mode
   * - shift setup, SS
     - +390.0 ps
     - +456.4 ps
   * - power at TT on the workload, total / standard cells
     - 124.67 / 29.90 mW
     - 124.76 / 29.98 mW
   * - static IR drop, worse rail
     - 1.69% (11.8 mV)
     - 1.56% (11.0 mV)
   * - cells after synthesis (sign-off's count), placed cells
     - 107,927, 123,774
     - 109,887, 126,251
   * - placed cell area
     - 17,898 um2
     - 18,254 um2
   * - wire length
     - 800,827 um
     - 813,027 um
   * - clock insertion at SS (``clk``)
     - 333 ps
     - 328 ps
   * - coverage, lines / branches
     - 99.3% / 98.0%
     - 99.7% / 98.6%
   * - mutants (control)
     - 90.0% (95.0%)
     - 86.7% (95.0%)
   * - DRC, judged markers / router markers
     - 0 / 0
     - 0 / 0
   * - worst coding-unit pair, cycles per 1,000 samples
     - 1,853 (measured on the RTL at ``8ce5f3a``)
     - 1,306

Every limit and goal holds. The transpose buffer gained 498 flops (32 descriptor entries of 16
bits, the pass-2 head descriptor and the pointers, less the region state) and 29 load gates, and
the core chains grew from 833 to 866 flops. The setup margin at SS is +21.2 ps, and the worst path
is again the input ``res_ready`` into the output packer through the hold buffers that the port's
minimum budget asks for. The hold margin at FF fell to +8.0 ps, on a path from the coefficient
buffer's beat register into the first engine's input copy. The mutant check caught 26 of 30 over
all modules and 19 of 20 in control logic. One survivor is in the new logic: the inverted clock
pin of the last descriptor entry's load gate, which the testbench notes take as equivalent at the
clock edges.

Global routing ended with one M3 gcell edge one track over the adjusted capacity, with free
tracks there, and detailed routing with no marker. DRC drew its default 107 windows; no extra
seed was drawn on this layout.
