source flow/settings/common.tcl
source flow/settings/eco.tcl
source flow/eco/procs.tcl
set out $::env(ECO_OUT)
file mkdir $out
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

source $::env(ECO_EDITS)
eco_check_moved_loads
eco_write_used_spares $out/used_spares.tsv

# the changed nets lose their wires, which the scratch session routes again, except those that
# only gain pins
set extended [eco_extended_nets]
set stream [open $out/extended_nets.txt w]
foreach entry $extended {
    puts $stream [join $entry " "]
}
close $stream
set kept [lmap entry $extended {lindex $entry 0}]
foreach name $eco_touched {
    set net [$block findNet $name]
    if {$name in $kept} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $kept] nets keep their wires"

puts "eco: [llength $eco_touched] nets changed"

set stream [open $out/touched_nets.txt w]
puts $stream [join [lsort $eco_touched] \n]
close $stream

# a changed net is rerouted if it had wires or has a load now
set rerouted {}
foreach name $eco_touched {
    if {$name in $eco_wired || [llength [[$block findNet $name] getITerms]] > 1} { lappend rerouted $name }
}
set stream [open $out/rerouted_nets.txt w]
puts $stream [join [lsort $rerouted] \n]
close $stream
puts "eco: [llength $rerouted] of them to be rerouted"

set stream [open $out/clock_leaves.txt w]
puts $stream [join $eco_clock_leaves \n]
close $stream

# a DEF carries no dont_touch, so the flagged cells and nets are listed for the final database
set stream [open $out/dont_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { puts $stream "inst [$inst getName]" }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { puts $stream "net [$net getName]" }
}
close $stream

write_def $out/patched.def
