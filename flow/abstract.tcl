# Abstract, netlist and constraints of coronet_pua for chip integration

source flow/settings.tcl
set stage_dir $::env(FLOW_OUT)/views
set work_dir $::env(FLOW_OUT)/views_work
file mkdir $stage_dir $work_dir

# Read the routed block after the ECO stage
read_db $::env(FLOW_OUT)/eco/coronet_pua.odb
source flow/corners.tcl

# Write the abstract with every used layer closed; the reserved tracks are opened in it afterwards
write_abstract_lef -bloat_occupied_layers $work_dir/coronet_pua_closed.lef
write_verilog $stage_dir/coronet_pua.v

# Write each mode's constraints as they apply to the routed block's propagated trees, the functional mode once
# for each speed grade: 900 MHz under the 1.x name, 1 GHz with the grade in the name
set ::clock_tree_built 1
foreach {mode grade period} {func "" 1111 func _1ghz 1000 shift "" 1111} {
    set ::env(CORE_PERIOD_PS) $period
    set functional_constraints constraints/$mode.sdc
    source flow/constraints.tcl
    write_sdc $stage_dir/coronet_pua_$mode$grade.sdc
}
unset ::env(CORE_PERIOD_PS)
