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
pdngen

# Find the track centres that a stack may use on M6 and M7
proc free_track {layer_name position parity} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set nearest [expr {round(double($position - $origin) / $step)}]
    set best ""
    foreach track [list $nearest [expr {$nearest - 1}] [expr {$nearest + 1}] [expr {$nearest - 2}] [expr {$nearest + 2}]] {
        set phase [expr {$track % $::reserved_every}]
        if {$phase == 0 || ($parity ne "any" && $phase != $parity)} continue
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

# Stack every rail to the M9 straps of its net: V1 to V4 at the rail, an M5 jog to the nearest free M6
# track, then V5 to V8, so that no stack lands on a reserved M6 or M7 track
set m5_half [expr {[[$tech findLayer M5] getWidth] / 2}]
set pad [expr {round(0.027 * $dbu)}]
set clearance [expr {round(0.04 * $dbu)}]
set rail_faults {}
set rail_count 0
set stack_count 0
foreach net_name {VDD VSS} other_name {VSS VDD} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set straps [shapes $net M9]
    set other_m8 [shapes [$block findNet $other_name] M8]
    foreach rail [shapes $net M2] {
        lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
        set y [expr {($rail_y0 + $rail_y1) / 2}]
        set stacks 0
        foreach strap $straps {
            lassign $strap strap_x0 - strap_x1 -
            set x [free_track M7 [expr {($strap_x0 + $strap_x1) / 2}] 2]
            if {$x - $pad < max($strap_x0, $rail_x0) || $x + $pad > min($strap_x1, $rail_x1)} continue
            set jog [free_track M6 $y any]
            set blocked 0
            foreach box $other_m8 {
                lassign $box box_x0 box_y0 box_x1 box_y1
                if {$x + $pad + $clearance > $box_x0 && $x - $pad - $clearance < $box_x1 &&
                    $jog + $pad + $clearance > $box_y0 && $jog - $pad - $clearance < $box_y1} {
                    set blocked 1
                    break
                }
            }
            if {$blocked} continue
            foreach via {VIA12 VIA23 VIA34 VIA45} { add_via $swire $via $x $y }
            if {$jog != $y} {
                odb::dbSBox_create $swire [$tech findLayer M5] [expr {$x - $m5_half}] [expr {min($y, $jog) - $pad}] \
                    [expr {$x + $m5_half}] [expr {max($y, $jog) + $pad}] STRIPE
            }
            foreach via {VIA56 VIA67 VIA78 VIA89} { add_via $swire $via $x $jog }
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

# Stack the turned macros' M4 stripes to the M8 straps of their net, at a free M6 track inside the strap;
# the macro places put the stripes on free M7 tracks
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
                set x [expr {([$stripe xMin] + [$stripe xMax]) / 2}]
                if {[free_track M7 $x any] != $x} continue
                foreach strap $straps {
                    lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
                    if {$x - $pad < $strap_x0 || $x + $pad > $strap_x1} continue
                    set y [free_track M6 [expr {($strap_y0 + $strap_y1) / 2}] any]
                    if {$y - $pad < max($strap_y0, [$stripe yMin]) || $y + $pad > min($strap_y1, [$stripe yMax])} continue
                    foreach via {VIA45 VIA56 VIA67 VIA78} { add_via $swire $via $x $y }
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
