Spare-cell plan from release 1.1
================================

The numbers of the spare-cell plan (`floorplan note <../doc/floorplan.rst>`_, section Spare
cells) were taken from the signed-off layout of release 1.1, commit ``319ce14``, by ``make
spare-plan SPARE_PLAN_BUILD=/var/cache/rel_1_1_build`` on this branch. It read the release's own
build and wrote only into this branch's build folder. Every table below was written by
``scripts/spare_plan.py`` and is copied unedited.

The place-and-route tool loaded the final database (``flow/6_1_fill.odb``, from which
``flow/6_final.def`` is written, SHA-256 ``144927079ec936e2`` as in the release record) with
both corners' Liberty files and ``constraints/itx_func.sdc`` as ``flow/corners.tcl`` loads a
routed stage, set propagated clocks, and read sign-off's extraction of the same layout
(``signoff/itx/parasitics/SS.spef`` for the slow corner, ``FF.spef`` for the fast one). It then
wrote every standard-cell register with its centre and the setup slack of its D pin at SS
(``flow/report_spare_plan.tcl``). The script read that table, ``flow/6_final.def`` with the cell
LEFs, the kit's RVT Liberty files at SS (SIMPLE and AO) and TT (SIMPLE, AO, INVBUF, SEQ) and the
platform's layer RC (``platforms/asap7/setRC.tcl``)::

    worst slack max 36.8
    spare plan: 17931 registers, 748 without a setup check at SS, 0 without a D pin

The worst setup slack of this session is 36.8 ps, against +38.7 ps from sign-off's own ``slack``
check in the release run, so the session reproduces sign-off's timing to within 2 ps.

Control registers
-----------------

The groups are the registers that a late fix of control logic will most likely touch: every
register of the core registers, the register bridge, the AHB slave and the MBIST controller,
the unpacker's registers other than its entry data, the engines' job, sequencing and completion
registers (busy, complete, compute, load, drain and output counters, the stream and spill
counters, the valid and pending flags), the buffers' registers other than their data, the output
packer's registers other than its data and skid buffer, and the collars (``u_bank<n>`` of the
three buffers). The patterns are in the script. "Timed" counts the registers whose D pin has a
setup check in func, since some are held constant by the case analysis of the mode. Positions
are register centres in microns from the die's lower-left corner, and the slack is the setup
slack at SS in func.

.. list-table::
   :header-rows: 1

   * - Group
     - Unit
     - Registers
     - Timed
     - Box (um)
     - Centroid (um)
     - Min (ps)
     - 10th pct (ps)
     - Median (ps)
   * - core registers
     - ``u_core_regs``
     - 72
     - 71
     - 129.4-136.4 x 13.1-43.3
     - 133.1, 22.6
     - 173.5
     - 235.7
     - 380.6
   * - register bridge
     - ``u_reg_bridge``
     - 75
     - 74
     - 126.5-136.3 x 4.7-22.3
     - 131.1, 9.6
     - 269.6
     - 337.5
     - 583.1
   * - AHB slave
     - ``u_ahb_slave``
     - 47
     - 47
     - 125.7-137.5 x 2.6-9.0
     - 132.0, 5.2
     - 746.7
     - 752.6
     - 756.4
   * - coefficient unpacker
     - ``u_coef_unpack``
     - 26
     - 26
     - 7.2-25.1 x 81.1-89.8
     - 20.2, 84.3
     - 114.8
     - 210.1
     - 254.6
   * - engine 1 job and completion
     - ``u_pass1``
     - 319
     - 306
     - 34.6-104.2 x 66.0-149.4
     - 64.2, 92.4
     - 65.8
     - 181.2
     - 281.3
   * - engine 2 job and completion
     - ``u_pass2``
     - 319
     - 305
     - 189.3-220.2 x 63.0-148.9
     - 204.7, 91.1
     - 104.6
     - 201.2
     - 332.0
   * - coefficient buffer control
     - ``u_coef_buffer``
     - 168
     - 167
     - 10.4-73.0 x 83.0-180.8
     - 42.4, 114.0
     - 163.7
     - 214.8
     - 312.2
   * - transpose buffer control
     - ``u_transpose_buffer``
     - 185
     - 183
     - 31.3-200.4 x 83.0-159.2
     - 138.9, 111.1
     - 139.4
     - 229.4
     - 339.9
   * - reorder buffer control
     - ``u_reorder_buffer``
     - 78
     - 78
     - 218.8-270.1 x 125.4-141.1
     - 249.0, 132.9
     - 100.5
     - 196.8
     - 240.5
   * - output packer control
     - ``u_res_pack``
     - 41
     - 41
     - 263.5-271.9 x 88.2-129.7
     - 268.6, 121.3
     - 86.8
     - 198.5
     - 639.2
   * - memory collars
     - ``u_*_buffer.u_bank<n>``
     - 344
     - 344
     - 8.7-267.8 x 81.7-180.8
     - 138.2, 127.3
     - 88.1
     - 296.8
     - 488.7
   * - MBIST controller
     - ``u_mbist_ctrl``
     - 81
     - 81
     - 130.0-137.5 x 29.6-133.0
     - 133.5, 70.9
     - 111.4
     - 213.7
     - 470.0

