# only spare cells and the revision bit cells may take a new connection
set eco_cell_patterns {spare_* u_core_regs.u_revision_bit_*}

# the changed nets are routed below M5, so that M5 to M7 stay as they were wherever no changed
# net had wires there before
set eco_min_layer M2
set eco_max_layer M4
set eco_droute_end_iter 20
