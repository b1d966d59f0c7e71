MBIST access
============

``itx`` contains 16 SRAM macros, each inside a BIST collar. One March
controller (``mbist_ctrl``) drives a common command bus to all 16 collars and
tests every macro at once at the core clock, one read or one write per cycle.
Each collar compares the read data of its own macro and keeps a sticky fail
flag. A run is started and its result read over the AHB-Lite slave on
``hclk``, through the core registers. A full run takes 5,636 core cycles
(5.30 us at 941 ps). The controller's clock is gated off outside a run.


Running MBIST
-------------

MBIST needs ``test_mode`` = 0, ``scan_en`` = 0, both clocks running and both
resets released. Every transfer is a 32-bit access (``ahb_hsize`` = 2) at the
byte address given. A transfer whose address phase comes fewer than six
``hclk`` edges after ``rst_n`` rises can get an ERROR response, which has no
effect and can be repeated.

.. list-table:: Sequence from power-up
   :header-rows: 1
   :widths: 6 12 14 10 14 44

   * - Step
     - Transfer
     - Register
     - Address
     - Data
     - Condition
   * - 1
     - write
     - CTRL
     - 0x004
     - 0x0000_0000
     - ENABLE cleared, no new units are accepted
   * - 2
     - read
     - STATUS
     - 0x008
     -
     - repeated until bit 0 (BUSY) is 0
   * - 3
     - write
     - CTRL
     - 0x004
     - 0x0000_0002
     - requests BIST_SEL
   * - 4
     - read
     - CTRL
     - 0x004
     -
     - must return 0x0000_0002, otherwise steps 2 to 4 are repeated
   * - 5
     - write
     - MBIST_CTRL
     - 0x020
     - 0x0000_0001
     - START
   * - 6
     - read
     - STATUS
     - 0x008
     -
     - repeated until bit 2 (MBIST_DONE) is 1
   * - 7
     - read
     - MBIST_FAIL
     - 0x024
     -
     - 0x0000_0000 when every macro passed
   * - 8
     - read
     - MBIST_CYCLES
     - 0x028
     -
     - 0x0000_1604 (5,636) for a complete run
   * - 9
     - write
     - CTRL
     - 0x004
     - 0x0000_0001
     - back to functional operation, BIST_SEL cleared

CTRL leaves reset with ENABLE at 1, and BIST_SEL is set only by a write that
finds ENABLE already 0 and the datapath idle, so step 1 is needed even
straight after power-up. The full rule is given in `Interface
<interface.rst>`_, sections Registers and Memory BIST. After power-up the
first STATUS read of step 2 returns 0.

Writes are not posted, so the START write has reached the core when its
transfer completes. The first STATUS read after it returns 0x0000_0002
(MBIST_BUSY), and the run ends with 0x0000_0004 (MBIST_DONE). A STATUS of 0
at step 6 means that START was ignored because BIST_SEL was 0, and the
sequence must go back to step 2. A host that bounds the wait must allow at
least 20,000 core cycles (18.8 us), the limit that the specification sets for
a run, plus its own polling time.

While a run is in progress:

* ``rst_n`` must stay high. A core reset aborts the run and resets
  MBIST_FAIL, MBIST_CYCLES and MBIST_DONE to 0.
* CTRL must not be written. Such a write changes ENABLE only and leaves
  BIST_SEL at 1.
* ``test_mode`` and ``scan_en`` must stay 0, and ``clk`` must keep running at
  its functional period, at which the BIST paths through the collars are
  timed (constraint mode ``mbist``).
* MBIST_FAIL and MBIST_CYCLES must not be taken as a result. START clears
  MBIST_FAIL, and MBIST_CYCLES holds the count of the previous run until the
  end of this one.

A pulse of ``hresetn``, a further START (ignored) and STATUS polling at any
rate do not disturb a run. ``coef_ready`` and ``res_valid`` are low while
BIST_SEL is 1, so a coefficient beat presented during the run waits and is
taken after step 9. The run overwrites every word of every macro, and no
unit reads a buffer word that it has not written, so later units are not
affected. MBIST_FAIL, MBIST_CYCLES and MBIST_DONE keep their values until the
next START or core reset.


Registers
---------

All registers are in the core clock domain and are reset by the core reset
only. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 9 14 8 13 8 12 36

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x004
     - CTRL
     - 0
     - ENABLE
     - RW
     - 1
     - units are accepted while 1
   * - 0x004
     - CTRL
     - 1
     - BIST_SEL
     - RW
     - 0
     - collars on the BIST side, written 1 only under the rule of step 3
   * - 0x008
     - STATUS
     - 0
     - BUSY
     - RO
     - 0
     - a unit is in the datapath
   * - 0x008
     - STATUS
     - 1
     - MBIST_BUSY
     - RO
     - 0
     - a run is in progress
   * - 0x008
     - STATUS
     - 2
     - MBIST_DONE
     - RO
     - 0
     - set at the end of a run, cleared by START
   * - 0x020
     - MBIST_CTRL
     - 0
     - START
     - WO
     - reads 0
     - a write of 1 starts a run if BIST_SEL is 1 and no run is in progress
   * - 0x024
     - MBIST_FAIL
     - 15:0
     - FAIL
     - RO
     - 0x0000
     - bit n set when macro n failed in the last completed run
   * - 0x028
     - MBIST_CYCLES
     - 15:0
     - CYCLES
     - RO
     - 0x0000
     - core cycles with MBIST_BUSY at 1 in the last completed run

