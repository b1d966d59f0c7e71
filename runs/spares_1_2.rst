Spare cells of release 1.2
==========================

Release 1.2 adds the revision bit cells to the RTL and places spare groups after global placement
from the plan in ``flow/settings/spares.tcl`` (floorplan note, section Spare cells; the distance
and the extra groups come from `spare_plan_1_1 <spare_plan_1_1.rst>`_). Each layout below was
built from synthesis to the final DEF with the flow of its commit, on eight threads, and read
from the final stage's report (the flow's own timing over SS and FF with its extraction) and from
the floorplan check. The figures of the chosen layout that sign-off measured are in the release
record.

Synthesis
---------

The revision byte now comes from eight bit cells that synthesis keeps (dont_touch), and the ID
register's read multiplexer reads their nets where it had folded the constant byte.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells after synthesis
     - Registers
     - Area (um2)
   * - release 1.1 (``319ce14``)
     - 107,105
     - 17,931
     - 23,017.5
   * - release 1.2 (``185ddb7`` on)
     - 107,943
     - 17,931
     - 23,102.9
   * - release 1.2 with the spares of the layout
     - 109,290
     - 18,041
     - 23,252.7

The spares are added by the layout flow, not by synthesis, so the second row is also the count
that sign-off's ``size`` check reads from ``files.synth``. The rest of the difference from
release 1.1 (838 cells, 85 um2) is synthesis taking other choices across the design once the read
multiplexer changed; the sixteen tie cells are 16 of them.

Three layouts
-------------

A. A square grid of 20 um, every third group with a clock gate (commit ``9a37431``): 114 groups,
1,406 spares, 12 of 126 grid points without a group. The floorplan check, written after it,
found two of those points with free rows in reach: a group pushed to the end of a row span was
rounded up past the span's end and dropped. Fixed in ``8d892bf``.

B. The plan's staggered lattice at 20 um with the ten extra groups and a clock gate in every
fourth group (working tree of ``8d892bf``): 67 groups, 820 spares. The routed layout missed the
macro clock bar at 5 of 48 readings, late by up to 35.7 ps, with the twins of the coefficient
bank 0 and reorder banks 0 and 1 already on the largest clock buffer and no delay stage::

    macro clock: u_coef_buffer.u_bank0.u_macro/clk            slow  pin  372.9 ps,  206 registers  337.3 ps, gap  +35.7 ps OVER
    macro clock check: 5 of 48 pin readings more than 20.0 ps from their registers

At the tree the same twins had read 15.0 to 17.5 ps, so routing added about 18 ps. The cause was
not traced further: layout C passes with the same tree stage, so the twins' sensitivity to the
placement around them stays a weakness of the flow, listed in the README.

C. The staggered lattice at 15 um, half the plan distance, so that every place in open rows has
two groups within reach (``8d892bf``): 110 groups, 1,347 spares, 8 of 108 lattice points under a
macro. The floorplan check passes, with every register within 24.2 um of a logic spare group's
centre against the plan's 30 um. This is release 1.2's layout.

.. list-table::
   :header-rows: 1

   * - Layout
     - Groups
     - Spares
     - Setup, routed (flow)
     - Hold, routed (flow)
     - Macro clocks over 20 ps
     - Design area (um2)
   * - release 1.1
     - 0
     - 0
     - +27.5 ps
     - +13.0 ps
     - 0 of 48
     - 25,744
   * - A, 20 um square
     - 114
     - 1,406
     - +16.1 ps
     - +7.0 ps
     - 0 of 48
     - 25,989
   * - B, 20 um staggered
     - 67
     - 820
     - +24.9 ps
     - +8.1 ps
     - 5 of 48
     - (not read)
   * - C, 15 um staggered
     - 110
     - 1,347
     - +14.6 ps
     - +14.2 ps
     - 0 of 48
     - 25,960

The flow's slack differs from sign-off's by the extraction and the margins; release 1.1's flow
read +27.5 ps where sign-off read +38.7 ps.

The same layout from the same commit
------------------------------------

Layout C was built twice, in a scratch build folder and again in the project's build folder from
the commit: both final DEFs have the SHA-256 ``41fb2203cbeea504...``.

Spare map
---------

``make spare-map`` draws the groups (logic spares, flops, clock gates) and the revision bits over
the die and its macros from the final DEF and the spare tables:

.. image:: itx_spares.png