::

    All 1723 timed control endpoints: min 65.8 ps, 10th percentile 211.2 ps, median 361.3 ps. Registers in the table 17931, of which 748 have no setup check.

Reach of a spare fix at SS
--------------------------

A fix in metal takes one or two spare cells of a group and a detour from the net out to the
group and back, 2 x d for a group at Manhattan distance d. The table gives one RVT spare level
driving the whole detour and a typical fan-in load at its far end, from the kit's SS Liberty,
with the detour's resistance and capacitance taken as the mean of M2, M3 and M4 from the
platform's layer RC. Its wire delay is the Elmore delay with the fan-in load at the far end. The
input transition is the NAND2x1's own output transition into the fan-in load. The two-level fix
adds a first AOI22x1 level inside the group, driving the second spare and a short wire. Placing
the whole detour on the spare's output overstates the delay, because the net's own driver takes
the outgoing half in a real fix.

::

    M2-M4 mean 34.3 ohm/um and 0.1760 fF/um; fan-in load 2.38 fF (2 NAND2x1 inputs of 0.925 fF and 3 um of wire); input transition 51.6 ps.
    First level of the fix: AOI22x1 into the fan-in load, 42.1 ps. Margin: x1.05 OCV on the fix and 20 ps for routing. Largest fitting d of the table: 30 um; in 1 um steps: 34 um.

.. list-table::
   :header-rows: 1

   * - d (um)
     - Detour (um)
     - Wire C (fF)
     - Wire delay (ps)
     - NAND2x1 cell (ps)
     - NAND2x1 out slew (ps)
     - NAND2x1 level (ps)
     - AOI22x1 cell (ps)
     - AOI22x1 out slew (ps)
     - AOI22x1 level (ps)
     - Two-level fix (ps)
     - With margin (ps)
     - Fits 211.2 ps
   * - 10
     - 20
     - 3.52
     - 2.8
     - 65.7
     - 97.6
     - 68.5
     - 64.9
     - 101.2
     - 67.8
     - 110.6
     - 136.1
     - yes
   * - 20
     - 40
     - 7.04
     - 8.1
     - 88.3
     - 146.1
     - 96.4
     - 87.2
     - 148.2
     - 95.3
     - 138.4
     - 165.4
     - yes
   * - 30
     - 60
     - 10.56
     - 15.8
     - 110.9
     - 194.9
     - 126.6
     - 109.5
     - 195.6
     - 125.2
     - 168.7
     - 197.1
     - yes
   * - 40
     - 80
     - 14.08
     - 25.8
     - 133.4
     - 244.4
     - 159.2
     - 131.7
     - 243.5
     - 157.5
     - 201.3
     - 231.4
     - no
   * - 60
     - 120
     - 21.12
     - 53.2
     - 178.5
     - 343.3
     - 231.7
     - 176.1
     - 339.6
     - 229.3
     - 273.8
     - 307.5
     - no

