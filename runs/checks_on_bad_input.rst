The CI flow's checks on bad inputs
==================================

Each check of the CI flow was run once on an input spoiled on purpose, taken from the placed
database of the later engine revision (``placement_scan_budget.rst``). The spoiled copies stayed in
the build folder.

Constraints and endpoints
-------------------------

``flow/report_timing.tcl`` with a func file that adds a case analysis on a misspelt port and a
false path from a register that does not exist, exit code 1::

    timing bad_typo: 2 unmatched queries, 0 check_setup warnings
    unmatched queries: 2
      get_ports scan_enable
      get_pins -hierarchical *no_such_register*/QN

The same script with a func file that leaves out ``res_port.sdc``, exit code 1::

    timing bad_open: 0 unmatched queries, 3 check_setup warnings
    Warning: There is 1 input port missing set_input_delay.
      res_ready
    Warning: There are 65 output ports missing set_output_delay.

Since release 1.2 the script writes the check_setup report and ``scripts/check_setup.py`` judges
it against the spare table. The same file on the first layout with spares, through ``make``, exit
code 2::

    timing bad_open: check_setup: 114 unclocked spare clock pins of the table accepted, 3 faults: fail
      check_setup: Warning: There is 1 input port missing set_input_delay. res_ready
      check_setup: Warning: There are 65 output ports missing set_output_delay. res_data[0] res_data[10] res_data[11] ...
      check_setup: Warning: There are 65 unconstrained endpoints. res_data[0] res_data[10] res_data[11] ...

Spare cells
-----------

The checks below were run on the first layout with spares (114 groups, 1,406 spare cells, 114
spare flops and 38 spare clock gates), each on a copy of one of its inputs spoiled as stated. On
the real inputs the placed timing check passes in all three modes with the 114 spare flops' clock
pins accepted, and the power-up reset check passes on the final netlist. The floorplan check
fails on the real layout for the three reasons given at the end of this section.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Check
     - Spoiled input
     - Result
   * - ``make timing`` (func)
     - the placed spare table without the row of ``spare_017_dff_0``
     - exit code 2, the pin is not in the table
   * - ``check_handoff.py sdc`` (func, SS)
     - the final spare table without the row of ``spare_017_dff_0``
     - exit code 1, the pin is not in the table
   * - ``reset_x.py`` on the final netlist
     - ``spare_003_icg_0`` renamed ``u_extra_icg``
     - exit code 1, the table's gate is missing and the renamed one has no kind
   * - ``reset_x.py`` on the final netlist
     - a copy of ``spare_006_icg_0`` added as ``spare_006_icg_1``
     - exit code 1, the gate is not in the table
   * - ``reset_x.py`` on the final netlist
     - ``spare_009_icg_0`` with its clock on ``clk`` and its enable on a tie-high net
     - exit code 1, the gated clock is not 0
   * - ``check_floorplan.py``, placed
     - the DEF with ``spare_017_nand2_0/A`` moved onto a net of its own
     - exit code 1, the pin is not on ``spare_017_low``
   * - ``check_floorplan.py``, final
     - the final table with dont_touch 0 on ``spare_042_xor2_0``
     - exit code 1
   * - ``check_floorplan.py``, placed
     - the placed table without the row of ``spare_017_dff_0``
     - exit code 1, the flop is unlisted, its group lacks a flop and the tie net reaches it
   * - ``check_floorplan.py``, placed
     - the DEF with the read load of revision bit 5 on both cells' outputs
     - exit code 1, bit 5 has two outputs connected

The timing checks' lines::

    timing func: check_setup: 113 unclocked spare clock pins of the table accepted, 1 faults: fail
      check_setup: 1 unclocked register pins not in the spare table, such as spare_017_dff_0/CLK
    handoff sdc: func SS: 113 unclocked spare clock pins of the table accepted
      check_setup: 1 unclocked register pins not in the spare table, such as spare_017_dff_0/CLK

The hand-off session was run on the final netlist with a SPEF extracted from the final DEF. No
sign-off run of this layout exists, so the slack comparison was made against release 1.1's
sign-off report and failed in every run (17.1 ps against 38.7 ps of setup slack at SS), the real
table's too. Only the check_setup lines above tell the runs apart.

