# ECO 1 on the routed coronet_pua: resynchronization on sec_last

source flow/settings.tcl
set stage_dir $::env(FLOW_OUT)/eco1
file mkdir $stage_dir

# Read the routed 1.0 layout with both corners and the constraints on the built trees
read_db $::env(FLOW_OUT)/eco/coronet_pua.odb
source flow/corners.tcl
set ::clock_tree_built 1
source flow/constraints.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Wires, layers and cells as in routing
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFF*_SL SDF*_SL ICG*_SL DHL* DLL*}
source $::env(FLOW_OUT)/floorplan/padding.tcl
source flow/clock_trunk.tcl

# Time the start on its extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/before.spef
read_spef $stage_dir/before.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Keep the start's cells and places, to show afterwards that none moved
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc fail {message} {
    puts "eco1: FAIL $message"
    exit 1
}

proc inst_named {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend result $iterm
        }
    }
    return $result
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# Follow a net back through buffers and inverters; returns the first other driver's net and the inverter count
proc trace_back {net} {
    set inversions 0
    while {1} {
        set inst [driver $net]
        if {$inst eq "" || ![regexp {^(BUF|HB|INV)} [master_of $inst]]} break
        if {[string match INV* [master_of $inst]]} {
            incr inversions
        }
        set net [pin_net $inst A]
    }
    return [list $net $inversions]
}

# Nets and instances that the edits touch, for rerouting and the report
set touched_nets {}
set new_insts {}
proc touch {net} {
    if {[lsearch -exact $::touched_nets $net] < 0} {
        lappend ::touched_nets $net
    }
}

# Add a cell and join its pins; an output given as a new name gets a new net of that name
proc add_cell {master name connections} {
    set master_object [$::db findMaster $master]
    if {$master_object eq "NULL"} {
        fail "no master $master"
    }
    set inst [odb::dbInst_create $::block $master_object $name]
    if {$inst eq "NULL"} {
        fail "can't create $name"
    }
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "$master has no pin $pin"
        }
        if {![string match "_*_p_odb__dbNet" $net]} {
            set name_of_net $net
            set net [$::block findNet $name_of_net]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name_of_net]
            }
        }
        $iterm connect $net
        touch $net
    }
    lappend ::new_insts $inst
    return $inst
}

# Move a pin to another net
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc net_of {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    return $net
}

# Register outputs of the ingress, by the names that synthesis keeps
proc flop {name} {
    return [inst_named "u_ingress.$name"]
}
set word_flops {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend word_flops [flop "word_index\\\[$bit\\\]\$_DFF_P_"]
}
set word_n [lmap inst $word_flops {pin_net $inst QN}]
set bad_seen_n [pin_net [flop {bad_seen$_DFF_P_}] QN]
set count_flops [list [flop {skid_count\[0\]$_DFF_P_}] [flop {skid_count\[1\]$_DFF_P_}]]
set count_n [lmap inst $count_flops {pin_net $inst QN}]
set head_flop [flop {skid_head$_DFF_P_}]
set head_n [pin_net $head_flop QN]
set ready_flop [flop {ready_q$_DFF_P_}]
set ready_n [pin_net $ready_flop QN]
set last_n [list [pin_net [flop {g_skid\[0\].entry\[32\]$_SDFF_PP0_}] QN] \
                 [pin_net [flop {g_skid\[1\].entry\[32\]$_SDFF_PP0_}] QN]]

