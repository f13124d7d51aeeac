# Paths of the two one-cycle loops

source flow/settings.tcl
set out_dir $::env(LOOP_OUT)
file mkdir $out_dir

# Read the routed block at the slow corner with the sign-off run's parasitics
set timing_corners slow
read_db $::env(LOOP_DB)
source flow/corners.tcl
read_spef $::env(LOOP_SPEF)
set ::clock_tree_built 1
source flow/constraints.tcl

# Collect registers by name; the database keeps brackets escaped, as get_cells wants them
proc registers {pattern} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend names [$inst getName]
        }
    }
    if {![llength $names]} {
        puts "loops: FAIL no register matches $pattern"
        exit 1
    }
    return [get_cells $names]
}

# Report the worst path around each loop and the worst path into its registers; a bank's loop includes the
# way offsets and compares that the lookup stage takes from the forwarding multiplexer
set loops {
    packer_offset {^u_packer\.bit_fill\[}
    head_bank0 {^u_bank\[0\]\.u_head\.upd_(bucket|offset|before|far)\[}
    head_bank1 {^u_bank\[1\]\.u_head\.upd_(bucket|offset|before|far)\[}
    head_bank2 {^u_bank\[2\]\.u_head\.upd_(bucket|offset|before|far)\[}
    head_bank3 {^u_bank\[3\]\.u_head\.upd_(bucket|offset|before|far)\[}
}
foreach {name pattern} $loops {
    set cells [registers $pattern]
    puts "loops: $name, [llength $cells] registers"
    sta::redirect_file_begin $out_dir/$name.loop.rpt
    report_checks -from $cells -to $cells -path_delay max -format full_clock_expanded -fields {fanout} -digits 4
    sta::redirect_file_end
    sta::redirect_file_begin $out_dir/$name.into.rpt
    report_checks -to $cells -path_delay max -format full_clock_expanded -fields {fanout} -digits 4
    sta::redirect_file_end
}

# Report the read and the write half of each bank's read-modify-write through its macro
foreach bank {0 1 2 3} {
    set macro [registers "^u_bank\\\[$bank\\\]\\.u_head\\.u_ram\\.u_macro\$"]
    set update [registers "^u_bank\\\[$bank\\\]\\.u_head\\.upd_"]
    sta::redirect_file_begin $out_dir/head_bank$bank.read.rpt
    report_checks -from $macro -to $update -path_delay max -format full_clock_expanded -fields {fanout} -digits 4
    sta::redirect_file_end
    sta::redirect_file_begin $out_dir/head_bank$bank.write.rpt
    report_checks -from $update -to $macro -path_delay max -format full_clock_expanded -fields {fanout} -digits 4
    sta::redirect_file_end
}
puts "loops: reports in $out_dir"