The power-up reset check's lines::

    reset-x: spare clock gate spare_003_icg_0 of the table is not in the design
    RESET-X gate reset_x_tb.dut.u_extra_icg: named neither *_clock_gate nor *_load_gate, unknown in 0 of 2 samples  FAIL
    RESET-X spare gates    37 checked, 0 failed, 38 in the spare table  FAIL
    reset-x: spare clock gate spare_006_icg_1 is not in the spare table
    RESET-X spare gates    39 checked, 0 failed, 38 in the spare table  FAIL
    RESET-X gate reset_x_tb.dut.spare_009_icg_0: spare gate, not 0 in 613 of 919 samples from the fall of rst_n, first at 0.471 ns  FAIL

The floorplan check's own lines, without the three faults of the real layout::

    FAIL spares: spare_017_nand2_0/A is not on spare_017_low
    FAIL spares: spare_042_xor2_0 has dont_touch 0, wanted 1
    FAIL scan: 1 flops without scan, such as ['spare_017_dff_0']
    FAIL spares: spare_017_dff_0 is in the DEF but not in the spare table
    FAIL spares: group 017 lacks its dff_0 (DFFHQNx1_ASAP7_75t_R)
    FAIL spares: spare_017_low also reaches spare_017_dff_0/CLK, spare_017_dff_0/D
    FAIL revision bits: bit 5 has 2 outputs connected

The same read load moved from the tie-low to the tie-high cell of bit 5, as a metal revision
would, gave no revision fault and the byte 0x21 in place of 0x01.

The three faults of the real layout are the check failing on a real input. Two grid points in the
west strip, at (12.16, 112.16) and (12.16, 152.16) um, have a free run of a group's width within
the search radius and no group: the placement script clamps a run to the end of the span and then
rounds it up to the site grid, past the span's end, and drops the span. The third is the target of
the release:

.. list-table::
   :header-rows: 1

   * - Layout
     - Registers
     - Farthest from a logic spare group
     - Beyond 20 um
   * - placed
     - 17,931
     - 31.89 um (``u_transpose_buffer.write_enable[1]``)
     - 254
   * - final
     - 17,931
     - 32.05 um (``u_transpose_buffer.u_bank0.bist_word_stage[1]``)
     - 249

The distance is taken to the centre of a group's logic spares. To the nearest edge of the group it
is 29.97 um for the placed layout, with 179 registers beyond 20 um.

Macros and supplies
-------------------

``flow/check_layout.tcl`` on a database in which one transpose bank was turned by 90 degrees and
moved onto its neighbours, and one cell's VDD pin was disconnected, exit code 1::

    layout check: 16 macros, 6 faults
      u_transpose_buffer.u_bank4.u_macro is off the placement grid
      u_transpose_buffer.u_bank4.u_macro has orientation R90
      u_transpose_buffer.u_bank0.u_macro overlaps u_transpose_buffer.u_bank4.u_macro
      u_transpose_buffer.u_bank1.u_macro overlaps u_transpose_buffer.u_bank4.u_macro
      u_transpose_buffer.u_bank2.u_macro overlaps u_transpose_buffer.u_bank4.u_macro
      _130775_/VDD is not connected

Floorplan and scan targets
--------------------------

``scripts/check_floorplan.py`` on a DEF in which one transpose bank was turned to R90 and one
input buffer was moved into the keep-out, exit code 1 (the fifteen chain faults of the real
design left out)::

    FAIL keep-out: input8645 is placed in it
    FAIL macros: u_transpose_buffer.u_bank5.u_macro in R90
    FAIL macros: u_transpose_buffer.u_bank5.u_macro in R90, the floorplan puts it in R0
    FAIL macros: u_transpose_buffer.u_bank5.u_macro overlaps u_transpose_buffer.u_bank6.u_macro
    FAIL macros: u_transpose_buffer.u_bank5.u_macro overlaps u_transpose_buffer.u_bank7.u_macro
    floorplan check: FAIL (20 faults)

The chain-length faults of the same design are the check failing on a real input.

Equivalence
-----------

The equivalence job was run on a placed netlist in which one AND2 had been changed into an OR2, and
the checker found the netlists different (exit code 1). That run was made on an earlier, smaller
netlist whose engine was a development stand-in.

