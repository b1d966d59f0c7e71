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

In functional and MBIST operation the ``clk`` period must be shorter than
three quarters of the ``hclk`` period (941 ps against 2.5 ns is 0.38). With
a slower ``clk``, the register bridge can miss the end of a core reset and
then never completes an access. ``hclk`` may be stopped while no AHB transfer
is in progress; the datapath and the registers need only ``clk``. If
``rst_n`` was low while ``hclk`` was stopped, transfers in the first six
``hclk`` edges after it starts can get ERROR, as after a core reset.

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
     - 328 ps
     - 243 ps
     - 196 ps
   * - ``hclk``
     - 121 ps
     - 88 ps
     - 70 ps

These are release 1.4's, from its sign-off run (release 1.2 gave 333, 247 and
199 ps on ``clk`` and 119, 87 and 68 ps on ``hclk``). Release 1.1 put most
registers behind gates of their own, one gate and its subtree below the unit
gates, so both insertion delays grew from release 1.0 (283, 212 and 172 ps on
``clk``, 68, 50 and 40 ps on ``hclk``); release 1.1 gave 346, 258 and 209 ps
on ``clk`` and 100, 73 and 57 ps on ``hclk``. A parent balanced to an earlier
release must be balanced again.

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
accesses get ERROR for up to six ``hclk`` cycles, and ``coef_ready`` rises
at the fifth rising ``clk`` edge, or the sixth when ``rst_n`` rises within a
setup time of an edge.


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

MBIST runs at the core clock and is controlled over AHB. CTRL is written 0x0,
STATUS.BUSY is polled to 0, CTRL is written 0x2, MBIST_CTRL is written 0x1,
STATUS.MBIST_DONE is polled to 1, and MBIST_FAIL is read. A run passes when
MBIST_FAIL is 0, and bit n names the failing macro. A full run takes 5,636
core cycles. The sequence, the registers, the fail bit of each macro instance
and what the run does not test are given in `MBIST access
<mbist_access.rst>`_.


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


Power and IR drop
-----------------

Sign-off gives 124.8 mW at TT on the sustained workload at 941 ps, of which
the 16 macros take 94.8 mW, the standard cells 30.0 mW and leakage 2.4 mW. The
macro share rests on their typical-only views, so the total is an estimate.
The static drop from the block's M9 pins is 1.56% (11.0 mV) on the worse rail,
with 1.5 mW for each macro. Both figures come from the sign-off run named in
the README. Release 1.0 drew 136.3 mW, 41.5 mW of it in the standard cells;
the clock gates of release 1.1 account for the difference (124.3 mW in release
1.1).


Spare cells and metal revisions
-------------------------------

From release 1.2 the block carries 110 groups of spare cells (1,347 cells:
gates, plain flops, clock gates and a tie-low cell a group) for fixes in the
metal layers only, described in the `Floorplan note <floorplan.rst>`_,
section Spare cells. Their inputs and clock pins are tied low and their
outputs are open, so they draw only leakage and take no part in the
function. A timing session of the final netlist reports the clock pins of
the 110 spare flops as unclocked register pins in ``check_setup``; the
block's own checks accept exactly those pins, which the spare table lists,
and the parent may do the same. The spare flops are on no scan chain.

The revision byte of the ID register (bits 7:0) comes from eight bit cells,
each a tie-high and a tie-low cell side by side, and reads 0x03 in release
1.4's layout (ID 0x49545803). A metal revision sets it without a change below
the metal layers (`Piacenza-ITX <itx.rst>`_, Metal revisions), so software can
tell a revised die from the first.

Release 1.4 is a new layout from synthesis, not a metal revision, so every
layer is drawn again. Its pins, outline and LEF abstract are release 1.2's,
and STATUS.ERROR_ANY behaves as in revision 0x02 (release 1.3, ID
0x49545802), the metal-only revision of release 1.2 that added it.


Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the routed
layout, after ``make signoff``. The LEF abstract and the timing models are
also committed in ``views/``, and sign-off holds them to the ones just built.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``itx.gds``
     - the routed block with the standard cells merged; the two SRAM cells
       have no layout in the kit and stay as empty references
   * - ``itx.lef`` (``views/``)
     - the abstract: size, signal pins with layers and positions, ``VDD``
       and ``VSS`` on M9, obstructions over the whole block on M5 to M8 and
       on M1 to M4 around the keep-out, which stays open below M5
   * - ``itx_func_SS.lib``, ``itx_func_FF.lib`` (``views/``)
     - the timing model in ``func`` at SS and at FF, each written with one
       corner loaded and with no driving cell on the inputs
   * - ``itx_final.v``
     - the final netlist without physical cells (no taps and no fill)
   * - ``itx_physical.v``
     - the final netlist with taps, fill and supply connections
   * - ``itx_SS.spef``, ``itx_FF.spef``
     - parasitics of the routed layout; the kit has one set of extraction
       rules, so both files hold the same values
   * - ``itx_func_SS.sdc`` and the other five
     - the constraints of each mode (``func``, ``mbist``, ``shift``) at each
       corner, as one file that sources nothing
   * - `Scan access <scan_access.rst>`_, `MBIST access <mbist_access.rst>`_,
       `Floorplan note <floorplan.rst>`_
     - the access descriptions and the floorplan note

Each standalone SDC states every port budget as a plain number. The budget
counts from the clock's arrival at the register nearest the mean arrival,
which differs by corner, so each mode has one file per corner. Inputs get the
budget plus the late arrival for ``-max`` and plus the early arrival for
``-min``, and outputs the budget less the early and the late arrival. ``make
handoff`` loads each file with ``itx_final.v``, its corner's SPEF and the
kit's Liberty in a fresh timing session. It fails on any warning, on any
unconstrained endpoint, and on a worst setup or hold slack more than a
hundredth of the mode's core period from sign-off's.

The timing models are checked by timing each one in a wrapper with the same
constraints as the layout, port by port. The model's arcs carry no derate,
so the parent must apply the block's 5% early and late derates to the
instance, as in the block's own constraints. Two differences are known. The
model is pessimistic on ``rst_n`` by 35 to 86 ps, because the block bounds
that input with a ``set_max_delay -ignore_clock_latency``, which an arc from
the clock pin cannot express. And the writer leaves out exceptions with
``-to``, so the model keeps arcs to ``scan_out`` in ``func``, which the SoC
leaves unread there. Every other port agrees with the layout within 0.5 ps.
The model rests on the macros' typical-only views, so its figures are
estimates.
