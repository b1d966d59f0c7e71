Integration
===========

``itx`` is a flat hard block in ASAP7, 277.884 x 185.220 um, with its coefficient
stream on the west edge, its residual stream on the east edge and AHB-Lite,
clocks, resets and test on the south edge. It is placed with dequantization
abutting its west edge and reconstruction across a channel to its east. The
ports and their behaviour are specified in `Interface <interface.rst>`_, and
the design in `Piacenza-ITX <itx.rst>`_.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional and MBIST
     - Scan shift
     - Uncertainty (setup, hold)
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - 5 ns (200 MHz)
     - 30 ps, 8 ps
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 5 ns (200 MHz)
     - 75 ps, 8 ps

The block's own trees give these insertion delays, the mean arrival at the
registers from the clock pin on the routed layout. The parent balances its
tree to them.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 283 ps
     - 212 ps
     - 172 ps
   * - ``hclk``
     - 68 ps
     - 50 ps
     - 40 ps

Both clocks enter at their own pins and are asynchronous to each other. The
block generates no clock of its own apart from its gated clocks, and every
crossing between the two domains is synchronized inside. The parent must
treat ``clk`` and ``hclk`` as asynchronous and time no path between them
through the block.


Resets
------

``rst_n`` resets the core. Its assertion may be asynchronous and of any
length, and its release is synchronized inside in both domains. ``hresetn``
resets the AHB slave only and must be asserted and released synchronously
to ``hclk``, as AMBA requires. It is timed as an ``hclk`` input. The two resets
are independent and may come in any order. After ``rst_n`` rises, register
accesses get ERROR for up to six ``hclk`` cycles, and ``coef_ready`` stays low
for at least four ``clk`` cycles.


Port timing
-----------

Budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside (input, output)
     - Inside
     - Driver
     - Load
   * - ``coef_*``
     - 380 ps
     - 531 ps
     - ``BUFx2_ASAP7_75t_R``
     - 2 fF
   * - ``res_*``
     - 470 ps
     - 441 ps
     - ``BUFx2_ASAP7_75t_R``
     - 5 fF
   * - ``ahb_*``, ``hresetn``
     - 1.1 ns
     - 1,325 ps
     - ``BUFx2_ASAP7_75t_R``
     - 3 fF
   * - scan ports in shift
     - 2 ns
     - 2,970 ps
     - ``BUFx2_ASAP7_75t_R``
     - 2 fF

Every output comes straight from a flop. Every input reaches a flop through at
most one level of logic, ``res_ready`` through the one 2:1 mux on the output
skid buffer's load enables.


Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Ports
   * - west
     - 98
     - M4
     - ``coef_valid``, ``coef_ready``, ``coef_data[95:0]``
   * - east
     - 66
     - M4
     - ``res_valid``, ``res_ready``, ``res_data[63:0]``
   * - south
     - 124
     - M5
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, 86 AHB, ``test_mode``,
       ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - north
     - 0
     -
     -

Signals inside the block use M1 to M7, and M8 and M9 carry power. The supply
pins (``VDD``, ``VSS``) are on M9. The 12 x 12 um corner at the north-east
holds no cells and no routing below M5, and is reserved for the SoC's process
and temperature monitor. Static IR drop is held within 2.5% of the supply on
each rail, measured from the block's M9 pins, with 1.5 mW for each of the 16
macros. The drop of the parent's grid to those pins adds to it and must be
budgeted at the parent.


MBIST access
------------

MBIST runs at the core clock and is controlled over AHB. The sequence is
given in `Interface <interface.rst>`_, section Memory BIST. In short, CTRL is
written 0x0, STATUS.BUSY is polled to 0, CTRL is written 0x2, MBIST_CTRL is
written 0x1, STATUS.MBIST_DONE is polled to 1, and MBIST_FAIL is read. A run
passes when MBIST_FAIL is 0, and bit n names the failing macro. A run takes
fewer than 20,000 core cycles. The MBIST access description that is handed
off lists the registers, the macro of each fail bit and the sequence.


Scan access
-----------

Scan has 16 chains from ``scan_in[i]`` to ``scan_out[i]``, each of at most 900
flops, shifted with ``test_mode`` = 1 and ``scan_en`` = 1 and both clocks at
5 ns. One chain holds the ``hclk`` flops, so no chain crosses a domain. The
scan flops are ASAP7's SDFH cells, whose only output is QN, so the scan data
inverts at every flop. The scan access description that is handed off gives
each chain's length, clock and inversion parity from input to output.
``test_mode`` bypasses the first, asynchronous stage of each reset
synchronizer, whose flops are not on the chains. The second stage of each is
a scan flop, so in capture the core reset that the logic sees is the value
shifted into it, and ``rst_n`` reaches the logic two cycles later. The clock gates have their test enable on ``scan_en`` and pass the
clock during shift. The 5,376 flops of the two engines' register files are
not on the chains and have no reset. With ``test_mode`` = 1 their read ports
show each bank's write data, which scan flops drive, so the logic behind them
is controllable in capture; the register-file flops themselves are tested
only by functional patterns. The chains, their order and the settings for
shift and capture are given in `Scan access <scan_access.rst>`_.


Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - the routed block with its macros merged
   * - LEF
     - the abstract with pins, obstructions and the keep-out
   * - Liberty
     - the timing model at the slow and fast corners
   * - netlist
     - the final gate netlist with scan inserted
   * - SDC
     - constraints per mode (``func``, ``mbist``, ``shift``)
   * - SPEF
     - extracted parasitics per corner
   * - scan access description
     - chains, lengths, clocks and inversion
   * - MBIST access description
     - registers, sequence and fail bit order
   * - floorplan note
     - outline, macro placement, pin map and keep-out

The timing model and every figure that rests on the macros' timing are
estimates, because both macros have a typical-only Liberty view.
