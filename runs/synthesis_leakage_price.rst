Synthesis: price of leakage and the SLVT share
==============================================

The first synthesis of the full RTL (all units, engine included, ``MULTIPLIERS`` = 10) was run at
the slow corner with RVT, LVT and SLVT libraries together. Synthesis picks the threshold of each
cell by timing and by a price that it puts on leakage, which is the only control over the SLVT
share. The limit is 35% of the cells in the placed design, and placement repairs add SLVT cells of
their own (about 16 points in the first placed run), so synthesis must leave a wide margin.

Three prices were tried on the same RTL. Slack is the synthesis estimate of the layout, against
941 ps with 30 ps uncertainty and 5% derate.

========== ========= ======== ======== ======== ======= ============= ===========
Price      Cells     RVT      LVT      SLVT     SLVT    Area (um2)    Slack (ps)
========== ========= ======== ======== ======== ======= ============= ===========
default    99,103    56,721   18,377   23,989   24.2%   20,592        +1
0.4        100,380   65,015   30,923   4,426    4.4%    20,756        +1
1.0        101,794   77,508   23,082   1,188    1.2%    20,896        -87
========== ========= ======== ======== ======== ======= ============= ===========

Area includes the 16 macros (7,705 um2 by their Liberty). At the default price a quarter of the cells
are SLVT before placement has added any. At 1.0 the engine's longest path no longer fits the clock.
The price of 0.4 meets the estimate with 4.4% SLVT and is the setting of the synthesis script.

The first placed run (``placement_first.rst``) was made from the netlist at 1.0, which the script
carried at the time. Its placed SLVT share was 17.6%. The run at 0.4 placed to 11,861 flops and
100,380 cells (``equivalence_job.rst``).

The plan expected about 50,000 cells. These netlists are twice that, mostly in the two engines,
and the limits file plans 100,000 cells for the block.
