Piacenza-ITX
============

Piacenza-ITX (top module ``itx``) is the inverse transform of a video decoder
core. It takes the dequantized coefficients of one transform unit at a time,
applies the two one-dimensional inverse passes that the unit's codec and
kernel pair call for, and sends raster residuals to reconstruction. It covers
H.264, HEVC, VP9 and AV1 at unit sizes from 4 x 4 to 64 x 64, at 8-bit and
10-bit depth. One instance carries 4K60 10-bit 4:2:0 on its own. It is a
flat block in ASAP7 at 1.0625 GHz (941 ps) with about 121,000 standard cells
after synthesis at ``MULTIPLIERS`` = 10, 16 SRAM macros, memory BIST and scan.
The first plan counted about 50,000 cells; the size was corrected to the
measured one once the engines were complete.

The ports, stream formats, registers and reset behaviour are specified in
`Interface <interface.rst>`_. The transform engine is specified in
`Transform engine <engine.rst>`_.

H.264's luma DC Hadamard and its 2 x 2 chroma DC transform act on unscaled
levels and produce DC coefficients, not residuals, so they belong to
dequantization and are outside this block. The Walsh-Hadamard kernel here is
the lossless WHT of VP9 and AV1.


Kernels
-------

.. list-table::
   :header-rows: 1
   :widths: 10 14 52 24

   * - Codec
     - Sizes
     - Kernels
     - Pass order
   * - H.264
     - 4, 8
     - integer DCT
     - rows, then columns
   * - HEVC
     - 4 to 32
     - integer DCT, DST-VII at 4, transform skip at 4 to 32
     - columns, then rows
   * - VP9
     - 4 to 32
     - DCT, ADST at 4 to 16, WHT at 4
     - rows, then columns
   * - AV1
     - 4 to 64
     - DCT, ADST and FLIPADST at 4 to 16, identity at 4 to 32, WHT at 4
     - rows, then columns

The legal shapes and kernel pairs are listed in `Interface <interface.rst>`_,
section Legal combinations.

H.264 and HEVC round once per pass, so their DCTs and HEVC's DST-VII run as
exact sums of products, the DCTs in even-odd form. VP9 and AV1 round after
every rotation, so their DCTs and ADSTs run stage by stage as the standards'
butterfly processes. A sum of products rounded once gives different
residuals (an AV1 8 x 8 DCT unit with 71 at row 0, column 3 differs in
column 2). The staged ADST also costs far fewer products, about 80 for 16
points against 256 for a matrix. The 4-point ADSTs and DST-VII use their
factored forms of about eight products a vector, which keeps a 4 x 4 pass at
four issue cycles. AV1's 64-point DCT runs by its own stages as well, because
an even-odd 64-point DCT at 9 multipliers misses the 64 x 64 budget.


Arithmetic
----------

This section is normative. The reference model implements exactly this, and
rounding happens exactly where the standards put it.

The standards are cited below by title and by the names of their processes.
No copy of any of the four standards is held with the project, so their
clause and section numbers are not given, and the formulas here stand on
their own. The one document in hand on these transforms, a thesis on H.264
hardware encoding and the implementation of its integer transform and
quantization (chapter 4), supports only H.264's 4 x 4 integer transform and
its butterfly structure, and that in the forward direction.

Round2(x, n) = (x + 2^(n-1)) >> n for n > 0 with an arithmetic (flooring)
shift, and Round2(x, 0) = x. Sat(x, b) saturates x to a signed b-bit value,
and Clip3(lo, hi, x) clamps x to the range [lo, hi].

Pass 1 is the horizontal transform of every row (``kernel_row``) for H.264,
VP9 and AV1, and the vertical transform of every column (``kernel_col``) for
HEVC. Pass 2 is the other direction. Both engines saturate every input to
18 bits (Sat18) before use, which a conformant stream never reaches. The
final residual of every codec is saturated to 12 bits (-2,048 to 2,047) after
its last rounding shift.

.. list-table:: Rounding, clamp and scaling per codec
   :header-rows: 1
   :widths: 10 30 30 30

   * - Codec
     - Pass 1
     - Between passes
     - Pass 2 and residual
   * - H.264
     - the standard's butterflies with its truncating >> 1 and >> 2, no
       rounding
     - Sat21 (conformant streams fit 18 bits)
     - butterflies, r = Sat12((x + 32) >> 6)
   * - HEVC
     - inputs Sat16, one sum of products, g = Clip3(-32768, 32767,
       Round2(e, 7))
     - 16 bits
     - one sum of products, r = Sat12(Round2(f, bdShift)), bdShift =
       20 - BitDepth
   * - HEVC transform skip
     - g = Sat16(d)
     - 16 bits
     - r = Sat12(Round2(g << tsShift, bdShift)), tsShift = 5 + log2(N)
   * - VP9
     - butterflies, every rotation Round2(.., 14)
     - Sat21 (conformant streams fit 8 + BitDepth bits)
     - butterflies, r = Sat12(Round2(x, min(6, n + 2))), n = log2(N)
   * - VP9 lossless
     - WHT with shift 2
     - Sat21
     - WHT with shift 0, r = Sat12(x)
   * - AV1
     - scaling, clamp, staged transform with Round2(.., 12), Round2(..,
       rowShift), clamp to colClamp bits
     - 16 bits
     - staged transform with its clamps, r = Sat12(Round2(x, 4))
   * - AV1 lossless
     - WHT with shift 2, no clamps
     - Sat16
     - WHT with shift 0, r = Sat12(x)

H.264
~~~~~

ITU-T H.264, Advanced video coding for generic audiovisual services, its
transformation processes for 4 x 4 and 8 x 8 residual blocks. Rows, then
columns, through the standard's butterflies, including its truncating shifts by 1 and 2 on the odd
terms. Nothing is rounded or clamped between the passes. The result is
Sat12((x + 32) >> 6).

HEVC
~~~~

