# Power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Rails on M1 and M2, M8 straps east-west, M9 straps north-south as the supply pins
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# Centre each M8 strap on a rail of its own net, VSS on an even row boundary and VDD one row up, so
# that the rail stacks of the other net land beside it
set m8_offset [expr {4.0 * $row_height / $dbu}]
set m8_spacing [expr {$row_height / double($dbu) - $m8_width}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_width
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Build the grid without its own connectivity check. That check runs before the rail stacks below exist, so it
# would report every rail as cut off from the straps (PSM-9098). The grid is checked once the stacks are in.
suppress_message PSM 9098
pdngen
unsuppress_message PSM 9098

# Find the track centre nearest to a position; on the reserved layers only the free tracks count, and parity
# picks one phase among them
proc nearest_track {layer_name position {parity any}} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set nearest [expr {round(double($position - $origin) / $step)}]
    set best ""
    for {set track [expr {$nearest - 4}]} {$track <= $nearest + 4} {incr track} {
        set phase [expr {$track % $::reserved_every}]
        if {$layer_name in $::reserved_layers && ($phase == 0 || ($parity ne "any" && $phase != $parity))} continue
        set centre [expr {$origin + $track * $step}]
        if {$best eq "" || abs($centre - $position) < abs($best - $position)} {
            set best $centre
        }
    }
    return $best
}

proc add_via {swire name x y} {
    odb::dbSBox_create $swire [$::tech findVia $name] $x $y STRIPE
}

# Draw a wire of the layer's own width from one point to another along its direction, long enough for the
# layer's least area and for the pads of the vias at its ends
proc add_wire {swire layer_name from to at} {
    set layer [$::tech findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set least [expr {int(ceil(double([$layer getArea]) / [$layer getWidth]))}]
    set low [expr {min($from, $to)}]
    set high [expr {max($from, $to)}]
    set reach [expr {max($::via_reach, ($least - ($high - $low) + 1) / 2)}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbSBox_create $swire $layer [expr {$low - $reach}] [expr {$at - $half}] [expr {$high + $reach}] \
            [expr {$at + $half}] STRIPE
    } else {
        odb::dbSBox_create $swire $layer [expr {$at - $half}] [expr {$low - $reach}] [expr {$at + $half}] \
            [expr {$high + $reach}] STRIPE
    }
}

proc shapes {net layer_name} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $found
}

proc overlaps {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$x1 > $box_x0 && $x0 < $box_x1 && $y1 > $box_y0 && $y0 < $box_y1} {
            return 1
        }
    }
    return 0
}

proc inside {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$x0 >= $box_x0 && $x1 <= $box_x1 && $y0 >= $box_y0 && $y1 <= $box_y1} {
            return 1
        }
    }
    return 0
}

