# the kit's Liberty of one corner, of the same release as the slow files, with the macros' single view
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)

proc read_corner_libraries {corner} {
    foreach file $::liberty_files {
        if {![string match *fake* [file tail $file]]} {
            set file [string map [list _SS_ _${corner}_] $file]
        }
        if {![file exists $file]} {
            error "no Liberty file $file"
        }
        read_liberty $file
    }
}
