# Fillers, final layout and routed timing of coronet_pua

source flow/settings.tcl
set stage_dir $::env(FLOW_OUT)/final
file mkdir $stage_dir

# Read the routed block with both corners and the constraints on the built trees
read_db $::env(FLOW_OUT)/route/coronet_pua.odb
source flow/corners.tcl
set ::clock_tree_built 1
source flow/constraints.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Fill the rows and join the fillers' supply pins
filler_placement $filler_cells
global_connect
check_placement -verbose

# Save the final layout before extraction, which drops the router's patches
write_db $stage_dir/coronet_pua.odb
write_def $stage_dir/coronet_pua.def
write_verilog $stage_dir/coronet_pua.v

# Check the routing against the rules, the supply nets included
drt::check_drc -output_file $stage_dir/drc.rpt
set handle [open $stage_dir/drc.rpt]
set markers [regexp -all {violation type} [read $handle]]
close $handle
puts "final: $markers router violations, [check_antennas -report_file $stage_dir/antenna.txt] antenna violations"

# Time the functional mode on extracted parasitics
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/coronet_pua.spef
read_spef $stage_dir/coronet_pua.spef
source flow/clock_report.tcl
source flow/timing_report.tcl
