# Port reset gates at the core reset pin

# Global placement puts the pins' AND and the reset term of the sec_ready and map_valid gates beside the
# synchronizers, about 55 um east of rst_core_n, so the bound from that pin to sec_ready runs east and back west
# across the strip. Place them above the pin, between the two gates, which stay with their ports and flops.
set reset_pin rst_core_n
set reset_ports {sec_ready map_valid}

# Logic cells, neither macros nor registers
proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![$master isSequential] && [llength [$inst getITerms]] > 1}
}

# Nets on a cell's signal outputs or inputs
proc pin_nets {inst direction} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set wanted [expr {$direction eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
        if {$wanted && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Follow single-input cells of a set in one direction and tell whether they end at a gate of the set
proc reaches_gate {inst cells direction} {
    while {1} {
        set next ""
        set nets [pin_nets $inst [expr {$direction eq "forward" ? "output" : "input"}]]
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set other [$iterm getInst]
                if {$other eq $inst || ![dict exists $cells [$other getName]]} continue
                if {($direction eq "forward") == [$iterm isOutputSignal]} continue
                set next $other
            }
        }
        if {$next eq ""} {
            return 0
        }
        if {[llength [pin_nets $next input]] > 1} {
            return 1
        }
        set inst $next
    }
}

# Collect the logic that the pin drives, up to the registers
set fanout {}
set frontier [list [[$block findBTerm $reset_pin] getNet]]
while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![is_logic $inst] || [dict exists $fanout [$inst getName]]} continue
        dict set fanout [$inst getName] $inst
        lappend frontier {*}[pin_nets $inst output]
    }
}

# Take the part of it that feeds the gated ports, short of each port's gate and the buffers behind it
set moved {}
foreach port $reset_ports {
    set gate ""
    set net [[$block findBTerm $port] getNet]
    set frontier [list $net]
    set seen {}
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![is_logic $inst] || [dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set inputs [pin_nets $inst input]
            if {$gate eq "" && [llength $inputs] == 1} {
                lappend frontier {*}$inputs
                continue
            }
            if {$gate eq ""} {
                set gate $inst
                puts "reset gates: $port is gated by [$inst getName] ([[$inst getMaster] getName])"
                lappend frontier {*}$inputs
                continue
            }
            if {[dict exists $fanout [$inst getName]]} {
                dict set moved [$inst getName] $inst
            }
            lappend frontier {*}$inputs
        }
    }
    if {$gate eq ""} {
        puts "reset gates: FAIL no gate found behind $port"
        exit 1
    }
}

# Keep the repeaters that lead to the pins' AND and away from the reset term where they are, since they belong
# along those wires; move the gates and what lies between them
set chosen {}
foreach {name inst} $moved {
    if {[llength [pin_nets $inst input]] > 1
        || ([reaches_gate $inst $moved forward] && [reaches_gate $inst $moved backward])} {
        dict set chosen $name $inst
    }
}
set moved $chosen
if {![dict size $moved]} {
    puts "reset gates: FAIL no logic between $reset_pin and [join $reset_ports {, }]"
    exit 1
}

# Find the first row above the macros at the pin
set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm $reset_pin] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set target_y [expr {[$pin_box yMax] + round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] <= $pin_x && $pin_x <= [$box xMax] && [$box yMin] <= $target_y} {
        set target_y [expr {max($target_y, [$box yMax] + round($macro_halo * $dbu))}]
    }
}

# Move the cells there; detailed placement legalizes them
foreach {name inst} $moved {
    lassign [$inst getLocation] x y
    $inst setLocation $pin_x $target_y
    puts [format "reset gates: %s (%s) from %.1f %.1f to %.1f %.1f um" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($pin_x) / $dbu}] \
        [expr {double($target_y) / $dbu}]]
}
