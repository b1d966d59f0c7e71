Scan access
===========

``itx`` has full scan on 16 chains, apart from the engines' register files and
the reset synchronizers. Every chain runs from ``scan_in[i]`` to
``scan_out[i]`` through ASAP7 SDFH scan flops of a single clock domain. The
chains were stitched by placement and are read back here from the routed
layout. The reasons for the chain count and the register-file exclusion are
given in `Piacenza-ITX <itx.rst>`_, section Scan and clock gating.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``test_mode``
     - in
     - 1
     - 1 in scan test (shift and capture), 0 in functional and MBIST operation
   * - ``scan_en``
     - in
     - 1
     - 1 to shift, 0 to capture and in functional and MBIST operation
   * - ``scan_in``
     - in
     - 16
     - chain inputs, bit i feeds chain i
   * - ``scan_out``
     - out
     - 16
     - chain outputs, bit i ends chain i
   * - ``clk``
     - in
     - 1
     - shift clock of chains 0 to 14
   * - ``hclk``
     - in
     - 1
     - shift clock of chain 15
   * - ``rst_n``
     - in
     - 1
     - core reset, reaches the scan flops of the reset path in test
   * - ``hresetn``
     - in
     - 1
     - fabric reset, held at 1 during shift


Operation
---------

.. list-table::
   :header-rows: 1

   * - Phase
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - functional, MBIST
     - 0
     - 0
     - functional periods
   * - shift
     - 1
     - 1
     - ``clk`` and ``hclk`` at 5 ns
   * - capture
     - 1
     - 0
     - pulses as the test patterns give them

The shift constraints (mode ``shift``) time both clocks at 5 ns and allow
2 ns outside the block on ``scan_in`` and ``scan_out`` (input and output
delay, minimum 0) against the clock of the chain. They also assume that the
tester holds ``coef_valid``, ``coef_data``, ``res_ready`` and the AHB inputs
at 0 and ``hresetn`` at 1 while it shifts. The functional outputs toggle with
shift data and are not timed in shift. Capture has no constraint mode of its
own.

A chain of length N is loaded in N shift cycles. The flop at position k,
counted from 0 next to ``scan_in``, receives the ``scan_in`` bit inverted when
k is odd, because SDFH has only a QN output. The bit that enters ``scan_in``
leaves ``scan_out`` N cycles later, inverted when N is odd. The other cells
in the chains are 1,120 buffers, three port buffers a chain plus 1,061 hold
buffers and 11 slew buffers from repair. None of them inverts, and the chains
contain no lockup cell.


Chains
------

The clock domains are kept apart, so ``hclk``'s 66 scan flops make chain 15
and the 12,513 ``clk`` scan flops are split over the other 15 chains. At
ceil(12,513 / 15) = 835 flops a chain, fourteen chains are full and chain 9
holds the remaining 823. The longest load is 835 cycles, 4.175 us at 5 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 9 7 7 7 29 29 7

   * - Chain
     - Clock
     - Length
     - Buffers
     - Parity to ``scan_out``
     - First flop (position 0)
     - Last flop
     - Parity to last flop
   * - 0
     - ``clk``
     - 835
     - 17
     - 1
     - ``u_pass1.accumulate_minus[32]$_DFFE_PP_``
     - ``u_pass1.g_unit[1].u_d2u.sum[6]$_DFF_P_``
     - 0
   * - 1
     - ``clk``
     - 835
     - 87
     - 1
     - ``u_pass1.x_digits_a[58]$_DFF_P_``
     - ``u_pass1.f1_sine[14]$_DFF_P_``
     - 0
   * - 2
     - ``clk``
     - 835
     - 125
     - 1
     - ``u_reg_bridge.response_read_data[31]$_DFFE_PP_``
     - ``u_reg_bridge.response_read_data[21]$_DFFE_PP_``
     - 0
   * - 3
     - ``clk``
     - 835
     - 23
     - 1
     - ``u_pass2.x_digits_b[136]$_DFF_P_``
     - ``u_pass2.x_digits_a[214]$_DFF_P_``
     - 0
   * - 4
     - ``clk``
     - 835
     - 108
     - 1
     - ``u_pass2.x_digits_a[39]$_DFF_P_``
     - ``u_pass2.x_digits_a[13]$_DFF_P_``
     - 0
   * - 5
     - ``clk``
     - 835
     - 50
     - 1
     - ``u_pass2.x_digits_a[11]$_DFF_P_``
     - ``u_pass2.x_digits_a[31]$_DFF_P_``
     - 0
   * - 6
     - ``clk``
     - 835
     - 80
     - 1
     - ``u_pass2.x_digits_a[0]$_DFF_P_``
     - ``u_pass2.g_unit[0].u_d2u.sum[5]$_DFF_P_``
     - 0
   * - 7
     - ``clk``
     - 835
     - 129
     - 1
     - ``u_pass2.accumulate_minus[26]$_DFFE_PP_``
     - ``u_pass2.accumulate_minus[17]$_DFFE_PP_``
     - 0
   * - 8
     - ``clk``
     - 835
     - 50
     - 1
     - ``u_pass2.accumulate_minus[13]$_DFFE_PP_``
     - ``u_pass2.accumulate_minus[5]$_DFFE_PP_``
     - 0
   * - 9
     - ``clk``
     - 823
     - 95
     - 1
     - ``u_pass2.o_store[0][10]$_DFFE_PP_``
     - ``u_pass2.o_store[0][1]$_DFFE_PP_``
     - 0
   * - 10
     - ``clk``
     - 835
     - 26
     - 1
     - ``u_pass1.x_digits_a[79]$_DFF_P_``
     - ``u_pass1.x_digits_a[103]$_DFF_P_``
     - 0
   * - 11
     - ``clk``
     - 835
     - 105
     - 1
     - ``u_pass1.x_digits_a[127]$_DFF_P_``
     - ``u_pass1.x_digits_a[88]$_DFF_P_``
     - 0
   * - 12
     - ``clk``
     - 835
     - 95
     - 1
     - ``u_pass1.x_digits_b[356]$_DFF_P_``
     - ``u_pass1.g_unit[3].u_d2u.carry[26]$_DFF_P_``
     - 0
   * - 13
     - ``clk``
     - 835
     - 54
     - 1
     - ``u_pass1.g_unit[3].u_d2u.carry[28]$_DFF_P_``
     - ``u_pass1.x_digits_b[286]$_DFF_P_``
     - 0
   * - 14
     - ``clk``
     - 835
     - 73
     - 1
     - ``u_pass1.x_digits_a[69]$_DFF_P_``
     - ``u_pass1.x_digits_a[63]$_DFF_P_``
     - 0
   * - 15
     - ``hclk``
     - 66
     - 3
     - 0
     - ``u_ahb_slave.ahb_hreadyout$_SDFF_PP1_``
     - ``u_reg_bridge.u_core_reset_sync_2ff.stage$_DFF_P_``
     - 1

