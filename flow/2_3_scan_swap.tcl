source flow/setup.tcl
source flow/settings/scan.tcl
load_stage 2_2_power

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

set swapped 0
set excluded 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp $scan_swap_from $name]} continue
    set inst_name [$inst getName]
    set outside 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $inst_name]} {
            set outside 1
        }
    }
    if {$outside} {
        incr excluded
        continue
    }
    set twin [$db findMaster [regsub $scan_swap_from $name $scan_swap_to]]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin for $name"
    }

    # the twin has more pins, so the flop is replaced under its own name
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    $inst rename $inst_name.plain
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    odb::dbInst_destroy $inst
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops, $excluded left off the chains"
global_connect

report_design_area
save_stage 2_3_scan_swap
