Transform engine
================

``txfm_engine`` computes one pass of a two-dimensional inverse transform: it
takes a unit's vectors four elements a beat, applies the 1-D kernel of the
pass to each vector and returns the results four a beat, in vector order.
Both passes use the same module, ``u_pass1`` and ``u_pass2``, and the pass
comes from ``cmd_pass2``. The ports, the pass geometry and the arithmetic are
specified in `Interface <interface.rst>`_.

The engine is a four-lane butterfly machine. Every operation reads four
values from a register file, forms the pre values of its template,
multiplies them in a row of dual-product units (D2U, ``a * c + b * d``),
combines the products of each lane with those of its partner lane, rounds,
optionally adds the post pairs of a butterfly, clamps, applies the pass's
final rounding and saturation, and writes four values back. The kernels are
sequences of such operations. They are written as the standards state them
in ``scripts/gen_txfm_program.py``, which packs and schedules them and writes
the constant tables in ``rtl/txfm_program_pkg.sv``.


Datapath
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Module
     - Contents
   * - register file
     - ``txfm_regfile``
     - 16 banks of 8 entries of 21 bits, one read and one write port a bank,
       in two sets of eight banks
   * - D2U row
     - ``txfm_d2u``
     - ``MULTIPLIERS / 2`` units of a 23 x 16 and a 21 x 16 product, at least
       five; at ``MULTIPLIERS`` = 9 the fifth unit has one multiplier
   * - carry-save trees
     - ``txfm_compressor``
     - the Booth rows of each D2U; the lane sums of up to three products and
       the rounding offset; the post pair of each lane
   * - lanes
     - ``txfm_lane``
     - post pair, negation, stage clamp, final rounding and saturation
   * - sequencers
     - ``txfm_engine``
     - pass plan, load with the rectangular scale, compute, HEVC sums of
       products, drain, output register

The coefficients are recoded into radix-4 Booth digits in the stage before
the multipliers and registered as digits, three copies of each so that no
register drives more than a third of a row. A D2U picks its two operands from
the five registered pre values, forms its 16 Booth rows and reduces them with
a sign-weight constant to a sum and a carry word of 39 bits, which it
registers. The lane sums add these carry-save pairs directly. A D2U in bypass
multiplies its first operand by 256. Operands are not saturated: every value
that reaches a multiplier fits its width (23 bits for the first operand,
which also carries the pre-added sums of the bypass templates, 21 bits for the
second).

An operation of the general template drives two units. Each unit is a
rotation (two D2Us, rounded by ``Round2(., 12)`` for AV1 and
``Round2(., 14)`` for VP9), a Hadamard step with the AV1 stage clamp, or a
pass. The post stage then adds lanes 0 and 2 and lanes 1 and 3 (H), or forms
the scaled sum and difference of a half butterfly (SH). The other templates
cover ADST4 and DST-VII (nine products), the HEVC 4-point DCT, the AV1
identity scales and the rectangular scale 2896, the H.264 8-point even and
odd parts and the WHT.

Stage clamps and final rounding are computed side by side in the lane. The
final shift and the saturation limit are fixed for a pass, so each lane holds
them decoded in its own registers: the shift as a one-hot select with the
rounding offset beside it, the limit as a mask of the bits that must be equal
to the sign. The AV1 identity scales of 2 and 4 are applied in the lane sums
of the stage before, which shift one or two places less and clear the bits
below. When the clamp acts on an output that is also rounded, the lane gives
the rounded value of the bound, which only takes the values listed below
because the clamp acts only in AV1.