Spare plan
----------

``scripts/spare_plan.py`` stops when a control group finds no register or when the register
table is not the one that ``flow/report_spare_plan.tcl`` writes. On release 1.1's table with the
MBIST controller's rows taken out, and on the same table with its last column renamed, exit
code 1 both times::

    spare plan: no registers in the group MBIST controller
    spare plan: build/spare_plan/bad_header.tsv has the header ['name', 'master', 'x_um', 'y_um', 'slack']

Metal-only change
-----------------

The checks of ``make eco`` were each run once on a spoiled input, taken from the trial on the
first layout with spares (``eco_trial.rst``).

``scripts/eco_report.py`` on the trial's final DEF with one spare inverter moved by one site, exit
code 1::

    cells moved: 1
    FAIL cells moved: 1 (spare_021_inv_1)
    eco report: FAIL

The same script on the true DEF with a list that names only 3 of the 18 changed nets, exit code 1::

    FAIL nets rerouted but not named: 15 (_034952_, _034956_, _034967_, _055752_, clknet_leaf_54_clk, ...)
    eco report: FAIL

``flow/eco/1_edit.tcl`` with a mapping that joins an input of a working AND-OR cell to the reset
net, and with one that moves the read data flop's D input onto the STATUS decode, which no spare
drives, exit code 1 both times::

    eco: _150008_ is neither a spare nor a revision bit cell, so it keeps its connections
    eco: u_reg_bridge.response_read_data\[3\]$_DFF_P_/D moved onto _034952_, which no spare drives

``scripts/eco_splice.py`` with a routed DEF in which one changed net names another spare's output,
exit code 1::

    eco_splice: eco_read_data_3 has other pins in the routed DEF

Used spares of a metal revision
-------------------------------

A metal revision puts some spares to work, so the checks that read the spare table also take the
revision's used-spare list (``make USED_SPARES=FILE``, see Metal-only changes in the README). The
runs below were made on the trial revision of release 1.2 (Trial metal-only change on release
1.2), which uses seven spares of groups 023 and 005. They are to be repeated on the real revision.

The trial's list was written from its final DEF by a scratch script in the build folder, one row
for each signal pin of every spare whose pins differ from the tie rule. It has 23 rows for the
seven spares, among them::

    spare_023_dff_0    DFFHQNx1_ASAP7_75t_R  CLK  clknet_leaf_17_clk
    spare_023_dff_0    DFFHQNx1_ASAP7_75t_R  D    eco_error_any_next
    spare_023_dff_0    DFFHQNx1_ASAP7_75t_R  QN   eco_error_any_n
    spare_023_inv_1    INVx1_ASAP7_75t_R     A    eco_error_any_n
    spare_023_inv_1    INVx1_ASAP7_75t_R     Y    eco_error_any

The checks ran in a copy of the project with the trial's patch applied, whose power-up reset bench
expects the ID 0x49545802, on copies of the trial's final DEF, netlist, GDS, tables and routed
database. ``make check-final``, ``make reset-x`` and ``make handoff`` were run there with
``USED_SPARES`` set, the hand-off against the trial's sign-off report. The trial has no placed
database, so its check_setup reports were written by ``flow/report_timing.tcl`` on the routed
database (``STAGE=6_1_fill``) and judged by ``scripts/check_setup.py`` as ``make timing`` calls it.
Each check was run with the full list, with the list less the rows of ``spare_023_inv_1`` or of
``spare_023_dff_0``, and without a list.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Check on the trial
     - Full list
     - Without ``spare_023_inv_1``
     - Without ``spare_023_dff_0``
     - Without a list
   * - ``make check-final``
     - exit 0, PASS
     - exit 2, 2 faults
     - exit 2, 3 faults
     - exit 2, 23 faults
   * - ``make reset-x``, final netlist
     - exit 0, PASS
     - exit 2, 2 faults
     - exit 2, 3 faults
     - exit 2, 23 faults
   * - ``check_setup.py``, func, mbist and shift
     - exit 0, pass
     - exit 0, pass
     - exit 1, 1 fault
     - exit 1, 1 fault
   * - ``make handoff``, six SDC sessions
     - exit 0
     - exit 0
     - exit 2, 1 fault in each session
     - exit 2, 1 fault in each session

