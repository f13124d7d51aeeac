# Timing model of coronet_pua at one corner

source flow/settings.tcl
set stage_dir $::env(FLOW_OUT)/views
set work_dir $::env(FLOW_OUT)/views_work
file mkdir $stage_dir

# Read the routed block with this corner's libraries alone, so that no other corner leaks into the model
set timing_corners $::env(VIEW_CORNER)
read_db $::env(FLOW_OUT)/eco/coronet_pua.odb
source flow/corners.tcl

# Read the parasitics extracted for the views
read_spef $stage_dir/coronet_pua_$timing_corners.spef

# Time the functional mode of the view's speed grade from constraints without driving cells, since the model
# would count the clock port's driver into every arc
set ::clock_tree_built 1
set ::env(CORE_PERIOD_PS) $::env(VIEW_PERIOD_PS)
set functional_constraints $work_dir/views.sdc
source flow/constraints.tcl
write_timing_model -library_name $::env(VIEW_NAME) -cell_name coronet_pua $stage_dir/$::env(VIEW_NAME).lib
