Interface
=========

``itx`` is a multi-format inverse transform block for H.264, HEVC, VP9 and
AV1. Dequantized coefficients of one transform unit at a time arrive on a
valid/ready stream at the west edge. The block applies the two
one-dimensional inverse passes that the unit's codec and kernel pair call
for and sends raster residuals on a valid/ready stream at the east edge.
Control, status, error counters and memory BIST are reached through an
AHB-Lite slave on the fabric clock. The registers themselves are in the core
clock domain behind a register bridge.

The value of every residual is defined by the arithmetic of the design
(`Piacenza-ITX <itx.rst>`_, section Arithmetic), which the reference
model implements.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 9 7 49

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.0625 GHz (941 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low, asynchronous assertion
   * - ``coef_valid``
     - in
     - 1
     - ``clk``
     - west
     - coefficient beat valid
   * - ``coef_ready``
     - out
     - 1
     - ``clk``
     - west
     - coefficient beat accepted when high together with ``coef_valid``
   * - ``coef_data``
     - in
     - 96
     - ``clk``
     - west
     - four coefficients and the sideband
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - east
     - residual beat valid
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - east
     - residual beat taken when high together with ``res_valid``
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - east
     - four residuals and the position
   * - ``hclk``
     - in
     - 1
     -
     - south
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - south
     - fabric reset, active low, asserted and released synchronously
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - south
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - south
     - byte address, bits 1:0 ignored
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - south
     - IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - south
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - south
     - only 2 (32 bits) is legal
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - south
     - write data, data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - south
     - bus HREADY, the previous transfer has completed
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - south
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - south
     - low for a wait state
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - south
     - 0 OKAY, 1 ERROR
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in scan test, 0 otherwise
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - scan shift enable, 0 outside scan shift
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - south
     - scan chain outputs, tied low in the RTL

That is 98 pins on the west edge, 66 on the east edge and 124 on the south
edge. The AHB inputs are 52 pins and the AHB outputs 34.

Every output is driven straight from a flop. Every input reaches a flop
through at most one level of enable or decode logic. Both streams have a
two-entry skid buffer at the boundary, and ``res_ready`` drives the load
enables of the output skid buffer through one 2:1 mux. The AHB
address-phase decode of ``ahb_hsel``, ``ahb_htrans`` and ``ahb_hready`` sits in
front of the slave's flops.

The parameter ``MULTIPLIERS`` sets the multipliers in each transform engine.
It defaults to 10 and accepts 9 to 16. It changes throughput, never results.

``test_mode`` and ``scan_en`` must be 0 in functional and MBIST operation.
``scan_in`` is ignored there, and ``scan_out`` carries the chains only after
scan insertion.


Coefficient stream
------------------

A beat is transferred at a rising edge of ``clk`` at which ``coef_valid`` and
``coef_ready`` are both high. The block looks at ``coef_data`` only in those
cycles, so the source may change or withdraw a beat that has not been taken.

.. list-table:: Coefficient beat
   :header-rows: 1
   :widths: 20 80

   * - ``coef_data`` bits
     - Content
   * - 17:0
     - coefficient at column c, signed two's complement
   * - 35:18
     - coefficient at column c + 1
   * - 53:36
     - coefficient at column c + 2
   * - 71:54
     - coefficient at column c + 3
   * - 95:72
     - sideband (bit n of the sideband is ``coef_data[72 + n]``)

.. list-table:: Sideband
   :header-rows: 1
   :widths: 14 14 14 58

   * - Sideband bits
     - ``coef_data`` bits
     - Field
     - Encoding
   * - 2:0
     - 74:72
     - ``size_w``
     - log2(width) - 2, so 0 to 4 give widths 4 to 64. 5 to 7 are illegal
   * - 5:3
     - 77:75
     - ``size_h``
     - log2(height) - 2, as ``size_w``
   * - 7:6
     - 79:78
     - ``codec``
     - 0 H.264, 1 HEVC, 2 VP9, 3 AV1
   * - 10:8
     - 82:80
     - ``kernel_row``
     - kernel of the horizontal 1-D transforms along rows: 0 DCT, 1 ADST
       (DST-VII for HEVC), 2 FLIPADST, 3 identity, 4 WHT, 5 to 7 illegal
   * - 13:11
     - 85:83
     - ``kernel_col``
     - kernel of the vertical 1-D transforms along columns, encoded as
       ``kernel_row``
   * - 14
     - 86
     - ``depth10``
     - 0 for 8-bit video, 1 for 10-bit
   * - 15
     - 87
     - ``first``
     - first beat of a unit
   * - 16
     - 88
     - ``last``
     - last beat of a unit
   * - 23:17
     - 95:89
     - reserved
     - ignored

The unit's parameters (size, codec, kernels, depth) are taken from its first
beat only. The ``first`` and ``last`` flags are read on every beat.

Coded region
~~~~~~~~~~~~

A unit of width W and height H is sent as its coded region only, which is
cw = min(W, 32) columns by ch = min(H, 32) rows in raster order, which is
row 0 columns 0 to 3, then columns 4 to 7, and so on, then row 1. A full unit is
cw x ch / 4 beats. Coefficients outside the coded region (the zero-out half of
a 64-point dimension) are zero and are never sent.

.. list-table:: Beats of a full unit
   :header-rows: 1

   * - W x H
     - Beats in
     - Beats out
   * - 4 x 4
     - 4
     - 4
   * - 8 x 8
     - 16
     - 16
   * - 16 x 16
     - 64
     - 64
   * - 32 x 32
     - 256
     - 256
   * - 64 x 64
     - 256
     - 1,024
   * - 64 x 16
     - 128
     - 256
   * - 16 x 64
     - 128
     - 256

Units
~~~~~

A unit starts on an accepted beat with ``first`` = 1. It ends on its beat
with ``last`` = 1, or after cw x ch / 4 beats if no beat before carried
``last`` = 1. Ending by count is normal operation and sets no error. A unit
that ends early on ``last`` = 1 has zeros for every coefficient after its last
beat. One beat with both flags set is a complete unit.

Every unit that starts is transformed and produces exactly one unit of
residuals of its declared size. Units leave the block in the order in which
they started, whatever their sizes.

The following cases depart from a well-formed stream. Each sets a sticky bit
of the ERROR register.

.. list-table::
   :header-rows: 1
   :widths: 22 48 14

   * - Case
     - Result
     - ERROR bit
   * - Stray beat (``first`` = 0 while no unit is open)
     - The beat is dropped. No unit starts.
     - STRAY
   * - Truncated unit (``first`` = 1 while a unit is open)
     - The open unit ends and is transformed with its missing coefficients
       taken as zero. It sends a full unit of residuals of its declared size
       before the next unit's residuals. The beat starts the next unit.
     - TRUNCATED
   * - Illegal unit (an illegal size code, kernel code or shape, or a kernel
       that its codec lacks at that size)
     - The unit consumes its beats like any other unit and sends a unit of
       zero residuals of its declared size. An illegal size code (5 to 7 in
       either dimension) makes the unit 4 x 4, both for beat counting
       (at most 4 beats) and for its output. Its zeros can leave before its
       last beat is taken.
     - ILLEGAL

A truncating beat that itself starts an illegal unit sets both TRUNCATED and
ILLEGAL. Because a unit starts only on ``first`` = 1, the stream realigns at
the next first beat after a lost last beat or a core reset.

A unit is counted in UNITS_IN, and a beat's stream event sets its ERROR bit,
when the unpacker takes the beat from the two-entry input skid buffer. A beat
waits there while the coefficient buffer has no free half or the unpacker
zero-fills the end of a unit, with BUSY at 1.

``coef_ready`` is low while the core is in reset, while CTRL.ENABLE is 0,
while CTRL.BIST_SEL is 1, and while the unpacker has no free half of the
coefficient buffer. A unit that is open when ``coef_ready`` falls stays open
and continues with the next accepted beat.

Legal combinations
~~~~~~~~~~~~~~~~~~

A kernel's legality is checked per dimension: ``kernel_row`` against the width
W and ``kernel_col`` against the height H. WHT on one dimension requires WHT on
the other.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Codec
     - Shapes (W x H)
     - Kernels (row, column)
   * - H.264
     - 4 x 4, 8 x 8
     - DCT, DCT only
   * - HEVC
     - 4 x 4, 8 x 8, 16 x 16, 32 x 32
     - DCT, DCT at every size. DST-VII (code 1), DST-VII at 4 x 4 only.
       Identity, identity (transform skip) at every size. No mixed pairs.
   * - VP9
     - 4 x 4 to 32 x 32, square
     - Each dimension independently DCT or ADST at 4, 8 and 16, DCT only at
       32. WHT, WHT at 4 x 4 only (lossless).
   * - AV1
     - W and H from 4 to 64 in the ratios 1:1, 1:2, 2:1, 1:4 and 4:1
     - Per dimension, DCT at lengths 4 to 64, ADST and FLIPADST at 4 to 16,
       identity at 4 to 32. WHT, WHT at 4 x 4 only (lossless). A 64-point
       dimension is DCT only.

Every combination outside this table is an illegal unit. Both depths are
legal for every codec.


Residual stream
---------------

A beat is transferred at a rising edge of ``clk`` at which ``res_valid`` and
``res_ready`` are both high. Once ``res_valid`` is high it stays high, and
``res_data`` stays unchanged, until the beat is taken. Only a core reset
withdraws a beat. With ``res_ready`` held high the block can send one beat
every cycle.

.. list-table:: Residual beat
   :header-rows: 1
   :widths: 20 80

   * - ``res_data`` bits
     - Content
   * - 11:0
     - residual at column c, signed 12 bits
   * - 23:12
     - residual at column c + 1
   * - 35:24
     - residual at column c + 2
   * - 47:36
     - residual at column c + 3
   * - 53:48
     - row (0 to 63)
   * - 59:54
     - column c of the first of the four residuals (0 to 60)
   * - 60
     - first beat of the unit
   * - 61
     - last beat of the unit
   * - 63:62
     - zero

The position field is ``res_data[63:48]``, bit n of it being ``res_data[48 + n]``.
A unit of W x H residuals is sent as W x H / 4 beats in raster order over the
full declared size, row 0 columns 0 to 3 first, then columns 4 to 7, and so
on, then row 1. An illegal size code sends 4 x 4. A residual is a value from
-2,048 to 2,047.

``res_valid`` is low while the core is in reset and while an MBIST run is in
progress.


Registers
---------

The registers are 32-bit words at the addresses below. Only 32-bit accesses
are legal. Bits not listed read 0 and ignore writes. A write to a read-only
register or to an unmapped address is ignored with an OKAY response, and an
unmapped address reads 0. All registers are in the core clock domain and are
reset by the core reset only.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x49545803
     - block identification, [7:0] revision
   * - 0x004
     - CTRL
     - RW
     - 0x00000001
     - [0] ENABLE, [1] BIST_SEL
   * - 0x008
     - STATUS
     - RO
     - 0x00000000
     - [0] BUSY, [1] MBIST_BUSY, [2] MBIST_DONE, [3] ERROR_ANY
   * - 0x00C
     - ERROR
     - W1C
     - 0x00000000
     - [0] STRAY, [1] TRUNCATED, [2] ILLEGAL
   * - 0x010
     - UNITS_IN
     - RO
     - 0x00000000
     - units started, 32 bits, wraps
   * - 0x014
     - UNITS_OUT
     - RO
     - 0x00000000
     - units whose last residual beat was sent, 32 bits, wraps
   * - 0x020
     - MBIST_CTRL
     - WO
     - reads 0
     - [0] START
   * - 0x024
     - MBIST_FAIL
     - RO
     - 0x00000000
     - [15:0] fail bit per macro
   * - 0x028
     - MBIST_CYCLES
     - RO
     - 0x00000000
     - core cycles of the last completed MBIST run

.. list-table:: Fields
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Behaviour
   * - CTRL.ENABLE
     - Units are accepted while it is 1. Clearing it stops new beats, and the
       units already in the block complete and send their residuals.
   * - CTRL.BIST_SEL
     - Selects the BIST side of the memory collars. A CTRL write sets it to
       the written value only if ENABLE is 0 in the core cycle of the write
       and was 0 in the two core cycles before it, the written ENABLE is 0
       and the datapath is idle (STATUS.BUSY = 0). Every other CTRL write clears it, except that
       a CTRL write during an MBIST run leaves it unchanged. Because
       ``coef_ready`` follows ENABLE one cycle late, no beat can then be in
       the block that BUSY does not show, and the collar select changes only
       with every memory enable low on both sides of the collar. Two CTRL
       writes over AHB are always further apart than two core cycles, so to
       software the rule reads as ENABLE already 0 before the write.
   * - STATUS.BUSY
     - 1 from the acceptance of a unit's first beat until its last residual
       beat is sent, for any unit. An illegal unit keeps BUSY at 1 until its
       last beat is taken and the engines have passed over its beats, even
       when its zeros have left. A unit held open by a cleared ENABLE keeps
       BUSY at 1.
   * - STATUS.MBIST_BUSY
     - 1 while an MBIST run is in progress.
   * - STATUS.MBIST_DONE
     - Set at the end of a run, cleared by the START of the next.
   * - STATUS.ERROR_ANY
     - Revision 0x02 and later; revision 0x01 reads the bit as 0. A register that
       takes the OR of the three ERROR bits at every core clock, so it is 1
       while any ERROR bit is 1 and follows ERROR by one core cycle. Its reset
       value is 0, and the core reset clears it as it clears ERROR. After a
       write of 1 that clears the last ERROR bit, ERROR reads 0 at once and
       ERROR_ANY one core cycle later; an event that sets an ERROR bit sets
       ERROR_ANY one core cycle later. Two AHB accesses are always further
       apart than two core cycles, so software never sees the lag: a read of
       STATUS after a read or write of ERROR agrees with the ERROR value that
       that access saw or left.
   * - ERROR.STRAY, TRUNCATED, ILLEGAL
     - Set by the stream events above, when the unpacker takes the beat,
       and held until a write of 1 to the bit. A write of 0 leaves the bit
       unchanged.
   * - UNITS_IN
     - Counts units as the unpacker takes their first beats from the input
       skid buffer, legal, illegal and truncated alike. Stray beats are not
       counted.
   * - UNITS_OUT
     - Counts units as their last residual beat is sent.
   * - MBIST_CTRL.START
     - A write of 1 starts a run if CTRL.BIST_SEL is 1 and no run is in
       progress. It is ignored otherwise.
   * - MBIST_FAIL
     - Bit n is 1 when macro n failed in the last completed run. Cleared by
       START and loaded at the end of the run.
   * - MBIST_CYCLES
     - Core cycles during which MBIST_BUSY was 1 in the last completed run.
       It keeps the previous value while a run is in progress.

A read returns the register's value at the start of the core cycle in which
the bridge performs it. BUSY rises at the ``clk`` edge after a first beat is
accepted. UNITS_IN and the ERROR bits change at the edge at which the unpacker
takes the beat, which is the edge after its acceptance unless beats wait in
the skid buffer. UNITS_OUT counts a unit at the edge after its last residual
beat is taken, and BUSY falls there when no other unit is in the block.
ERROR_ANY follows one edge later.

The ID register's revision byte tells the revisions of the block apart.

.. list-table::
   :header-rows: 1

   * - Revision
     - Release
     - Differences
   * - 0x01
     - 1.2
     - no STATUS.ERROR_ANY
   * - 0x02
     - 1.3
     - a metal-only revision of 0x01 that adds STATUS.ERROR_ANY
   * - 0x03
     - 1.4
     - a new layout with STATUS.ERROR_ANY, whose transpose buffer is allocated
       by the words that a unit needs

The registers behave alike in every revision but for ERROR_ANY. A driver that
uses ERROR_ANY reads ID first and falls back to reading ERROR on revision 0x01.


AHB-Lite slave
--------------

The slave takes a transfer in an address phase in which ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ, which are treated
alike). ``ahb_haddr[1:0]`` are ignored and ``ahb_haddr[11:2]`` select the word.
Writes are not posted. A write ends only after the core has performed it, so
a read that follows sees its effect.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Transfer
     - Response
   * - IDLE or BUSY, or ``ahb_hsel`` low
     - OKAY with no wait state
   * - NONSEQ or SEQ with ``ahb_hsize`` other than 2
     - ERROR, no register access
   * - NONSEQ or SEQ while the core is in reset
     - ERROR, no register access
   * - NONSEQ or SEQ, 32 bits, core running
     - Wait states while the access crosses to the core and back, then OKAY
       (with ``ahb_hrdata`` for a read)
   * - Any transfer while ``hresetn`` is low
     - Ignored, ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY

