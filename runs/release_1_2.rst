Release 1.2
===========

The release run is one ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit
``de85600`` with the locked limits beside it (``signoff lock``: LOCK PASS), followed by ``make
handoff`` in the same checkout. Sign-off ran on four cores, as in the full run. The RTL,
constraints, flow and committed views are those of the full run (``b48cef9``); the commits between
them add documents, the pictures and the record that the full run wrote (``runs/signoff.csv``).
The run rebuilt the design from synthesis, and its final DEF has the same SHA-256 as the full
run's (``41fb2203cbeea504``). ``signoff/pending`` was empty.

Sign-off
--------

The own checks passed, then sign-off passed under the release bars in 3,968 s::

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
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 59 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 124 s
    PASS  placement    4 of 4 items passed, 139 s
    PASS  bench        16 of 16 items passed, 188 s
    PASS  crossings    9 of 9 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 441 s
    PASS  lvs          7 of 7 items passed, 527 s
    PASS  grid         7 of 7 items passed, 801 s
    PASS  rtl          7 of 7 items passed, 922 s
    PASS  equiv        6 of 6 items passed, 968 s
    PASS  macros       11 of 11 items passed, 1499 s
    PASS  parasitics   3 of 3 items passed, 1671 s
    PASS  electrical   19 of 19 items passed, 1671 s
    PASS  slack        63 of 63 items passed, 1675 s
    PASS  corners      14 of 14 items passed, 1675 s
    PASS  power        4 of 4 items passed, 1745 s
    PASS  gatesim      24 of 24 items passed, 1852 s
    PASS  ir           2 of 2 items passed, 2074 s
    PASS  drc          3 of 3 items passed, 2761 s
    PASS  routing      5 of 5 items passed, 3074 s
    PASS  mutants      2 of 2 items passed, 3323 s
    PASS  constrained  26 of 26 items passed, 3654 s
    PASS  clocks       24 of 24 items passed, 3654 s
    PASS  exceptions   3 of 3 items passed, 3654 s
    PASS  sdc          33 of 33 items passed, 3654 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS itx: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: 3968 s, exit 0

The power-up reset check passed on the RTL (394 gates, no spares) and on the final netlist (421
gates, the 27 spare clock gates of the table among them). ``frozen`` had nothing to judge because
release 1.2 is a new layout, not an ECO, ``antenna`` because the kit has no antenna rules,
``levels`` because no macro is a hardened block, and ``faults`` because the run lists no planted
fault. Every figure of ``runs/signoff.csv`` came out within the record check's 2%, and ``make
power-report`` on the run gave 29.90 mW for the standard cells and 124.67 mW in all.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``319ce14``)
     - Full run (``b48cef9``)
     - Release run (``de85600``)
   * - setup slack, func and mbist, SS / FF
     - +38.7 / +241.0 ps
     - +17.8 / +211.3 ps
     - +17.8 / +211.3 ps
   * - hold slack, FF
     - +12.3 ps (shift)
     - +11.1 ps (shift)
     - +11.1 ps (shift)
   * - shift setup, SS
     - +434.6 ps
     - +390.0 ps
     - +390.0 ps
   * - power at TT on the workload, total / standard cells
     - 124.3 / 29.6 mW
     - 124.7 / 29.9 mW
     - 124.7 / 29.9 mW
   * - static IR drop, worse rail
     - 1.46%
     - 1.69%
     - 1.69%
   * - cells after synthesis, cell area
     - 107,089, 17,682 um2
     - 107,927, 17,898 um2
     - 107,927, 17,898 um2
   * - spare cells, groups
     - none
     - 1,347, 110
     - 1,347, 110
   * - wire length
     - 794,728 um
     - 800,827 um
     - 800,827 um

Hand-off
--------

``make handoff`` passed in 17 s after the run. The spare flops' 110 clock pins are the only
``check_setup`` warnings of the standalone SDCs, and each is in the spare table::

    handoff sdc: func SS: 110 unclocked spare clock pins of the table accepted
    handoff sdc: func SS: setup 17.5 ps (sign-off 17.8), hold 29.8 ps (sign-off 29.8): pass
    handoff sdc: func FF: 110 unclocked spare clock pins of the table accepted
    handoff sdc: func FF: setup 210.6 ps (sign-off 211.3), hold 14.1 ps (sign-off 14.1): pass
    handoff sdc: mbist SS: 110 unclocked spare clock pins of the table accepted
    handoff sdc: mbist SS: setup 17.5 ps (sign-off 17.8), hold 29.8 ps (sign-off 29.8): pass
    handoff sdc: mbist FF: 110 unclocked spare clock pins of the table accepted
    handoff sdc: mbist FF: setup 210.6 ps (sign-off 211.3), hold 14.1 ps (sign-off 14.1): pass
    handoff sdc: shift SS: 110 unclocked spare clock pins of the table accepted
    handoff sdc: shift SS: setup 384.1 ps (sign-off 390.0), hold 23.6 ps (sign-off 23.7): pass
    handoff sdc: shift FF: 110 unclocked spare clock pins of the table accepted
    handoff sdc: shift FF: setup 625.4 ps (sign-off 629.1), hold 11.1 ps (sign-off 11.1): pass
    handoff model: SS: 425 port slacks compared, largest difference 0.51 ps: pass
    handoff model: FF: 425 port slacks compared, largest difference 0.39 ps: pass
    handoff: exit 0

More DRC draws
--------------

Two more draws of DRC on the same layout (``signoff run signoff/itx.toml --only drc --seed 5``
and ``--seed 6``, each with its own output folder, beside the release run) found no judged
marker (67,362 and 70,037 stock markers). ``make drc-windows`` places the three draws on the
28 x 19 grid of windows: 233 of the 532 windows were checked by at least one draw of this layout
and 299 by none (``runs/drc_windows_1_2.txt``).
