Transform engine
================

``txfm_engine`` computes one pass of a two-dimensional inverse transform: it
takes a unit's vectors four elements a beat, applies the 1-D kernel of the
pass to each vector and returns the results four a beat, in vector order.
Both passes use the same module, ``u_pass1`` and ``u_pass2``, and the pass
comes from ``cmd_pass2``. The ports, the pass geometry and the arithmetic are
specified in `Interface <interface.rst>`_.

The engine is a four-lane butterfly machine. Every operation reads four
values from a small register file, forms the pre values of its template,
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
     - 8 banks of 8 entries of 21 bits, one read and one write port a bank
   * - D2U row
     - ``txfm_d2u``
     - ``MULTIPLIERS / 2`` units of two 19 x 16 products, at least five; at
       ``MULTIPLIERS`` = 9 the fifth unit has one multiplier
   * - lane sums
     - ``txfm_compressor``
     - one carry-save tree a lane for up to three products and the rounding
       offset, then one carry-propagate adder and the rounding shift
   * - lanes
     - ``txfm_lane``
     - post pair, negation, stage clamp, final rounding and saturation
   * - sequencers
     - ``txfm_engine``
     - pass plan, load, compute, HEVC sums of products, drain, output
       register

A D2U splits each 16-bit coefficient into a signed high byte and an unsigned
low byte and registers the two partial sums, so every product spans two
pipeline stages. Multiplier operands are saturated to 19 bits, which the
pre-added ADST4 and DST-VII inputs need. The operand saturation is decided in
the stage before the multiplier and applied there as a two-way select.

An operation of the general template drives two units. Each unit is a
rotation (two D2Us, rounded by ``Round2(., 12)`` for AV1 and
``Round2(., 14)`` for VP9), a Hadamard step with the AV1 stage clamp, or a
pass. The post stage then adds lanes 0 and 2 and lanes 1 and 3 (H), or forms
the scaled sum and difference of a half butterfly (SH). The other templates
cover ADST4 and DST-VII (nine products), the HEVC 4-point DCT, the AV1
identity scales and the rectangular scale 2896, the H.264 8-point even and
odd parts and the WHT.

Stage clamps and final rounding are computed side by side in the lane. When
the clamp acts on an output that is also rounded, the lane gives the rounded
value of the bound, which only takes the values listed below because the
clamp acts only in AV1.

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
     - program word or HEVC job, register locations of the four lanes
     - ``i_operation``, bank entries
   * - I
     - register-file read; cosine and sine of the rotation angles
     - ``f1_operand``, ``f1_cosine``
   * - F2
     - input beat of a stream pass enters here; pre values, coefficients,
       operand selection and saturation limits
     - ``x_operand``, ``x_coefficient``
   * - M1
     - high and low partial sums of every D2U
     - ``high``, ``low``
   * - M2
     - lane sums, rounding offset and shift; HEVC accumulators
     - ``d_value``
   * - P
     - post pair, negation, clamp, final rounding and saturation
     - ``w_result``, or the output register in a stream pass
   * - W
     - register-file write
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
two halves of the entries, so one group is loaded and drained while the
other is computed. A 64-point vector takes the whole file. The load engine
writes an input beat into free bank write ports from a hold register. The
rows of a rectangular AV1 unit enter the datapath instead and are scaled by
2896 on their way into the file, in cycles when stage F1 is empty. The drain
engine reads each lane of an output beat in a cycle when the datapath leaves
its bank's read port free.

HEVC passes run as sums of products. Each D2U takes one job a round of N/4
cycles, unit j starting j cycles into the round: an O job sums an odd
output over the N/4 pairs of odd inputs, an E job sums E[k] and
E[N/2-1-k] over the even pairs and then combines them with the stored odd
sums O[k] and O[N/2-1-k] into four outputs, rounded once. The outputs of the
last jobs of a vector are written over the inputs that no later job reads.


Programs and products
---------------------

Products are counted as D2U multiplications a vector. The rectangular AV1
scale adds one product an element. The operation count sets the cycles of an
issue-bound program, one operation a cycle and vector.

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
     - 76
     - 76
   * - HEVC 8 x 8
     - 64
     - 64
   * - H.264 8 x 8
     - 72
     - 72
   * - AV1 16 x 4 ADST
     - 88
     - 23
   * - AV1 16 x 8 ADST
     - 174
     - 140
   * - AV1 and VP9 16 x 16 ADST
     - 310
     - 310
   * - HEVC 16 x 16
     - 214
     - 214
   * - AV1 and VP9 32 x 32 DCT
     - 1,266
     - 1,266
   * - HEVC 32 x 32
     - 1,310
     - 1,310
   * - AV1 64 x 64 DCT
     - 3,299
     - 6,595

HEVC 32 x 32 takes 1,566 cycles a pass at 9 multipliers, 1,386 at 12 and
1,282 at 16. At 12 and 16 multipliers the vector rate is set by loading and
draining, which share the bank ports with the jobs, rather than by the
products. The other passes do not depend on ``MULTIPLIERS``.

A 64-point vector costs about 103 cycles: it fills the register file, so its
load (8 beats), its 71 operations and its drain (16 beats) follow one
another. AV1 64 x 64 pass 2 therefore takes 6,595 cycles, above the 5,830
cycles a 64 x 64 unit may take.


Numeric range
-------------

Every input is saturated to 18 bits, and to 16 bits in HEVC pass 1 and in
AV1 pass 1 at 8 bits without the rectangular scale. The register file holds
21 bits and every multiplier operand is saturated to 19 bits. The results
equal the reference model for all inputs of H.264, HEVC and AV1. VP9
intermediate values can outgrow 19 bits for inputs that no conformant stream
produces, and the results are then not those of the unbounded VP9 process.


Size and timing
---------------

Synthesis of the engine alone for the slow corner (SS, 0.63 V, 100 C) at a
941 ps clock:

.. list-table::
   :header-rows: 1

   * - ``MULTIPLIERS``
     - Cells
     - Worst slack, ideal clocks
   * - 9
     - 41,924
     - -211 ps
   * - 10
     - 41,491
     - -142 ps
   * - 12
     - 43,273
     - -190 ps
   * - 16
     - 48,599
     - -177 ps

Kept as a hierarchy at 10 multipliers (43,600 cells), the register file
takes about 5,000 cells, the five D2Us 7,400, the four lanes 3,900, the
carry-save trees 2,900, and the sequencers, pipeline registers, HEVC
accumulators and odd-sum store 24,300. Of the 4,700 registers, 3,100 are in
the last group. The paths
that miss are the lane into the output register, the lane sums of stage M2,
the D2U partial sums and the operand selection of stage F2.


Verification
------------

``tests/engine/run.sh`` writes the vectors with ``tests/engine/make_vectors.py``
from the reference model, builds ``tests/engine/tb_engine.cpp`` against the
engine for ``MULTIPLIERS`` of 9, 10, 12 and 16, and runs every legal codec,
size, kernel pair, bit depth and pass plus three illegal units, once with
the input and output always ready and once with 30% random stalls on both.
The testbench compares every output beat with its vector, index and last
flag, checks that the engine is idle after each unit, and in runs without
stalls checks the four-cycle latency of every streamed 4-point pass. It exits
non-zero on any failure.
