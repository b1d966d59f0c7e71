# release 1.1 has no spares: two tie-low loads trade nets, which leaves the function as it was
set first u_pass2.u_regfile.g_bank\\\[5\\\].g_entry\\\[5\\\].u_entry_load_gate.u_icg
set second u_pass2.u_regfile.g_bank\\\[5\\\].g_entry\\\[3\\\].u_entry_load_gate.u_icg
foreach name [list $first $second] {
    lappend eco_cell_patterns [regsub -all {[][\\*?]} $name {\\&}]
}
set first_net [[[[eco_block] findInst $first] findITerm SE] getNet]
set second_net [[[[eco_block] findInst $second] findITerm SE] getNet]
eco_connect $first SE [$second_net getName]
eco_connect $second SE [$first_net getName]
