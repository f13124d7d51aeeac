# Timing summary by clock

# Sum the failing setup endpoints of each clock's path group
set handle [open $stage_dir/timing.txt w]
foreach clock {clk_core clk_unit} {
    sta::redirect_string_begin
    report_checks -path_group $clock -path_delay max -format end -group_path_count 100000 -digits 4
    set text [sta::redirect_string_end]
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $text \n] {
        if {![regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack state]} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$state eq "VIOLATED"} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    set line [format "%s wns_ns %.3f tns_ns %.3f failing %d" $clock [expr {$worst / 1000.0}] [expr {$total / 1000.0}] $failing]
    puts "timing: $line"
    puts $handle $line
}
# Add the reset bounds and every other group
set line [format "all_groups wns_ns %.3f tns_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts "timing: $line"
puts $handle $line

# Count the cells and the SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set line [format "cells %d slvt_share %.3f" $cells [expr {double($slvt) / $cells}]]
puts "timing: $line"
puts $handle $line

set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts $handle [format "hold_wns_ns %.3f" $hold]
puts [format "timing: hold_wns_ns %.3f (%s clocks)" $hold \
    [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "propagated" : "ideal"}]]
close $handle

# Report the worst paths, the area and the electrical limits
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $stage_dir/paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $stage_dir/paths.txt
report_design_area > $stage_dir/area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
