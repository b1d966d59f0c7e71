source flow/setup.tcl
source flow/settings/scan.tcl
source flow/settings/place.tcl
load_stage 3_1_global_place

set db [ord::get_db]
set block [ord::get_db_block]

# clock domain of a clock net, through clock gates and buffers back to its port
proc clock_port {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    [lindex [$net getBTerms] 0] getName
}

# scan flops by domain, and the first stages of synchronizers
set domain_flops [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {$domain ni $scan_clocks} {
        error "scan stitch: [$inst getName] is clocked from '$domain'"
    }
    dict lappend domain_flops $domain $inst
}

# a first stage reads a flop of the other domain through at most a few gates
proc foreign_source {iterm domain depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set source [$driver getInst]
    set source_clock [$source findITerm CLK]
    if {$source_clock ne "NULL"} {
        return [expr {[clock_port [$source_clock getNet]] ne $domain}]
    }
    if {$depth == 0 || [[$source getMaster] isBlock]} {
        return 0
    }
    foreach input [$source getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [foreign_source $input $domain [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}
dict for {domain flops} $domain_flops {
    foreach inst $flops {
        if {[foreign_source [$inst findITerm D] $domain 3]} {
            dict set first_stages [$inst getName] 1
        }
    }
}
puts "scan stitch: [dict size $first_stages] synchronizer first stages"

# chains of one domain in strips from west to east, each climbing its west half and returning down its east half
proc chain_order {flops chains} {
    set sorted [lsort -integer -index 1 [lmap inst $flops { list $inst [[$inst getBBox] xCenter] [[$inst getBBox] yCenter] }]]
    set length [expr {int(ceil(double([llength $sorted]) / $chains))}]
    set orders {}
    for {set start 0} {$start < [llength $sorted]} {incr start $length} {
        set strip [lrange $sorted $start [expr {$start + $length - 1}]]
        set half [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        lappend orders [lmap entry [concat $up $down] { lindex $entry 0 }]
    }
    return $orders
}

# a chain must not end on a synchronizer's first stage, so such a flop trades places with one before it
proc settle_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![dict exists $::first_stages [[lindex $chain $index] getName]]} break
    }
    if {$index < 0} {
        error "scan stitch: a chain holds only synchronizer first stages"
    }
    set flop [lindex $chain $index]
    lreplace [lreplace $chain $index $index [lindex $chain $last]] $last $last $flop
}

# chain numbers for the core clock, in the order of their scan-in pins from west to east
set clk_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain != $hclk_chain} {
        set pin [lindex [[$block findBTerm "$scan_in_port\[$chain\]"] getBPins] 0]
        lappend clk_chains [list $chain [[$pin getBBox] xCenter]]
    }
}
set clk_chains [lmap entry [lsort -integer -index 1 $clk_chains] { lindex $entry 0 }]

set orders [dict create $hclk_chain [lindex [chain_order [dict get $domain_flops hclk] 1] 0]]
foreach chain $clk_chains order [chain_order [dict get $domain_flops clk] [llength $clk_chains]] {
    dict set orders $chain $order
}
set chains [dict create]
foreach chain [lsort -integer [dict keys $orders]] {
    dict set chains $chain [dict get $orders $chain]
}

# stitch: scan_in to the first SI, QN to the next SI, the last QN through a buffer to scan_out
set buffer_master [$db findMaster $port_buffer]
dict for {chain flops} $chains {
    if {[llength $flops] == 0} {
        error "scan stitch: chain $chain is empty"
    }
    # an overlong chain is still stitched, so that the flow goes on and the floorplan check fails on it
    if {[llength $flops] > $scan_max_length} {
        puts "scan stitch: chain $chain holds [llength $flops] flops, over the limit of $scan_max_length"
    }
    set flops [settle_end $flops]

    set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName].scan_q"]
            [$flop findITerm QN] connect $net
        }
    }

    set scan_out [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
    foreach driver [$scan_out getITerms] {
        if {[$driver isOutputSignal]} {
            set tie [$driver getInst]
            if {![string match TIE* [[$tie getMaster] getName]]} {
                error "scan stitch: $scan_out_port\[$chain\] is driven by [$tie getName], not by a tie cell"
            }
            odb::dbInst_destroy $tie
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $scan_out
    set last_box [[lindex $flops end] getBBox]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED

    puts [format "scan stitch: chain %2d on %-4s %4d flops" $chain [expr {$chain == $hclk_chain ? "hclk" : "clk"}] [llength $flops]]
}
global_connect

save_stage 3_2_scan_stitch
