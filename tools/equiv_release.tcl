set out $env(EQUIV_SYNTH_DIR)

set_thread_count $env(EQUIV_THREADS)
foreach lib [lsort [glob $env(EQUIV_LIB_DIR)/*.lib]] {
    read_liberty $lib
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Registers keep their names and polarity. Given the release's netlist, a register that the RTL
# under test renamed takes the release's name where a wire or an array element still carries it,
# so that the checker can pair it.
if {[info exists env(EQUIV_NAMES)]} {
    set_register_policy -like $env(EQUIV_NAMES) keep
} else {
    set_register_policy keep
}
set_keep_registers
set_design_rules -same_polarity

# top, parameters and black boxes, the whole design by default
set top itx
if {[info exists env(EQUIV_TOP)]} {
    set top $env(EQUIV_TOP)
}
set options [list -parameter MULTIPLIERS=$env(MULTIPLIERS)]
if {[info exists env(EQUIV_PARAMETERS)]} {
    set options {}
    foreach parameter $env(EQUIV_PARAMETERS) {
        lappend options -parameter $parameter
    }
}
if {[info exists env(EQUIV_BOXES)] && [llength $env(EQUIV_BOXES)]} {
    lappend options -boxes_by_parameters
    foreach box $env(EQUIV_BOXES) {
        lappend options -blackbox $box
    }
}

# array bits are numbered over the whole array, as the references name them, so that an
# array written entry by entry keeps the names of one written at a run-time index
read_rtl -top $top -arrays registers {*}$options {*}$argv

# no constraints, since the netlist serves only the proof
synthesize -effort low -stages $out/stages
report_results
write_netlist $out/net.v