# Find the reset side of a clock gate's enable OR, which the wrapper adds for the reset
set core_reset_flop [inst_named {u_core_reset.reset_stage2$_DFF_PN0_}]
proc reaches_reset {net} {
    set frontier [list $net]
    for {set level 0} {$level < 5} {incr level} {
        set next {}
        foreach net $frontier {
            set inst [driver $net]
            if {$inst eq ""} continue
            if {$inst eq $::core_reset_flop} {
                return 1
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set frontier $next
    }
    return 0
}

proc gate_enable {gate_name} {
    set gate [inst_named $gate_name]
    set or [driver [pin_net $gate ENA]]
    if {$or eq "" || ![string match OR2* [master_of $or]]} {
        fail "$gate_name: its enable is not driven by an OR"
    }
    set enable ""
    set reset ""
    foreach pin {A B} {
        set net [pin_net $or $pin]
        lassign [trace_back $net] root inversions
        if {[reaches_reset $root]} {
            set reset [list $net $root $inversions]
        } else {
            set enable $net
        }
    }
    if {$enable eq "" || $reset eq ""} {
        fail "$gate_name: can't tell the enable from the reset"
    }
    return [list $enable $reset]
}

# Tap the beat and configuration enables, and the reset tree
lassign [gate_enable {u_ingress.u_word_gate.u_icg}] data_beat word_reset
lassign [gate_enable {u_ingress.u_config_gate.u_icg}] config_take config_reset
lassign $word_reset reset_tap reset_root reset_inversions
if {[lindex $config_reset 1] ne $reset_root} {
    fail "the two clock gates see different reset trees"
}

# Collect the reset tree below its root, with the parity of each net against the root
set reset_nets [list [list $reset_root 0]]
set frontier [list [list $reset_root 0]]
while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net parity
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV)} [master_of $inst]]} continue
        set next_parity [expr {[string match INV* [master_of $inst]] ? 1 - $parity : $parity}]
        set item [list [pin_net $inst Y] $next_parity]
        lappend reset_nets $item
        lappend frontier $item
    }
}

# The enable OR takes the reset active high, so nets of its parity are the reset and the others its inverse
set active_parity [expr {$reset_inversions % 2}]
puts "eco1: data_beat [$data_beat getName], config_take [$config_take getName], reset root [$reset_root getName],\
 [llength $reset_nets] reset nets"

# Find the gate that forms the inverse of head_word from both skid counters, the head's cfg bit and ~in_sector
set head_word_gate ""
foreach iterm [loads [lindex $count_n 0]] {
    set inst [$iterm getInst]
    foreach other [loads [lindex $count_n 1]] {
        if {[$other getInst] eq $inst} {
            set head_word_gate $inst
        }
    }
}
if {$head_word_gate eq "" || ![string match AO32* [master_of $head_word_gate]]} {
    fail "no AO32 reads both skid counters"
}
foreach {pin net} [list A1 [lindex $count_n 0] A2 [lindex $count_n 1] A3 [lindex $count_n 1]] {
    if {[pin_net $head_word_gate $pin] ne $net} {
        fail "[$head_word_gate getName]/$pin is not on the skid counter"
    }
}
set head_cfg [pin_net $head_word_gate B1]
set not_in_sector [pin_net $head_word_gate B2]
set not_head_word [pin_net $head_word_gate Y]

# Check that it feeds the beat enable through one gate and an inverter at most
set feeds 0
set frontier [list [driver $data_beat]]
for {set level 0} {$level < 3 && !$feeds} {incr level} {
    set next {}
    foreach inst $frontier {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[$iterm getNet] eq $not_head_word} {
                set feeds 1
            }
            set upstream [driver [$iterm getNet]]
            if {$upstream ne ""} {
                lappend next $upstream
            }
        }
    }
    set frontier $next
}
if {!$feeds} {
    fail "[$head_word_gate getName] does not feed data_beat"
}
puts "eco1: ~head_word from [$head_word_gate getName] ([master_of $head_word_gate])"

# Pick the reset nets nearest to a point, active high and active low
# Pick the object whose instance lies nearest to a point, from a list of object and instance pairs
proc nearest {x y candidates} {
    set best ""
    set best_distance 1e18
    foreach {object inst} $candidates {
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
            set best $object
            set best_distance $distance
        }
    }
    return $best
}

proc nearest_reset {x y parity} {
    set candidates {}
    foreach item $::reset_nets {
        lassign $item net net_parity
        if {$net_parity == $parity} {
            lappend candidates $net [driver $net]
        }
    }
    return [nearest $x $y $candidates]
}
lassign [$head_flop getLocation] centre_x centre_y
set reset_high [nearest_reset $centre_x $centre_y $active_parity]
set reset_low [nearest_reset $centre_x $centre_y [expr {1 - $active_parity}]]
if {$reset_high eq "" || $reset_low eq ""} {
    fail "no reset net of each polarity"
}

# The sec_valid port's buffered net
set valid_net [[$block findBTerm sec_valid] getNet]
set valid_buffer ""
foreach iterm [loads $valid_net] {
    if {[string match BUF* [master_of [$iterm getInst]]]} {
        set valid_buffer [$iterm getInst]
    }
}
if {$valid_buffer eq "" || [llength [loads $valid_net]] != 1} {
    fail "sec_valid has no port buffer of its own"
}
set valid [pin_net $valid_buffer Y]