An ERROR response takes the usual two cycles, first ``ahb_hreadyout`` low
with ``ahb_hresp`` high, then both high. ``ahb_hresp`` is low in every wait state of
an OKAY transfer. ``ahb_hrdata`` is defined only in the last cycle of an OKAY
read.

The number of wait states depends on the phase between the two clocks and is
not fixed. With ``clk`` at 941 ps and ``hclk`` at 2.5 ns a register access,
including the drain of the previous handshake, completes within 16 ``hclk``
cycles of its address phase.


Register bridge
---------------

The bridge carries one access at a time from ``hclk`` to ``clk`` with a
four-phase request and acknowledge, each crossing through a two-flop
synchronizer. Its front half (``hclk``) holds the address, write data,
direction and request stable for the whole handshake. Its core half performs
the access in one core cycle and returns read data with the acknowledge.
Accesses are performed in the order in which they were issued on AHB, each
at most once.

The front half starts a new access only when the previous handshake has
drained, with the request and the synchronized acknowledge both low. Until
then the new transfer gets wait states. The core half acts only on a
request that it has seen low since its own reset ended, so an access is
never performed twice across a reset.

The front half's handshake, address and data flops are reset by the core
reset (synchronized to ``hclk``), never by ``hresetn``.

The core half starts serving requests only in a core cycle in which it is
out of reset and still sees the front half's reset indication, which ends at
the fourth rising ``hclk`` edge after ``rst_n`` rises and reaches the core
half through a two-flop synchronizer. In functional and MBIST operation the
``clk`` period must therefore be shorter than three quarters of the ``hclk``
period (941 ps against 2.5 ns is 0.38). With a slower ``clk``, the register
bridge can miss the end of a core reset and then never completes an access.


