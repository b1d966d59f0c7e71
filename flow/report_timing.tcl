source flow/setup.tcl
set mode $::env(MODE)

# placed WNS may fall short of the core period by at most 5%
set placed_wns_bar -47.0
set reports $flow_dir/reports
file mkdir $reports

# every query of the constraints must find something
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::sta::$command ::sta::${command}_unchecked
    proc ::sta::$command {args} [string map [list COMMAND $command] {
        set found [::sta::COMMAND_unchecked {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
    rename ::$command ""
    interp alias {} ::$command {} ::sta::$command
}

load_stage $::env(STAGE)
estimate_parasitics -placement

# the spare flops' and clock gates' tied clock pins are unclocked, so the warnings are judged
# against the spare table after this session
with_output_to_variable setup_text { check_setup -verbose }
set unconstrained [regexp -all -line {^Warning} $setup_text]
set setup_file [open $reports/check_setup_$mode.txt w]
puts -nonewline $setup_file $setup_text
close $setup_file

set wns [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]

set report [open $reports/timing_$mode.rpt w]
puts $report "mode $mode, stage $::env(STAGE), slow corner, placement parasitics, ideal clocks"
puts $report [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $wns $tns $hold]
puts $report [format "placed WNS bar %.1f ps: %s" $placed_wns_bar [expr {$wns >= $placed_wns_bar ? "met" : "missed"}]]
puts $report "unmatched queries: [llength $unmatched]"
foreach query $unmatched {
    puts $report "  $query"
}
puts $report "check_setup:\n$setup_text"
close $report

report_checks -path_delay max -slack_max 0 -group_path_count 30 -format end >> $reports/timing_$mode.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $reports/timing_$mode.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $reports/timing_$mode.rpt

# failing paths by the units they start and end in, with the worst of each: its logic levels and delay
proc unit_of {pin} {
    set name [get_full_name $pin]
    expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}
}
set groups [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set start [$path_end startpoint]
    set key "[unit_of $start] -> [unit_of [$path_end endpoint]]"
    if {[dict exists $groups $key]} {
        dict set groups $key count [expr {[dict get $groups $key count] + 1}]
        continue
    }
    set pins [lreverse [[$path_end path] pins]]
    set levels [llength [lsearch -all -exact [lmap pin [lrange $pins [lsearch -exact $pins $start] end-1] { get_property $pin direction }] input]]
    dict set groups $key [dict create count 1 slack [expr {[$path_end slack] * 1e12}] \
        start [get_full_name $start] end [get_full_name [$path_end endpoint]] levels $levels \
        delay [expr {[$path_end data_arrival_time] * 1e12}]]
}
set report [open $reports/timing_$mode.rpt a]
puts $report "\nfailing endpoints by unit (count, worst slack, worst path: levels, arrival, start, end)"
dict for {key group} $groups {
    dict with group {
        puts $report [format "%-45s %5d %7.1f ps %3d levels %6.1f ps  %s  ->  %s" $key $count $slack $levels $delay $start $end]
    }
}
close $report

set summary [open $reports/timing_$mode.txt w]
puts $summary [format "%s %.1f %.1f %.1f %d %d" $mode $wns $tns $hold $unconstrained [llength $unmatched]]
close $summary
puts [format "timing %s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" $mode $wns $tns $hold]

if {[llength $unmatched] > 0} {
    puts "timing $mode: [llength $unmatched] unmatched queries, $unconstrained check_setup warnings"
    exit 1
}
