# Clock insertion delay and skew

source flow/settings.tcl
set max_insertion_ps 350
set max_skew_ps 80
set report_file $::env(CLOCK_REPORT)
file mkdir [file dirname $report_file]

proc finish {verdict text} {
    puts "clock_tree: $verdict $text"
    set handle [open $::report_file a]
    puts $handle "$verdict $text"
    close $handle
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set handle [open $report_file w]
close $handle

# Read the layout with the slow corner's timing views
set layout $::env(CLOCK_LAYOUT)
if {![file exists $layout]} {
    finish FAIL "can't run: $layout is missing"
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    source flow/lef.tcl
    read_def $layout
}
source flow/liberty.tcl
read_sdc $functional_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "clock_tree: [llength [$block getInsts]] instances in $layout"

# Use extracted parasitics where the layout has them, else estimate them from the placement
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne ""} {
    if {![file exists $spef]} {
        finish FAIL "can't run: $spef is missing"
    }
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clock_tree: SS corner, propagated clocks, parasitics $parasitics"

# Count the tree's buffers and clock gates between each port and its sinks
proc tree_cells {port} {
    set buffers 0
    set gates 0
    set frontier [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
                incr buffers
                lappend frontier [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr gates
                lappend frontier [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return [list $buffers $gates]
}

# Measure the latest clock arrival at every register and macro clock pin of each domain, with the late derate
set failures {}
set lines {}
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
    set sinks [all_registers -clock $clock -clock_pins]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
            if {$clock in [lmap item [get_property $pin clocks] { get_name $item }]} {
                lappend sinks $pin
            }
        }
    }
    set sinks [lsort -unique $sinks]
    set arrivals {}
    set unknown 0
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            incr unknown
            continue
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    if {![llength $arrivals] || $unknown} {
        finish FAIL "can't run: $clock has [llength $arrivals] timed sinks and $unknown without an arrival"
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    lassign [tree_cells [get_name [get_property [get_clocks $clock] sources]]] buffers gates
    set line [format "%s insertion_ps %.1f skew_ps %.1f earliest_ps %.1f sinks %d buffers %d clock_gates %d" \
        $clock $latest $skew $earliest [llength $arrivals] $buffers $gates]
    puts "clock_tree: $line"
    puts "clock_tree:   latest at $latest_pin, earliest at $earliest_pin"
    lappend lines $line
    if {$buffers == 0} {
        lappend failures "$clock has no clock buffer, so no tree is built"
    }
    if {$latest > $max_insertion_ps} {
        lappend failures [format "%s insertion %.1f ps over %d ps" $clock $latest $max_insertion_ps]
    }
    if {$skew > $max_skew_ps} {
        lappend failures [format "%s skew %.1f ps over %d ps" $clock $skew $max_skew_ps]
    }
}

set handle [open $report_file a]
puts $handle "# $layout, SS corner, propagated clocks, parasitics $parasitics"
foreach line $lines {
    puts $handle $line
}
close $handle

set summary [join [lmap line $lines { lrange $line 0 4 }] ", "]
if {[llength $failures]} {
    finish FAIL "[join $failures {; }] ($summary)"
}
finish PASS $summary
