Power of release 1.0
====================

Sign-off's power check was run alone (``signoff run signoff/itx.toml --only power``) on the layout
that the flow rebuilt from commit ``60f4329``, whose RTL and layout scripts are those of release
1.0 (``cab1799``). It simulated the bench's ``test=workload`` run on the final netlist and gave
the release's figure::

    PASS  power        4 of 4 items passed, 1211 s
    figures: power_mw=136.26

``make power-report POWER_RUN=build/signoff/power_1_0`` splits that run's per-instance table
(``power/instances.tsv``) by class and by unit. A cell counts as clock tree where the power check
itself groups it as clock (a clock on one of its outputs). A cell whose name carries no unit,
such as a tree buffer or a synthesized gate, is given the unit that most of its sinks belong to,
repeated back from the registers and macros. The macros count twice, once by their Liberty and
once with the 1.5 mW each that the limits add, and standard-cell power is the rest.

By class
--------

.. list-table::
   :header-rows: 1

   * - Class
     - Instances
     - mW
   * - flops
     - 17,959
     - 19.19
   * - clock gates
     - 5
     - 0.01
   * - clock tree buffers and inverters
     - 709
     - 8.78
   * - other buffers and inverters
     - 30,273
     - 3.89
   * - other combinational cells
     - 81,443
     - 9.62
   * - leakage, inside the rows above
     -
     - 2.35
   * - **standard cells**
     -
     - **41.49**
   * - macros by their Liberty
     - 16
     - 70.77
   * - macros, 1.5 mW each from the limits
     - 16
     - 24.00
   * - total
     -
     - 136.26

By unit
-------

Standard cells only, in mW. The transpose, coefficient and reorder buffers also carry their
macros (58.84, 17.96 and 17.98 mW with the added power).

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Clock tree
     - Buffers
     - Logic
     - Total
   * - ``u_pass2``
     - 9.60
     - 3.91
     - 1.91
     - 5.08
     - 20.51
   * - ``u_pass1``
     - 6.50
     - 2.55
     - 1.56
     - 4.18
     - 14.79
   * - ``u_transpose_buffer``
     - 1.54
     - 1.11
     - 0.13
     - 0.22
     - 3.00
   * - ``u_coef_buffer``
     - 0.61
     - 0.60
     - 0.04
     - 0.07
     - 1.31
   * - ``u_reorder_buffer``
     - 0.28
     - 0.27
     - 0.04
     - 0.04
     - 0.63
   * - ``u_coef_unpack``
     - 0.24
     - 0.11
     - 0.18
     - 0.00
     - 0.54
   * - ``u_res_pack``
     - 0.23
     - 0.11
     - 0.01
     - 0.02
     - 0.37
   * - bridge, registers, AHB slave
     - 0.19
     - 0.10
     - 0.00
     - 0.00
     - 0.31

Flops held by a multiplexer
---------------------------

Synthesis names a register with a load enable ``*$_DFFE_*`` or ``*$_SDFFE_*``, and the name
survives to the final netlist. Such a flop is clocked on every edge of its unit's clock and holds
its value through a multiplexer.

.. list-table::
   :header-rows: 1

   * - Unit
     - Load enable: flops, mW
     - Every edge: flops, mW
   * - ``u_pass2``
     - 4,763, 5.33
     - 2,921, 4.27
   * - ``u_pass1``
     - 4,836, 3.53
     - 2,920, 2.96
   * - ``u_transpose_buffer``
     - 981, 1.28
     - 198, 0.26
   * - ``u_coef_buffer``
     - 359, 0.46
     - 114, 0.15
   * - ``u_coef_unpack``
     - 198, 0.23
     - 6, 0.01
   * - ``u_res_pack``
     - 151, 0.21
     - 18, 0.02
   * - ``u_reorder_buffer``
     - 117, 0.15
     - 97, 0.12
   * - bridge, registers, AHB slave, MBIST
     - 250, 0.17
     - 26, 0.02

In each engine 2,688 of the load-enable flops are the register file.

How often they are written
--------------------------

``make write-rates`` runs the same ``test=workload`` on the RTL in the simulator with a probe
bound into the register files, the engines and the clock gates, and counts edges against the
84,212 core cycles out of reset.

.. list-table::
   :header-rows: 1

   * - Engine
     - Clock runs
     - Unit command taken
     - Input beat
     - Output beat
     - Register-file bank written
     - One entry written (mean)
   * - ``u_pass1``
     - 59.2%
     - 0.11%
     - 10.4%
     - 12.7%
     - 12.8%
     - 1.60%
   * - ``u_pass2``
     - 92.3%
     - 0.11%
     - 12.7%
     - 15.9%
     - 16.5%
     - 2.07%

The unit gates are open 59.2% (pass 1), 92.2% (pass 2), 26.9% (unpacker), 99.2% (output
formatter) and 0.04% (MBIST) of the cycles.

Reading
-------

Flops and the clock tree are 28.0 of the 41.5 mW, and the two engines hold 35.3 mW of the
standard cells. Each register-file entry is written in about 2% of the cycles, yet its 21 flops
take every edge of the engine's clock. The unit settings of the engines (about 400 flops each,
written once a unit) are written in 0.11% of the cycles. These, the other load-enable groups of
the engines and the buffers' enable flops are where clock gating saves power. The free-running
pipeline flops of the engines (about 2,900 each, 7.2 mW with both) change only with the data,
and gating them needs a valid per stage, which the design does not have.

Nothing else was run on this layout in this run. The figures are estimates where they rest on the
macros' typical-only views, as every power figure of the block is.