MBIST_BUSY falls, MBIST_DONE rises and MBIST_CYCLES and MBIST_FAIL are loaded
at the same core clock edge.


Fail bits
---------

Each macro sits in a collar wrapper, ``sram_sp_256x64`` for the single-port
RAMs and ``sram_1r1w_128x64`` for the register files, with the macro as
``u_macro``. The paths below are the RTL instance paths under ``itx``.

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 22 18

   * - Bit
     - Mask
     - Instance
     - Macro cell
     - Group
   * - 0
     - ``0x0001``
     - ``u_coef_buffer.u_bank0.u_macro``
     - ``fakeram_256x64``
     - coefficient buffer
   * - 1
     - ``0x0002``
     - ``u_coef_buffer.u_bank1.u_macro``
     - ``fakeram_256x64``
     - coefficient buffer
   * - 2
     - ``0x0004``
     - ``u_coef_buffer.u_bank2.u_macro``
     - ``fakeram_256x64``
     - coefficient buffer
   * - 3
     - ``0x0008``
     - ``u_coef_buffer.u_bank3.u_macro``
     - ``fakeram_256x64``
     - coefficient buffer
   * - 4
     - ``0x0010``
     - ``u_transpose_buffer.u_bank0.u_macro``
     - ``fakeregfile_128x64``
     - transpose buffer
   * - 5
     - ``0x0020``
     - ``u_transpose_buffer.u_bank1.u_macro``
     - ``fakeregfile_128x64``
     - transpose buffer
   * - 6
     - ``0x0040``
     - ``u_transpose_buffer.u_bank2.u_macro``
     - ``fakeregfile_128x64``
     - transpose buffer
   * - 7
     - ``0x0080``
     - ``u_transpose_buffer.u_bank3.u_macro``
     - ``fakeregfile_128x64``
     - transpose buffer
   * - 8
     - ``0x0100``
     - ``u_transpose_buffer.u_bank4.u_macro``
     - ``fakeregfile_128x64``
     - transpose buffer
   * - 9
     - ``0x0200``
     - ``u_transpose_buffer.u_bank5.u_macro``
     - ``fakeregfile_128x64``
     - transpose buffer
   * - 10
     - ``0x0400``
     - ``u_transpose_buffer.u_bank6.u_macro``
     - ``fakeregfile_128x64``
     - transpose buffer
   * - 11
     - ``0x0800``
     - ``u_transpose_buffer.u_bank7.u_macro``
     - ``fakeregfile_128x64``
     - transpose buffer
   * - 12
     - ``0x1000``
     - ``u_reorder_buffer.u_bank0.u_macro``
     - ``fakeram_256x64``
     - reorder buffer
   * - 13
     - ``0x2000``
     - ``u_reorder_buffer.u_bank1.u_macro``
     - ``fakeram_256x64``
     - reorder buffer
   * - 14
     - ``0x4000``
     - ``u_reorder_buffer.u_bank2.u_macro``
     - ``fakeram_256x64``
     - reorder buffer
   * - 15
     - ``0x8000``
     - ``u_reorder_buffer.u_bank3.u_macro``
     - ``fakeram_256x64``
     - reorder buffer

Every macro is tested over all 64 bits, including the bits that the datapath
leaves unused (63:36 in the coefficient buffer, 63:48 in the reorder buffer).
A fault in an unused bit therefore fails its macro.


Algorithm
---------

The controller runs March C- over the 8-bit address range 0 to 255, with ten
operations a word:

   up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0)

It runs the March twice, first over a checkerboard background and then over
a solid one. Because the solid background comes second, every word holds
zero when the March ends.

.. list-table:: Backgrounds
   :header-rows: 1

   * - Background
     - "0" word, even address
     - "0" word, odd address
     - "1" word
   * - checkerboard
     - 0xAAAA_AAAA_AAAA_AAAA
     - 0x5555_5555_5555_5555
     - the "0" word inverted
   * - solid
     - 0x0000_0000_0000_0000
     - 0x0000_0000_0000_0000
     - 0xFFFF_FFFF_FFFF_FFFF

The 256-word and 128-word banks run in the same pass. The 128-word collars
drop every command whose address has bit 7 set and ignore its compare, so
they see a complete March C- over their own 128 words. They are active in
the first half of an up element and in the second half of a down element,
and idle in the other half. Every write of the March is made with the
register-file write mask at all ones.

