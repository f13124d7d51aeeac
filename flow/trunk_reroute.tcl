# Route again the clock trunk nets whose wire below the trunk layers runs beyond pin access

source flow/settings.tcl
set stage_dir $::env(FLOW_OUT)/eco

# Read the layout after the timing ECO
read_db $stage_dir/coronet_pua.odb
source flow/corners.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set block [ord::get_db_block]

# Wires, layers and trunk nets as in routing
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
source flow/clock_trunk.tcl

# Take up the listed nets' wires and route them in the finished layout at the default width and spacing, where
# the double spacing of the tree's rule no longer forces them down around the grid's stacks
set reroute $::env(TRUNK_NETS)
global_route -start_incremental
foreach name $reroute {
    set net [$block findNet $name]
    if {$net eq "NULL" || $name ni $trunk_nets} {
        error "trunk reroute: $name is no trunk net of the layout"
    }
    odb::dbWire_destroy [$net getWire]
    $net setNonDefaultRule NULL
}
global_route -end_incremental
puts "trunk reroute: [llength $reroute] nets: $reroute"
detailed_route -output_drc $stage_dir/drc_trunk.rpt -bottom_routing_layer $signal_layer_bottom \
    -top_routing_layer $signal_layer_top
global_connect

# Save the layout
write_db $stage_dir/coronet_pua.odb
write_def $stage_dir/coronet_pua.def
write_verilog $stage_dir/coronet_pua.v

# Time the functional mode on the new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/coronet_pua.spef
read_spef $stage_dir/coronet_pua.spef
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
source flow/clock_report.tcl
source flow/timing_report.tcl
