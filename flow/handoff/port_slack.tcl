# worst setup and hold slack of the paths from each input port and to each output port
proc write_port_slack {file_name} {
    set out [open $file_name w]
    foreach port [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]] {
        foreach delay {max min} {
            puts $out "$port from $delay [port_slack -from $port $delay]"
        }
    }
    foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]] {
        foreach delay {max min} {
            puts $out "$port to $delay [port_slack -to $port $delay]"
        }
    }
    close $out
}

proc port_slack {direction port delay} {
    with_output_to_variable text {
        report_checks $direction [get_ports $port] -path_delay $delay -format end -group_path_count 1 -digits 2
    }
    if {[regexp {\s([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        return $slack
    }
    return none
}