ITU-T H.265, High efficiency video coding, its transformation process for
the two stages, the intermediate clip and the transform matrices, and its
scaling and transformation process for bdShift, transform skip and the final
rounding. The DCT uses the standard's
integer matrix transMatrix at 4 to 32 points. The 4 x 4 DST-VII uses the
matrix with rows {29, 55, 74, 84}, {74, 74, 0, -74}, {84, -29, -74, 55} and
{55, -84, 74, -29}. Input coefficients are saturated to 16 bits. Each 1-D pass
is one exact sum of products. Pass 1 (columns) gives g = Clip3(-32768, 32767,
Round2(e, 7)). Pass 2 (rows) gives r = Sat12(Round2(f, bdShift)) with bdShift
= 20 - BitDepth, which is 12 at 8 bits and 10 at 10 bits.

Transform skip (identity, identity, square N = 4 to 32) gives g = Sat16(d) in
pass 1 and r = Sat12(Round2(g << tsShift, bdShift)) in pass 2 with tsShift =
5 + log2(N).

VP9
~~~

VP9 Bitstream and Decoding Process Specification, its 1-D transforms and its
2-D inverse transform process. The inverse
DCT and ADST are the standard's butterfly processes, with 14-bit cos64 and
sin64 constants and every rotation rounded by Round2(.., 14). The 4-point
ADST uses SINPI_1_9 = 5283, SINPI_2_9 = 9929, SINPI_3_9 = 13377 and SINPI_4_9
= 15212. Rows, then columns, with no rounding between the passes. The
intermediate is stored as Sat21, and conformant streams fit 8 + BitDepth
bits. The residual is r = Sat12(Round2(x, min(6, n + 2))) with n = log2(N).

Lossless units (WHT, WHT) use the inverse WHT with a shift of 2 on rows and 0
on columns. The residual is Sat12 of the result, with no final rounding.

AV1
~~~

AV1 Bitstream and Decoding Process Specification, its 1-D transforms and its
2-D inverse transform process. colShift is
4, and rowShift is Transform_Row_Shift[txSz]:

.. list-table::
   :header-rows: 1

   * - rowShift
     - Sizes (W x H)
   * - 0
     - 4 x 4, 4 x 8, 8 x 4
   * - 1
     - 8 x 8, 8 x 16, 16 x 8, 16 x 32, 32 x 16, 32 x 64, 64 x 32, 4 x 16,
       16 x 4
   * - 2
     - 16 x 16, 32 x 32, 64 x 64, 8 x 32, 32 x 8, 16 x 64, 64 x 16

The row pass handles each of the min(H, 32) coded rows in these steps:

1. T[j] is the coefficient for j < 32 and zero for j >= 32.
2. If log2(W) and log2(H) differ by 1, T[j] = Round2(T[j] x 2896, 12).
3. T[j] = Clip3(-2^(BitDepth+7), 2^(BitDepth+7) - 1, T[j]).
4. The 1-D transform of length W with cos_bit 12, every rotation rounded by
   Round2(.., 12), and every add or subtract result clamped to the stage
   range of BitDepth + 8 bits. The clamp is the behaviour of the AOM
   reference decoder, and conformant streams never reach it.