# Name the new flops as synthesis names the patched registers
set netlist [open $::env(ECO_NETLIST)]
set names {}
foreach line [split [read $netlist] \n] {
    if {[regexp {^\s*\S+\s+\\(u_ingress\.(hunt|slip_valid|slip_word\[\d+\]|slip_repeat)\$\S+)\s} $line -> name]} {
        lappend names $name
    }
}
close $netlist
if {[llength $names] != 13} {
    fail "the ECO netlist has [llength $names] new ingress registers, 13 expected"
}
proc new_flop {register} {
    foreach name $::names {
        if {[string first "u_ingress.$register\$" $name] == 0} {
            return [string map {[ \\[ ] \\]} $name]
        }
    }
    fail "the ECO netlist has no register $register"
}

# Add the flops; D is joined below
set flop_cell SDFHx1_ASAP7_75t_L
set hunt_flop [add_cell $flop_cell [new_flop hunt] {QN eco1_hunt_n}]
set valid_flop [add_cell $flop_cell [new_flop slip_valid] {QN eco1_slip_valid_n}]
set repeat_flop [add_cell $flop_cell [new_flop slip_repeat] {QN eco1_slip_repeat_n}]
set slip_flops {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend slip_flops [add_cell $flop_cell [new_flop "slip_word\[$bit\]"] [list QN eco1_slip_word_n_$bit]]
}
set eco_flops [list $hunt_flop $valid_flop $repeat_flop {*}$slip_flops]
set hunt_n [net_of eco1_hunt_n]
set slip_valid_n [net_of eco1_slip_valid_n]
set slip_repeat_n [net_of eco1_slip_repeat_n]
set slip_n [lmap bit {0 1 2 3 4 5 6 7 8 9} {net_of eco1_slip_word_n_$bit}]

# Take skid_head through one buffer, because it starts the advance path and each load there costs slack
add_cell BUFx2_ASAP7_75t_L u_eco1_head_buffer [list A $head_n Y eco1_head_n]

# Form the head's last bit again, as the 1.0 gates share it with other logic
add_cell INVx1_ASAP7_75t_L u_eco1_head_inv [list A eco1_head_n Y eco1_head]
add_cell AOI22x1_ASAP7_75t_L u_eco1_head_last [list A1 eco1_head A2 [lindex $last_n 1] B1 eco1_head_n \
    B2 [lindex $last_n 0] Y eco1_head_last]

# Hold off data words in the hunt, in the gate that forms ~head_word, so the advance path gains no level
add_cell INVx1_ASAP7_75t_L u_eco1_hunt_inv [list A $hunt_n Y eco1_hunt]
set gate_name [$head_word_gate getName]
odb::dbInst_destroy $head_word_gate
set head_word_gate [add_cell AO331x1_ASAP7_75t_L u_eco1_head_word [list A1 [lindex $count_n 0] A2 [lindex $count_n 1] \
    A3 [lindex $count_n 1] B1 $head_cfg B2 $not_in_sector B3 $not_in_sector C eco1_hunt Y $not_head_word]]
set removed_cells [list $gate_name]

# Drop a data word at the head in the hunt
add_cell AOI211x1_ASAP7_75t_L u_eco1_drop [list A1 [lindex $count_n 0] A2 [lindex $count_n 1] B $hunt_n C $head_cfg \
    Y eco1_drop]

