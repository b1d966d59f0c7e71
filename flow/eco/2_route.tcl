# A scratch session from the patched DEF: the router moves neighbouring wires and clock trunks
# when it reroutes, whatever their wire type, so every net but the changed ones becomes special
# with its shapes as special wires, and only the changed nets are routed. Reading the database
# itself here was seen to crash.
source flow/settings/common.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
set out $::env(ECO_OUT)
set_thread_count $::env(PNR_THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_cells {
    read_lef $platform/lef/$macro.lef
}
read_def $out/patched.def
set block [ord::get_db_block]

set stream [open $out/touched_nets.txt]
set touched [split [string trim [read $stream]] \n]
close $stream

# nets that only gain pins keep their wires as fixed shapes of their own, and only their new pins
# and the old pin nearest to them stay joined, so that the router adds just the branch
set stream [open $out/extended_nets.txt]
set extended [split [string trim [read $stream]] \n]
close $stream
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
proc eco_hold_wire {net shape walker} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes 0
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    return $shapes
}
# the parted pins overlap their net's kept wires, which the router reports as violations of this
# session only; scripts/eco_route_check.py holds every reported violation to them
set parted_stream [open $out/parted_pins.txt w]
foreach line $extended {
    # split, not list parsing, which would take the netlist's escapes away
    set words [split [string trim $line] " "]
    if {![llength $words]} continue
    set net [$block findNet [lindex $words 0]]
    set joined [lrange $words 1 end]
    set shapes [eco_hold_wire $net $shape $walker]
    set parted 0
    set units [$block getDefUnits]
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$pin in $joined} continue
        set box [$iterm getBBox]
        puts $parted_stream [format "%s %s %.4f %.4f %.4f %.4f" [$net getName] $pin [expr {[$box xMin] / double($units)}] \
            [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
        $iterm disconnect
        incr parted
    }
    puts "eco: [$net getName] keeps $shapes shapes; $parted old pins parted for the branch"
}

close $parted_stream

# held nets
set start [clock seconds]
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getName] in $touched} continue
    incr shapes [eco_hold_wire $net $shape $walker]
    $net setSpecial
    incr held
}
puts "eco: $held nets held with $shapes shapes, [expr {[clock seconds] - $start}] s"

# the changed nets
set_routing_layers -signal $eco_min_layer-$eco_max_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route -bottom_routing_layer $eco_min_layer -top_routing_layer $eco_max_layer \
    -droute_end_iter $eco_droute_end_iter -output_drc $out/route_drc.rpt -verbose 1
check_wiring

write_def $out/routed.def
