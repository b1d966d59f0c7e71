source flow/corners.tcl
source flow/settings/cts.tcl
load_stage_by_corner 3_3_detail_place

set block [ord::get_db_block]

# the ungated source net of clk
proc clock_source_net {} {
    return [[ord::get_db_block] findNet clk]
}

# macro clock pins off the clock net
set detached {}
if {$macro_clock_after_tree} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne "clk"} {
                error "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] is not on clk"
            }
            lappend detached $iterm
            $iterm disconnect
        }
    }
    puts "clock tree: [llength $detached] macro clock pins detached"
}

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# a leaf net is ungated when the way up from its driver meets only buffers and inverters up to clk
proc ungated_leaf {net} {
    set clk [clock_source_net]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq $clk} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} { return 0 }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        if {$input eq ""} { return 0 }
        set net [$input getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# ungated nets that drive register clock pins, each with the place of its driver
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
            incr registers
        }
    }
    if {$driver eq "" || $registers == 0} continue
    if {![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} continue
    if {![ungated_leaf $net]} continue
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net $x $y]
}
puts "clock tree: [llength $leaves] ungated leaf nets"

# each macro clock pin gets a buffer of its own, a twin of the nearest leaf's driver on the same
# input net and beside it, so that it is clocked at the leaf's time without loading the leaf; the
# macro pin's load is about that of a leaf's registers, and the long wire is on the twin's output
set twin_count 0
set twin_stages {}
set twin_of {}
set twin_places {}
set twin_inputs {}
foreach iterm $detached {
    lassign [$iterm getAvgXY] found px py
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no ungated leaf for [[$iterm getInst] getName]" }
    set leaf_driver ""
    foreach other [$best getITerms] {
        if {[$other isOutputSignal]} { set leaf_driver [$other getInst] }
    }
    set leaf_input ""
    foreach other [$leaf_driver getITerms] {
        if {[$other isInputSignal]} { set leaf_input [$other getNet] }
    }
    set name macro_clock_twin_[incr twin_count]
    dict set twin_of [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $name

    # one level up, where the leaf's own driver is a buffer
    set parent_input $leaf_input
    set parent_output [$leaf_input getFirstOutput]
    if {$parent_output ne "NULL" && [regexp {^BUF} [[[$parent_output getInst] getMaster] getName]]} {
        foreach other [[$parent_output getInst] getITerms] {
            if {[$other isInputSignal]} { set parent_input [$other getNet] }
        }
    }
    dict set twin_inputs $name [list leaf $leaf_input parent $parent_input]
    lassign [$leaf_driver getLocation] lx ly
    dict set twin_places $name [list leaf [list $lx $ly] \
        middle [list [expr {int(($lx + $px) / 2)}] [expr {int(($ly + $py) / 2)}]] \
        pin [list [expr {int($px)}] [expr {int($py)}]]]
    set twin [odb::dbInst_create $block [$leaf_driver getMaster] $name]
    set twin_net [odb::dbNet_create $block ${name}_net]
    $twin_net setSigType CLOCK
    foreach other [$twin getITerms] {
        if {[$other isInputSignal]} { $other connect $leaf_input }
        if {[$other isOutputSignal]} { $other connect $twin_net }
    }
    $iterm connect $twin_net
    lassign [$leaf_driver getLocation] lx ly
    $twin setLocation $lx $ly
    $twin setPlacementStatus PLACED

    # delay buffers that the twin may drive the pin through, since a macro whose registers sit
    # behind clock gates is clocked later than any ungated leaf
    set stages {}
    for {set stage 1} {$stage < $twin_max_stages} {incr stage} {
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $twin_delay_buffer] ${name}_delay_$stage]
        set delay_net [odb::dbNet_create $block ${name}_delay_${stage}_net]
        $delay_net setSigType CLOCK
        foreach other [$delay getITerms] {
            if {[$other isOutputSignal]} { $other connect $delay_net }
        }
        $delay setLocation $lx $ly
        $delay setPlacementStatus PLACED
        lappend stages [list $delay $delay_net]
    }
    dict set twin_stages $name [list $iterm $twin_net $stages]
    puts [format "clock tree: %s/%s on %s, a twin of %s (%s), %.1f um from it" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $name [$leaf_driver getName] [[$leaf_driver getMaster] getName] \
        [expr {$best_distance / 1000.0}]]
}
global_connect
detailed_placement -max_displacement $max_displacement