The fix must fit inside the slack that 90% of the 1,723 timed control endpoints have, which is
211.2 ps at SS. The margin is 5% on the fix's delay, as sign-off derates late paths, and 20 ps
more for a detour that is not a straight Manhattan route and for its coupling. At d = 30 um the
fix needs 197.1 ps and fits, and at 40 um it needs 231.4 ps and does not, so the plan distance
is D = 30 um (34 um in 1 um steps, 30 um keeps 14 ps in hand). D is limited by the slack of the
tightest control endpoints and by the x1 spare's drive. The detour's capacitance adds about
2.3 ps per micron of d to the spare's cell delay, while the wire's own RC delay is 15.8 ps at
30 um. The slew limit is not reached: the spare's output transition is 195 ps at 30 um and would
reach the libraries' 320 ps at about 55 um.

The reach that each group's own slack allows, at its minimum, its 10th percentile and its
median (empty where no reach fits):

.. list-table::
   :header-rows: 1

   * - Group
     - Min (ps)
     - Reach (um)
     - 10th pct (ps)
     - Reach (um)
     - Median (ps)
     - Reach (um)
   * - core registers
     - 173.5
     - 22
     - 235.7
     - 41
     - 380.6
     - 77
   * - register bridge
     - 269.6
     - 50
     - 337.5
     - 67
     - 583.1
     - 117
   * - AHB slave
     - 746.7
     - 120
     - 752.6
     - 120
     - 756.4
     - 120
   * - coefficient unpacker
     - 114.8
     - 2
     - 210.1
     - 33
     - 254.6
     - 46
   * - engine 1 job and completion
     - 65.8
     - None
     - 181.2
     - 25
     - 281.3
     - 53
   * - engine 2 job and completion
     - 104.6
     - None
     - 201.2
     - 31
     - 332.0
     - 65
   * - coefficient buffer control
     - 163.7
     - 19
     - 214.8
     - 35
     - 312.2
     - 61
   * - transpose buffer control
     - 139.4
     - 11
     - 229.4
     - 39
     - 339.9
     - 67
   * - reorder buffer control
     - 100.5
     - None
     - 196.8
     - 29
     - 240.5
     - 42
   * - output packer control
     - 86.8
     - None
     - 198.5
     - 30
     - 639.2
     - 120
   * - memory collars
     - 88.1
     - None
     - 296.8
     - 57
     - 488.7
     - 99
   * - MBIST controller
     - 111.4
     - 0
     - 213.7
     - 34
     - 470.0
     - 96

Free row area
-------------

Fill, decap and tap cells count as free (the 6,748 taps hold 197 um2). The rows already stop at
the macros and the keep-out, and the 2 um soft blockages outside the macro pin edges are taken off.

::

    Row area 39673 um2, outside the blockages 39099 um2, free of logic 21584 um2 (55.2%). Standard cells other than fill and taps: 122079.

.. list-table::
   :header-rows: 1

   * - Windows of D x D
     - Count
     - Free min (um2)
     - Free 10th pct (um2)
     - Free median (um2)
     - Free share min
     - Free share median
     - Tightest window at (um)
   * - 30 x 30 um
     - 53
     - 153.8
     - 191.9
     - 409.5
     - 43.5%
     - 51.1%
     - 92.2, 122.0

Every window of D x D that is at least a quarter rows has more than 150 um2 free, more than a
hundred times the area of one group, so free space does not limit the plan.

Groups
------

