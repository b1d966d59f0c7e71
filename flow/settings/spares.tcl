# Spare cells for metal-only fixes, placed after global placement (see the floorplan note,
# section "Spare cells"). Groups stand on a square grid over the core; a grid point whose
# rows are cut by a macro, its halo, the keep-out or a pin-edge strip takes the nearest free
# row span within the search radius, or none.
set spare_prefix spare_
set spare_pitch 20.0
set spare_search 8.0

# every register of the core logic lies within this Manhattan distance of a logic spare group, in um
set spare_distance 20.0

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

# every third group also holds a clock gate
set spare_clock_gate ICGx1_ASAP7_75t_R
set spare_clock_gate_every 3

# each group's inputs and clock pins hang on a tie-low cell of its own
set spare_tie TIELOx1_ASAP7_75t_R

# extra groups at the control logic, where late fixes land: name, x, y in um
set spare_extra_groups {}

# the revision byte's bit cells, placed as side-by-side pairs where the placer put the high cell
set revision_bit_pattern {u_core_regs.u_revision_bit_*}
