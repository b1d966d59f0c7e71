set eco_touched {}
set eco_wired {}
set eco_clock_leaves {}
set eco_moved_loads {}
# pins that each changed net gained and lost, as instance/pin
set eco_gained [dict create]
set eco_lost [dict create]

proc eco_block {} {
    return [ord::get_db_block]
}

proc eco_touch {net} {
    if {[$net getName] ni $::eco_touched} {
        lappend ::eco_touched [$net getName]
        if {[$net getWire] ne "NULL"} { lappend ::eco_wired [$net getName] }
    }
}

proc eco_instance {name} {
    set inst [[eco_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    if {![eco_is_spare $name]} {
        error "eco: $name is neither a spare nor a revision bit cell, so it keeps its connections"
    }
    return $inst
}

proc eco_net {name} {
    set net [[eco_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc eco_pin_net {inst_name pin} {
    set inst [[eco_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $inst_name/$pin is on no net" }
    return [[$iterm getNet] getName]
}

proc eco_new_net {name} {
    if {[[eco_block] findNet $name] ne "NULL"} { error "eco: net $name exists already" }
    set net [odb::dbNet_create [eco_block] $name]
    $net setSigType SIGNAL
    eco_touch $net
    return $name
}

# A dont_touch instance or net refuses a new connection, so the flags are cleared for the change
# and set again after it.
proc eco_with_flags_cleared {objects script} {
    set flags {}
    foreach object $objects {
        lappend flags [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
    set status [catch {uplevel 1 $script} result]
    foreach object $objects flag $flags {
        $object setDoNotTouch $flag
    }
    if {$status} { error $result }
}

proc eco_disconnect {inst_name pin} {
    set inst [eco_instance $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
    set old [$iterm getNet]
    if {$old eq "NULL"} { return }
    eco_with_flags_cleared [list $inst $old] { $iterm disconnect }
    eco_touch $old
    dict lappend ::eco_lost [$old getName] $inst_name/$pin
    puts "eco: $inst_name/$pin off [$old getName]"
}

proc eco_connect {inst_name pin net_name} {
    set inst [eco_instance $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
    set net [eco_net $net_name]
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old getName] eq $net_name} {
        puts "eco: $inst_name/$pin is on $net_name already"
        return
    }
    set objects [list $inst $net]
    if {$old ne "NULL"} { lappend objects $old }
    eco_with_flags_cleared $objects {
        if {$old ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }
    if {$old ne "NULL"} {
        eco_touch $old
        dict lappend ::eco_lost [$old getName] $inst_name/$pin
    }
    eco_touch $net
    dict lappend ::eco_gained $net_name $inst_name/$pin
    if {[string match spare_* $inst_name] && $inst_name ni $::eco_used_spares} { lappend ::eco_used_spares $inst_name }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && $net_name ni $::eco_clock_leaves} {
        lappend ::eco_clock_leaves $net_name
    }
    set from [expr {$old eq "NULL" ? "open" : [$old getName]}]
    puts "eco: $inst_name/$pin from $from to $net_name"
}

# A revision bit's net hangs on its tie-high cell for a 1 and on its tie-low cell for a 0. The
# two outputs trade nets, so the idle cell keeps the idle output's net.
proc eco_revision_bit {bit value} {
    set cell u_core_regs.u_revision_bit_$bit
    set high [[eco_instance $cell.u_high] findITerm H]
    set low [[eco_instance $cell.u_low] findITerm L]
    set active [expr {$value ? $high : $low}]
    set idle [expr {$value ? $low : $high}]
    set net [$idle getNet]
    if {$net eq "NULL"} { error "eco: revision bit $bit is not on [[$idle getInst] getName]" }
    set spare_net [$active getNet]
    set active_name [[$active getInst] getName]
    set idle_name [[$idle getInst] getName]
    eco_disconnect $idle_name [[$idle getMTerm] getName]
    eco_connect $active_name [[$active getMTerm] getName] [$net getName]
    if {$spare_net ne "NULL"} { eco_connect $idle_name [[$idle getMTerm] getName] [$spare_net getName] }
    puts "eco: revision bit $bit is $value"
}

# An input of a working cell may move only onto a net that a spare drives, such as a gate added
# in front of it; the drivers are checked once every edit is made.
proc eco_move_load {inst_name pin net_name} {
    set inst [[eco_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} { error "eco: $inst_name/$pin is no input" }
    set net [eco_net $net_name]
    set old [$iterm getNet]
    set objects [list $inst $net]
    if {$old ne "NULL"} { lappend objects $old }
    eco_with_flags_cleared $objects {
        if {$old ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }
    if {$old ne "NULL"} {
        eco_touch $old
        dict lappend ::eco_lost [$old getName] $inst_name/$pin
    }
    eco_touch $net
    dict lappend ::eco_gained $net_name $inst_name/$pin
    lappend ::eco_moved_loads [list $inst_name $pin $net_name]
    set from [expr {$old eq "NULL" ? "open" : [$old getName]}]
    puts "eco: $inst_name/$pin from $from to $net_name"
}

proc eco_check_moved_loads {} {
    foreach load $::eco_moved_loads {
        lassign $load inst_name pin net_name
        set driver [eco_driver [eco_net $net_name]]
        if {$driver eq "" || ![eco_is_spare [[$driver getInst] getName]]} {
            error "eco: $inst_name/$pin moved onto $net_name, which no spare drives"
        }
    }
}

proc eco_is_spare {name} {
    foreach pattern $::eco_cell_patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# a leaf net is ungated when the way up from its driver meets only buffers and inverters up to the
# clock's source net
proc eco_ungated_leaf {net source} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq $source} { return 1 }
        set driver [eco_driver $net]
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { return 0 }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

# the ungated leaf net of a clock whose nearest register clock pin is nearest to a cell
proc eco_nearest_leaf {inst_name source_name} {
    set inst [[eco_block] findInst $inst_name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set source [eco_net $source_name]
    set best ""
    set best_distance 0
    foreach net [[eco_block] getNets] {
        set driver [eco_driver $net]
        if {$driver eq ""} continue
        if {![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} continue
        set distance ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "CLK" || ![[[$iterm getInst] getMaster] isSequential]} continue
            lassign [$iterm getAvgXY] found px py
            set d [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance eq "" || $d < $distance} { set distance $d }
        }
        if {$distance eq ""} continue
        if {$best ne "" && $distance >= $best_distance} continue
        if {![eco_ungated_leaf $net $source]} continue
        set best $net
        set best_distance $distance
    }
    if {$best eq ""} { error "eco: no ungated leaf of $source_name" }
    puts [format "eco: nearest ungated leaf of %s to %s is %s, %.1f um" $source_name $inst_name \
        [$best getName] [expr {$best_distance / double([[eco_block] getDefUnits])}]]
    return [$best getName]
}

# the spares of a kind nearest to the mean place of some nets' pins, for choosing them by hand
proc eco_spares_near {net_names kind {count 3}} {
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    foreach name $net_names {
        foreach iterm [[eco_net $name] getITerms] {
            lassign [$iterm getAvgXY] found px py
            set sum_x [expr {$sum_x + $px}]
            set sum_y [expr {$sum_y + $py}]
            incr pins
        }
    }
    set x [expr {$sum_x / $pins}]
    set y [expr {$sum_y / $pins}]
    set found {}
    foreach inst [[eco_block] getInsts] {
        if {![string match spare_*_${kind}_* [$inst getName]]} continue
        lassign [$inst getLocation] ix iy
        lappend found [list [$inst getName] [expr {abs($ix - $x) + abs($iy - $y)}]]
    }
    set units [[eco_block] getDefUnits]
    foreach entry [lrange [lsort -real -index 1 $found] 0 [expr {$count - 1}]] {
        lassign $entry name distance
        puts [format "eco: spare %s %.1f um from %s" $name [expr {$distance / $units}] [join $net_names ", "]]
    }
}

# Queries of the base layout by connection. Each must find exactly one object; none or several
# stop the stage, so that a mapping never lands on a net that merely carries a generated name.
set eco_used_spares {}

proc eco_one {what found} {
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
        set shown [lrange $found 0 7]
        error "eco: $what: [llength $found] matches[expr {[llength $found] ? {: } : {}}][join $shown {, }]"
    }
    puts "eco: $what is [lindex $found 0]"
    return [lindex $found 0]
}

# the instance whose name matches a pattern, e.g. a register of the RTL
proc eco_find_inst {pattern} {
    set found {}
    foreach inst [[eco_block] getInsts] {
        # the database keeps the netlist's escapes, as in u_core_regs.error_flags\[0\]$_DFF_P_
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found [$inst getName] }
    }
    return [eco_one "instance $pattern" $found]
}

proc eco_is_register {inst} {
    return [[$inst getMaster] isSequential]
}

# nets of the combinational fan-in of a net, down to register outputs, within some cell levels
proc eco_fanin {net_name depth} {
    set levels [dict create $net_name 0]
    set front [list $net_name]
    while {[llength $front]} {
        set next {}
        foreach name $front {
            set level [dict get $levels $name]
            if {$level >= $depth} continue
            set driver [eco_driver [eco_net $name]]
            if {$driver eq ""} continue
            set inst [$driver getInst]
            if {[eco_is_register $inst]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set input [[$iterm getNet] getName]
                if {[dict exists $levels $input]} continue
                dict set levels $input [expr {$level + 1}]
                lappend next $input
            }
        }
        set front $next
    }
    return [dict keys $levels]
}

# nets in the D fan-in of every register of one list and of none of another, driven by a cell whose
# master matches a pattern
proc eco_shared_fanin {what registers others depth master_pattern} {
    set count [dict create]
    foreach register $registers {
        foreach name [eco_fanin [eco_pin_net $register D] $depth] {
            dict incr count $name
        }
    }
    foreach register $others {
        foreach name [eco_fanin [eco_pin_net $register D] $depth] {
            if {[dict exists $count $name]} { dict unset count $name }
        }
    }
    set found {}
    dict for {name hits} $count {
        if {$hits != [llength $registers]} continue
        set driver [eco_driver [eco_net $name]]
        if {$driver eq ""} continue
        if {![string match $master_pattern [[[$driver getInst] getMaster] getName]]} continue
        lappend found $name
    }
    return [eco_one $what $found]
}

# The buffer and inverter tree below a register's output, as net and polarity: 0 where the net
# carries the register's Q, 1 where it carries its inverse.
proc eco_output_tree {register} {
    set inst [[eco_block] findInst $register]
    set tree [dict create]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set polarity [expr {[[$iterm getMTerm] getName] eq "QN" ? 1 : 0}]
        dict set tree [[$iterm getNet] getName] $polarity
    }
    set front [dict keys $tree]
    while {[llength $front]} {
        set next {}
        foreach name $front {
            set polarity [dict get $tree $name]
            foreach iterm [[eco_net $name] getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {![regexp {^(BUF|INV|HB)} $master]} continue
                foreach out [$load getITerms] {
                    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                    set output [[$out getNet] getName]
                    if {[dict exists $tree $output]} continue
                    dict set tree $output [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]
                    lappend next $output
                }
            }
        }
        set front $next
    }
    return $tree
}

# the copy of a register's output, with the given polarity, that is an input of the cells driving
# the D pins of some other registers
proc eco_tree_net_at {what register polarity targets} {
    set tree [eco_output_tree $register]
    set found {}
    foreach target $targets {
        set driver [eco_driver [eco_net [eco_pin_net $target D]]]
        if {$driver eq ""} { error "eco: $what: $target/D has no driver" }
        foreach iterm [[$driver getInst] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set name [[$iterm getNet] getName]
            if {[dict exists $tree $name] && [dict get $tree $name] == $polarity} { lappend found $name }
        }
    }
    return [eco_one $what $found]
}

# the cell that drives a net, whose master must match a pattern, since the mapping rests on its function
proc eco_driver_of {what net_name master_pattern} {
    set driver [eco_driver [eco_net $net_name]]
    if {$driver eq ""} { error "eco: $what: $net_name has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match $master_pattern $master]} { error "eco: $what: [$inst getName] is $master, not $master_pattern" }
    puts "eco: $what is [$inst getName] ($master)"
    return [$inst getName]
}

# of two pins of a cell, the net of the one that is not on a given net
proc eco_pin_partner {inst_name pin_a pin_b net_name} {
    set a [eco_pin_net $inst_name $pin_a]
    set b [eco_pin_net $inst_name $pin_b]
    set found {}
    if {$a eq $net_name && $b ne $net_name} { lappend found $b }
    if {$b eq $net_name && $a ne $net_name} { lappend found $a }
    return $found
}

# the one net on the clock pins of some registers, which must be an ungated leaf of a clock
proc eco_common_leaf {what registers source} {
    set found {}
    foreach register $registers {
        lappend found [eco_pin_net $register CLK]
    }
    set leaf [eco_one $what $found]
    if {![eco_ungated_leaf [eco_net $leaf] [eco_net $source]]} { error "eco: $what: $leaf is no ungated leaf of $source" }
    return $leaf
}

# every signal pin of the spares that the change used, with its net
proc eco_write_used_spares {path} {
    set stream [open $path w]
    puts $stream "name\tmaster\tpin\tnet"
    foreach name [lsort $::eco_used_spares] {
        set inst [[eco_block] findInst $name]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
            puts $stream "$name\t[[$inst getMaster] getName]\t[[$iterm getMTerm] getName]\t$net"
        }
    }
    close $stream
    puts "eco: [llength $::eco_used_spares] spares used, listed in $path"
}

# A net that only gains pins keeps its wires, and the router adds a branch from its new pins to the
# old pin nearest to them; every other changed net is routed again whole.
proc eco_extended_nets {} {
    set extended {}
    foreach name $::eco_touched {
        if {$name ni $::eco_wired || [dict exists $::eco_lost $name] || ![dict exists $::eco_gained $name]} continue
        set gained [dict get $::eco_gained $name]
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $gained {
            set slash [string last / $pin]
            set iterm [[[eco_block] findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
            lassign [$iterm getAvgXY] found px py
            set sum_x [expr {$sum_x + $px}]
            set sum_y [expr {$sum_y + $py}]
        }
        set x [expr {$sum_x / [llength $gained]}]
        set y [expr {$sum_y / [llength $gained]}]
        set anchor ""
        set best 0
        foreach iterm [[eco_net $name] getITerms] {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {$pin in $gained} continue
            lassign [$iterm getAvgXY] found px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$anchor eq "" || $distance < $best} {
                set anchor $pin
                set best $distance
            }
        }
        if {$anchor eq ""} { error "eco: $name has no old pin to join" }
        puts [format "eco: %s keeps its wires; %d new pins join it at %s, %.1f um away" $name [llength $gained] \
            $anchor [expr {$best / double([[eco_block] getDefUnits])}]]
        lappend extended [list $name $anchor {*}$gained]
    }
    return $extended
}
