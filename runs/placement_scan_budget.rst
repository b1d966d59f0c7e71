Placement of the revised engine: the flops outgrow the scan chains
==================================================================

Two later revisions of the engine were placed with the same flow and settings. Both meet the
placed timing bar, and both fail the floorplan check on chain length: the engine now holds about
17,800 flops, and fifteen chains of at most 900 carry no more than 13,500.

======================================= ==================== ====================
Figure                                  earlier revision     later revision
======================================= ==================== ====================
Cells after synthesis                   123,373              120,418
Flops                                   17,883               17,871
SLVT after synthesis, after placement   1.0%, 8.7%           0.8%, 6.1%
Cells after scan                        18,083 um2           18,000 um2
Die (3:2)                               279.072 x 186.030    278.748 x 185.760
Utilization after placement             52.9%                52.9%
WNS func and mbist                      -35.5 ps             -14.5 ps
TNS                                     -675.0 ps            -50.2 ps
Hold WNS (ideal clocks)                 29.9 ps              30.5 ps
Failing endpoints                       33                   6
Longest chain (limit 900)               1,188                1,187
======================================= ==================== ====================

The failing paths of the later revision, from ``timing_func.rpt``::

    u_pass2 -> u_pass2     5   -14.5 ps  19 levels  887.1 ps  u_pass2.p_term_invert[41]$_DFF_P_/QN  ->  u_pass2.d_value[46]$_DFF_P_/D
    u_pass1 -> u_pass1     1   -13.2 ps  21 levels  882.3 ps  u_pass1.g_unit[3].u_d2u.sum[5]$_DFF_P_/QN  ->  u_pass1.d_value[36]$_DFF_P_/D

And the floorplan check::

    chain  0: 1187 flops on clk
    ...
    chain 15:   66 flops on hclk
    126874 cells, SLVT 6.1%
    FAIL chains: chain 0 holds 1187 flops
    ...
    floorplan check: FAIL (15 faults)

The stitching script still builds the fifteen core chains, evenly filled, and reports each one over
the limit, so that the rest of the flow and its checks run. The fix is in the RTL or in the scan
plan: either the engine's flop count comes down to about 13,400 core flops, or the chain count or
length is raised in the specification. The outline grows with the cells (a core of 49,792 um2 against
the plan's 29,600), which the floorplan takes up without change, since every position is derived
from the macro sizes and the core.

The later revision's placed netlist was proved equal to the RTL (``equivalence_job.rst``).
