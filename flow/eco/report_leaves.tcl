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
