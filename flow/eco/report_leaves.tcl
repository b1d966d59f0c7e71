# clock arrival at each register of the clock leaves that the change joined, at both corners
source flow/corners.tcl
source flow/report_macro_clocks.tcl
load_stage_by_corner 6_1_fill
extract_parasitics -for_timing -ext_model_file $rc_rules
set block [ord::get_db_block]

set stream [open $::env(ECO_OUT)/clock_leaves.txt]
set leaves [split [string trim [read $stream]] \n]
close $stream
if {![llength $leaves]} { puts "leaf: the change joins no clock leaf" }

foreach name $leaves {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set pin [get_pins [$iterm getName]]
        foreach corner $analysis_corners {
            puts [format "leaf: %s %-50s %-5s %7.1f ps" $name [$iterm getName] $corner \
                [clock_arrival_ps $pin $corner]]
        }
    }
}

# worst setup and hold through each rerouted net that the layout has
set stream [open $::env(ECO_OUT)/rerouted_nets.txt]
set rerouted [split [string trim [read $stream]] \n]
close $stream
foreach name $rerouted {
    if {[$block findNet $name] eq "NULL"} {
        puts "net: $name is not in this layout"
        continue
    }
    set net [get_nets [string map {\\ \\\\} $name]]
    set line [format "net: %-24s" $name]
    foreach corner $analysis_corners {
        foreach delay {max min} {
            set paths [find_timing_paths -through $net -path_delay $delay -corner $corner]
            if {[llength $paths]} {
                append line [format " %s %s %7.1f" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
                    [expr {[[lindex $paths 0] slack] * 1e12}]]
            } else {
                append line " $corner [expr {$delay eq "max" ? "setup" : "hold"}]   untimed"
            }
        }
    }
    puts "$line ps"
}
