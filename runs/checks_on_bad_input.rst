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
