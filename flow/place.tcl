# Placement of coronet_pua

source flow/settings.tcl
set stage_dir $::env(FLOW_OUT)/place
file mkdir $stage_dir

# Read the floorplan and the functional constraints
read_db $::env(FLOW_OUT)/floorplan/coronet_pua.odb
source flow/liberty.tcl
source flow/constraints.tcl

# Leave the test controls free while repairing, so that shift paths and the scan enable tree are timed too
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Wires, layers and cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFF*_SL SDF*_SL ICG*_SL DHL* DLL*}
source $::env(FLOW_OUT)/floorplan/padding.tcl

# Place globally
global_placement -density $place_density -timing_driven
source flow/reset_gates.tcl

# Stitch the scan chains
source flow/scan_stitch.tcl
write_db $stage_dir/global.odb
write_def $stage_dir/global.def

# Stop here for the quick check, in the functional mode
if {[info exists ::env(FLOW_STOP_AFTER_GLOBAL)] && $::env(FLOW_STOP_AFTER_GLOBAL)} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
    source flow/checks.tcl
    puts "place: stopped after global placement"
    exit
}

# Repair, legalize and repair timing
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Save the placement
write_db $stage_dir/coronet_pua.odb
write_def $stage_dir/coronet_pua.def
write_verilog $stage_dir/coronet_pua.v

# Time the functional mode with the test controls held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement
source flow/timing_report.tcl