After the March, one idle cycle separates the last March compare from the
lane-mask element, which tests the write mask of the 1R1W banks. The
controller raises ``bist_mask_sel`` for the whole element, and the
register-file collars then write through the lane mask
0x0000_FFFF_0000_FFFF instead of all ones. At each address from 0 to 127 the
element makes four operations over the zero background:

#. write all ones through the lane mask,
#. read and expect 0x0000_FFFF_0000_FFFF,
#. write zero through the lane mask,
#. read and expect zero.

The March writes with every mask bit at 1 and catches a mask bit stuck at 0.
A mask bit stuck at 1 in bits 31:16 or 63:48 lets the first write of the
element set that bit, and the read after it fails. The single-port collars
drop every command and compare while ``bist_mask_sel`` is 1, so they take no
part in the element.

Every collar adds one register stage on the BIST bus in front of its mux and
delays its compare by the same cycle. A read issued by the controller in
cycle t reaches the macro in cycle t + 1, and its data is compared in cycle
t + 2, at the end of which the fail flag is set.

.. list-table:: Cycle count
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Cycles
   * - March C-, checkerboard, 10 operations x 256 addresses
     - 2,560
   * - March C-, solid, 10 operations x 256 addresses
     - 2,560
   * - idle cycle before the lane-mask element
     - 1
   * - lane-mask element, 4 operations x 128 addresses
     - 512
   * - collar stage of the last read
     - 1
   * - compare of the last read
     - 1
   * - fail flags loaded into MBIST_FAIL
     - 1
   * - total
     - 5,636

MBIST_BUSY rises at the edge that takes START, and the first write is on the
bus in the first busy cycle. The 5,632 operations and the idle cycle fill
cycles 1 to 5,633, so the last read is issued in cycle 5,633. It reaches the
macros in cycle 5,634 and is compared in cycle 5,635. In cycle 5,636 every
fail flag is final, and at the end of that cycle MBIST_FAIL and MBIST_CYCLES
are loaded, MBIST_BUSY falls and MBIST_DONE rises. MBIST_CYCLES counts the
busy cycles, so it reads 5,636, which is the figure that the testbench
measures. The sequence does not depend on data or on faults, so every
complete run takes the same count, and the testbench requires 5,636 of each.


Not tested
----------

The run leaves the following untested:

* The functional side of every collar. The BIST bus enters each macro
  through the BIST leg of the collar mux and is compared at the macro's
  output, so the functional legs of the mux, the buffers' address, data and
  enable logic, and their read capture after the bank select are not
  exercised.
* Write masks other than all ones and the lane mask. The transpose buffer
  writes through seven mask groups (bits 15:0, 20:16, 31:21, 41:32, 47:42,
  62:48 and 63), and a mask bit stuck at 1 in bits 15:0 or 47:32 passes.
* Read and write together on the 1R1W banks. The controller never issues a
  read and a write in one cycle, and both ports take the same address, so
  neither a read during a write nor interference between the ports is
  tested.
* Data retention. The sequence has no pause, and every word is read back at
  most 1,021 cycles (0.96 us) after it was written.
* Faults that this March does not cover. A word is never read twice without
  a write in between, so a fault that only a second read exposes (deceptive
  read-destructive) passes. Linked coupling faults and neighbourhood
  pattern-sensitive faults are not covered. Two bits of one word with the
  same parity hold the same value in both backgrounds, so coupling between
  them that needs opposite values is not tested.
* The BIST logic itself. Nothing forces a compare to fail, so a comparator or
  fail flag stuck at pass is not seen by the run.

MBIST_FAIL names the failing macro only. The failing address, element and
bit are not recorded.


Results
-------

The testbench's ``mbist`` run makes five MBIST runs. The first has an
``hresetn`` pulse in its middle. The next three each have a fault planted in
one macro's simulation model, bit 37 of its read data stuck at 1, one macro
of each group, and the last runs after the fault is removed. Each run's
MBIST_FAIL and MBIST_CYCLES are read over AHB.

Sign-off's release run on commit ``cab1799`` ran it on the RTL (``bench``),
and on the synthesized and the final netlist from three random starts and
from all ones (``gatesim``). All nine runs passed and printed the same
lines, so the table holds for each of them.

.. list-table::
   :header-rows: 1
   :widths: 8 46 20 26

   * - Run
     - Planted fault
     - MBIST_FAIL
     - MBIST_CYCLES
   * - 1
     - none
     - 0x0000
     - 5,636
   * - 2
     - macro 2, ``u_coef_buffer.u_bank2.u_macro``
     - 0x0004
     - 5,636
   * - 3
     - macro 9, ``u_transpose_buffer.u_bank5.u_macro``
     - 0x0200
     - 5,636
   * - 4
     - macro 13, ``u_reorder_buffer.u_bank1.u_macro``
     - 0x2000
     - 5,636
   * - 5
     - none
     - 0x0000
     - 5,636

Each planted fault sets its own macro's bit and no other. The first run
gives the figure ``mbist_cycles`` of 5,636, against the limit of 20,000.