.. list-table::
   :header-rows: 1

   * - Final saturation
     - Row shift
     - Upper bound
     - Lower bound
     - Lower bound, negated output
   * - 12 bits (pass 2)
     - 4
     - 2,047
     - -2,048
     - -2,048
   * - 16 bits, 10-bit video or a left shift
     - any
     - 32,767
     - -32,768
     - -32,768
   * - 16 bits, 8-bit video
     - 0
     - 32,767
     - -32,768
     - -32,767
   * - 16 bits, 8-bit video
     - 1
     - 16,384
     - -16,384
     - -16,383
   * - 16 bits, 8-bit video
     - 2
     - 8,192
     - -8,192
     - -8,192


Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Register at its end
   * - S
     - program word or HEVC job, register locations of the four lanes;
       cosine and sine of the rotation angles
     - ``i_operation``, bank entries, ``i_cosine``
   * - I
     - register-file read
     - ``f1_operand``, ``f1_cosine``
   * - F2
     - input beat of a stream pass enters here; pre values, coefficients
       and their Booth digits, the operand picks of each D2U
     - ``x_pre``, ``x_digits``
   * - M1
     - operand picks, Booth rows and carry-save sum of every D2U
     - ``sum``, ``carry``
   * - M2
     - lane sums, rounding offset and one-hot shift; HEVC accumulators
     - ``d_value``
   * - P
     - post pair, negation, clamp, final rounding and saturation
     - ``w_result``, or the output register in a stream pass
   * - W
     - register-file write, with the bank ports decoded in stage P
     -

A result can be read by an operation issued six cycles after the one that
wrote it (``ISSUE_LATENCY``). In an HEVC pass an E job's combine adds one
stage between M2 and P, which reads the completing D2U's accumulators and
the stored odd sums.


Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Passes
   * - stream
     - 4-point passes but the AV1 4 x 8 rows, AV1 identity passes but the
       rectangular rows of 4 and 16, HEVC transform skip and the WHT
   * - program
     - DCT 8..64, ADST and FLIPADST 8 and 16 (VP9 and AV1), H.264 8 x 8, the
       AV1 4 x 8 rows and the identity rows of 16 x 8 and 16 x 32
   * - sums of products
     - HEVC DCT 8, 16 and 32
   * - zero
     - illegal units: the inputs are taken and zeros sent

A stream pass sends each input beat through the pipeline once and takes the
result straight into the output register. Results that meet a stalled
output wait in banks 0 to 3, and the input is held while eight results are
in flight or waiting.

A program pass keeps a group of vectors in the register file (8 vectors of
4, 4 of 8, 2 of 16, 1 of 32 or 64) and runs each program word once for every
vector of the group in consecutive cycles. Two groups alternate between the
two sets of banks, so one group is loaded and drained while the other is
computed, and neither competes with the computation for a port. A group
whose inputs are in starts in the cycle after the last word of the group
before. The load engine writes an input beat into free bank write ports from
a hold register. A row of a rectangular AV1 unit passes a stage of its own
on the way, where each lane is scaled by 2896, rounded and clamped to the
range of the row transform. The drain engine reads each lane of an output
beat in a cycle when the datapath leaves its bank's read port free. In a
group of several vectors the first vector lands a cycle before the last one,
and its drain starts then.

HEVC passes run as sums of products. Each D2U takes one job a round of N/4
cycles, unit j starting j cycles into the round: an O job sums an odd
output over the N/4 pairs of odd inputs, an E job sums E[k] and
E[N/2-1-k] over the even pairs and then combines them with the stored odd
sums O[k] and O[N/2-1-k] into four outputs, rounded once. The outputs of the
last jobs of a vector are written over the inputs that no later job reads.
Vectors take turns between the two sets of banks. A 32-point pass has four
vector slots, so the inputs of the next vector load while two others are
computed and drained.


Consecutive units
-----------------

A pass's settings are registered with its command. In a stream, zero or
sums-of-products pass they are held until the last output beat has been
sent, and the next command is taken in the cycle after. A program pass
takes the next command earlier, in the cycle in which its last operation is
in stage P, because stage P is the last to use the settings. The drain
engine and the output register keep a copy of what they need (mode,
program, flip, length, group and vector counts), so the unit before drains
unchanged while the next one loads.

The two sets of banks go on alternating from one unit to the next, and the
load of the next unit takes a set only when the unit before has drained it.
The next unit computes, streams or sends zeros only after the unit before
has sent its last beat, so output order is kept and no result is rounded or
clamped with the settings of another unit. Sums of products also wait for
that cycle before they load, because their vector slots span both sets.

Cycles a unit at ``MULTIPLIERS`` = 10, AV1 ADST in both passes, with units of
one size back to back, one input beat a cycle and the output always ready:

.. list-table::
   :header-rows: 1

   * - Unit
     - Pass 1
     - Pass 2
   * - 4 x 4
     - 11
     - 11
   * - 4 x 8
     - 24
     - 40
   * - 8 x 4
     - 40
     - 15
   * - 4 x 16
     - 23
     - 76
   * - 16 x 4
     - 76
     - 23
   * - 8 x 8
     - 64
     - 64


