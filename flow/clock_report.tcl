# Clock insertion delay and skew

# Record the latest arrival at each register and macro clock pin at the slow corner, derates included
set handle [open $stage_dir/clocks.txt w]
foreach clock {clk_core clk_unit} {
    set flops [lmap pin [all_registers -clock $clock -clock_pins] { get_property $pin arrival_max_rise }]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || ![string match *_$clock [[$iterm getNet] getName]]} continue
            lappend macros [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        }
    }
    set latest [tcl::mathfunc::max {*}$flops]
    set earliest [tcl::mathfunc::min {*}$flops]
    set line [format "%s insertion_ps %.1f earliest_ps %.1f skew_ps %.1f registers %d macros_ps %.1f to %.1f" \
        $clock $latest $earliest [expr {$latest - $earliest}] [llength $flops] \
        [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    puts "clocks: $line"
    puts $handle $line
}
close $handle

# Report the skew as the timer sees it, with uncertainty and reconvergence
report_clock_skew -scenes slow -digits 1 > $stage_dir/skew.txt
report_clock_skew -hold -scenes fast -digits 1 >> $stage_dir/skew.txt
report_clock_latency -scenes slow -digits 1 >> $stage_dir/skew.txt