Resets
------

``rst_n`` is the core reset. It enters the core clock domain through a reset
synchronizer (asynchronous assertion, which catches a pulse of any length,
then a two-flop synchronous release) followed by a two-flop synchronizer, and
is then used as a synchronous reset. It enters the ``hclk`` domain the same
way and there tells the AHB slave and the bridge front half that the core is
in reset. With ``test_mode`` = 1 the reset synchronizers are bypassed.

``hresetn`` is the fabric reset. It is asserted and released synchronously to
``hclk`` and resets only the AHB slave's protocol state.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Units in flight are discarded, including beats accepted after
       ``rst_n`` fell. ``coef_ready`` and ``res_valid`` are low. Every register
       takes its reset value, and a running MBIST run is aborted. The AHB
       slave keeps answering and gives ERROR to every NONSEQ or SEQ
       transfer. The bridge drops its pending request, so a transfer waiting
       on it completes with ERROR unless it completes by the third rising
       ``hclk`` edge after ``rst_n`` falls.
   * - ``hresetn`` alone
     - The AHB slave's protocol state is reset and ``ahb_hreadyout`` is high.
       The datapath, the registers and a running MBIST run are untouched. A
       handshake in flight completes at the core with its address and data
       held stable, so a write cut off by the fabric reset is performed once
       or not at all, and its result is discarded at the front half.
   * - both
     - Both of the above. The slave gives ERROR to transfers until the core
       is out of reset as seen from ``hclk``.

