# Checks before detailed placement

set faults {}

# Check that every constraint names something
if {[llength $constraint_misses]} {
    lappend faults "[llength $constraint_misses] constraints match nothing"
}

# Check that every endpoint and port is constrained
sta::redirect_string_begin
check_setup -verbose
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} {
    puts $text
    lappend faults "constraints leave paths or ports untimed"
}

# Check that every macro is fixed inside the core, turned towards the band and clear of the others
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name leaves the core"
    }
    if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
        lappend faults "$name is not turned"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend faults "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 9} {
    lappend faults "[llength $boxes] macros instead of 9"
}

# Check that every supply pin is on its net and every grid shape reaches the supply pins
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "$net is not connected throughout: $message"
    }
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "check: $fault"
    }
    error "check: [llength $faults] faults"
}
puts "check: constraints, macros and supplies pass"
