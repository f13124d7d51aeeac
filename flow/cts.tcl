# Clock trees of coronet_pua

source flow/settings.tcl
set stage_dir $::env(FLOW_OUT)/cts
file mkdir $stage_dir

# Read the placement with both corners
read_db $::env(FLOW_OUT)/place/coronet_pua.odb
source flow/corners.tcl
source flow/constraints.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Wires, layers and cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFF*_SL SDF*_SL ICG*_SL DHL* DLL*}
source $::env(FLOW_OUT)/floorplan/padding.tcl

proc place_buffer {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $width / 2}] $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Take each macro's clock pins off the clock and drive them by a buffer of their own at the macro, because a
# macro clock pin loads as much as 50 flops. The tree builder then sees only the buffer's input, counts the
# buffer's delay and balances the macro with the registers, instead of building a separate macro tree.
set macro_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![llength [$net getBTerms]]} continue
        set clock [[lindex [$net getBTerms] 0] getName]
        if {$clock ni {clk_core clk_unit}} continue
        set name [$inst getName]_$clock
        set buffer [$block findInst ${name}_buffer]
        if {$buffer eq "NULL"} {
            lassign [$iterm getAvgXY] - x y
            set buffer [place_buffer $clock_macro_buffer ${name}_buffer $x $y]
            [$buffer findITerm A] connect $net
            set leaf [odb::dbNet_create $block $name]
            $leaf setSigType CLOCK
            [$buffer findITerm Y] connect $leaf
            incr macro_buffers
        }
        $iterm disconnect
        $iterm connect [[$buffer findITerm Y] getNet]
    }
}
puts "cts: $macro_buffers macro clock buffers"

# Put the clk_core root buffer on the middle of the band straight above the south pin, and a rib buffer on the
# same line every rib pitch; the net between them is the M6 spine
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spine_y [expr {(([$core yMin] + [$core yMax]) / 2 / $row_height) * $row_height}]
set port [$block findBTerm clk_core]
set clock_net [$port getNet]
set root_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
set sinks [$clock_net getITerms]
set root [place_buffer $clock_root_buffer clk_core_root $root_x $spine_y]
[$root findITerm A] connect $clock_net
set spine [odb::dbNet_create $block clk_core_spine]
$spine setSigType CLOCK
[$root findITerm Y] connect $spine

set core_width [expr {[$core xMax] - [$core xMin]}]
set rib_count [expr {int(ceil($core_width / ($clock_rib_pitch * $dbu)))}]
set ribs {}
for {set rib 0} {$rib < $rib_count} {incr rib} {
    set x [expr {[$core xMin] + round(($rib + 0.5) * $core_width / $rib_count)}]
    set buffer [place_buffer $clock_rib_buffer clk_core_rib_buffer_$rib $x $spine_y]
    [$buffer findITerm A] connect $spine
    set net [odb::dbNet_create $block clk_core_rib_$rib]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend ribs [list $x $net $buffer]
}

# Hang each sink of clk_core on the rib nearest to it
foreach iterm $sinks {
    set x [lindex [[$iterm getInst] getLocation] 0]
    set best [lindex $ribs 0]
    foreach rib $ribs {
        if {abs([lindex $rib 0] - $x) < abs([lindex $best 0] - $x)} {
            set best $rib
        }
    }
    $iterm disconnect
    $iterm connect [lindex $best 1]
}
puts "cts: clk_core fishbone with $rib_count ribs at [expr {$spine_y / double($dbu)}] um"
detailed_placement

# Bar the SLVT buffers and inverters while the trees are built, because the tree builder sizes its cells
# across every flavor it has read, and clock cells stay LVT
set_dont_use $clock_dont_use

# Build the trees behind the clock gates first, so that the rib trees see the delay of each gated branch
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -root_buf $clock_rib_buffer \
    -max_skew $clock_max_skew

# Build the trees below the ribs and at the east end
set tree_nets [lmap rib $ribs { [lindex $rib 1] getName }]
lappend tree_nets clk_unit
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_rib_buffer \
    -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

unset_dont_use $clock_dont_use

# Collect the register clock pins behind a clock net, through buffers, inverters and clock gates
proc register_clocks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|CKINV|INV)} $master]} {
            lappend pins {*}[register_clocks [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* $master]} {
            lappend pins {*}[register_clocks [[$inst findITerm GCLK] getNet]]
        } elseif {[[$inst getMaster] isSequential]} {
            lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $pins
}

proc latest_arrival {pins} {
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

# Balance the ribs, which the tree builder builds one at a time: put buffers ahead of each rib buffer whose
# latest register is clocked early, one for each step of delay it lacks, until every rib ends within the
# tolerance of the latest
set rib_pins {}
foreach rib $ribs {
    lassign $rib x net buffer
    set pins [register_clocks $net]
    if {[llength $pins]} {
        dict set rib_pins [$buffer getName] $pins
    }
}
set delay_count 0
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set latency [dict map {name pins} $rib_pins { latest_arrival $pins }]
    set target [tcl::mathfunc::max {*}[dict values $latency]]
    puts [format "cts: round %d, ribs end %.1f to %.1f ps" $round [tcl::mathfunc::min {*}[dict values $latency]] $target]
    set delayed 0
    dict for {name time} $latency {
        if {$target - $time <= $clock_balance_tolerance} continue
        lassign [[$block findInst $name] getLocation] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        for {set step 0} {$step < max(1, int(($target - $time) / $clock_delay_step))} {incr step} {
            insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $name/A] -location $location \
                -buffer_name ${name}_delay -net_name ${name}_delayed
            incr delay_count
        }
        incr delayed
    }
    if {!$delayed} break
}
puts "cts: $delay_count delay buffers ahead of the ribs"
detailed_placement

# Read the constraints again, so that the port budgets follow the built tree
set ::clock_tree_built 1
source flow/constraints.tcl

# Hold the trees and the port buffers as built
source flow/clock_trunk.tcl
foreach inst $clock_cells {
    $inst setDoNotTouch 1
}
source flow/port_buffers.tcl

# Repair setup and hold at both corners, then legalize
estimate_parasitics -placement
repair_design
set repair_hold_margin $hold_margin
source flow/repair.tcl
detailed_placement
check_placement -verbose

# Save the clock trees
write_db $stage_dir/coronet_pua.odb
write_def $stage_dir/coronet_pua.def
write_verilog $stage_dir/coronet_pua.v

# Time the functional mode with the test controls held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement
source flow/clock_report.tcl
source flow/timing_report.tcl