5. FLIPADST takes the ADST output reversed (T'[j] = T[W - 1 - j]).
6. Round2(.., rowShift), then a clamp to colClamp = Max(BitDepth + 6, 16)
   bits.

Rows 32 and above of a 64-high unit are zero. The column pass runs the 1-D
transform of length H on each of the W columns, with the inputs of rows 32
and above zero and every add or subtract result clamped to Max(BitDepth + 6,
16) bits. FLIPADST reverses the column output. The residual is r =
Sat12(Round2(x, 4)).

The kernels follow the 1-D transforms of the AV1 specification. The DCT at 4
to 64 points is its inverse DCT array process. The 4-point ADST uses the SINPI
values 1321, 2482, 3344 and 3803 with Round2(.., 12). The 8-point and
16-point ADSTs are the standard's rotation and add processes with their
output permutation and negation. The identity is Round2(x x 5793,
12) at 4 points, x x 2 at 8, Round2(x x 11586, 12) at 16 and x x 4 at 32.

Lossless units (WHT, WHT) use the WHT with a shift of 2 on rows and 0 on
columns, with no rowShift, colShift or clamps, and r = Sat12 of the result.
Their first-pass values are saturated to 16 bits for storage (Sat16); only
non-conformant streams exceed 16 bits there.

Intermediate storage
~~~~~~~~~~~~~~~~~~~~

HEVC and AV1 intermediates are 16 bits after their clamps (Sat16 for AV1
lossless units) and are stored as
four 16-bit lanes a 64-bit transpose word. H.264 and VP9 intermediates are not
clamped by their standards and need up to 18 bits at 10-bit depth (an H.264
4 x 4 DC of 40,000 gives a first-pass value of 40,000, and a VP9 32 x 32 flat
residual of 400 needs a first-pass DC of about 36,200), so they are stored as
Sat21 in three 21-bit lanes a word through the bit mask.


Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Unit
     - Module (instance)
     - Function
   * - unpacker
     - ``coef_unpack``
     - decodes the sideband, applies the stream rules, writes two banks of
       one coefficient-buffer half, zero-fills the rest of a short unit
   * - coefficient buffer
     - ``coef_buffer``
     - 4 single-port banks, two per unit in ping-pong, 1,024 coefficients a
       unit (two 18-bit coefficients a word)
   * - first-pass engine
     - ``txfm_engine`` (``u_pass1``)
     - even-odd and staged butterflies with ``MULTIPLIERS`` multipliers,
       rounding and clamps, a sequencer per codec, size and kernel
   * - transpose buffer
     - ``transpose_buffer``
     - 8 masked 1R1W banks allocated by words, lane writes from pass 1, an
       eight-bank gather and bank select into pass 2
   * - second-pass engine
     - ``txfm_engine`` (``u_pass2``)
     - the same module, given the second pass by its command
   * - reorder buffer
     - ``reorder_buffer``
     - 4 single-port banks, two halves in ping-pong for units up to 2,048
       samples, both halves for a 64 x 64 unit
   * - output formatter
     - ``res_pack``
     - raster reads, four residuals a beat with their position
   * - AHB slave
     - ``ahb_slave``
     - AHB-Lite protocol on ``hclk``
   * - register bridge
     - ``reg_bridge``
     - four-phase request and acknowledge between ``hclk`` and ``clk``
   * - core registers
     - ``core_regs``
     - control, status, errors, counters, MBIST control and results
   * - MBIST controller
     - ``mbist_ctrl``
     - one March sequencer broadcast to all 16 collars
   * - wrappers
     - ``sram_sp_256x64``, ``sram_1r1w_128x64``, ``clock_gate``,
       ``sync_2ff``, ``reset_sync``
     - macros with their BIST collars, the clock gate cell, synchronizers

Data flows west to east. The unpacker writes a unit's coded region into one
half of the coefficient buffer and zeros the rest of the row that holds the
last beat, so that no pass reads a word that its own unit did not write.
Pass 1 reads the unit vector by vector and writes its results into the
transpose buffer. Pass 2 gathers the other direction, and its 12-bit results
go to the reorder buffer, from which the output formatter reads raster
beats. Pass 1 and pass 2 work on different units at the same time, so a
unit's interval is set by the longer pass, not the sum of both.

Each engine issues ``MULTIPLIERS`` products a cycle. An HEVC 32-point DCT
vector costs about 384 products, so an HEVC 32 x 32 unit costs about 12,300
products a pass. That is about 1,230 cycles at 10 multipliers, 1,370 at 9 and
770 at 16, and it is the slowest legal unit.

Transpose buffer allocation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transpose buffer (8 banks of 128 words) is allocated as one circular
buffer over its 128 word addresses, in granules of four words. A word holds
four 16-bit values or three 21-bit values in every bank. A unit takes as many
granules as its pass-1 output needs, and its words follow on from the
previous unit's. The pass-1 output is W x min(H, 32) values for the
rows-first codecs and W x H for HEVC.

.. list-table::
   :header-rows: 1

   * - Unit
     - Pass-1 output
     - Words (granules)
   * - AV1 64 x 32, 64 x 64
     - 2,048 16-bit values
     - 64 (16)
   * - VP9 32 x 32
     - 1,024 21-bit values
     - 44 (11)
   * - HEVC and AV1 32 x 32
     - 1,024 16-bit values
     - 32 (8)
   * - 4 x 4, 16-bit lanes
     - 16 16-bit values
     - 1 (1)

Units are taken and released in unit order. Pass 1 takes a unit while at
least one granule is free, and each write of its vectors waits until the
words it reaches have been released, so pass 1 runs ahead of pass 2 as far as
the words allow. The queue of unit descriptors has one entry per granule, so
it never binds before the words do. Pass 2 starts a unit only after pass 1
has written the unit's last vector, and releases its granules when it has read
the unit's last vector.

Allocation by words lets pass 1 run ahead by any number of small units, so
coding units of two sizes in turn (for example HEVC Y 32 x 32, Cb and Cr
16 x 16, Y 8 x 8, Cb and Cr 4 x 4) keep the passes of the large units
overlapped. The slowest pair that ``cycles_per_kilosample`` covers is AV1 Y
64 x 64 with Y 8 x 8, whose next 64 x 64 unit waits for the words of the
previous one.


Throughput
----------

4K60 10-bit 4:2:0 is 3,840 x 2,160 x 1.5 x 60 = 746.5 Msamples/s. At 1.0625
GHz that is 0.7026 samples a cycle, so the block may take at most 1,423
cycles per 1,000 samples. A unit of W x H samples has a budget of about
W x H x 1.4233 cycles.

.. list-table::
   :header-rows: 1

   * - Size and slowest kernel pair
     - Samples
     - Budget (cycles)
     - Estimate at 10 multipliers
     - Limited by
   * - 4 x 4, any
     - 16
     - 22
     - 4 to 8
     - four beats in and out
   * - 8 x 8 and 16 x 4 ADST, ADST
     - 64
     - 91
     - about 40
     - 16 beats in and out, ADST16 stages
   * - 16 x 8 ADST, ADST
     - 128
     - 182
     - about 80
     - ADST16 stages
   * - 16 x 16 ADST, ADST
     - 256
     - 364
     - about 160
     - ADST16 stages
   * - 32 x 32 HEVC DCT
     - 1,024
     - 1,457
     - about 1,230
     - HEVC 32-point products
   * - 64 x 64 AV1 DCT
     - 4,096
     - 5,830
     - pass 2 plus 1,024 beats
     - reorder drain in series

A 64 x 64 unit uses both halves of the reorder buffer, so its 1,024-beat
drain cannot overlap the next unit's pass 2. Its pass 2 (64 vectors of 64
points) must therefore finish within 5,830 - 1,024 = 4,806 cycles, about 75
cycles or 750 products a vector at 10 multipliers and 675 at 9. An even-odd
64-point DCT costs about 684 products a vector, which fails at 9 multipliers
(about 5,890 cycles in all), so AV1's 64-point DCT runs by its stages. The
estimates in the table rest on product counts only, and the testbench
measures the real figures.


4 x 4 latency
-------------

A 4 x 4 unit must take at most 32 cycles from the cycle in which its last
coefficient beat is accepted to the cycle in which its last residual beat is
sent, with no back-pressure and an idle datapath. Every macro input comes from
a flop and every macro output goes to a flop, so each buffer costs a write
cycle, a read cycle and a capture cycle. Pass 2 starts only after pass 1 has
written the unit's last vector, and for the rows-first codecs the output
formatter starts only after pass 2 has written the last column.

.. list-table:: Planned schedule
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Ends in cycle
   * - last beat accepted into the input skid buffer
     - 0
     - 0
   * - last coefficient-buffer write
     - 1
     - 1
   * - four coefficient reads, the last one captured
     - 5
     - 6
   * - pass 1, pipeline latency at most 4
     - 4
     - 10
   * - last transpose write
     - 1
     - 11
   * - four transpose reads, the last one captured
     - 5
     - 16
   * - pass 2, pipeline latency at most 4
     - 4
     - 20
   * - last reorder write
     - 1
     - 21
   * - four reorder reads, the last one captured
     - 5
     - 26
   * - last beat in the output register and sent
     - 1
     - 27

That leaves 5 cycles of margin against 32.