# Stack every rail to the M9 straps of its net as a staircase on the tracks of each layer, since no single x
# lies on both an M5 and an M7 track: V2 at the rail, an M3 step to an M4 track, an M4 step to an M5 track,
# an M5 step to a free M6 track, an M6 step to a free M7 track and an M7 step to an M8 track. The M8 step
# ends on an M9 track inside the strap, or on an M8 strap of the same net where one lies over the rail, so
# that no stack touches a reserved M6 or M7 track. M1 and M2 are joined by the grid's own vias.
set via_reach [expr {round(0.03 * $dbu)}]
set clearance [expr {round(0.1 * $dbu)}]
set rail_faults {}
set rail_count 0
set stack_count 0
foreach net_name {VDD VSS} other_name {VSS VDD} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set straps [shapes $net M9]
    set own_m8 [shapes $net M8]
    set other_m8 [shapes [$block findNet $other_name] M8]
    foreach rail [shapes $net M2] {
        lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
        set y [expr {($rail_y0 + $rail_y1) / 2}]
        set stacks 0
        foreach strap $straps {
            lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
            set x7 [nearest_track M7 [expr {($strap_x0 + $strap_x1) / 2}] 2]
            set x5 [nearest_track M5 $x7]
            set x3 [nearest_track M3 $x5]
            set x9 [nearest_track M9 $x7]
            if {min($x3, $x5) - $clearance < max($strap_x0, $rail_x0) || max($x3, $x5) + $clearance > min($strap_x1, $rail_x1)} continue
            set y4 [nearest_track M4 $y]
            set y6 [nearest_track M6 $y]

            # End on an M8 strap of the same net over the rail, or step to an M8 track clear of the other net's
            set y8 ""
            if {[inside $own_m8 [expr {$x7 - $via_reach}] [expr {$y6 - $via_reach}] [expr {$x7 + $via_reach}] \
                    [expr {$y6 + $via_reach}]]} {
                set y8 $y6
            } else {
                foreach candidate [list [nearest_track M8 $y6] [nearest_track M8 [expr {$y6 - 80}]] [nearest_track M8 [expr {$y6 + 80}]]] {
                    if {$candidate - $via_reach >= $strap_y0 && $candidate + $via_reach <= $strap_y1 &&
                        ![overlaps $other_m8 [expr {$x7 - 2 * $clearance}] [expr {$candidate - $clearance}] \
                              [expr {$x7 + 2 * $clearance}] [expr {$candidate + $clearance}]] &&
                        ![overlaps $own_m8 [expr {$x7 - 2 * $clearance}] [expr {$candidate - 2 * $clearance}] \
                              [expr {$x7 + 2 * $clearance}] [expr {$candidate + 2 * $clearance}]]} {
                        set y8 $candidate
                        break
                    }
                }
            }
            if {$y8 eq ""} continue

            add_via $swire VIA23 $x3 $y
            add_wire $swire M3 $y $y4 $x3
            add_via $swire VIA34 $x3 $y4
            add_wire $swire M4 $x3 $x5 $y4
            add_via $swire VIA45 $x5 $y4
            add_wire $swire M5 $y4 $y6 $x5
            add_via $swire VIA56 $x5 $y6
            add_wire $swire M6 $x5 $x7 $y6
            add_via $swire VIA67 $x7 $y6
            add_wire $swire M7 $y6 $y8 $x7
            add_via $swire VIA78 $x7 $y8
            if {$y8 != $y6} {
                add_wire $swire M8 $x7 $x9 $y8
                add_via $swire VIA89 $x9 $y8
            }
            incr stacks
        }
        incr rail_count
        incr stack_count $stacks
        if {$stacks == 0} {
            lappend rail_faults "$net_name rail at y [microns $y] from x [microns $rail_x0] to [microns $rail_x1]"
        }
    }
}
puts "power grid: $stack_count rail stacks on $rail_count rails"

# Stack the turned macros' M4 stripes to the M8 straps of their net in the same way, from an M5 track on the
# stripe to a free M6 track inside the strap; the macro places put the stripes on free M7 tracks
set macro_faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set swire [lindex [$net getSWires] 0]
        set iterm [$inst findITerm $net_name]
        set straps [shapes $net M8]
        set stacks 0
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} continue
                set stripe [odb::Rect]
                $stripe init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                [$inst getTransform] apply $stripe
                set x7 [expr {([$stripe xMin] + [$stripe xMax]) / 2}]
                if {[nearest_track M7 $x7] != $x7} continue
                set x5 [nearest_track M5 $x7]
                foreach strap $straps {
                    lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
                    if {$x7 - $via_reach < $strap_x0 || $x7 + $via_reach > $strap_x1} continue
                    set y6 [nearest_track M6 [expr {($strap_y0 + $strap_y1) / 2}]]
                    set y4 [nearest_track M4 $y6]
                    if {$y6 - $via_reach < max($strap_y0, [$stripe yMin]) || $y6 + $via_reach > min($strap_y1, [$stripe yMax])} continue
                    add_via $swire VIA45 $x5 $y4
                    add_wire $swire M5 $y4 $y6 $x5
                    add_via $swire VIA56 $x5 $y6
                    add_wire $swire M6 $x5 $x7 $y6
                    add_via $swire VIA67 $x7 $y6
                    add_wire $swire M7 $y6 $y6 $x7
                    add_via $swire VIA78 $x7 $y6
                    incr stacks
                }
            }
        }
        incr stack_count $stacks
        if {$stacks == 0} {
            lappend macro_faults "[$inst getName] $net_name"
        }
    }
}
puts "power grid: [llength $macro_faults] macro supply nets without a stack"

# Stop on any rail or macro supply left without a stack
if {[llength $rail_faults] || [llength $macro_faults]} {
    foreach fault [concat $rail_faults $macro_faults] {
        puts "power grid: no stack on $fault"
    }
    error "power grid: [llength $rail_faults] rails and [llength $macro_faults] macro supplies have no stack"
}

# Check that every shape of each supply net now reaches its straps
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}
