source flow/corners.tcl
source flow/settings/route.tcl
load_stage_by_corner 5_3_route_repair
set reports $flow_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# markers and the signal nets that they name
proc read_markers {file} {
    set markers {}
    set sources {}
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {[regexp {srcs:(.*)} $line -> sources]} continue
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            set nets {}
            foreach source $sources {
                if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS}} { lappend nets $name }
            }
            lappend markers [list $x0 $y0 $x1 $y1 $nets]
        }
    }
    close $stream
    return $markers
}

# A macro far from its leaf can end a little over the clock bar once its wires are extracted.
# Its twin then takes the clock buffer that brings it nearest on the extracted wires, and is
# legalized and routed again with the markers' nets.
source flow/report_macro_clocks.tcl
source flow/settings/cts.tcl
extract_parasitics -for_timing -ext_model_file $rc_rules
proc twin_of_pin {pin} {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    return [[[$iterm getNet] getFirstOutput] getInst]
}
proc macro_gap {pin_name} {
    set worst 0.0
    foreach row [macro_clock_table $::analysis_corners] {
        lassign $row pin corner arrival count mean gap
        if {$pin eq $pin_name} { set worst [expr {max($worst, abs($gap))}] }
    }
    return $worst
}
set resized {}
foreach row [macro_clock_table $analysis_corners] {
    lassign $row pin corner arrival count mean gap
    if {abs($gap) <= $macro_clock_bar_ps} continue
    set twin [twin_of_pin [get_pins $pin]]
    if {$twin in $resized} continue
    set best_master [[$twin getMaster] getName]
    set best [macro_gap $pin]
    set start $best
    $twin setDoNotTouch 0
    foreach master $clock_buffers {
        $twin swapMaster [[ord::get_db] findMaster $master]
        set worst [macro_gap $pin]
        if {$worst < $best} {
            set best $worst
            set best_master $master
        }
    }
    $twin swapMaster [[ord::get_db] findMaster $best_master]
    $twin setDoNotTouch 1
    puts [format "route eco: %s on %s takes %s, worst gap %.1f to %.1f ps" $pin [$twin getName] $best_master $start $best]
    lappend resized $twin
}

detailed_route -check_only -bottom_routing_layer M1 -top_routing_layer $max_signal_layer \
    -output_drc $reports/5_4_markers_before.rpt
set markers [read_markers $reports/5_4_markers_before.rpt]
puts "route eco: [llength $markers] markers, [llength $resized] clock twins resized"

if {[llength $markers] || [llength $resized]} {
    set reach [expr {round($eco_reach * $dbu)}]
    set padded $resized
    set nets {}
    foreach twin $resized {
        foreach iterm [$twin getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
        }
    }
    foreach marker $markers {
        lassign $marker x0 y0 x1 y1 names
        set nets [concat $nets $names]
        set box [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
            [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE"} continue
            set bbox [$inst getBBox]
            if {[$bbox xMax] < [lindex $box 0] || [$bbox xMin] > [lindex $box 2]} continue
            if {[$bbox yMax] < [lindex $box 1] || [$bbox yMin] > [lindex $box 3]} continue
            lappend padded $inst
        }
    }
    set padded [lsort -unique $padded]

    # the padded cells move, and every net on a moved cell is routed again
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    global_route -start_incremental
    foreach inst $padded {
        set_placement_padding -instances [get_cells -quiet [string map {\\ \\\\ [ \\[ ] \\]} [$inst getName]]] -left 1 -right 1
    }
    detailed_placement -max_displacement $eco_displacement
    set moved 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [$inst getLocation]} {
            incr moved
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
            }
        }
    }
    set nets [lsort -unique $nets]
    puts "route eco: [llength $padded] cells padded, $moved moved, [llength $nets] nets routed again"

    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
        -output_drc $reports/5_4_route_drc.rpt -verbose 1
    check_wiring
}

extract_parasitics -for_timing -ext_model_file $rc_rules
report_corners "after the routing eco"
report_macro_clocks $analysis_corners
save_stage 5_4_route_eco