Measured schedule
~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which the last coefficient beat of a 4 x 4 unit is
accepted, on an idle datapath with ``res_ready`` high. The table holds the
slowest pairs (every rows-first pair, 30 cycles). HEVC pairs take 28, because
their second-pass rows leave the reorder buffer in raster order as they are
written.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Ends in cycle
   * - unpacker decodes the last beat
     - 1
     - 1
   * - last coefficient-buffer write
     - 1
     - 2
   * - coefficient reads of rows 0 to 3
     - 4
     - 6
   * - first-pass input beats
     - 4
     - 8
   * - first-pass output beats (engine latency 4)
     - 4
     - 12
   * - transpose writes
     - 4
     - 13
   * - transpose gather reads
     - 4
     - 17
   * - second-pass input beats
     - 4
     - 19
   * - second-pass output beats
     - 4
     - 23
   * - reorder writes
     - 4
     - 24
   * - reorder reads of the four rows
     - 4
     - 28
   * - residual beats sent
     - 4
     - 30

The bench measured 30 cycles for all 22 rows-first 4 x 4 pairs of VP9 and AV1
and for H.264, and 28 for the four HEVC pairs (``test=unit4``). An engine
latency of 5 would give exactly 32.


Memories and collars
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 20 18 16 12

   * - Instances
     - Macro
     - Words x bits
     - Ports
     - MBIST bits
   * - ``u_coef_buffer/u_bank0`` to ``u_bank3``
     - ``fakeram_256x64``
     - 256 x 64
     - single port
     - 0 to 3
   * - ``u_transpose_buffer/u_bank0`` to ``u_bank7``
     - ``fakeregfile_128x64``
     - 128 x 64, bit mask
     - 1R1W, both on ``clk``
     - 4 to 11
   * - ``u_reorder_buffer/u_bank0`` to ``u_bank3``
     - ``fakeram_256x64``
     - 256 x 64
     - single port
     - 12 to 15

``fakeram_256x64`` (pins ``clk``, ``ce_in``, ``we_in``, ``addr_in``,
``wd_in``, ``rd_out``) is wrapped in ``sram_sp_256x64``, and
``fakeregfile_128x64`` (pins ``rclk``, ``wclk``, ``ren_in``, ``wen_in``,
``raddr_in``, ``waddr_in``, ``wdata_in``, ``wmask_in``, ``rdata_out``) in
``sram_1r1w_128x64``. Read data appears after the clock edge that samples the
read address.

Each wrapper contains the macro's BIST collar. Every macro input comes from a
flop through at most the collar's 2:1 mux (functional or BIST), and every
macro output is captured in a flop after at most a bank select. The collar's
comparator takes the raw read data and feeds a sticky fail flop, off the
functional path, so BIST adds a load but no logic in series on the read
path.

Both macros have a typical-only Liberty view with 218 ps access and 50 ps
setup. Sign-off times them with a 10% derate, and every figure that rests on
them is an estimate. The simulation models of both macros are the project's
own, with real write enable and write mask (a masked write changes only the
bits whose mask bit is 1). A fault is planted through a testbench package
(``itx_fault_pkg``) that names a macro index and a stuck bit, so the bench
never reaches into the design.


Memory BIST
-----------

``mbist_ctrl`` runs March C- on all 16 macros at once. The 128-word banks
ignore every command and compare whose address has bit 7 set, so they finish
each element in its first (or last) 128 addresses. Each background runs the
ten operations a word of March C-:

   up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0)

The first background is checkerboard (0xAAAA_AAAA_AAAA_AAAA at even
addresses, 0x5555_5555_5555_5555 at odd) and the second is solid (all
zeros), with the words inverted in the "1" phases. The solid background runs
last, so that it leaves every word zero.

The lane-mask element then runs on the 1R1W banks only, in four steps at
each of the 128 addresses. Over the zero background, it writes an all-ones
word through the lane mask 0x0000_FFFF_0000_FFFF and reads back the lane
pattern, then writes a zero word through the same mask and reads back zero.
``bist_mask_sel`` is held at 1 for the whole element, and the single-port
collars ignore commands and compares while it is 1. Each collar registers the
bus before its mux, so that every macro input comes from a flop through the
collar mux alone, and stages its compare to match. The test word has four
bit classes (bit parity and lane parity), so the collar holds four flops of
it rather than 64. A mask bit stuck at 0
fails the March itself, because the March writes with every mask bit at 1.
A mask bit stuck at 1 fails the first read of the lane element in the lanes
whose mask bits are 0 (bits 31:16 and 63:48).

.. list-table:: Cycle count
   :header-rows: 1

   * - Part
     - Cycles
   * - March C-, two backgrounds, 256 addresses, one operation a cycle
     - 2 x 10 x 256 = 5,120
   * - lane-mask element, two writes and two reads over 128 addresses
     - 4 x 128 = 512
   * - the gap before the lane element, the collars' own bus stage, the last
       compare and the result capture
     - 4
   * - total
     - 5,636, against the limit of 20,000

.. list-table:: BIST bus (from flops in ``mbist_ctrl`` to all 16 collars)
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Meaning
   * - ``bist_sel``
     - copy of CTRL.BIST_SEL, static during a run
   * - ``bist_clear``
     - one cycle at the start, clears every fail flop
   * - ``bist_write``, ``bist_read``
     - command, never both in one cycle
   * - ``bist_addr[7:0]``
     - word address
   * - ``bist_pattern[1:0]``
     - 0 solid zero, 1 checkerboard, 2 lane pattern 0x0000_FFFF_0000_FFFF
   * - ``bist_inv``
     - invert the data word
   * - ``bist_mask_sel``
     - 1R1W only, write mask is the lane pattern instead of all ones
   * - ``bist_compare``
     - compare enable in the cycle after a read command
   * - ``bist_exp_pattern[1:0]``, ``bist_exp_inv``, ``bist_exp_addr0``,
       ``bist_exp_addr7``
     - expected word for that compare (pattern, inversion, parity and bit 7
       of the read address)

A read command in cycle t is sampled by the macro at the end of cycle t. Its
data is valid in cycle t + 1, when the collar compares it with the expected
word and sets its sticky fail flop at the end of the cycle. For a 1R1W bank
the collar drives the write port for ``bist_write`` and the read port for
``bist_read``. A run leaves the memory contents undefined, which no unit
depends on because no unit reads a word that it did not write.