With the full list the floorplan check notes the used spares and the flop, which it now counts among
the registers (17,932 in place of 17,931)::

    scan: 1 used spare flops without scan (spare_023_dff_0)
    spares: 7 used by the used-spare list, 7 connected as it says
    revision bits: 8 pairs, revision byte 0x02
    floorplan check: PASS (0 faults)

The power-up reset check holds all 1,347 spares to the netlist, and the bench reads the new ID and
STATUS 0 after reset::

    reset-x: 1347 spares of the table checked in the netlist, 7 used and 7 of them connected as the used-spare list says, 2.9 s
    RESET-X ahb_hrdata     read of ID (0x000) completed, OKAY, data 49545802, reset value 49545802  PASS
    RESET-X ahb_hrdata     read of STATUS (0x008) completed, OKAY, data 00000000, reset value 00000000  PASS
    reset-x: PASS on netlist build/flow/6_final.v, simulator exit 0, 0.6 s, log .../reset-x/final/reset_x.log

The trial's check_setup reports list 109 unclocked pins, the spare flop of group 023 being on a
clock leaf::

    timing func: check_setup: 109 unclocked spare clock pins of the table accepted, 1 clock pins of used spares clocked, 0 faults: pass
    handoff sdc: func SS: 109 unclocked spare clock pins of the table accepted, 1 clock pins of used spares clocked
    handoff sdc: func SS: setup 17.5 ps (sign-off 17.8), hold 29.8 ps (sign-off 29.8): pass

With ``spare_023_inv_1`` left off the list, the floorplan check's and the power-up reset check's
lines::

    FAIL spares: spare_023_inv_1/A is not on spare_023_low
    FAIL spares: spare_023_inv_1/Y drives eco_error_any
    floorplan check: FAIL (2 faults)
    reset-x: spares: spare_023_inv_1/A is not on spare_023_low
    reset-x: spares: spare_023_inv_1/Y drives eco_error_any
    RESET-X PASS
    reset-x: FAIL on netlist build/flow/6_final.v, simulator exit 0, 0.4 s, log .../reset-x/final/reset_x.log

With ``spare_023_dff_0`` left off, the same two checks fail on its three pins, and the timing
checks on its clock pin::

    FAIL spares: spare_023_dff_0/CLK is not on spare_023_low
    FAIL spares: spare_023_dff_0/D is not on spare_023_low
    FAIL spares: spare_023_dff_0/QN drives eco_error_any_n
    timing func: check_setup: 109 unclocked spare clock pins of the table accepted, 0 clock pins of used spares clocked, 1 faults: fail
      check_setup: 1 spare flop clock pins of the table not reported unclocked, such as spare_023_dff_0/CLK
    handoff sdc: func SS: setup 17.5 ps (sign-off 17.8), hold 29.8 ps (sign-off 29.8): fail
      check_setup: 1 spare flop clock pins of the table not reported unclocked, such as spare_023_dff_0/CLK
    handoff: exit 1

The timing checks see only clock pins, so they pass with a logic spare left off. That spare is
caught by the floorplan check and the power-up reset check. Without a list the power-up reset check
now fails on the trial's netlist, which it passed before it held the spares' connections.

Release 1.2's placed check_setup report of func, judged with the trial's list, fails on the flop
that the list names as used but whose clock pin is tied in that layout, exit code 1::

    timing func: check_setup: 109 unclocked spare clock pins of the table accepted, 0 clock pins of used spares clocked, 1 faults: fail
      check_setup: 1 clock pins of used spares reported unclocked, such as spare_023_dff_0/CLK

