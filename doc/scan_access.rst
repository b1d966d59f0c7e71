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
and the 12,984 ``clk`` scan flops of release 1.4 are split over the other 15
chains. At ceil(12,984 / 15) = 866 flops a chain, fourteen chains are full and
chain 9 holds the remaining 860. The longest load is 866 cycles, 4.33 us at
5 ns. The chain order file ``doc/scan_chains.txt``, written by ``make
scan-chains`` from the final DEF, lists every chain's flops in shift order
with the buffers between them and the parity of each.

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

Release 1.4 holds 18,430 flops besides the 110 spare flops. The 13,050 scan
flops are all on the chains, and the 5,380 other flops fall in four groups.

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

All 18,430 flops would need 16 chains of 1,152, against the limit of 900 (16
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