The testbench prints ``mbist_cycles`` for a full run on RTL and on the final
netlist, requires exactly 5,636 of every complete run, and shows that a fault
planted in one macro's model sets exactly that macro's fail bit.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 941 ps in ``func`` and ``mbist``, 5 ns in ``shift``
     - everything but the AHB slave and the bridge front half
   * - ``hclk``
     - 2.5 ns in ``func`` and ``mbist``, 5 ns in ``shift``
     - AHB slave and bridge front half, asynchronous to ``clk``

``rst_n`` enters the core domain through ``reset_sync`` (asynchronous
assertion, two-flop synchronous release) and then ``sync_2ff``, and the core
logic uses the result as a synchronous reset, because ASAP7's scan flops
have no asynchronous reset. The second stage keeps the asynchronous
assertion of ``reset_sync`` from reaching running logic as an asynchronous
event. ``rst_n`` enters the ``hclk`` domain the same way and tells the AHB
slave and the bridge front half that the core is in reset. ``hresetn`` is
already released synchronously, so it is used directly as the synchronous
reset of the AHB slave's protocol state and timed as an ``hclk`` input. The
slave can then take a transfer in the first cycle after it ends. The
``reset_sync`` flops are the only flops with an asynchronous reset. They stay
off the scan chains, and ``test_mode`` bypasses them.

``hclk`` may be stopped while no AHB transfer is in progress; the datapath and
the registers need only ``clk``. If ``rst_n`` was low while ``hclk`` was
stopped, transfers in the first six ``hclk`` edges after it starts can get
ERROR, as after a core reset.

Every clock gate's enable is ORed with every synchronous clear of the flops
behind it, so that those flops see the clear even while their load enable is
low. The clear is not always the domain's own reset. The register bridge's
held address and data are clocked by ``hclk`` but cleared by the core reset as
seen in ``hclk``, and that reset opens their gate. Gates whose flops have no
reset, the register files' among them, do not open in reset.

.. list-table::
   :header-rows: 1
   :widths: 10 24 36 30

   * - Mode
     - Clocks
     - Held
     - Timed
   * - ``func``
     - ``clk`` 941 ps, ``hclk`` 2.5 ns
     - ``test_mode`` 0, ``scan_en`` 0, CTRL.BIST_SEL 0
     - functional paths through the collars
   * - ``mbist``
     - as ``func``
     - ``test_mode`` 0, ``scan_en`` 0, CTRL.BIST_SEL 1
     - BIST paths through the collars at 941 ps
   * - ``shift``
     - both 5 ns
     - ``test_mode`` 1, ``scan_en`` 1
     - scan shift

CTRL.BIST_SEL is one flop in ``core_regs``, so each mode's case analysis
names one pin. Crossings between ``clk`` and ``hclk`` are constrained by
``set_max_delay -ignore_clock_latency`` of at most one core period and
``set_false_path -hold``, never by a clock group.


Scan and clock gating
---------------------

Scan uses 16 chains of at most 900 flops. The ``hclk`` flops form their own
chain, so no chain crosses a domain. The chains are stitched by placement
after the first global placement. ASAP7's scan flops (SDFH) have only a QN
output, so the scan data inverts at every flop of a chain. The scan ports are
in the RTL with ``scan_out`` tied low and are connected at insertion.

The plan counted about 10,000 flops, about 670 a chain. The synthesized
design holds about 17,950, and 16 chains of 900 hold 14,400. The two engine
register files (2,688 flops each, written and read only through the engine's
datapath) therefore stay plain flops off the chains. In release 1.4 the other
12,984 core flops make 15 core chains of at most 866, beside the ``hclk``
chain of 66. Faults in the
register-file flops themselves are reached by functional patterns only.