Each of the following lists was spoiled from the trial's full list, or the trial's table was, and
each run failed. A list that can't be read fails every check that reads it, and the floorplan check
then also reports the trial's seven spares as rewired.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Spoiled input
     - Result
   * - no list file at the given path
     - every check fails, ``No such file or directory``
   * - header ``name master pin``
     - every check fails, ``header is not name master pin net``
   * - a line with spaces for two of its tabs
     - every check fails, ``unparsed line``
   * - a row for ``spare_023_nand2_7``, which is no spare
     - every check fails, ``used spares: spare_023_nand2_7 is not in the spare table``
   * - ``spare_023_inv_1`` listed as ``INVx2_ASAP7_75t_R``
     - the floorplan check, the power-up reset check and ``check_setup.py`` fail on the master
   * - the flop's clock on ``clknet_leaf_18_clk``
     - the floorplan check fails, ``spare_023_dff_0/CLK is on clknet_leaf_17_clk, the used-spare
       list gives clknet_leaf_18_clk``
   * - no row for ``spare_023_nand2_0/B``
     - the floorplan check fails, ``the used-spare list has no row for spare_023_nand2_0/B``
   * - a row for ``spare_023_inv_1/Z``
     - the floorplan check fails, the cell has no such pin
   * - ``spare_023_inv_1/Y`` listed as open
     - the floorplan check fails, ``spare_023_inv_1/Y is on eco_error_any, which the used-spare
       list gives as open``
   * - the list with ``spare_024_icg_0`` added, connected as it is
     - ``make reset-x`` fails, ``spare clock gate spare_024_icg_0 is used, and the bench has no rule
       for a used spare gate``
   * - the trial's table with dont_touch 0 on ``spare_023_inv_1``
     - the floorplan check fails, ``spares: spare_023_inv_1 has dont_touch 0, wanted 1``

Release 1.2 (``build/flow`` of the release, copied into the build folder) passes every check with
no list and with an empty one (the header alone), and the two runs print the same lines:
``make check-final`` and ``make check-floorplan`` (PASS, 0 faults), ``make timing`` (110 spare
clock pins accepted in each mode), ``make reset-x`` (PASS on the RTL and on the final netlist,
1,347 spares held) and ``make handoff`` against release 1.2's sign-off report (exit 0).

Not run on the trial: the placed floorplan check, since the trial has no placed layout, a used
spare clock gate or tie cell in a real revision, and a list that gives a used pin as open in a
layout where it is open.

Revision 0x02
-------------

The checks of the used-spare list were repeated on revision 0x02 (release 1.3), whose stage writes
the list itself (20 rows for the six spares of group 023, ``build/flow/6_final_used_spares.tsv`` in
its copy). The copy was made by ``make eco ECO=rev_b`` in a second checkout of the same commit,
with the same final DEF (SHA-256 ``0c4a6afe161b7feb``), and each check was run there through its
make rule with ``USED_SPARES`` set to the stage's list or to the list less one spare's rows. The
revision has no placed database, so ``make timing`` ran on its routed database in place of the
placed one.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check on revision 0x02
     - The stage's list
     - Without ``spare_023_inv_1``
     - Without ``spare_023_dff_0``
   * - ``make check-final``
     - exit 0, PASS
     - exit 2, 2 faults
     - exit 2, 3 faults
   * - ``make reset-x``, final netlist
     - exit 0, PASS
     - exit 2, 2 faults
     - not run
   * - ``make timing`` (func, shift), check_setup
     - exit 0, pass
     - exit 0, pass (clock pins only)
     - exit 2, 1 fault
   * - ``make handoff-base`` in the copy, six SDC sessions, against the record run's report
     - exit 0, pass
     - not run (clock pins only)
     - exit 2, 1 fault in each session

The failing lines::

    FAIL spares: spare_023_inv_1/A is not on spare_023_low
    FAIL spares: spare_023_inv_1/Y drives eco_error_any_next
    floorplan check: FAIL (2 faults)

    FAIL spares: spare_023_dff_0/CLK is not on spare_023_low
    FAIL spares: spare_023_dff_0/D is not on spare_023_low
    FAIL spares: spare_023_dff_0/QN drives eco_error_any_n
    floorplan check: FAIL (3 faults)

    reset-x: spares: spare_023_inv_1/A is not on spare_023_low
    reset-x: spares: spare_023_inv_1/Y drives eco_error_any_next
    reset-x: FAIL on netlist build/flow/6_final.v, simulator exit 0, 0.4 s

    timing func: check_setup: 109 unclocked spare clock pins of the table accepted, 0 clock pins of used spares clocked, 1 faults: fail
      check_setup: 1 spare flop clock pins of the table not reported unclocked, such as spare_023_dff_0/CLK

    handoff sdc: func SS: 109 unclocked spare clock pins of the table accepted, 0 clock pins of used spares clocked
    handoff sdc: func SS: setup 16.9 ps (sign-off 17.8), hold 29.8 ps (sign-off 29.8): fail
      check_setup: 1 spare flop clock pins of the table not reported unclocked, such as spare_023_dff_0/CLK

