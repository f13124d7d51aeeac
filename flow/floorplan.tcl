# Floorplan of coronet_pua

source flow/settings.tcl
source flow/lef.tcl
source flow/liberty.tcl
set stage_dir $::env(FLOW_OUT)/floorplan
file mkdir $stage_dir

# Read the netlist and the functional constraints
read_verilog $::env(NETLIST)
link_design coronet_pua
source flow/constraints.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [format %.4f [expr {double($value) / $::dbu}]]
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_list {items} {
    return "\[[join $items ,]\]"
}

# Measure cell area, the scan flops' extra area, macros and ports
set cell_area 0.0
set scan_increase 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
            set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
            set scan_area [expr {[$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
            set scan_increase [expr {$scan_increase + $scan_area - $area}]
        }
        continue
    }
    set supply {}
    set signal_x 0.0
    set signal_count 0
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne "M4"} continue
                lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
                if {[$mterm getSigType] eq "SIGNAL"} {
                    set signal_x [expr {$signal_x + ([$box xMin] + [$box xMax]) / 2.0}]
                    incr signal_count
                    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            set boxes [lmap box [lsort -real -index 1 $boxes] { json_list $box }]
            lappend supply "\"[$mterm getName]\": [json_list $boxes]"
        }
    }
    set width [$master getWidth]
    set edge [expr {$signal_x / $signal_count < $width / 2.0 ? "west" : "east"}]
    set inset [expr {$edge eq "west" ? $signal_x / $signal_count : $width - $signal_x / $signal_count}]
    lappend macros "{\"name\": [json_string [$inst getName]], \"master\": \"[$master getName]\", \"width\": [microns $width],\
 \"height\": [microns [$master getHeight]], \"pin_edge\": \"$edge\", \"pin_inset\": [microns $inset], \"pin_y\": [microns $pin_y],\
 \"supply\": {[join $supply ,]}}"
}
set ports [lmap bterm [$block getBTerms] { json_string [$bterm getName] }]
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site [$lib findSite $site]
        break
    }
}
set handle [open $stage_dir/facts.json w]
puts $handle "{\"cell_area\": $cell_area, \"scan_area_increase\": $scan_increase,\
 \"site\": [json_list [list [microns [$site getWidth]] [microns [$site getHeight]]]],\
 \"macros\": [json_list $macros], \"ports\": [json_list $ports]}"
close $handle

# Size the core
exec python3 flow/floorplan.py size --settings flow/settings.tcl --facts $stage_dir/facts.json \
    --plan $stage_dir/plan.json --tcl $stage_dir/size.tcl >@ stdout
source $stage_dir/size.tcl
source $platform_dir/openRoad/make_tracks.tcl

# Record the track grids that macros, pins and reserved tracks are aligned to
set grids {}
foreach layer {M4 M5 M6 M7} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    lassign [$grid getGridPatternX 0] x_origin x_count x_step
    lassign [$grid getGridPatternY 0] y_origin y_count y_step
    lappend grids "\"$layer\": {\"x\": {\"origin\": [microns $x_origin], \"step\": [microns $x_step], \"count\": $x_count},\
 \"y\": {\"origin\": [microns $y_origin], \"step\": [microns $y_step], \"count\": $y_count},\
 \"origin\": [microns [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL" ? $y_origin : $x_origin}]],\
 \"step\": [microns [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL" ? $y_step : $x_step}]],\
 \"direction\": \"[[$tech findLayer $layer] getDirection]\"}"
}
set handle [open $stage_dir/tracks.json w]
puts $handle "{[join $grids ,]}"
close $handle

# Place the macros and the pins
exec python3 flow/floorplan.py macros --settings flow/settings.tcl --facts $stage_dir/facts.json \
    --plan $stage_dir/plan.json --tracks $stage_dir/tracks.json --tcl $stage_dir/macros.tcl >@ stdout
source $stage_dir/macros.tcl
exec python3 flow/pins.py --settings flow/settings.tcl --facts $stage_dir/facts.json \
    --plan $stage_dir/plan.json --tracks $stage_dir/tracks.json --tcl $stage_dir/pins.tcl >@ stdout
source $stage_dir/pins.tcl

# Keep cells out of the macro halos
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Cut rows at the halos and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Reserve every fourth track on M6 and M7 for nets that cross the strip
set die [$block getDieArea]
set reserved 0
foreach layer_name $reserved_layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set half [expr {[$layer getWidth] / 2}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
        for {set track 0} {$track < $count} {incr track $reserved_every} {
            set y [expr {$origin + $track * $step}]
            odb::dbObstruction_create $block $layer [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]
            incr reserved
        }
    } else {
        lassign [$grid getGridPatternX 0] origin count step
        for {set track 0} {$track < $count} {incr track $reserved_every} {
            set x [expr {$origin + $track * $step}]
            odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
            incr reserved
        }
    }
}
puts "floorplan: $reserved reserved tracks on [join $reserved_layers { and }]"

# Build the power grid
source flow/power_grid.tcl

# Pad scan flops, clock gates and wide cells
exec python3 flow/padding.py --settings flow/settings.tcl --tcl $stage_dir/padding.tcl >@ stdout
source $stage_dir/padding.tcl

# Swap flops for scan flops
source flow/scan_swap.tcl

# Save the floorplan
write_db $stage_dir/coronet_pua.odb
write_def $stage_dir/coronet_pua.def
write_verilog $stage_dir/coronet_pua.v
puts "floorplan: saved"
