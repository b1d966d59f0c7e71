Clock gating of release 1.1
===========================

The power breakdown of release 1.0 (`power_1_0 <power_1_0.rst>`_) put 28.0 of the 41.5 mW of
standard cells in flops and the clock tree, most of it in register groups that take every edge of
their unit's clock and hold their value through a multiplexer. The gates went in by unit, each
step taken from synthesis to the routed layout with the flow of its commit, and each routed
layout's power measured by sign-off's power check alone (``--only power``) on a copy of its DEF.

Three layouts
-------------

A. The buffers, the output formatter, the unpacker, the core registers, the MBIST controller
and the register bridge got 47 gates (commit ``66c6eef``). The first routed layout missed the
macro clock bar at 13 of 48 readings, by up to 46.6 ps::

    macro clock: u_coef_buffer.u_bank2.u_macro/clk   slow  pin  286.2 ps,  206 registers  332.9 ps, gap  -46.6 ps OVER
    macro clock check: 13 of 48 pin readings more than 20.0 ps from their registers

The registers that launch into the macros and capture from them now sit behind gates, so they
are clocked one gate later than the ungated leaves on which the twins hang. The tree stage now
lets each twin drive its pin through up to two more clock buffers and picks the count with the
twin's cell, place and level (commit ``64bb471``). At the tree every reading then came within
5.3 ps, and on the routed layout within 8.3 ps.

B. The register files' entry gates, 128 an engine (commit ``acc7c67``).

C. The engines' gates on the pipeline groups with a load enable, 43 an engine, and the register
files' entry gates with a test enable of 0 (commit ``bd95e62``). 394 gates in all.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells after synthesis
     - Gates
     - Setup, routed (flow)
     - Hold, routed (flow)
     - Macro clocks
     - Standard cells
     - Total power
   * - release 1.0
     - 121,157
     - 5
     - +33.8 ps
     - +9.5 ps
     - 0 of 48 over
     - 41.49 mW
     - 136.26 mW
   * - A
     - 119,522
     - 52
     - +19.0 ps
     - +10.9 ps
     - 0 of 48 over
     - 39.39 mW
     - 134.17 mW
   * - B
     - 113,661
     - 308
     - +26.7 ps
     - +11.9 ps
     - 0 of 48 over
     - 33.31 mW
     - 128.08 mW
   * - C
     - 107,105
     - 394
     - +20.9 ps
     - +7.9 ps
     - 0 of 48 over
     - 29.54 mW
     - 124.32 mW

Global routing of C ended with no overflow (the tightest area at 96% of what detailed routing
can fill), and detailed routing with no marker.

Where the power went
--------------------

``make power-report`` on each run (mW):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0
     - A
     - B
     - C
   * - flops
     - 19.19
     - 17.27
     - 13.03
     - 9.68
   * - clock gates
     - 0.01
     - 0.03
     - 0.12
     - 0.16
   * - clock tree
     - 8.78
     - 8.50
     - 6.86
     - 6.54
   * - other buffers
     - 3.89
     - 3.99
     - 3.98
     - 3.88
   * - other logic
     - 9.62
     - 9.59
     - 9.32
     - 9.28
   * - leakage, inside the rows above
     - 2.35
     - 2.38
     - 2.38
     - 2.34
   * - standard cells
     - 41.49
     - 39.39
     - 33.31
     - 29.54

The buffers' gates took their flops from 2.43 to 0.89 mW and their tree from 1.98 to 1.71 mW.
The register files' gates took the engines' flops from 15.95 to 11.71 mW and their tree from
6.36 to 5.10 mW. The 256 entry gates draw 0.09 mW, less than a fortieth of what they save.
The engines' group gates took their flops from 11.71 to 8.35 mW and their tree from 5.10 to
4.78 mW. Layout C's standard cells draw 29.54 mW, 28.8% below release 1.0's 41.49 mW and under
the target of 33.2 mW, and the whole block 124.32 mW against the goal of 128.0 mW. Sign-off's
timing of layout C (``--only slack,electrical``, stopped before its other checks ended) read
+25.5 ps of setup at SS and +231.6 ps at FF in func and mbist, and +11.0 ps of hold at SS and
+10.1 ps at FF, with the electrical check passing.

.. list-table:: Layout C by unit, standard cells (mW)
   :header-rows: 1

   * - Unit
     - Flops
     - Clock gates
     - Clock tree
     - Buffers
     - Logic
     - Total
     - Release 1.0
   * - ``u_pass2``
     - 4.88
     - 0.08
     - 3.08
     - 1.84
     - 4.99
     - 14.87
     - 20.51
   * - ``u_pass1``
     - 3.47
     - 0.05
     - 1.70
     - 1.54
     - 4.03
     - 10.80
     - 14.79
   * - ``u_transpose_buffer``
     - 0.48
     - 0.01
     - 0.66
     - 0.12
     - 0.14
     - 1.41
     - 3.00
   * - ``u_coef_buffer``
     - 0.23
     - 0.01
     - 0.37
     - 0.05
     - 0.06
     - 0.72
     - 1.31
   * - ``u_reorder_buffer``
     - 0.18
     - 0.00
     - 0.32
     - 0.06
     - 0.05
     - 0.61
     - 0.63
   * - ``u_coef_unpack``
     - 0.23
     - 0.00
     - 0.16
     - 0.24
     - 0.00
     - 0.63
     - 0.54
   * - ``u_res_pack``
     - 0.14
     - 0.00
     - 0.16
     - 0.01
     - 0.01
     - 0.33
     - 0.37
   * - bridge, registers, AHB slave, MBIST, resets
     - 0.05
     - 0.00
     - 0.11
     - 0.00
     - 0.00
     - 0.16
     - 0.31

What is left is mostly the engines' free-running pipeline flops (about 2,900 an engine, with no
load enable), which take every edge of their engine's clock, the combinational logic of the
datapath (9.0 mW), and the buffers that repair and the tree add. The report's split of flops by
load enable reads the register names that synthesis gives, so a flop behind a gate, which no
longer has a hold multiplexer, counts as taking every edge there. The
power check simulates the bench's workload on each final netlist, so the activity is each
design's own.

Release candidate
-----------------

Two changes followed layout C. CI's mutant check failed on the gated RTL at 25 of 30, with no
survivor tried for equivalence: the register files and the odd-part store, now written per entry
on gated clocks, read as memories with 128 and 16 write clocks that the prover cannot map to flops
(``Not mapping memory \u_pass1.o_store ... (write clock 1 is incompatible with other clocks)``).
Both are packed arrays now (commit ``66c4c53``), which synthesize to the same flops, and the check
passes at 27 of 30 and 19 of 20. On the layout of that RTL the twins of the far transpose bank used
both delay buffers and still ended 18 ps early at the tree and 21.7 ps after routing::

    macro clock: u_transpose_buffer.u_bank4.u_macro/wclk      slow  pin  319.2 ps,  356 registers  340.8 ps, gap  -21.7 ps OVER

A third delay buffer (commit ``902830b``) brought every reading within 11.7 ps after routing. That
layout, built from commit ``cc1b2fb``, reached the flow's end with +27.5 ps of setup and +13.0 ps
of hold on its own extraction at the two corners, no global-routing overflow and no router
marker.
