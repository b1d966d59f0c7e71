source flow/setup.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_cells {
    read_lef $platform/lef/$macro.lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design itx
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# cell area as it will be after the scan swap, which leaves the excluded flops plain
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    set name [$master getName]
    set chained 1
    foreach pattern $scan_exclude {
        if {[string match $pattern [$inst getName]]} { set chained 0 }
    }
    if {$chained && [regexp {^DFFHQNx([0-9])(_ASAP7_75t_.*)$} $name -> drive flavor]} {
        set master [[ord::get_db] findMaster SDFHx$drive$flavor]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# core inside the frozen die on the row and site grid
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_left [expr {ceil($core_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_margin / $row_height) * $row_height}]
set core_right [expr {$die_width - $core_left}]
set core_top [expr {$core_bottom + floor(($die_height - 2.0 * $core_bottom) / $row_height) * $row_height}]
puts [format "floorplan: cells after scan %.1f um2, macros %.1f um2" $cell_area $macro_area]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# macros by group, bank number from the instance name
proc macro_banks {pattern} {
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^$pattern\\.u_bank(\[0-9\]+)\\." [$inst getName] -> bank]} {
            lappend banks [list $bank $inst]
        }
    }
    lsort -integer -index 0 $banks
}
set coef_banks [macro_banks u_coef_buffer]
set transpose_banks [macro_banks u_transpose_buffer]
set reorder_banks [macro_banks u_reorder_buffer]
if {[llength $coef_banks] != 4 || [llength $transpose_banks] != 8 || [llength $reorder_banks] != 4} {
    error "floorplan: expected 4, 8 and 4 banks, found [llength $coef_banks], [llength $transpose_banks] and [llength $reorder_banks]"
}

# column offsets of a group from its west edge, and its width
proc column_offsets {banks orients gaps} {
    set dbu [[ord::get_db_block] getDefUnits]
    set width [expr {double([[[lindex $banks 0 1] getMaster] getWidth]) / $dbu}]
    set offsets {}
    set x 0.0
    foreach orient $orients gap [concat $gaps 0.0] {
        lappend offsets $x
        set x [expr {$x + $width + $gap}]
    }
    lappend offsets $x
}

# the nearest site step at which the macro's origin has its M5 track phase
proc track_phase_x {master orient x} {
    if {![dict exists $::macro_track_phase_nm $master $orient]} { return $x }
    set target [dict get $::macro_track_phase_nm $master $orient]
    set step_nm [expr {round($::macro_step_x * 1000)}]
    foreach steps {0 1 -1 2 -2 3 -3} {
        set x_nm [expr {round($x * 1000) + $steps * $step_nm}]
        if {$x_nm % $::macro_track_pitch_nm == $target} { return [expr {$x_nm / 1000.0}] }
    }
    error "floorplan: no site step gives $master in $orient the M5 track phase $target nm"
}

# two rows of banks, the first row under the top edge and the second on the bottom edge
proc place_group {banks orients gaps left top bottom} {
    set dbu [[ord::get_db_block] getDefUnits]
    set columns [llength $orients]
    set offsets [column_offsets $banks $orients $gaps]
    foreach entry $banks {
        lassign $entry bank inst
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        set column [expr {$bank % $columns}]
        set x [expr {$left + [lindex $offsets $column]}]
        set y [expr {$bank < $columns ? $top - $height : $bottom}]
        set x [expr {round($x / $::macro_step_x) * $::macro_step_x}]
        set y [expr {round($y / $::macro_step_y) * $::macro_step_y}]
        set x [track_phase_x [[$inst getMaster] getName] [lindex $orients $column] $x]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $orients $column] -exact
        $inst setPlacementStatus FIRM
    }
}

set ram_height [expr {double([[[lindex $coef_banks 0 1] getMaster] getHeight]) / $dbu}]
set macro_top [expr {$core_top - $top_margin}]
set macro_bottom [expr {$macro_top - 2.0 * $ram_height - $row_gap}]

set coef_left [expr {$core_left + $west_strip}]
set coef_right [expr {$coef_left + [lindex [column_offsets $coef_banks $coef_columns $coef_gaps] end]}]
set reorder_right [expr {$die_width - $east_strip}]
set reorder_left [expr {$reorder_right - [lindex [column_offsets $reorder_banks $reorder_columns $reorder_gaps] end]}]
set transpose_width [lindex [column_offsets $transpose_banks $transpose_columns $transpose_gaps] end]
set transpose_left [expr {($coef_right + $reorder_left - $transpose_width) / 2.0}]
if {$transpose_left - $coef_right < $min_engine_column || $reorder_left - $transpose_left - $transpose_width < $min_engine_column} {
    error "floorplan: no room for the engines between the macro groups"
}

place_group $coef_banks $coef_columns $coef_gaps $coef_left $macro_top $macro_bottom
place_group $transpose_banks $transpose_columns $transpose_gaps $transpose_left $macro_top $macro_bottom
place_group $reorder_banks $reorder_columns $reorder_gaps $reorder_left $macro_top $macro_bottom

# strips inside the pin edges of the macros that the router must not reach into
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_pin_strip $master]} continue
    lassign [dict get $macro_pin_strip $master] layer inner outer
    set box [$inst getBBox]
    set inner [expr {round($inner * $dbu)}]
    set outer [expr {round($outer * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set x0 [expr {[$box xMin] + $inner}]
        set x1 [expr {[$box xMin] + $outer}]
    } else {
        set x0 [expr {[$box xMax] - $outer}]
        set x1 [expr {[$box xMax] - $inner}]
    }
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 [$box yMin] $x1 [$box yMax]
}

# no placed logic outside every pin edge, only the buffers of later repairs
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {[$inst getOrient] in {R0 MX}} {
        set x1 [expr {double([$box xMin]) / $dbu}]
        set x0 [expr {$x1 - $pin_edge_strip}]
    } else {
        set x0 [expr {double([$box xMax]) / $dbu}]
        set x1 [expr {$x0 + $pin_edge_strip}]
    }
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

# keep-out: no rows, no cells and no wires below M5
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] keepout_x0 keepout_y0 keepout_x1 keepout_y1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y0 || [$box xMax] <= $keepout_x0} continue
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {($keepout_x0 - [lindex $origin 0]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
}
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width [expr {double([$tap_master getWidth]) / $dbu}]
set tap_height [expr {double([$tap_master getHeight]) / $dbu}]
set placed_taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} { incr placed_taps }
}
set core_box [$block getCoreArea]
set core_placed [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
puts [format "floorplan: %d taps, %.1f um2; die %.3f x %.3f um, core %.1f um2, starting utilization %.2f%%" \
    $placed_taps [expr {$placed_taps * $tap_width * $tap_height}] $die_width $die_height $core_placed \
    [expr {100.0 * ($cell_area + $placed_taps * $tap_width * $tap_height + $macro_area) / $core_placed}]]

# pins as frozen, each port exactly once
set placed_ports {}
foreach pin $pin_map {
    lassign $pin name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    lappend placed_ports $name
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $placed_ports} {
        error "floorplan: port $name is not in the frozen pin map"
    }
}

report_design_area
save_stage 2_1_floorplan