Timing of the core reset as seen at the ports:

* ``coef_ready`` and ``res_valid`` are low from the third rising ``clk`` edge
  after ``rst_n`` falls. A residual beat taken at one of the first three
  rising ``clk`` edges after ``rst_n`` falls belongs to a unit that the reset
  discards.
* ``coef_ready`` and ``res_valid`` stay low until at least the fifth rising
  ``clk`` edge after ``rst_n`` rises, and ``coef_ready`` then rises, by the
  sixth edge, when ENABLE is 1. The sixth can come when ``rst_n`` rises
  within a setup time of an edge.
* ERROR responses start at the latest with an address phase at the third
  rising ``hclk`` edge after ``rst_n`` falls. A transfer whose address phase
  comes six or more rising ``hclk`` edges after ``rst_n`` rises is performed
  normally, with the clocks in the ratio that Register bridge gives. In
  between either response can occur, and an ERROR transfer has no effect.
* ``res_ready`` is ignored while the core is in reset.

The slave takes a transfer whose address phase is at the first rising
``hclk`` edge at which ``hresetn`` is high. If the handshake cut off by the
fabric reset has not drained yet, that transfer gets wait states until it
has. The two resets may be asserted and released in any order.


Memory BIST
-----------

One March controller tests all 16 macros at once through their collars at
the core clock. A run is started over AHB while the datapath is idle and
disabled. It holds ``coef_ready`` and ``res_valid`` low and leaves the memory
contents undefined, which does not affect later units because no unit reads
a buffer word that it has not written.

