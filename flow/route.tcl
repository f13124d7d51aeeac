# Routing of coronet_pua

source flow/settings.tcl
set stage_dir $::env(FLOW_OUT)/route
file mkdir $stage_dir

# Read the clock trees with both corners and the constraints on the built trees
read_db $::env(FLOW_OUT)/cts/coronet_pua.odb
source flow/corners.tcl
set ::clock_tree_built 1
source flow/constraints.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Wires, layers and cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_adjustment
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFF*_SL SDF*_SL ICG*_SL DHL* DLL*}
source $::env(FLOW_OUT)/floorplan/padding.tcl
source flow/clock_trunk.tcl

# Route globally, which stops on overflow; the report lists the gcells over the adjusted capacity, so that
# crowding at the band's mouths shows before any blockage is placed there
global_route -congestion_report_file $stage_dir/congestion.rpt
write_db $stage_dir/global.odb
write_guides $stage_dir/global.guide

# Repair setup and hold on the global routes
estimate_parasitics -global_routing
source flow/timing_report.tcl
global_route -start_incremental
repair_design
set repair_hold_margin $hold_margin
source flow/repair.tcl
source flow/port_buffers.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
source flow/timing_report.tcl
write_db $stage_dir/repaired.odb

# Route in detail
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $signal_layer_bottom \
    -top_routing_layer $signal_layer_top

# Cure antenna faults by bridges where the kit's rules find any
set antennas [check_antennas -report_file $stage_dir/antenna.txt]
puts "route: $antennas antenna violations"
if {$antennas} {
    repair_antennas -jumper_only
    detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $signal_layer_bottom \
        -top_routing_layer $signal_layer_top
}

# Save the routed block
write_db $stage_dir/coronet_pua.odb
write_def $stage_dir/coronet_pua.def
