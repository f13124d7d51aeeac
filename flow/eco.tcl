# Timing ECO on the routed coronet_pua

source flow/settings.tcl
set stage_dir $::env(FLOW_OUT)/eco
file mkdir $stage_dir

# Read the final layout with both corners and the constraints on the built trees
read_db $::env(FLOW_OUT)/final/coronet_pua.odb
source flow/corners.tcl
set ::clock_tree_built 1
source flow/constraints.tcl

set block [ord::get_db_block]

# Wires, layers and cells as in routing
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFF*_SL SDF*_SL ICG*_SL DHL* DLL*}
source $::env(FLOW_OUT)/floorplan/padding.tcl
source flow/clock_trunk.tcl

# Time the routed block on its extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/before.spef
read_spef $stage_dir/before.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $stage_dir/electrical_before.txt

# Repair what is left, moving only new and resized cells
remove_fillers
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
set repair_hold_margin $eco_hold_margin
source flow/repair.tcl
source flow/port_buffers.tcl
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set changed [expr {[llength [$block getInsts]] - [llength $locked]}]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $changed not locked"

# Route the touched nets again, then fill the rows
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $signal_layer_bottom \
    -top_routing_layer $signal_layer_top
filler_placement $filler_cells
global_connect
check_placement -verbose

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
