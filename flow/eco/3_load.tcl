# the spliced DEF becomes the stage's database, with the dont_touch flags of the patched one
source flow/settings/common.tcl
set out $::env(ECO_OUT)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_cells {
    read_lef $platform/lef/$macro.lef
}
read_def $out/spliced.def
set block [ord::get_db_block]

set stream [open $out/dont_touch.txt]
set flagged 0
foreach line [split [string trim [read $stream]] \n] {
    lassign $line kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} { error "eco: dont_touch $kind $name is not in the spliced DEF" }
    $object setDoNotTouch 1
    incr flagged
}
close $stream
puts "eco: dont_touch set again on $flagged cells and nets"

check_wiring
write_db $flow_dir/6_1_fill.odb
