# Parasitics of the routed block for the hand-off views

source flow/settings.tcl
source flow/lef.tcl
set timing_corners slow
source flow/corners.tcl
read_def $::env(EXTRACT_DEF)

# Extract with the kit's rules and via resistances
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