# Skid pointers, next state again with the dropped words popped. The count is a full two-bit add of push
# less pop, as in the RTL, so that the patch equals it from every state, the unused count of 3 included.
add_cell OR3x1_ASAP7_75t_L u_eco1_pop [list A $data_beat B $config_take C eco1_drop Y eco1_pop]
add_cell INVx1_ASAP7_75t_L u_eco1_ready_inv [list A $ready_n Y eco1_ready]
add_cell NAND3x1_ASAP7_75t_L u_eco1_push_n [list A $valid B eco1_ready C $reset_low Y eco1_push_n]
add_cell INVx1_ASAP7_75t_L u_eco1_push [list A eco1_push_n Y eco1_push]
add_cell XOR2x1_ASAP7_75t_L u_eco1_step [list A eco1_push B eco1_pop Y eco1_step]
add_cell XNOR2x1_ASAP7_75t_L u_eco1_count_0 [list A [lindex $count_n 0] B eco1_step Y eco1_count_0]
add_cell INVx1_ASAP7_75t_L u_eco1_count_0_inv [list A eco1_count_0 Y eco1_count_0_n]
add_cell XOR2x1_ASAP7_75t_L u_eco1_carry_select [list A eco1_push B [lindex $count_n 0] Y eco1_carry_select]
add_cell AND2x2_ASAP7_75t_L u_eco1_carry [list A eco1_step B eco1_carry_select Y eco1_carry]
add_cell XNOR2x1_ASAP7_75t_L u_eco1_count_1 [list A [lindex $count_n 1] B eco1_carry Y eco1_count_1]
add_cell AND2x2_ASAP7_75t_L u_eco1_count_0_next [list A $reset_low B eco1_count_0 Y eco1_count_0_next]
add_cell AND2x2_ASAP7_75t_L u_eco1_count_1_next [list A $reset_low B eco1_count_1 Y eco1_count_1_next]
add_cell NAND3x1_ASAP7_75t_L u_eco1_ready_next [list A $reset_low B eco1_count_1 C eco1_count_0_n Y eco1_ready_next]
add_cell XNOR2x1_ASAP7_75t_L u_eco1_head_step [list A eco1_head_n B eco1_pop Y eco1_head_step]
add_cell AND2x2_ASAP7_75t_L u_eco1_head_next [list A $reset_low B eco1_head_step Y eco1_head_next]
move_pin [lindex $count_flops 0] D [net_of eco1_count_0_next]
move_pin [lindex $count_flops 1] D [net_of eco1_count_1_next]
move_pin $head_flop D [net_of eco1_head_next]
move_pin $ready_flop D [net_of eco1_ready_next]

# Word 1,023 and the first early sec_last of a sector
add_cell OR5x1_ASAP7_75t_L u_eco1_word_low [list A [lindex $word_n 0] B [lindex $word_n 1] C [lindex $word_n 2] \
    D [lindex $word_n 3] E [lindex $word_n 4] Y eco1_word_low]
add_cell OR5x1_ASAP7_75t_L u_eco1_word_high [list A [lindex $word_n 5] B [lindex $word_n 6] C [lindex $word_n 7] \
    D [lindex $word_n 8] E [lindex $word_n 9] Y eco1_word_high]
add_cell OR2x2_ASAP7_75t_L u_eco1_not_last_word [list A eco1_word_low B eco1_word_high Y eco1_not_last_word]
add_cell NOR2x1_ASAP7_75t_L u_eco1_last_index [list A eco1_word_low B eco1_word_high Y eco1_last_index]
add_cell AND2x2_ASAP7_75t_L u_eco1_last_word [list A $data_beat B eco1_last_index Y eco1_last_word]
add_cell OR2x2_ASAP7_75t_L u_eco1_none_early [list A $not_in_sector B $bad_seen_n Y eco1_none_early]
add_cell AND4x1_ASAP7_75t_L u_eco1_first_early [list A $data_beat B eco1_head_last C eco1_not_last_word D eco1_none_early \
    Y eco1_first_early]
add_cell INVx1_ASAP7_75t_L u_eco1_first_early_inv [list A eco1_first_early Y eco1_first_early_n]

# Compare the recorded index with the word index
for {set bit 0} {$bit < 10} {incr bit} {
    add_cell XNOR2x1_ASAP7_75t_L u_eco1_same_$bit [list A [lindex $slip_n $bit] B [lindex $word_n $bit] Y eco1_same_$bit]
}
add_cell AND5x1_ASAP7_75t_L u_eco1_same_low [list A eco1_same_0 B eco1_same_1 C eco1_same_2 D eco1_same_3 E eco1_same_4 \
    Y eco1_same_low]
add_cell AND5x1_ASAP7_75t_L u_eco1_same_high [list A eco1_same_5 B eco1_same_6 C eco1_same_7 D eco1_same_8 E eco1_same_9 \
    Y eco1_same_high]
add_cell INVx1_ASAP7_75t_L u_eco1_slip_valid_inv [list A $slip_valid_n Y eco1_slip_valid]
add_cell NAND3x1_ASAP7_75t_L u_eco1_repeat_n [list A eco1_same_low B eco1_same_high C eco1_slip_valid Y eco1_repeat_n]

# Recorded index and the repeat, loaded at the first early sec_last
add_cell AOI221x1_ASAP7_75t_L u_eco1_repeat_next [list A1 eco1_first_early A2 eco1_repeat_n B1 eco1_first_early_n \
    B2 $slip_repeat_n C $reset_high Y eco1_repeat_next]
