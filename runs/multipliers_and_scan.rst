Multiplier count, cell count and the scan plan
==============================================

The first synthesis of the full RTL counted cells to set ``MULTIPLIERS``. The specification plans
about 50,000 cells, and every count from 9 to 16 lands far above it: the engine alone is 50,600
cells at 9 multipliers, 51,900 at 10, 53,700 at 12 and 59,500 at 16 (engine synthesized alone,
SS corner). Most of an engine is its sequencers, pipeline registers, HEVC sums-of-products store
and the two register-file sets, not its multipliers (about 7,400 cells at 10).

The smallest count is therefore the nearest to the plan, so 9 was tried first. The workload run
of the bench was built with 9, 10 and 12 (a copy of the top with the default changed, since the
bench does not override parameters):

=============== ================= ================= ============ ======================
Multipliers     HEVC 32x32 unit   AV1 64x64 unit    worst size   cycles per 1,000
=============== ================= ================= ============ ======================
9               1,577 (1,457)     5,608 (5,830)     HEVC 32x32   1,541 (fails 1,423)
10              1,321             5,608             AV1 64x64    1,370
12              1,067             5,608             AV1 64x64    1,370
=============== ================= ================= ============ ======================

At 9 the HEVC 32-point columns miss 4K60, so ``MULTIPLIERS`` stays at 10, the smallest count that
meets every size. The 64x64 unit does not depend on the count: its second pass is set by loading
and draining 64-point vectors, and it meets R12 at every count. No logic was added and no
function cut to approach the planned size.

The synthesized block at 10 has 121,112 cells and 17,957 flops (``build/flow/1_synth``, commit
of this record). 16 chains of at most 900 flops hold 14,400, so full scan is not possible at this
size. The two engine register files (``u_pass1.u_regfile``, ``u_pass2.u_regfile``, 2,688 flops
each) are storage that is written and read only through the engine's datapath, and they stay
plain flops, named in ``flow/settings/scan.tcl``. The remaining 12,581 flops make fifteen core
chains of 835 and the ``hclk`` chain of 66. Faults in the register files are reached only by
functional patterns. This departs from the plan's full scan and stays open in the README until the
engine is smaller.

Not checked: the count's effect on placed timing at 9, 12 and 16 (only 10 was placed).