Programs and products
---------------------

Products are counted as D2U multiplications a vector. The rectangular AV1
scale is applied on loading and takes no D2U. The operation count sets the
cycles of an issue-bound program, one operation a cycle and vector.

.. list-table::
   :header-rows: 1

   * - Kernel
     - Rotations
     - Products
     - Hadamard steps
     - Operations
     - Vectors a group
     - Cycles a group
   * - DCT 8
     - 5
     - 20
     - 8
     - 4
     - 4
     - 20
   * - DCT 16
     - 13
     - 52
     - 24
     - 11
     - 2
     - 30
   * - DCT 32
     - 33
     - 132
     - 64
     - 29
     - 1
     - 39
   * - DCT 64 (32 inputs)
     - 81
     - 324
     - 160
     - 71
     - 1
     - 76
   * - ADST 8 (VP9, AV1)
     - 8
     - 32
     - 8
     - 5
     - 4
     - 26
   * - ADST 16 (VP9, AV1)
     - 20
     - 80
     - 24
     - 13
     - 2
     - 34
   * - H.264 8
     - 0
     - 0
     - (pre-adds)
     - 5
     - 4
     - 24
   * - AV1 identity 16, rectangular
     - 0
     - 16
     - 0
     - 4
     - 2
     - 12
   * - 4-point kernel of an AV1 4 x 8 row
     - up to 2
     - up to 9
     - up to 2
     - 1
     - 8
     - 6

.. list-table:: HEVC sums of products, cycles a vector
   :header-rows: 1

   * - N
     - Products
     - MULTIPLIERS = 9
     - 10
     - 12
     - 16
   * - 8
     - 24
     - 6
     - 6
     - 6
     - 6
   * - 16
     - 96
     - 12
     - 12
     - 12
     - 12
   * - 32
     - 384
     - 48
     - 40
     - 32
     - 24


Four-point passes
-----------------

A 4 x 4 pass at one input beat a cycle, with the output always ready:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - command accepted
   * - 1
     - plan registers and cosines settle, no input taken
   * - 2 to 5
     - input beats 0 to 3 enter stage F2
   * - 3 to 6
     - products (M1)
   * - 4 to 7
     - lane sums (M2)
   * - 5 to 8
     - lane results into the output register (P)
   * - 6 to 9
     - output beats 0 to 3 valid and taken
   * - 10
     - engine idle, next command accepted

Each output beat is valid four cycles after its input beat was taken. The
AV1 4 x 8 rows are scaled by 2896 before their DCT or ADST and run as a
program, at a longer latency.


Cycles per pass
---------------

Cycles from the command to the last output beat, with one input beat a cycle
and the output always ready, at ``MULTIPLIERS`` = 10:

.. list-table::
   :header-rows: 1

   * - Unit and kernels
     - Pass 1
     - Pass 2
   * - 4 x 4, any kernel
     - 11
     - 11
   * - AV1 8 x 8 ADST
     - 73
     - 73
   * - HEVC 8 x 8
     - 64
     - 64
   * - H.264 8 x 8
     - 69
     - 69
   * - AV1 16 x 4 ADST
     - 85
     - 23
   * - AV1 16 x 8 ADST
     - 146
     - 121
   * - AV1 and VP9 16 x 16 ADST
     - 265
     - 265
   * - HEVC 16 x 16
     - 214
     - 214
   * - AV1 and VP9 32 x 32 DCT
     - 1,114
     - 1,114
   * - HEVC 32 x 32
     - 1,310
     - 1,310
   * - AV1 64 x 64 DCT
     - 2,306
     - 4,578

With an input beat every second cycle, as the coefficient buffer delivers
HEVC columns, HEVC 32 x 32 takes 1,318 cycles: the inputs of a vector load
while the one before is computed. HEVC 32 x 32 takes 1,566 cycles a pass at 9
multipliers, 1,056 at 12 and 802 at 16. At 10 multipliers its vector rate is
set by the job rounds (five rounds of eight cycles for 24 jobs), so a pass
takes about 1,310 cycles whatever the input rate. The other passes do not
depend on ``MULTIPLIERS``.

