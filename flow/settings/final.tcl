# every row is filled with the plain filler cells of each threshold, which carry only the rails
set filler_cells {}
foreach flavor {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