# port budgets follow the tree: the constraints are read again with the tree built
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# each twin takes the tree's cell, its leaf's input net or the net one level up, and the place
# beside its leaf's driver, halfway to the macro pin or beside it, that bring its macro nearest to
# its registers over both corners. The halfway place and the level up serve macros far from any
# leaf, whose gap came within 2 ps of the bar at the leaf and drifted over it after routing.
source flow/report_macro_clocks.tcl
proc connect_twin_input {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
}

# the pin hangs on the twin's net or at the end of a chain of delay buffers after it
proc connect_twin_stages {twin count} {
    lassign [dict get $::twin_stages $twin] pin net stages
    set index 0
    foreach stage $stages {
        lassign $stage delay delay_net
        foreach iterm [$delay getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                if {[incr index] < $count} { $iterm connect $net }
            }
        }
        if {$index < $count} { set net $delay_net }
    }
    $pin disconnect
    $pin connect $net
}

set twin_gaps {}
for {set count 1} {$count <= $twin_max_stages} {incr count} {
    foreach level {leaf parent} {
        foreach place {leaf middle pin} {
            foreach master $clock_buffers {
                dict for {pin twin} $twin_of {
                    set inst [$block findInst $twin]
                    connect_twin_input $inst [dict get $twin_inputs $twin $level]
                    connect_twin_stages $twin $count
                    $inst swapMaster [[ord::get_db] findMaster $master]
                    $inst setLocation {*}[dict get $twin_places $twin $place]
                    foreach stage [lindex [dict get $twin_stages $twin] 2] {
                        [lindex $stage 0] setLocation {*}[dict get $twin_places $twin $place]
                    }
                }
                estimate_parasitics -placement
                foreach row [macro_clock_table $analysis_corners] {
                    lassign $row pin corner arrival registers mean gap
                    set twin [dict get $twin_of $pin]
                    set worst [expr {abs($gap)}]
                    set choice "$master $place $level $count"
                    if {[dict exists $twin_gaps $twin $choice] && [dict get $twin_gaps $twin $choice] > $worst} {
                        set worst [dict get $twin_gaps $twin $choice]
                    }
                    dict set twin_gaps $twin $choice $worst
                }
            }
        }
    }
}
dict for {twin gaps} $twin_gaps {
    lassign [lsort -real -stride 2 -index 1 $gaps] best_choice best
    lassign $best_choice best_master best_place best_level best_count
    set inst [$block findInst $twin]
    connect_twin_input $inst [dict get $twin_inputs $twin $best_level]
    connect_twin_stages $twin $best_count
    $inst swapMaster [[ord::get_db] findMaster $best_master]
    $inst setLocation {*}[dict get $twin_places $twin $best_place]
    set_dont_touch [get_cells $twin]

    # the delay buffers in use stay beside the twin, the others go
    set index 0
    foreach stage [lindex [dict get $twin_stages $twin] 2] {
        lassign $stage delay delay_net
        if {[incr index] < $best_count} {
            $delay setLocation {*}[dict get $twin_places $twin $best_place]
            set_dont_touch [get_cells [$delay getName]]
        } else {
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $delay_net
        }
    }
    puts [format "clock tree: %s takes %s beside its %s on the %s net through %d buffers, worst gap %.1f ps" \
        $twin $best_master $best_place $best_level $best_count $best]
}
estimate_parasitics -placement
detailed_placement -max_displacement $max_displacement
report_corners "after the tree"

repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $cts_max_utilization
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $cts_max_utilization
detailed_placement -max_displacement $max_displacement
check_placement -verbose

estimate_parasitics -placement
report_corners "after repair"
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 1
report_design_area
source flow/report_macro_clocks.tcl
report_macro_clocks $analysis_corners

# spare flops and clock gates take dont_touch only now, since the tree builder stops at a
# dont_touch register (ODB-0370)
source flow/settings/spares.tcl
set held 0
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]]} continue
    if {[$inst isDoNotTouch]} continue
    $inst setDoNotTouch true
    incr held
}
puts "spares: dont_touch on $held spare flops and clock gates"
save_stage 4_1_cts
