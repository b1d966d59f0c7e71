# For each macro clock pin: its clock arrival against the mean arrival at the registers that
# launch into the macro or capture from it, at each corner, midway between early and late.
set macro_clock_bar_ps 20.0

proc clock_arrival_ps {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin] ($corner)"
    }
    return [expr {($early + $late) / 2.0}]
}

# a standard-cell register: a sequential master that is no macro
proc is_register_cell {cell} {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL"} { return 0 }
    set master [$inst getMaster]
    return [expr {[$master isSequential] && [$master getType] ne "BLOCK"}]
}

# {macro clock pins, register clock pins} of one macro
proc macro_clock_pins {macro} {
    set name [get_full_name $macro]
    set clocks {}
    set data_inputs {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[regexp {/(clk|wclk|rclk)$} [get_full_name $pin]]} {
            lappend clocks $pin
        } else {
            lappend data_inputs $pin
        }
    }
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set registers {}
    foreach cell [get_fanin -to $data_inputs -startpoints_only -only_cells -trace_arcs all] {
        if {[get_full_name $cell] ne "" && [is_register_cell $cell]} { lappend registers $cell }
    }
    foreach cell [get_fanout -from $outputs -endpoints_only -only_cells -trace_arcs all] {
        if {[get_full_name $cell] ne "" && [is_register_cell $cell]} { lappend registers $cell }
    }
    set register_pins {}
    foreach cell [lsort -unique $registers] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[regexp {/CLK$} [get_full_name $pin]]} { lappend register_pins $pin }
        }
    }
    if {![llength $register_pins]} { error "$name: no registers launch into it or capture from it" }
    return [list $clocks $register_pins]
}

# the macros and their pins, found once
proc find_macro_clock_pins {} {
    set ::macro_clock_sets {}
    foreach macro [get_cells -hierarchical *u_macro] {
        lappend ::macro_clock_sets [macro_clock_pins $macro]
    }
}

# {pin corner arrival registers mean gap} for every macro clock pin and corner
proc macro_clock_table {corners} {
    if {![info exists ::macro_clock_sets]} { find_macro_clock_pins }
    set rows {}
    foreach set $::macro_clock_sets {
        lassign $set clocks register_pins
        foreach corner $corners {
            set sum 0.0
            foreach pin $register_pins { set sum [expr {$sum + [clock_arrival_ps $pin $corner]}] }
            set mean [expr {$sum / [llength $register_pins]}]
            foreach pin $clocks {
                set arrival [clock_arrival_ps $pin $corner]
                lappend rows [list [get_full_name $pin] $corner $arrival [llength $register_pins] $mean \
                    [expr {$arrival - $mean}]]
            }
        }
    }
    return $rows
}

# one line a pin and corner, and a closing count of readings further apart than the bar
proc report_macro_clocks {corners} {
    set over 0
    set rows [macro_clock_table $corners]
    foreach row $rows {
        lassign $row pin corner arrival count mean gap
        set verdict ok
        if {abs($gap) > $::macro_clock_bar_ps} { incr over; set verdict OVER }
        puts [format "macro clock: %-44s %-5s pin %6.1f ps, %4d registers %6.1f ps, gap %+6.1f ps %s" \
            $pin $corner $arrival $count $mean $gap $verdict]
    }
    puts "macro clock check: $over of [llength $rows] pin readings more than $::macro_clock_bar_ps ps from their registers"
    return $over
}
