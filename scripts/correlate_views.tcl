# Timing model alone in a wrapper

proc emit {args} {
    puts $::out [join $args \t]
}

set out [open $::env(CORRELATE_OUT) w]

# Read the driving cells' library first, so that its units hold for the constraints
foreach library $::env(CORRELATE_LIBS) {
    read_liberty $library
}
read_liberty $::env(CORRELATE_MODEL)
read_verilog $::env(CORRELATE_NETLIST)
link_design $::env(CORRELATE_TOP)
read_sdc $::env(CORRELATE_SDC)
set_propagated_clock [all_clocks]

# Record the worst path to every endpoint in each path group, as sign-off does
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 10000000]
    foreach end $ends {
        set clock [get_property $end endpoint_clock]
        emit slack $side [$end check_role] [get_property $end slack] [get_full_name [get_property $end endpoint]] \
            [get_full_name [get_property $end startpoint]] [expr {$clock eq "" ? "-" : [get_full_name $clock]}]
    }
    emit ends $side [llength $ends]
}

# Record the slew and the arrival at the model's clock pins, for the insertion figures
foreach clock [all_clocks] {
    set pin [get_pins u_block/[get_full_name [lindex [get_property $clock sources] 0]]]
    emit clock_pin [get_full_name $clock] [get_full_name $pin] [get_property $pin slew_max_rise] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

emit end
close $out