Chain i always runs from ``scan_in[i]`` to ``scan_out[i]``. The first flop of
every chain has parity 0. Instance names are those of the final netlist.


Clock gates
-----------

Every clock gate is an ``ICGx1_ASAP7_75t_R`` cell. The unpacker, the two
engines, the output formatter and the MBIST controller each have a unit gate,
and the register groups with a load enable have gates of their own below it
(see `Plan <itx.rst>`_, section Clock gating). Every gate in front of a scan
flop has its test enable on ``scan_en``, so it passes the clock throughout
shift, and in capture it follows its functional enable, which scan flops
drive. The register files' entry gates, whose flops are off the chains, have
a test enable of 0, so in shift they open only when their entry is written.


Resets in test
--------------

Both reset synchronizers of ``rst_n`` (one on ``clk`` for the core, one on
``hclk`` for the AHB side) are bypassed when ``test_mode`` is 1, so ``rst_n``
goes straight to the two-flop synchronizers behind them. Those synchronizer
flops are scan flops, so the core reset that the logic sees in capture is the
value shifted into them, and ``rst_n`` enters through their first stage.
Beyond the synchronizers' own flops, every reset in the block is
synchronous, so ``rst_n`` does not disturb shift. The asynchronous reset flops of the two synchronizers are off
the chains, and their outputs are not used while ``test_mode`` is 1. See
`Interface <interface.rst>`_, section Resets, for the functional reset path.


Flops off the chains
--------------------

The block holds 17,959 flops. The 12,579 scan flops are all on the chains,
and the 5,380 other flops fall in four groups.

.. list-table::
   :header-rows: 1
   :widths: 34 16 10 40

   * - Group
     - Cell
     - Flops
     - Reason
   * - ``u_pass1.u_regfile``
     - ``DFFHQNx1``
     - 2,688
     - pass 1 register file, excluded at scan swap
   * - ``u_pass2.u_regfile``
     - ``DFFHQNx1``
     - 2,688
     - pass 2 register file, excluded at scan swap
   * - ``u_reset_sync``
     - ``DFFASRHQNx1``
     - 2
     - asynchronous reset flop with no scan twin, bypassed in test
   * - ``u_reg_bridge.u_core_reset_sync``
     - ``DFFASRHQNx1``
     - 2
     - asynchronous reset flop with no scan twin, bypassed in test

All 17,959 flops would need 16 chains of 1,123, against the limit of 900 (16
chains hold 14,400). The 5,376 register-file flops are storage written and
read only through the engines' datapaths. They have no reset and are not
loaded by shift, so their contents are unknown in capture. With
``test_mode`` at 1, each bank's read port therefore shows the bank's write
data instead of the stored word. The write data come from scan flops, so the
logic behind the register files is controllable in capture. Faults in the
register-file flops themselves are covered only by functional patterns.


Chain order file
----------------

``doc/scan_chains.txt`` lists every chain in order from ``scan_in`` to
``scan_out``. It is generated by ``make scan-chains``, which runs
``scripts/scan_chains.py`` on the final DEF, and its first line names the DEF
it was read from. The chains are traced through the same connections as the
scan shift check: from each ``scan_in`` bit through buffers and inverters to
an SI pin, then from that flop's QN to the next SI, and finally to the
``scan_out`` bit.

Each chain starts with a header line giving the chain, its ports, clock,
length, the number of other cells and the parity to ``scan_out``. One line
per cell follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - position
     - flop position from 0 next to ``scan_in``, ``-`` for a buffer or
       inverter, ``out`` for the ``scan_out`` port
   * - parity
     - inversion from ``scan_in`` to the cell's input or to the port
   * - cell
     - library cell, or ``port``
   * - instance
     - instance name in the final netlist, or the port bit

The file ends with the flops off the chains by group. The script fails with
a message, and writes nothing, on a chain that breaks or branches, a chain
that does not start at ``scan_in[i]`` or end at ``scan_out[i]``, a flop
reached twice, a flop on two chains, a chain that mixes clocks, or a scan
flop on no chain.