A group is placed at each point of a staggered lattice of pitch D (centres on alternate points
of a D x D grid), which puts every point of the rows within Manhattan distance D of a centre with
half the groups of a square grid. A centre that falls on a macro or a blockage is moved to the
nearest free row, and any row point still out of reach would get a group of its own. The table
compares the lattices. "Control endpoints in reach" counts the timed control endpoints whose
nearest group lies within the reach that their own slack allows.

::

    Groups of 12 cells and one clock gate in every 4 groups; spare shares against 121157 cells after synthesis of release 1.0 and 122079 final standard cells of release 1.1.

.. list-table::
   :header-rows: 1

   * - Pitch (um)
     - Lattice
     - Groups
     - Farthest row point (um)
     - Control endpoints in reach
     - Spares
     - Of synthesis 1.0
     - Of final 1.1
     - Area (um2)
     - Of free area
     - Leakage TT (nW)
   * - 30
     - staggered
     - 51
     - 30.0
     - 1673 (97.1%)
     - 625
     - 0.52%
     - 0.51%
     - 69.6
     - 0.32%
     - 72.2
   * - 30
     - square
     - 71
     - 30.0
     - 1697 (98.5%)
     - 870
     - 0.72%
     - 0.71%
     - 96.9
     - 0.45%
     - 100.5
   * - 25
     - staggered
     - 55
     - 28.5
     - 1683 (97.7%)
     - 674
     - 0.56%
     - 0.55%
     - 75.0
     - 0.35%
     - 77.9
   * - 20
     - staggered
     - 82
     - 22.7
     - 1699 (98.6%)
     - 1005
     - 0.83%
     - 0.82%
     - 111.9
     - 0.52%
     - 116.2
   * - 15
     - staggered
     - 138
     - 17.4
     - 1702 (98.8%)
     - 1691
     - 1.40%
     - 1.39%
     - 188.3
     - 0.87%
     - 195.4
   * - 30
     - staggered and 10 extra
     - 61
     - 30.0
     - 1710 (99.2%)
     - 748
     - 0.62%
     - 0.61%
     - 83.4
     - 0.39%
     - 86.5

::

    Extra groups: 10 for the control registers whose slack allows a reach of 10 um or more and that no group of the 30 um staggered lattice serves; 18 timed control endpoints allow less than 10 um.

.. list-table::
   :header-rows: 1

   * - Extra group at (um)
     - Control group
     - Reach (um)
   * - 135.7, 125.7
     - MBIST controller
     - 10
   * - 61.3, 91.7
     - engine 1 job and completion
     - 11
   * - 121.5, 104.9
     - transpose buffer control
     - 11
   * - 190.9, 87.9
     - engine 2 job and completion
     - 11
   * - 201.6, 91.1
     - engine 2 job and completion
     - 11
   * - 200.0, 121.4
     - transpose buffer control
     - 13
   * - 219.3, 125.4
     - reorder buffer control
     - 14
   * - 81.4, 94.4
     - engine 1 job and completion
     - 17
   * - 129.5, 43.3
     - core registers
     - 22
   * - 150.3, 150.8
     - transpose buffer control
     - 24

The extra groups stand by the control registers that the lattice leaves out of their own reach,
tightest first. They lie in the engines' control, the transpose and reorder buffers' control, the
MBIST controller and the core registers. With them, 1,710 of the 1,723 timed control endpoints
(99.2%) have a group within reach, more than with a lattice of 15 um and 138 groups. The 18
endpoints whose slack allows less than 10 um (nine of engine 1, four of engine 2 and one each of
the unpacker, the reorder buffer, the output packer, the collars and the MBIST controller) need a
one-level fix or a resized cell rather than a detour.

