# Spare cell groups and the revision bit pairs, placed on free row spans after global placement
# and fixed there (FIRM), so that detailed placement legalizes the other cells around them.
source flow/settings/spares.tcl

namespace eval spares {
    variable used {}
}

# free spans of each row, in dbu: the row minus fixed cells, macros' halos and every blockage
proc spares::row_spans {block} {
    set blocked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set cuts {}
        foreach b $blocked {
            lassign $b bx0 by0 bx1 by1
            if {$by1 <= $y0 || $by0 >= $y1 || $bx1 <= [$box xMin] || $bx0 >= [$box xMax]} continue
            lappend cuts [list $bx0 $bx1]
        }
        set x [$box xMin]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut c0 c1
            if {$c0 > $x} { lappend spans [list $row $x $c0] }
            if {$c1 > $x} { set x $c1 }
        }
        if {$x < [$box xMax]} { lappend spans [list $row $x [$box xMax]] }
    }
    return $spans
}

# nearest free place of a run of width w to the point (px, py), on the site grid, or ""
proc spares::find_place {spans px py w radius} {
    variable used
    set best ""
    set best_distance 0
    foreach span $spans {
        lassign $span row s0 s1
        set box [$row getBBox]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($cy - $py) > $radius || $s1 - $s0 < $w} continue
        set site [[$row getSite] getWidth]
        set origin [$box xMin]
        # on the site grid, inside the span
        set first [expr {$origin + (($s0 - $origin + $site - 1) / $site) * $site}]
        set last [expr {$origin + (($s1 - $w - $origin) / $site) * $site}]
        if {$last < $first} continue
        set x [expr {$origin + round(double($px - $w / 2 - $origin) / $site) * $site}]
        if {$x < $first} { set x $first }
        if {$x > $last} { set x $last }
        set distance [expr {abs($x + $w / 2 - $px) + abs($cy - $py)}]
        if {$distance > $radius} continue
        set clash 0
        foreach taken $used {
            lassign $taken trow t0 t1
            if {$trow eq $row && $x < $t1 && $x + $w > $t0} { set clash 1; break }
        }
        if {$clash} continue
        if {$best eq "" || $distance < $best_distance} {
            set best [list $row $x]
            set best_distance $distance
        }
    }
    return $best
}

# a run of cells from x on the row, in the row's orientation, held in place
proc spares::place_run {row x insts} {
    variable used
    set start $x
    foreach inst $insts {
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    lappend used [list $row $start $x]
}

proc spares::master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no cell $name" }
    return $master
}

# the revision bit cells, each pair side by side where the placer put the high cell
proc spares::place_revision_bits {block spans} {
    set pairs {}
    foreach inst [$block getInsts] {
        if {![string match $::revision_bit_pattern [$inst getName]]} continue
        if {![regexp {u_revision_bit_(\d+)\\?\.u_(high|low)$} [$inst getName] -> bit side]} {
            error "spares: unexpected revision cell [$inst getName]"
        }
        dict set pairs $bit $side $inst
    }
    if {[dict size $pairs] != 8} { error "spares: [dict size $pairs] revision bits, not 8" }
    set dbu [$block getDefUnits]
    dict for {bit pair} $pairs {
        if {![dict exists $pair high] || ![dict exists $pair low]} { error "spares: revision bit $bit lacks a cell" }
        set high [dict get $pair high]
        set low [dict get $pair low]
        lassign [$high getLocation] hx hy
        set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
        set place [find_place $spans $hx $hy $width [expr {round($::spare_pitch * $dbu)}]]
        if {$place eq ""} { error "spares: no place for revision bit $bit" }
        place_run {*}$place [list $high $low]
        $high setDoNotTouch true
        $low setDoNotTouch true
    }
    puts "spares: 8 revision bit pairs placed"
}

proc spares::create_group {block index row x} {
    set name [format "%s%03d" $::spare_prefix $index]
    set tie [odb::dbInst_create $block [master $::spare_tie] ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $low }
    }
    set insts [list $tie]
    set kinds {}
    foreach {kind cell count} $::spare_mix {
        for {set k 0} {$k < $count} {incr k} {
            lappend kinds $kind $cell
        }
    }
    if {$index % $::spare_clock_gate_every == 0} {
        lappend kinds icg $::spare_clock_gate
    }
    set counts {}
    foreach {kind cell} $kinds {
        set k [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$k + 1}]
        set inst [odb::dbInst_create $block [master $cell] ${name}_${kind}_$k]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        lappend insts $inst
    }
    place_run $row $x $insts

    # flops and clock gates get dont_touch only once the clock tree is built
    foreach inst $insts {
        if {[[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch true
    }
    $low setDoNotTouch true
    return [llength $insts]
}

proc spares::group_width {} {
    set width 0
    foreach {kind cell count} $::spare_mix {
        incr width [expr {$count * [[master $cell] getWidth]}]
    }
    incr width [[master $::spare_tie] getWidth]
    incr width [[master $::spare_clock_gate] getWidth]
    return $width
}

proc place_spares {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set spans [spares::row_spans $block]
    spares::place_revision_bits $block $spans

    set core [$block getCoreArea]
    set pitch [expr {round($::spare_pitch * $dbu)}]
    set radius [expr {round($::spare_search * $dbu)}]
    set width [spares::group_width]
    # alternate points of the grid, which reach every place within one pitch
    set points {}
    set j 0
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        set i 0
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
            if {($i + $j) % 2 == 0} {
                lappend points [list lattice $x $y]
            }
            incr i
        }
        incr j
    }
    foreach {label ex ey} $::spare_extra_groups {
        lappend points [list $label [expr {round($ex * $dbu)}] [expr {round($ey * $dbu)}]]
    }

    set index 0
    set cells 0
    set skipped 0
    foreach point $points {
        lassign $point label px py
        set place [spares::find_place $spans $px $py $width $radius]
        if {$place eq ""} {
            incr skipped
            continue
        }
        incr index
        incr cells [spares::create_group $block $index {*}$place]
    }
    global_connect
    puts [format "spares: %d groups, %d cells, %d of %d grid points without free rows" \
        $index $cells $skipped [llength $points]]
}