Programming sequence:

1. Write CTRL = 0x0 to stop accepting units.
2. Read STATUS until BUSY = 0. A unit that is open when ENABLE is cleared
   keeps BUSY at 1 until its remaining beats are sent with ENABLE set
   again.
3. Write CTRL = 0x2 and read CTRL back. If BIST_SEL reads 0, the datapath was
   not idle, and steps 2 and 3 are repeated.
4. Write MBIST_CTRL = 0x1.
5. Read STATUS until MBIST_DONE = 1.
6. Read MBIST_FAIL (0 when every macro passed) and MBIST_CYCLES.
7. Write CTRL = 0x1 to return to functional operation.

At the end of a run MBIST_BUSY falls, MBIST_DONE rises and MBIST_CYCLES is
loaded in the same core cycle, and MBIST_FAIL is final by then. A complete run
takes fewer than 20,000 core cycles. The algorithm and its cycle count are in
the plan (`Piacenza-ITX <itx.rst>`_, section Memory BIST).

.. list-table:: MBIST_FAIL bits
   :header-rows: 1

   * - Bits
     - Macros
   * - 3:0
     - ``u_coef_buffer/u_bank0`` to ``u_bank3``
   * - 11:4
     - ``u_transpose_buffer/u_bank0`` to ``u_bank7``
   * - 15:12
     - ``u_reorder_buffer/u_bank0`` to ``u_bank3``


Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - CTRL write clearing ENABLE while a unit is in flight
     - The unit completes and its residuals are sent. An open unit waits
       for ENABLE.
   * - CTRL write of BIST_SEL = 1 while a unit is open or in flight
     - BIST_SEL is written 0.
   * - CTRL write of 0x2 while ENABLE is 1, with a first beat accepted in
       the same core cycle
     - ENABLE is cleared and BIST_SEL is written 0, because ENABLE was 1
       before the write. The unit completes and its residuals are sent, as
       for any write that clears ENABLE.
   * - CTRL write while an MBIST run is in progress
     - ENABLE takes the written value. BIST_SEL keeps its value, and
       ``coef_ready`` stays low while it is 1.
   * - START while a run is in progress, or while BIST_SEL is 0
     - Ignored. MBIST_DONE, MBIST_FAIL and MBIST_CYCLES are unchanged.
   * - START in the core cycle in which a run ends
     - Ignored, because the run is still in progress in that cycle.
   * - Unit start while BIST_SEL is 1 or a run is in progress
     - Cannot occur, because ``coef_ready`` is low.
   * - Write of 1 to an ERROR bit in the core cycle of a new event of that bit
     - The event wins and the bit stays 1.
   * - Two stream events in one cycle
     - Each sets its own ERROR bit.
   * - Read of a counter or status bit in the cycle it changes
     - The read returns the value before the change.
   * - UNITS_IN and UNITS_OUT changing in the same cycle
     - Both change. They are independent.
   * - ``res_ready`` low or high during a core reset
     - No effect. ``res_valid`` is low.
   * - A transfer while the previous handshake drains
     - Wait states until the drain completes, then the access.
   * - ``rst_n`` during a pending register access
     - The transfer completes with ERROR, or with OKAY if it completes by the
       third rising ``hclk`` edge after ``rst_n`` falls. A write that the core
       had already performed is undone by the register reset.
   * - ``hresetn`` during a pending register access
     - The access is performed once or not at all. Its response is lost.