The queries of the mapping, on a spoiled base: a copy of release 1.2's routed database in which
``u_core_regs.error_flags[2]``'s clock pin was moved to another leaf, so that the three error flags
sit on two leaves. ``make eco ECO=rev_b ECO_BASE=<spoiled>`` stopped in the mapping, exit 2::

    eco: clock leaf of the error flags: 2 matches: clknet_0__018956_, clknet_leaf_17_clk

The bench patch rule, on a copy of ``eco/rev_b`` whose bench patch also deletes a line of the locked
bench, ``make eco ECO=rev_b_spoiled``, exit 2 before synthesis::

    bench patch: tb/itx_tb.sv:1426: original line deleted: reg_expect(REG_ERROR, '1, 32'h7, "ERROR after writing 0");
    bench patch: 3 files, 4 lines added, 2 ID lines changed, 1 faults: fail

The same rule on spoiled copies of the trial's bench patch: a changed mask in a ``reg_expect``
fails (``original line changed``), as do a missing file and a tree that changes no ID line.

The GDS comparison (``scripts/compare_gds.py``, ``make revision-masks``), each against release
1.2's GDS with the held layers V5, M6, V6 and M7:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Revised GDS
     - Result
   * - release 1.2's own GDS
     - 0 layers differ: pass
   * - the trial's GDS
     - 9 layers differ (M1 M2 V1 V2 M3 V3 M4 V4 M5): pass
   * - release 1.2's GDS with one Active box added
     - base layers differ (Active drawing 11/0): fail, exit 1
   * - release 1.2's GDS with one M6 wire moved by 20 nm
     - held layers differ (M6): fail, exit 1
   * - release 1.2's GDS with a GATE shape moved inside ``AND2x2_ASAP7_75t_R``
     - GATE 7/0: 2,777 shapes removed and 2,777 added; base layers differ: fail, exit 1
   * - a truncated GDS
     - no comparison: fail, exit 1

Without ``--layer-name 31/0=PLACEMENT_BLK`` the comparison of release 1.2 with itself fails, since
the DEF reader puts the placement blockages on 31/0, which the kit's layer map leaves unnamed; make
passes the name.

MBIST checks of the bench
-------------------------

The ``mbist`` run's checks of the collar select's core reset and of the exact MBIST_CYCLES, and the
``ahb`` run's exact MBIST_CYCLES, were run on two copies of the RTL of commit ade7e9a, each with
one line changed, through ``make bench`` (Verilator), and with ``make sim TEST=mbist`` (the
four-state simulator). The bench of commit ade7e9a passes both copies (16 of 16 runs).

``rtl/core_regs.sv``, the core reset of ``ctrl_bist_sel`` removed; ``make bench`` fails in its bench item::

    FAIL cycle 41384: CTRL after a core reset with BIST_SEL 1: CTRL reads 0x00000003, expected 0x00000001 (mask 0xffffffff)
    FAIL cycle 41554: START after a core reset: STATUS reads 0x00000002, expected 0x00000000 (mask 0xffffffff)
    FAIL cycle 71597: units after a core reset that follows MBIST: case r9_early_end stalled at unit 0, residual beat 0 of 512, coefficient beat 0 of 267
    BENCH FAIL: 3 errors in test mbist

In the four-state simulator the same copy also fails from power-up, since the select is unknown
until the first CTRL write (``coef_ready or res_valid unknown``, 18 cycles; 21 errors in all).

``rtl/mbist_ctrl.sv``, ``step`` loaded with 1 instead of 0 at START; ``make bench`` fails in its bench item::

    fail run/test=ahb: BENCH FAIL: 1 errors in test ahb, after: FAIL cycle 7120: MBIST_CYCLES 5639 after a second START, not 5636
    fail run/test=mbist: BENCH FAIL: 6 errors in test mbist, after: FAIL cycle 5812: MBIST_CYCLES 5639, not 5636

The fail bits of every run were unchanged: the first address of the first element is written four
times instead of once, so only the count shows the change.
