source flow/settings/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_cells {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# the placed view shows cells, macros and blockages; the routed one adds the signal wires of
# M1 to M7, and both leave out the supply mesh
set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false}}
if {![info exists ::env(IMAGE_ROUTED)]} {
    lappend hidden -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
        -display_option {Layers/M7 false}
}
save_image -resolution 0.25 {*}$hidden $::env(IMAGE_FILE)