Because those flops have no reset and are not loaded by shift, a tester would
see their outputs as unknown in capture, and the cones behind them would lose
their faults. With ``test_mode`` high, each bank's read port therefore shows
the bank's write data in place of the stored word. The write data come from
scan flops (the engine's result and hold registers), so every cone behind the
register files is controllable in capture. The selection adds one 2:1 level to
the read paths, whose worst setup slack on the routed layout is about +300 ps
at SS (``make read-path``), so it costs nothing at the block's clock. In
functional mode ``test_mode`` is 0 and the constraints hold it there.

Clock gating
~~~~~~~~~~~~

Every clock gate is a ``clock_gate`` wrapper around ``ICGx1_ASAP7_75t_R``.
Its test enable is ``scan_en``, so every chain shifts on every edge and every
gated flop stays a scan flop on its chain. The register files' entry gates are
the exception: their flops are off the chains, so their test enable is 0. The unpacker, the two engines, the
output formatter and the MBIST controller each have a unit gate. Every group of
eight or more flops that share a load enable which is usually low has a gate of
its own in place of its hold multiplexers, below the unit gate where there is
one. The flops behind such a gate load on every edge of the gated clock, so a
wrong enable changes the stored data.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Kind
     - Instance name
     - Enable
   * - clock gate
     - ``*_clock_gate``
     - the load enable ORed with every synchronous reset or clear of the
       flops behind the gate, to 0 or to 1, so the gate is open in reset
   * - load gate
     - ``*_load_gate``
     - the load enable alone, for flops without a reset (the register-file
       entries, buffer data and addresses), so the gate need not open in reset

A gate's clock arrives one or two tree levels ahead of its flops' clock, and
the ICGx1 cell's enable setup is 66 to 79 ps at SS, so a gated flop's enable
has 145 to 185 ps less time than an ungated flop's data input. Enables are
therefore taken from flops through shallow logic. For the same reason the
transpose buffer works out the granule need of each coefficient-buffer slot when
the unpacker opens the slot, rather than on the allocation path.

Each engine has 171 gates of its own below its unit gate.

.. list-table:: Gates of one engine
   :header-rows: 1
   :widths: 34 36 10 10 10

   * - Group
     - Enable
     - Clock
     - Load
     - Flops
   * - register-file entries, 16 banks of 8
     - the bank's write enable and the entry's decode
     - 0
     - 128
     - 2,688
   * - odd-part store, one gate an entry
     - an odd-part result completes for that entry
     - 0
     - 16
     - 448
   * - accumulators, one gate a unit
     - the unit is active
     - 0
     - 5
     - 280
   * - lane settings, plan, program entry
     - a unit command is taken
     - 0
     - 3
     - 569
   * - drain settings, drain position, drain banks, drain data, output
       register
     - a pass starts draining, a drain read or move, an output load
     - 0
     - 8
     - 297 (pass 1)
   * - input hold and rectangular hold registers
     - an input beat is taken or moved on
     - 0
     - 2
     - 308
   * - compute word and completion
     - the compute sequencer starts a vector, a result completes
     - 0
     - 2
     - 103
   * - load, MAC, drain and output counters, sent count, zero counts
     - the counter moves, a unit command or the reset
     - 7
     - 0
     - 76

The compute word's gate is open in about 90% of an engine's busy cycles, so
it saves little. The free-running pipeline flops of the datapath (about 2,900
an engine) have no load enable and no gate.

.. list-table:: Gates outside the engines (synthesized flop counts)
   :header-rows: 1
   :widths: 20 50 10 10 10

   * - Unit
     - Gated groups
     - Clock
     - Load
     - Flops
   * - transpose buffer
     - unit descriptors, pass-2 head descriptor, write address and mask, each bank's write data
       (loaded only for the four banks that a vector writes), pass-2 unit,
       read cursor, issued reads, gathered words
     - 1
     - 45
     - 1,459
   * - coefficient buffer
     - slot descriptors, unit, read cursor, issued reads, engine input beat,
       both halves of the column hold register, bank addresses of each slot,
       write data
     - 1
     - 10
     - 334
   * - reorder buffer
     - half descriptors, bank addresses, write data
     - 0
     - 7
     - 98
   * - output formatter
     - read cursor, issued reads, skid entry
     - 1
     - 2
     - 87
   * - unpacker
     - stream state, unit limits
     - 2
     - 0
     - 20
   * - core registers
     - UNITS_IN, UNITS_OUT
     - 2
     - 0
     - 64
   * - MBIST controller
     - run status and MBIST_FAIL, MBIST_CYCLES
     - 2
     - 0
     - 34
   * - register bridge
     - held address and data (``hclk``), register access, read data
     - 3
     - 0
     - 59

The flops that an input loads in the same cycle keep their hold multiplexers:
the unpacker's input skid buffer, loaded on ``coef_valid`` and ``coef_ready``,
the output formatter's output register, loaded on ``res_ready``, and the AHB
slave's flops, loaded on the address-phase decode of ``ahb_hsel``,
``ahb_htrans`` and ``ahb_hready`` or cleared by ``hresetn``. The interface
allows an input one level of logic before its flop, and a gate's enable setup
and early clock, 145 to 185 ps at SS, would come out of the 531 ps coefficient
and 441 ps residual budgets. Two groups near the ports have gates all the same.
The formatter's skid entry loads on a beat from the reorder buffer alone. The
bridge's held address and data load on the slave's request, which ``hresetn``
qualifies, and that enable has more than 1 ns to spare on the 2.5 ns ``hclk``.
Groups of fewer than eight flops, and the MBIST sequencer and cycle counter,
which load in every cycle of a run, also keep their multiplexers.


Floorplan
---------

The outline is a 3:2 rectangle, long side east-west, sized for 52% starting
utilization.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 8 x ``fakeram_256x64``, 16.72 x 42.00 um
     - 5,618
   * - 8 x ``fakeregfile_128x64``, 8.36 x 33.60 um
     - 2,247
   * - macros
     - 7,865
   * - standard cells after scan (estimate)
     - 7,300 to 7,500
   * - core at 52% utilization
     - 29,160 to 29,550
   * - outline, 3:2
     - 211 x 141 um = 29,751

The width follows from sqrt(1.5 x 29,550) = 210.5 um and the height from
210.5 / 1.5 = 140.4 um, both rounded up. The outline is fixed at RTL freeze
from the synthesized and scan-inserted area, and then joins the limits as a
bound on the die area.

The synthesized design is far larger than this estimate. The frozen netlist at
``MULTIPLIERS`` = 10 gives the outline below. The scan swap leaves the 5,376
register-file flops plain, and the taps are estimated from the rows before
they are placed (one every 25 um and one at each row end).

.. list-table:: Outline of the frozen netlist
   :header-rows: 1

   * - Item
     - Value
   * - standard cells after the scan swap, 119,680
     - 17,620.4 um2
   * - taps, 6,748 placed (217 um2 estimated)
     - 196.8 um2
   * - macros, 16
     - 7,865.1 um2
   * - core at 52% (estimate), snapped to rows and sites
     - 49,487.7 um2, starting utilization 51.9%
   * - die, 3:2, core 2.16 um inside on every side
     - 277.884 x 185.220 um = 51,469.7 um2

This outline is now frozen. The floorplan takes the die as fixed (277.884 x
185.220 um), and places every port from a pin map written from the routed
layout of the first full pass, so a changed netlist keeps both. After the RTL
change for the collar select and the register-file bypass, synthesis gave
121,173 cells and the starting utilization is 51.95%.

The floorplan script derives every position from the macro sizes and the
core, so the arrangement below holds at that size. Outside every macro's pin
edge, a strip 2 um wide takes no placed logic, only the buffers of later
repairs, so that the pin wires find horizontal tracks where the macro leaves
few. Placement aims at a density of 0.55, which spreads the multiplier trees
enough for global routing to end with no overflow.

::

    north                                                      keep-out
   +------+---------+--------+-------------+--------+---------+-----+--+
   |      | CB0 CB1 |        | T0 T1 T2 T3 |        | RB0 RB1 |     |KO|
   | unp  |         | pass 1 |   gather    | pass 2 |         | out +--+
   |      | CB2 CB3 |        | T4 T5 T6 T7 |        | RB2 RB3 |        |
   +------+---------+--------+-------------+--------+---------+--------+
   |  AHB slave, bridge, core registers, MBIST controller, test ports  |
   +-------------------------------------------------------------------+
    south

.. list-table:: Columns, west to east (planned, about)
   :header-rows: 1
   :widths: 20 20 60

   * - x (um)
     - Column
     - Contents
   * - 0 to 16
     - west strip
     - input skid buffer, unpacker
   * - 16 to 54
     - coefficient banks
     - two columns of two 16.72 x 42 um macros with a pin channel, pins
       towards pass 1
   * - 54 to 86
     - pass 1
     - first engine, also above and below the transpose banks
   * - 86 to 130
     - transpose banks
     - two rows of four 8.36 x 33.6 um macros with pin channels, pins
       towards pass 2, centred vertically
   * - 130 to 160
     - pass 2
     - second engine, also above and below the transpose banks
   * - 160 to 197
     - reorder banks
     - two columns of two macros with a pin channel, pins towards the
       output formatter
   * - 197 to 211
     - east strip
     - output formatter, output skid buffer, residual pins

Data flows west to east, and each bank group sits between the logic that
writes it and the logic that reads it. The transpose banks stand between the
two engines, where the multiplier banks and the 32-point odd-part fan-in
make the logic densest, and the eight-bank gather reaches its first flop
within about 40 um. The AHB slave, the bridge, the core registers and the
MBIST controller stand in a strip along the south edge near their pins.

Macros stay in R0, MY, MX or R180, because their signal pins are on
horizontal M4 along one long edge and their supply stripes are on horizontal
M4. Each macro faces its pin edge towards
the logic that reads it. The reorder banks end at least 14 um short of the
east edge, which gives the output flops and the residual pins their own strip
and keeps the macros clear of the keep-out.

The register file's M4 pins end 24 nm short of its own supply stripes, and a
few pins lie in line with a stripe. An access via on an M5 track that crosses
a pin near its inner edge puts its M4 pad 12 to 16 nm from a stripe end. Two
measures keep the router off such places. Each transpose bank's x origin,
modulo the 48 nm M5 pitch, is 36 nm for banks facing east (MY) and 24 nm for
banks facing west (R0), so the inner track of every pin column is one that no
pad can use. And M5 is blocked over a strip from 30 to 100 nm inside the pin
edge, up to the macro's own M4 obstruction. The first two routes without
these measures left 1,576 and 1,367 markers at the bank edges, and none remain
with them.

The 12 x 12 um keep-out in the north-east corner is reserved for the SoC's
process and temperature monitor. It gets a placement blockage and routing
blockages on M1 to M4, and no power rail crosses it.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Pins
     - Ports
     - Layer
   * - west
     - 98
     - ``coef_valid``, ``coef_ready``, ``coef_data``
     - M4
   * - east
     - 66
     - ``res_valid``, ``res_ready``, ``res_data``
     - M4
   * - south
     - 124
     - clocks, resets, AHB (86), test (34)
     - M5

The west pins are centred on the coefficient banks and the east pins on the
reorder banks, below the keep-out. On the south edge the AHB pins that the
slave reads and ``hclk`` sit under the AHB slave, and ``clk`` sits near the
centre. The unread inputs (``ahb_haddr[1:0]``, ``ahb_htrans[0]``,
``ahb_hwdata[31:3]`` and the reserved ``coef_data[95:89]``) were placed by
the pin placer of the first full pass away from the logic, at the ends of
their edges, and the frozen pin map keeps them there. The
floorplan, pin, power grid and clock tree scripts find objects by query,
never by coordinates typed per instance.

Metal revisions
~~~~~~~~~~~~~~~

The revision byte of the ID register (bits 7:0) comes from eight bit cells in
the core registers (``u_core_regs.u_revision_bit_<k>``, k = 0 to 7), so that a
revision made in metal only can be read back. Each bit cell holds a tie-high
cell (``u_high``, ``TIEHIx1``) and a tie-low cell (``u_low``, ``TIELOx1``) side
by side. The bit's net is on the output of exactly one of them, H for a 1 and
L for a 0, and the other output is left open. The layout of release 1.4
reads 0x03, so ID reads 0x49545803. A metal revision moves the connection of
every bit that changes to the other cell and increments the byte. The spare
cells that such a revision uses are described in the floorplan note
(`Floorplan note <floorplan.rst>`_, section Spare cells).

Revision 0x02 was the metal revision of release 1.2's layout that added
STATUS.ERROR_ANY from six spares of group 023. Release 1.4 has the register in
the RTL (``u_core_regs.error_any``). The mapping, the patches and the
configuration of revision 0x02 stay in ``eco/rev_b``, and the metal-only stage
in ``flow/eco`` and ``scripts/eco_*.py``. They run at release 1.3's commit,
since they apply to release 1.2's RTL and layout.


Power
-----

The supply is 0.7 V nominal and 0.63 V at the slow corner. Cell rails run on
M1 and M2, as ASAP7 requires. Vertical M7 straps, 0.544 um wide in pairs every
10.8 um, join the rails to the mesh of 1.6 um straps every 10.8 um on M8
(horizontal) and M9 (vertical). Each macro has its own M7 straps every
4.32 um down to its M4 supply stripes. The via arrays between M2 and M7, M7
and M8, and M8 and M9 are spread to cut pitches of 80, 78 and 114 nm, which
keep them clear of the cut spacing rules. The stack from each M2 rail to an
M7 strap has two cuts a row, not the strap's full width of seven, because the
wide stacks' M3 to M5 bars left the columns under the straps short of routing
tracks. The block's supply pins are on M9. Signals are routed on M2 to M7, and
pins are reached from M2 by vias onto the cells' M1 shapes, since router wires
on M1 over a cell's horizontal M1 tab broke its V0 enclosure rule.

Static IR drop must stay within 2.5% of the supply on each rail, 17.5 mV at
0.7 V. The 16 macros draw 1.5 mW each at full access, 24 mW or about 34 mA in
all. The cells' share comes from the activity of the workload run. The budget
is split about equally between the M1 and M2 rails with their vias and the
straps and mesh above them. The macros sit in three groups, so the M7 straps
run denser over the bank columns than over the logic between them. The drop
is measured from the block's own M9 pins. In the SoC the drop of the parent
grid adds to it and is budgeted by the parent.


Clock tree
----------

One tree for ``clk`` serves the registers and the 24 macro clock pins (four
coefficient banks, eight transpose banks with ``rclk`` and ``wclk``, four
reorder banks), and a small tree serves the 68 ``hclk`` registers. Both are
built from LVT buffers (BUFx4 to BUFx16f, BUFx24 at the root) with wires
estimated on M5, and the skew limit is 25 ps. The clock gates are balanced
against the free branches.

A macro clock pin loads 25 fF, as much as a whole leaf of about 40 flops. Hung
on a leaf net it slows that leaf, and the first trial clocked the macros 60 to
115 ps after the registers that talk to them. The macro clock pins are
therefore taken off ``clk`` while the tree is built. Each then gets a buffer of
its own whose input is the input net of the nearest ungated leaf driver, so it
sits at the same level of the tree as that leaf. Its cell (one of the tree's
four) and its place (beside the leaf driver or beside the macro pin) are
chosen to bring the macro's clock nearest to the mean arrival at the registers
that launch into the macro or capture from it, over both corners. The choice
is made once at the clock tree stage and the buffers are then kept as they
are. The bar is 20 ps at every corner, checked on the final layout by
``make check-macro-clocks``.

Port flops stand near their pins and near the tree's mean arrival, because
port budgets are counted from the mean clock arrival at the registers. The
constraints are read again once the tree is built, so the port delays follow
it.

Timing budgets
--------------

All budgets are at SS, 0.63 V, 100 C with 5% OCV, and the macro figures are
estimates on their typical-only model with a 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Path
     - Budget
   * - transpose read
     - 941 - 30 uncertainty - 240 access with derate - 25 flop setup - 20
       skew = 626 ps for the bank select and about 40 um of wire
   * - macro input
     - 941 - 30 uncertainty - 55 macro setup with derate - 20 skew = 836 ps
       for the launching flop, the collar mux and the wire to the pin
   * - macro output to its flop
     - 941 - 30 - 240 - 25 - 20 = 626 ps, as the transpose read
   * - coefficient input
     - 380 ps outside, so 941 - 380 - 30 = 531 ps to the first flop, and
       ``coef_ready`` alike
   * - residual output
     - 470 ps outside, so 941 - 470 - 30 = 441 ps from the last flop, and
       ``res_ready`` alike through its one mux
   * - AHB
     - 1.1 ns each way on a 2.5 ns clock, so 2,500 - 1,100 - 75 = 1,325 ps
       inside, including the address-phase decode, and ``hresetn`` alike
   * - scan ports in ``shift``
     - 2 ns each way on the 5 ns clock
   * - ``clk`` to ``hclk`` crossings
     - at most 941 ps, clock latency ignored, no hold check

Every input is driven by ``BUFx2_ASAP7_75t_R``. Outputs carry 2 fF on the west
edge, 5 fF on the east edge, 3 fF on AHB and 2 fF on the rest of the south
edge. SLVT cells are at most 35% of all cells. Hold is met at FF with 8 ps
uncertainty in every mode.


Verification
------------

The specification and a Python reference model come before the RTL. The model
implements the arithmetic above and the stream rules of the interface, and
writes the vectors in ``tests/cases`` (coefficient beats, the exact expected
residual beats, and the units as taken). The self-checking testbench is
written from the specification by another author than the RTL's. It checks
every residual beat against the model's vectors and every register against
the interface. Its runs together take under 40 s.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Covers
   * - ``test=workload``
     - back-to-back units of every size with its slowest kernel pair,
       ``res_ready`` high, figure ``cycles_per_kilosample``, activity for
       power
   * - ``test=h264``, ``test=hevc``, ``test=vp9``, ``test=av1``
     - every legal kernel pair and size of the codec at both depths, WHT
       lossless units
   * - ``test=backpressure``
     - random ``res_ready`` and random gaps in ``coef_valid``
   * - ``test=resets``
     - each reset alone in mid-traffic, a transfer in the first cycle after
       each reset ends, a core reset pulse shorter than an ``hclk`` period
       during a pending write
   * - ``test=ahb``
     - the register map, reset values, access rules, responses, back-to-back
       transfers and IDLE
   * - ``test=illegal``
     - stray, truncated and illegal units, with the following unit checked
   * - ``test=unit4``
     - figure ``unit4_latency_cycles`` for every legal 4 x 4 kernel pair
   * - ``test=mbist``
     - a full run, figure ``mbist_cycles``, a planted fault in each macro
       group
   * - ``test=review``
     - the vectors of the design review, the mixed 4:2:0 sequence, and 4:2:0
       coding units of two sizes in turn, figure ``cycles_per_kilosample``

Sign-off runs the sign-off command on the RTL, the netlists, coverage,
mutants, equivalence, clock-domain crossings, timing in every mode and
corner, electrical rules, the physical checks and static IR drop. The
project's own scripts add a scan shift simulation through every chain, a
four-state simulation in which no control output and no clock gate enable is
unknown after reset, the SLVT share, and a check of the placed design against
the floorplan and scan targets (utilization, keep-out, pin sides, macro
orientation, chains, routing layers). The design review and the tests that
cover each of its findings are listed in `Design review <design_review.rst>`_.

The RTL is frozen at commit ``93f8b8f``. The first full pass to GDS and
through sign-off called for no RTL change. The review of that pass did, and
its two findings are the only changes since ``8afce8d``: BIST_SEL opens only
after ENABLE has been 0 for the two cycles before a CTRL write (F1), with a
design assertion in every collar that the collar select changes only while
every macro enable is low, and the register files' read ports show their
write data in test (F2). A later change needs a reason from a report, a
review or a failing test, and is listed with it. Release 1.1 adds the clock
gates of section Clock gating, with the function unchanged, because the power
report of release 1.0 put the standard cells at 41.5 mW on the workload run
against a target of 33.2 mW. Release 1.4 allocates the transpose buffer by
words, because 4:2:0 coding units of two sizes in turn missed 1,423 cycles per
1,000 samples with four regions (T1 of the review), and adds STATUS.ERROR_ANY
to the core registers.