Performance
-----------

The testbench prints three figures as lines ``FIGURE NAME VALUE``.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Figure
     - Definition
     - Limit
   * - ``cycles_per_kilosample``
     - Steady-state ``clk`` cycles between the last residual beats of
       consecutive units, per 1,000 residuals, for back-to-back units of one
       size with its slowest legal kernel pair, ``coef_valid`` never
       withheld and ``res_ready`` held high. The worst over every legal size,
       over the repeated HEVC 4:2:0 sequence (Y 32 x 32, Cb 16 x 16,
       Cr 16 x 16), and over repeated 4:2:0 coding units of two sizes in
       turn, each a luma unit followed by Cb and Cr units of half its width
       and height, all DCT at 10 bits and measured per pair of coding units:
       Y 32 x 32 with Y 16 x 16 and with Y 8 x 8 in HEVC, VP9 and AV1, Y
       64 x 64 with Y 16 x 16 and with Y 8 x 8 in AV1, and Y 16 x 16 with Y
       8 x 8 in HEVC.
     - at most 1,423
   * - ``unit4_latency_cycles``
     - ``clk`` cycles from the cycle in which the last coefficient beat of a
       4 x 4 unit is accepted to the cycle in which its last residual beat is
       sent, on an idle datapath with ``res_ready`` high. The worst over every
       legal 4 x 4 kernel pair.
     - at most 32
   * - ``mbist_cycles``
     - MBIST_CYCLES after a complete run.
     - below 20,000

.. list-table:: Steady-state interval per unit
   :header-rows: 1

   * - Size
     - Cycles per unit, at most
   * - 4 x 4
     - 22
   * - 8 x 8, 16 x 4
     - 91
   * - 16 x 8
     - 182
   * - 16 x 16
     - 364
   * - 32 x 32
     - 1,457
   * - 64 x 64
     - 5,830

Every other size is held to the same 1,423 cycles per 1,000 residuals.
