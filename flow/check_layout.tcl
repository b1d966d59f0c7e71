source flow/setup.tcl
load_stage $::env(STAGE)

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set faults {}

# macros: placed, inside the core, on the row and site grid, in an orientation that keeps their pins on M4, apart
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend faults "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
        lappend faults "$name is off the placement grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend faults "$name has orientation [$inst getOrient]"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "[$first getName] overlaps [$second getName]"
        }
    }
}

# supplies: every instance on both nets, and each net one connected grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "$net grid: $message"
    }
}

puts "layout check: [llength $macros] macros, [llength $faults] faults"
foreach fault [lrange $faults 0 49] {
    puts "  $fault"
}
if {[llength $faults] > 0 || [llength $macros] != 16} {
    exit 1
}
