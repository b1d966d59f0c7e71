First placement of the full RTL
===============================

The netlist of 101,794 cells and 11,861 flops (``synthesis_leakage_price.rst``, price 1.0) went
through every stage up to detailed placement and through the CI checks. The whole CI flow,
synthesis and equivalence included, took 177 s.

Outline
-------

The core is sized at 52% starting utilization of the cells after the scan swap and the macros.
Each plain flop is counted at the area of its scan twin.

================================== ==============
Cells after scan                   14,056 um2
Macros (8 + 8)                     7,865 um2
Core at 52%                        42,155 um2
Die, 3:2, core 2.16 um inside      257.256 x 171.450 um
Core after rounding to rows        252.936 x 167.130 um (42,273 um2)
Taps and end caps                  1,941 and 1,238
================================== ==============

The macro groups stand in two rows under the north edge, with a strip of 10.8 um for the unpacker
at the west, and the reorder banks end 16.2 um short of the east edge. The coefficient and reorder
groups are two banks wide and stand back to back (35.6 um), the west column facing west and the
east column facing east. The transpose group is four banks wide in facing pairs with a 12 um pin
channel each (59.6 um). Facing pairs for all three groups would have cost another 20 um of width,
which the engines' columns need more: these are 48.6 um wide here, with the south part of the
core below the macros. The keep-out holds no row, cell or rail below M5.

Scan
----

11,857 flops were swapped to their scan twins; the four asynchronous-reset flops of the reset
synchronizers stay off the chains. The 66 ``hclk`` flops form chain 15. The other fifteen chains
hold 787 flops each (one 773), in strips from west to east. 49 flops that read the other clock
domain within three gates (synchronizer first stages and the bridge's held address and data) were
kept away from the chain ends.

Timing
------

From the mode reports (``build/flow/reports/timing_MODE.rpt``)::

    mode func, stage 3_3_detail_place, slow corner, placement parasitics, ideal clocks
    setup WNS -37.7 ps, TNS -481.6 ps, hold WNS 26.8 ps
    unmatched queries: 0

===================================== ========= =========== ======== ==================================================
Failing paths                         Endpoints Worst slack Levels   Worst path
===================================== ========= =========== ======== ==================================================
``u_pass1`` to ``u_pass1``            34        -37.7 ps    21       ``g_unit[1].u_d2u.low[7]`` to ``d_value[110]``
``u_pass2`` to ``u_pass2``            5         -22.1 ps    16       ``x_limit_b[4]`` to ``g_unit[2].u_d2u.high[17]``
``u_transpose_buffer`` to ``u_pass2`` 1         -3.0 ps     24       ``gathered_third[1]`` to ``x_operand_a[2]``
===================================== ========= =========== ======== ==================================================

mbist has the same paths and figures, and shift meets with 5 ns clocks. Placed WNS is within
the bar of -47 ps (5% of the period). Global placement ended at -32.7 ps, so legalization and the
port buffers cost 5 ps.

Checks
------

The layout check found the 16 macros legal and every supply pin connected, the floorplan check
passed (utilization 52.7%, SLVT 17.6%, chains, pins, keep-out), and the placed netlist was proved
equal to the RTL once the equivalence job took the RTL's unknown values as free
(``equivalence_job.rst``). Clock tree, routing and the fast corner are not run yet.
