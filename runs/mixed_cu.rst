Coding units of two sizes in turn
=================================

``cycles_per_kilosample`` was measured on units of one size and on the repeated HEVC 4:2:0
sequence Y 32x32, Cb 16x16, Cr 16x16. Coded pictures put coding units of different sizes one
after another, so the figure now also covers nine pairs of 4:2:0 coding units in turn (Interface,
Performance). The generator writes them as the case ``mixed_cu``: each pair four times, every
unit DCT at 10 bits with random conformant coefficients. The ``review`` run measures each pair
after its first period and prints the worst as ``FIGURE cycles_per_kilosample``, which sign-off's
goal ``bench_max_cycles_per_kilosample`` holds to 1,423 together with the ``workload`` run's.

The run
-------

``make bench`` (sign-off's ``lock``, ``design`` and ``bench`` in the simulator) at commit
``8ce5f3a``, on the RTL of release 1.2, which ``rtl/`` holds unchanged since ``de85600`` and which
revision 0x02 changes only in the registers, at ``MULTIPLIERS`` = 10 and ``clk`` 941 ps. The
bench and the case are those of that commit. Every residual matched the model,
and every run passed. The interval between the last residual beats of consecutive groups was the
same in every group after the first, and a run with eight groups of each pair gave the same
intervals::

    mixed_cu HEVC 32x32 ..., HEVC 8x8 ..., HEVC 4x4 ...: 24 units, interval 3024.0 cycles ( 3024 3024 3024 ), 1853 cycles per 1,000 samples
    FIGURE cycles_per_kilosample 1853

.. list-table::
   :header-rows: 1

   * - Codec
     - Coding units in turn (luma)
     - Samples a group
     - Cycles a group
     - Cycles per 1,000 samples
   * - HEVC
     - 32x32, 16x16
     - 1,920
     - 3,024
     - 1,576
   * - HEVC
     - 32x32, 8x8
     - 1,632
     - 3,024
     - **1,853**
   * - HEVC
     - 16x16, 8x8
     - 480
     - 524
     - 1,092
   * - VP9
     - 32x32, 16x16
     - 1,920
     - 2,973
     - 1,549
   * - VP9
     - 32x32, 8x8
     - 1,632
     - 2,801
     - 1,717
   * - AV1
     - 32x32, 16x16
     - 1,920
     - 2,748
     - 1,432
   * - AV1
     - 32x32, 8x8
     - 1,632
     - 2,748
     - 1,684
   * - AV1
     - 64x64, 16x16
     - 6,528
     - 10,318
     - 1,581
   * - AV1
     - 64x64, 8x8
     - 6,240
     - 10,146
     - 1,626

Eight of the nine pairs exceed 1,423. Units of one size still give 1,370 at worst (AV1 64x64),
and the HEVC 4:2:0 sequence 1,148.

Cause
-----

The transpose buffer is four regions, and every unit takes one or two of them whatever its size.
Pass 1 takes them in unit order when it starts a unit, and they are released in unit order when
pass 2 has read the unit's last vector. Pass 1 can therefore run at most four units ahead of pass
2. In the HEVC 32x32 and 8x8 pair, Cb 16x16, Cr 16x16 and Y 8x8 fill the other three regions
while the 32x32 unit is in pass 2, the two 4x4 units wait for the first two of these to leave,
and the next 32x32 unit waits for Cr 16x16. Its first pass then never overlaps the previous 32x32
unit's second pass, and the group takes about two 32x32 passes. A fix needs a change of the
transpose buffer's allocation and a new layout from synthesis.

Sign-off of release 1.3's RTL
-----------------------------

The goal failed on that RTL, and a row in ``signoff/pending`` held it with its figure and cause.
CI's run of the goals on the placed design ended SIGNOFF OPEN with that row (``fail
bench_max_cycles_per_kilosample: 1853 (at most 1423)``), and ``make signoff SIGNOFF_ARGS=--release``
could not pass while it stood.

A case with one pair left out fails the ``review`` run (``case mixed_cu: 8 repeated coding-unit
pairs, not 9``). The ``review`` run does not fail on the figure itself, so that its other checks
still judge the design while the goal is missed.

The fix
-------

The transpose buffer is allocated by words at commit ``464e87c``, in granules of four words with
one descriptor entry a granule. Granules alone left AV1 Y 64x64 with Y 8x8 at 1,438, because the
two 32x32 chroma units and the 64x64 unit fill the buffer and the next 64x64 unit waited for 64
free words. A unit is therefore taken while one granule is free, and each pass-1 write waits
until the words that it reaches are released. Granules of one and two words gave the same
figures with about 1,000 and 2,000 more flops, which the scan chains' limit of 900 flops would
not hold. The coefficient buffer never held up pass 1 in these pairs. The reorder buffer holds
a 64x64 unit's two halves until it has drained, and freeing its first half early gained 10 cycles
per 1,000 samples, so it was left as it was.

``make bench`` at commit ``592d28a`` (the new transpose buffer and ERROR_ANY), every run passing:

.. list-table::
   :header-rows: 1

   * - Codec
     - Coding units in turn (luma)
     - Before (``8ce5f3a``)
     - After (``592d28a``)
   * - HEVC
     - 32x32, 16x16
     - 1,576
     - 1,185
   * - HEVC
     - 32x32, 8x8
     - 1,853
     - 1,284
   * - HEVC
     - 16x16, 8x8
     - 1,092
     - 1,038
   * - VP9
     - 32x32, 16x16
     - 1,549
     - 1,070
   * - VP9
     - 32x32, 8x8
     - 1,717
     - 1,152
   * - AV1
     - 32x32, 16x16
     - 1,432
     - 1,070
   * - AV1
     - 32x32, 8x8
     - 1,684
     - 1,152
   * - AV1
     - 64x64, 16x16
     - 1,581
     - 1,275
   * - AV1
     - 64x64, 8x8
     - 1,626
     - **1,306**

Units of one size still give 1,370 at worst, the HEVC 4:2:0 sequence 1,148 and the 4x4 latency 30
cycles, so ``bench_max_cycles_per_kilosample`` is 1,370 again and the pending row is gone. The
figures on the final netlist come from sign-off's ``gatesim`` in the runs of release 1.4
(`release_1_4 <release_1_4.rst>`_).

The write hold rests on pass 1 writing a unit's vectors in order, which the engine does and the
bench's vectors confirm, but no assertion in the RTL checks it.