move_pin $repeat_flop D [net_of eco1_repeat_next]
for {set bit 0} {$bit < 10} {incr bit} {
    add_cell AOI221x1_ASAP7_75t_L u_eco1_slip_next_$bit [list A1 eco1_first_early A2 [lindex $word_n $bit] \
        B1 eco1_first_early_n B2 [lindex $slip_n $bit] C $reset_high Y eco1_slip_next_$bit]
    move_pin [lindex $slip_flops $bit] D [net_of eco1_slip_next_$bit]
}

# Keep the index for the next sector when this one ends with sec_last low on word 1,023
add_cell OR2x2_ASAP7_75t_L u_eco1_kept_n [list A $bad_seen_n B eco1_head_last Y eco1_kept_n]
add_cell INVx1_ASAP7_75t_L u_eco1_last_word_inv [list A eco1_last_word Y eco1_last_word_n]
add_cell AOI221x1_ASAP7_75t_L u_eco1_valid_next [list A1 eco1_last_word A2 eco1_kept_n B1 eco1_last_word_n \
    B2 $slip_valid_n C $reset_high Y eco1_valid_next]
move_pin $valid_flop D [net_of eco1_valid_next]

# Hunt: entered on word 1,023, left on a configuration word or a dropped sec_last
add_cell NOR2x1_ASAP7_75t_L u_eco1_enter [list A eco1_kept_n B $slip_repeat_n Y eco1_enter]
add_cell AO21x1_ASAP7_75t_L u_eco1_leave [list A1 eco1_drop A2 eco1_head_last B $config_take Y eco1_leave]
add_cell NOR2x1_ASAP7_75t_L u_eco1_stay [list A $hunt_n B eco1_leave Y eco1_stay]
add_cell AO21x1_ASAP7_75t_L u_eco1_hunt_set [list A1 eco1_last_word A2 eco1_enter B eco1_stay Y eco1_hunt_set]
add_cell AND2x2_ASAP7_75t_L u_eco1_hunt_next [list A $reset_low B eco1_hunt_set Y eco1_hunt_next]
move_pin $hunt_flop D [net_of eco1_hunt_next]
puts "eco1: [llength $new_insts] cells added, $gate_name replaced"

# Remove the gates that drive nothing now, the old next state of the skid pointers
set swept 1
while {$swept} {
    set swept 0
    foreach net $touched_nets {
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![[lindex [$net getITerms] 0] isOutputSignal] || [lsearch -exact $new_insts $inst] >= 0} continue
        if {[regexp {^(SDF|DFF|ICG|fake)} [master_of $inst]]} continue
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads [$iterm getNet]]]} {
                incr outputs
            }
        }
        if {$outputs} continue
        lappend removed_cells [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                touch [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set swept 1
    }
}
set dead_nets 0
foreach net $touched_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        set touched_nets [lsearch -all -inline -not -exact $touched_nets $net]
        odb::dbNet_destroy $net
        incr dead_nets
    }
}
puts "eco1: removed [llength $removed_cells] cells: [join $removed_cells {, }]; $dead_nets nets left empty"

# Place each new cell at the mean of the cells that it connects, new ones from the pass before
proc place_start {} {
    set places {}
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach inst $::new_insts {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[lsearch -exact $::new_insts $neighbour] < 0} {
                        lassign [$neighbour getLocation] x y
                    } elseif {[dict exists $places $neighbour]} {
                        lassign [dict get $places $neighbour] x y
                    } else {
                        continue
                    }
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count} {
                dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            }
        }
    }
    foreach inst $::new_insts {
        if {![dict exists $places $inst]} {
            fail "[$inst getName] connects to nothing placed"
        }
        $inst setLocation {*}[dict get $places $inst]
        $inst setPlacementStatus PLACED
    }
}
place_start

