source flow/settings/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_cells {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# cells, macros and blockages, without the supply mesh
save_image -resolution 0.25 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M5 false} -display_option {Layers/M6 false} -display_option {Layers/M7 false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    $::env(IMAGE_FILE)
