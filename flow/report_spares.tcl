# The spare table and the revision bit table, from the database, since a DEF does not carry
# dont_touch
source flow/settings/spares.tcl

proc write_spare_tables {spare_file revision_file} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set spares {}
    set bits {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        lassign [$inst getLocation] x y
        set row [list $name [[$inst getMaster] getName]]
        if {[regexp "^${::spare_prefix}(\\d+)_(\[a-z0-9\]+?)(_\\d+)?\$" $name -> group kind]} {
            lappend row $kind $group
        } elseif {[string match $::revision_bit_pattern $name]} {
            regexp {u_revision_bit_(\d+)\\?\.u_(high|low)$} $name -> bit side
            lappend row $side $bit
        } else {
            continue
        }
        lappend row [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
            [expr {[$inst isDoNotTouch] ? 1 : 0}]
        if {[string match ${::spare_prefix}* $name]} {
            lappend spares $row
        } else {
            lappend bits $row
        }
    }
    foreach {file rows header} [list $spare_file $spares {name master kind group x_um y_um dont_touch} \
            $revision_file $bits {name master side bit x_um y_um dont_touch}] {
        set out [open $file w]
        puts $out [join $header "\t"]
        foreach row [lsort -index 0 $rows] {
            puts $out [join $row "\t"]
        }
        close $out
    }
    puts "spare table: [llength $spares] spare cells, [llength $bits] revision bit cells"
}