The group's cells, with their area and their leakage at TT from the kit's Liberty files:

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - Per group
     - Area (um2)
     - Leakage TT (pW)
   * - nand2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 0.0875
     - 91.2
   * - nor2
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 0.0875
     - 82.1
   * - inv
     - ``INVx1_ASAP7_75t_R``
     - 2
     - 0.0437
     - 51.2
   * - buf
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - 0.0729
     - 136.4
   * - aoi22
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 0.1458
     - 176.3
   * - ao22
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - 0.1312
     - 109.7
   * - xor2
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - 0.1750
     - 232.1
   * - dff
     - ``DFFHQNx1_ASAP7_75t_R``
     - 1
     - 0.2916
     - 229.7
   * - tie
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 0.0437
     - 1.7
   * - icg
     - ``ICGx1_ASAP7_75t_R``
     - 1 in 4
     - 0.2624
     - 319.2

Recommendation
--------------

* Staggered lattice of pitch 30 um (D), 51 groups, and 10 extra groups at the places above,
  61 groups in all.
* Group of 12 cells: 2 NAND2x1, 2 NOR2x1, 2 INVx1, 1 BUFx2, 1 AOI22x1, 1 AO22x1, 1 XOR2x1, 1
  DFFHQNx1 and the tie-low cell, all RVT.
* One ICGx1 in every fourth group (16), because a new clock gate is rarely needed and a spare
  flop can take its clock from an existing leaf net.
* 748 spare cells (732 in groups and 16 clock gates, 687 of them without the ties), 0.62% of
  the 121,157 cells after synthesis of release 1.0 and 0.61% of the 122,079 final standard
  cells of release 1.1. This stays under the usual 1% because the reach, not the count, decides
  which endpoints a fix can serve.
* Area 83.4 um2, 0.39% of the free row area and 0.47% of the 17,682 um2 of cells after
  synthesis of release 1.1.
* Leakage 86.5 nW at TT. Every spare input and clock is tied low, so the spares draw no dynamic
  power. The standard cells stay at 29.57 mW against 33.2 mW, and the block at 124.34 mW against
  128.0 mW.

The 61 group centres of the recommendation (um), as the script wrote them::

    (2.2, 2.3) (2.2, 47.7) (2.2, 107.6) (2.2, 167.5) (18.9, 17.7) (18.9, 77.6) (18.9, 134.9)
    (18.9, 182.9) (47.1, 80.3) (49.0, 2.3) (49.0, 47.7) (50.6, 107.6) (50.6, 167.5) (61.3, 91.7)
    (78.9, 17.7) (78.9, 77.6) (78.9, 137.6) (78.9, 182.9) (81.4, 94.4) (106.4, 107.6) (106.4,
    167.5) (108.9, 2.3) (108.9, 47.7) (109.6, 79.5) (118.2, 127.0) (121.5, 104.9) (124.7, 154.6)
    (125.3, 95.2) (129.5, 43.3) (135.7, 125.7) (139.0, 17.7) (139.0, 77.6) (139.0, 137.6)
    (139.0, 182.9) (150.3, 150.8) (168.9, 2.3) (168.9, 47.7) (168.9, 107.6) (168.9, 167.5)
    (190.9, 87.9) (199.0, 17.7) (199.0, 77.6) (199.0, 137.6) (199.0, 182.9) (200.0, 121.4)
    (201.6, 91.1) (219.3, 125.4) (224.0, 107.6) (224.0, 167.5) (227.9, 134.9) (228.9, 2.3)
    (228.9, 47.7) (234.6, 85.7) (259.0, 17.7) (259.0, 77.6) (259.0, 134.9) (259.0, 182.9)
    (275.7, 2.3) (275.7, 47.7) (275.7, 107.6) (275.7, 167.5)

Not checked
-----------

* The three SPEF files of sign-off's parasitics folder (SS, TT and FF) are the same file, byte
  for byte, so the corners differ only in their Liberty files. The session read SS and FF.
* The detour model is a lumped estimate from tables, not a timed ECO. No fix was made on the
  layout, and no group was placed.
* The 748 registers without a setup check in func were not timed in mbist or shift, where some of
  them are active.
* The farthest row point from a group was measured on every 13th row site.
