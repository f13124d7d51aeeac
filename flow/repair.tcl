# Timing repair in both modes

# Repair setup in each mode with its test controls held, the functional mode first, and hold with the
# controls free, so that shift paths are held too
foreach value {0 1} {
    set_case_analysis $value [get_ports scan_en]
    set_case_analysis $value [get_ports scan_mode]
    repair_timing -setup -setup_margin $setup_margin
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin $repair_hold_margin