# Hook each new flop to the clock leaf and scan enable of the nearest flop on the free core clock. A net
# behind a clock gate would hold hunt, which changes between beats, so only nets that reach the clk_core
# port through buffers and inverters alone are taken. The leaf of skid_head is left alone, because a later
# launch there costs the advance path its slack.
set core_clock [[$block findBTerm clk_core] getNet]
proc ungated {net} {
    lassign [trace_back $net] root inversions
    return [expr {$root eq $::core_clock && $inversions % 2 == 0}]
}
set head_clock [pin_net $head_flop CLK]
set free_flops {}
foreach other [$block getInsts] {
    if {![string match SDF* [master_of $other]] || [lsearch -exact $new_insts $other] >= 0} continue
    set clock [[$other findITerm CLK] getNet]
    if {$clock eq "NULL" || $clock eq $head_clock || ![ungated $clock]} continue
    lappend free_flops $other $other
}
foreach inst $eco_flops {
    set neighbour [nearest {*}[$inst getLocation] $free_flops]
    if {$neighbour eq ""} {
        fail "no core-clock flop near [$inst getName]"
    }
    if {![ungated [pin_net $neighbour CLK]]} {
        fail "[[pin_net $neighbour CLK] getName] is not a free leaf of clk_core"
    }
    move_pin $inst CLK [pin_net $neighbour CLK]
    move_pin $inst SE [pin_net $neighbour SE]
    puts "eco1: [$inst getName] on [[pin_net $neighbour CLK] getName], beside [$neighbour getName]"
}

# Read the 1.0 chains
set chain_file [open $::env(FLOW_OUT)/place/scan_chains.tcl]
set chain_text [read $chain_file]
close $chain_file
foreach line [split $chain_text \n] {
    if {[regexp {^set scan_chain\((\d+)\) (.*)$} $line -> chain body]} {
        set scan_chain($chain) [lindex $body 0]
    }
}

# Break the core-chain link nearest to the new flops
set eco_x 0
set eco_y 0
foreach inst $eco_flops {
    lassign [$inst getLocation] x y
    set eco_x [expr {$eco_x + $x / 13.0}]
    set eco_y [expr {$eco_y + $y / 13.0}]
}
set links {}
for {set chain 0} {$chain < $scan_chains - $scan_unit_chains} {incr chain} {
    for {set index 1} {$index < [llength $scan_chain($chain)]} {incr index} {
        lappend links [list $chain $index] [inst_named [lindex $scan_chain($chain) $index]]
    }
}
lassign [nearest $eco_x $eco_y $links] link_chain link_index
set after [inst_named [lindex $scan_chain($link_chain) $link_index]]
set before [inst_named [lindex $scan_chain($link_chain) [expr {$link_index - 1}]]]
lassign [trace_back [pin_net $after SI]] link_root
if {$link_root ne [pin_net $before QN]} {
    fail "[$after getName]/SI is not fed by [$before getName]"
}

# Order the new flops from the link's start, nearest first
set order {}
set left $eco_flops
lassign [$before getLocation] x y
while {[llength $left]} {
    set best [nearest $x $y [concat {*}[lmap inst $left {list $inst $inst}]]]
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    lassign [$best getLocation] x y
}

# Stitch them between the two flops of the link
set chain_in [pin_net $after SI]
foreach inst $order {
    move_pin $inst SI $chain_in
    set chain_in [pin_net $inst QN]
}
move_pin $after SI $chain_in
set names [lmap inst $order {$inst getName}]
set scan_chain($link_chain) [linsert $scan_chain($link_chain) $link_index {*}$names]
puts "eco1: chain $link_chain takes the new flops between [$before getName] and [$after getName],\
 [llength $scan_chain($link_chain)] flops"

# Write the ECO's chain file
set chain_file [open $stage_dir/scan_chains.tcl w]
puts $chain_file "# Scan chain order"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    puts $chain_file "set scan_chain($chain) {[join [lmap name $scan_chain($chain) {string cat "{" $name "}"}] { }]}"
}
close $chain_file

# Power pins of the new cells
global_connect

# Take the fillers off around the new cells, keeping each one's place
proc clear_fillers {} {
    set margin [expr {round(6.0 * $::dbu)}]
    lassign {1e18 1e18 -1e18 -1e18} x0 y0 x1 y1
    foreach inst $::new_insts {
        lassign [$inst getLocation] x y
        set x0 [expr {min($x0, $x - $margin)}]
        set y0 [expr {min($y0, $y - $margin)}]
        set x1 [expr {max($x1, $x + $margin)}]
        set y1 [expr {max($y1, $y + $margin)}]
    }
    set ::fillers {}
    foreach inst [$::block getInsts] {
        if {![regexp {^FILLER} [master_of $inst]]} continue
        lassign [$inst getLocation] x y
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        lappend ::fillers [list [$inst getName] [master_of $inst] $x $y [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
    puts "eco1: [llength $::fillers] fillers taken off in ([format %.1f [expr {$x0 / $::dbu}]],\
 [format %.1f [expr {$y0 / $::dbu}]]) to ([format %.1f [expr {$x1 / $::dbu}]], [format %.1f [expr {$y1 / $::dbu}]]) um"
}

# Place the new cells legally, take in the cells that repair added, and check that no start cell moved
proc legalize {} {
    detailed_placement
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $::new_insts $inst] < 0 && ![dict exists $::start_places [$inst getName]]
            && ![regexp {^FILLER} [master_of $inst]]} {
            lappend ::new_insts $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    touch [$iterm getNet]
                }
            }
        }
    }
    set moved 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_places $name] || [regexp {^FILLER} [master_of $inst]]} continue
        lassign [dict get $::start_places $name] master x y
        if {[list {*}[$inst getLocation]] ne [list $x $y]} {
            puts "eco1: $name moved"
            incr moved
        }
    }
    if {$moved} {
        fail "$moved start cells moved"
    }
}

