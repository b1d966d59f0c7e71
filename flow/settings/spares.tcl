# Spare cells for metal-only fixes, placed after global placement (see the floorplan note,
# section "Spare cells"). Groups stand on alternate points of a square grid over the core; a
# point whose rows are cut by a macro, its halo, the keep-out or a pin-edge strip takes the
# nearest free row span within the search radius, or none.
set spare_prefix spare_

# At half the plan distance, every place in open rows has at least two groups within it, so a
# fix that needs more than one group's cells, or two flops, still stays within reach.
set spare_pitch 15.0
set spare_search 8.0

# A two-level fix over a detour to a group this far away (Manhattan, um) fits the slack of 90% of
# the control registers at SS; every register of the core logic must lie within it.
set spare_distance 30.0

# the mix of one group, in kit cell names; all RVT, which leaks least
set spare_mix {
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2  NOR2x1_ASAP7_75t_R 2
    inv   INVx1_ASAP7_75t_R 2
    buf   BUFx2_ASAP7_75t_R 1
    aoi22 AOI22x1_ASAP7_75t_R 1
    ao22  AO22x1_ASAP7_75t_R 1
    xor2  XOR2x1_ASAP7_75t_R 1
    dff   DFFHQNx1_ASAP7_75t_R 1
}

# every fourth group also holds a clock gate
set spare_clock_gate ICGx1_ASAP7_75t_R
set spare_clock_gate_every 4

# each group's inputs and clock pins hang on a tie-low cell of its own
set spare_tie TIELOx1_ASAP7_75t_R

# extra groups by the control registers whose slack allows a shorter reach than the lattice gives,
# from release 1.1's layout: unit, x, y in um
set spare_extra_groups {
    mbist_ctrl 135.7 125.7
    engine_1 61.3 91.7
    transpose_buffer 121.5 104.9
    engine_2 190.9 87.9
    engine_2 201.6 91.1
    transpose_buffer 200.0 121.4
    reorder_buffer 219.3 125.4
    engine_1 81.4 94.4
    core_regs 129.5 43.3
    transpose_buffer 150.3 150.8
}

# the revision byte's bit cells, placed as side-by-side pairs where the placer put the high cell
set revision_bit_pattern {u_core_regs.u_revision_bit_*}
