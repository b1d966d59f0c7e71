source flow/corners.tcl
set flow_sdc constraints/itx_func.sdc
load_stage_by_corner 6_1_fill

# sign-off's own extraction, one file a corner
read_spef -corner slow $::env(SPEF_SS)
read_spef -corner fast $::env(SPEF_FF)

set block [ord::get_db_block]
set units [[$block getDb] getDbuPerMicron]

# one row a standard-cell register: its centre and the setup slack of its D pin at SS
set table [open $::env(SPARE_REGISTERS) w]
puts $table "name\tmaster\tx_um\ty_um\tslack_ps"
set count 0
set unconstrained 0
set skipped {}
foreach cell [all_registers -edge_triggered -cells] {
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set pin [get_pins -quiet $name/D]
    if {![llength $pin]} {
        lappend skipped "$name ([$master getName])"
        continue
    }
    with_output_to_variable text {
        report_checks -to $pin -scenes slow -path_delay max -format end -digits 2
    }
    if {[regexp {\s([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        set slack [format %.2f $slack]
    } else {
        set slack none
        incr unconstrained
    }
    puts $table [format "%s\t%s\t%.3f\t%.3f\t%s" $name [$master getName] $x $y $slack]
    incr count
}
close $table
if {!$count} { error "spare plan: no registers in the database" }

report_worst_slack -max -digits 1
puts "spare plan: $count registers, $unconstrained without a setup check at SS, [llength $skipped] without a D pin"
foreach name [lrange $skipped 0 9] { puts "spare plan: no D pin on $name" }