A 64-point vector takes its own set of banks, so its load and drain overlap
the 71 operations of the vector before, and AV1 64 x 64 pass 2 runs at one
vector every 71 cycles.


Numeric range
-------------

Every input is saturated to 18 bits, and to 16 bits in HEVC pass 1 and in
AV1 pass 1 at 8 bits without the rectangular scale. The register file holds
21 bits, and every register value reaches a multiplier whole. The HEVC
accumulators and odd-sum store hold 28 bits: an HEVC sum of products has at
most 16 terms whose coefficients add up to 922 in magnitude, so even 18-bit
inputs give less than 2^27. The results equal the reference model for all
inputs of H.264, HEVC and AV1. VP9 intermediate values can outgrow 21 bits
for inputs that no conformant stream produces, and the results are then not
those of the unbounded VP9 process.


Size and timing
---------------

Synthesis of the engine alone for the slow corner (SS, 0.63 V, 100 C) at a
941 ps clock, with 30 ps of uncertainty and a late derate of 5%, before its
register groups had clock gates of their own:

.. list-table::
   :header-rows: 1

   * - ``MULTIPLIERS``
     - Cells
     - Registers
     - Worst slack, ideal clocks
   * - 9
     - 50,446
     - 7,680
     - -122 ps
   * - 10
     - 51,934
     - 7,757
     - -52 ps
   * - 12
     - 54,210
     - 8,077
     - -93 ps
   * - 16
     - 59,189
     - 8,718
     - -66 ps

Synthesis stops improving a path once its own estimate of the layout meets
the clock, and it leaves the buffering of wide nets to the layout, so the
ideal-clock slack at a met clock mostly reflects nets it did not buffer and
moves by up to 60 ps between near-identical builds. The estimate meets 941 ps
at every ``MULTIPLIERS``. Built for an 800 ps clock with a fan-out limit of
16, the engine at 10 multipliers (54,800 cells) meets 839 ps by the estimate
and has 24 ps of slack at 941 ps with ideal clocks. The paths nearest the
limit are the lane sums of stage M2, the pre values of stage F2, the lane
into the output register and the rectangular scale on loading.

Kept as a hierarchy at 10 multipliers (55,000 cells), the register file
takes about 10,000 cells, the five D2Us with their trees 7,100, the four
lanes 4,600, the lane sums 1,500, and the sequencers, pipeline registers,
HEVC accumulators and odd-sum store 31,400. Of the 7,700 registers, 2,700
are in the register file. Control registers that drive many cells (the lane
settings of a pass, the sign controls of the lane sums, the Booth digits, the
accumulator job flags) are kept in several copies, each driving a part of
the word.

The clock gates of the register files and of the engine's load-enable groups
(`Plan <itx.rst>`_, section Clock gating) replace their hold multiplexers.
With them the whole block synthesizes to 107,105 cells and 17,931 registers at
10 multipliers, against 121,173 and 17,959 before, and the estimate meets
941 ps with 7 ps to spare.


Verification
------------

``tests/engine/run.sh`` writes the vectors with ``tests/engine/make_vectors.py``
from the reference model, builds ``tests/engine/tb_engine.cpp`` against the
engine for ``MULTIPLIERS`` of 9, 10, 12 and 16, and runs every legal codec,
size, kernel pair, bit depth and pass plus three illegal units, once with
the input and output always ready, once with 30% random stalls on both and
once with an input beat offered every second cycle (``--interval 2``).
The testbench compares every output beat with its vector, index and last
flag, checks that the engine is idle after each unit, and in runs without
stalls at one input beat a cycle checks the four-cycle latency of every
streamed 4-point pass. It prints the cycles of every case and exits non-zero
on any failure.

With ``--overlap`` the testbench runs all cases of a file as one stream of
units. It offers each command as soon as the one before has been taken and
the inputs of a unit directly after those of the unit before, checks the
outputs in unit order and that the engine is idle at the end, and prints the
cycles between the last output beats of consecutive units. The script runs
the cases back to back in their usual order, where the two passes of a unit
and its bit depths and kernel pairs follow one another, and in a shuffled
order (``--shuffle``), where codecs, sizes, kernels and modes follow one
another at random, with and without stalls and with an input beat every
second cycle. ``make_vectors.py --repeat N`` writes each case N times in a
row, which gives the cycles a unit of the table in `Consecutive units`_.
