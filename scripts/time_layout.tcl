# Timing of a routed layout at the slow corner and one speed grade, for comparisons between releases

source flow/settings.tcl

# Read the layout with the parasitics of a sign-off run, at the grade's core period
set timing_corners slow
read_db $::env(LAYOUT_DB)
source flow/corners.tcl
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
source flow/constraints.tcl

# Report the worst setup slack and its total for each clock, and the worst over every group
foreach clock {clk_core clk_unit} {
    set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -sort_by_slack]
    set worst [get_property [lindex $paths 0] slack]
    set total 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    puts [format "time_layout: %s period %s wns_ns %.3f tns_ns %.3f" $clock \
        [get_property [get_clocks $clock] period] [expr {$worst / 1000.0}] [expr {$total / 1000.0}]]
}
set worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
puts [format "time_layout: all_groups wns_ns %.3f" [expr {$worst / 1000.0}]]