# Put back every filler whose sites are still free, then fill the rest
proc refill {prefix} {
    set rows {}
    foreach inst $::new_insts {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set restored 0
    foreach filler $::fillers {
        lassign $filler name master x y orient
        set master_object [$::db findMaster $master]
        set x1 [expr {$x + [$master_object getWidth]}]
        set free 1
        if {[dict exists $rows $y]} {
            foreach span [dict get $rows $y] {
                lassign $span cell_x0 cell_x1
                if {$x < $cell_x1 && $x1 > $cell_x0} {
                    set free 0
                    break
                }
            }
        }
        if {$free} {
            set inst [odb::dbInst_create $::block $master_object $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr restored
        }
    }
    filler_placement -prefix $prefix $::filler_cells
    global_connect
    puts "eco1: $restored of [llength $::fillers] fillers put back"
}

# Route the nets touched since the last route again
set routed_nets {}
proc route_touched {} {
    global_route -end_incremental
    foreach net $::touched_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[lsearch -exact $::routed_nets $net] < 0} {
            lappend ::routed_nets $net
        }
    }
    puts "eco1: [llength $::touched_nets] nets to route"
    set ::touched_nets {}
    detailed_route -output_drc $::stage_dir/drc.rpt -bottom_routing_layer $::signal_layer_bottom \
        -top_routing_layer $::signal_layer_top
}

# Lock the start's cells, so that only new cells move
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && ![regexp {^FILLER} [master_of $inst]]} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
clear_fillers
legalize

# Repair the electrical limits of the new nets, and hold on the new links, with the start's cells locked
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -skip_cell_moves
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Aim the new links just under the 1.0 layout's worst hold (about 13 ps at FF in this flow), so that the
# wires to come leave them positive; ends that meet the margin get nothing
set eco1_hold_margin 12
repair_timing -hold -hold_margin $eco1_hold_margin -hold_missed_only -skip_cell_moves
legalize
refill ECO1_FILL_
puts "eco1: [llength $new_insts] cells added, [llength $removed_cells] removed"
route_touched

# Check hold again on the extracted wires, and pad what the route left under the margin
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/routed.spef
read_spef $stage_dir/routed.spef
report_worst_slack -min -digits 3
set cells_before [llength $new_insts]
global_route -start_incremental
clear_fillers
repair_timing -hold -hold_margin $eco1_hold_margin -hold_missed_only -skip_cell_moves
legalize
if {[llength $new_insts] > $cells_before} {
    refill ECO1_FILL_2_
    route_touched
} else {
    refill ECO1_FILL_2_
    global_route -end_incremental
}
puts "eco1: [expr {[llength $new_insts] - $cells_before}] hold cells after the route"
dict for {name status} $statuses {
    [inst_named $name] setPlacementStatus $status
}
check_placement -verbose

# Save the layout
write_db $stage_dir/coronet_pua.odb
write_def $stage_dir/coronet_pua.def
write_verilog $stage_dir/coronet_pua.v
set report [open $stage_dir/changes.txt w]
puts $report "cells_added [llength $new_insts]"
puts $report "cells_removed [llength $removed_cells] [join $removed_cells { }]"
puts $report "nets_routed_again [llength $routed_nets]"
puts $report "chain $link_chain [llength $scan_chain($link_chain)] flops"
close $report

# Time the functional mode on the new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/coronet_pua.spef
read_spef $stage_dir/coronet_pua.spef
report_worst_slack -min -digits 3
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
source flow/clock_report.tcl
source flow/timing_report.tcl
