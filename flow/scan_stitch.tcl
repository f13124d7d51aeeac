# Scan chains by location

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {net} {
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach input {CLK A} {
            set iterm [$inst findITerm $input]
            if {$iterm ne "NULL" && [regexp {^(ICG|BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# Record each scan flop's place, clock and whether it is the first stage of a synchronizer
set domains {}
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "scan: no clock port reaches [$inst getName]"
    }
    dict set domains $inst $clock
    lappend flops $inst
}
# A first stage is a flop whose data cone, through logic alone, starts at a flop of the other clock
proc launching_clocks {inst} {
    set clocks {}
    set seen {}
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[dict exists $::domains $driver]} {
                    dict set clocks [dict get $::domains $driver] 1
                    continue
                }
                if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [dict keys $clocks]
}

set handle [open $stage_dir/scan_flops.tsv w]
set first_stages 0
foreach inst $flops {
    set clock [dict get $domains $inst]
    set first [expr {[llength [lsearch -all -inline -not -exact [launching_clocks $inst] $clock]] > 0}]
    incr first_stages $first
    set box [$inst getBBox]
    puts $handle "[expr {([$box xMin] + [$box xMax]) / 2}]\t[expr {([$box yMin] + [$box yMax]) / 2}]\t$clock\t$first\t[$inst getName]"
}
close $handle
puts "scan: [llength $flops] scan flops, $first_stages take data from the other clock"

# Order the chains
exec python3 flow/scan_chains.py --settings flow/settings.tcl --flops $stage_dir/scan_flops.tsv \
    --tcl $stage_dir/scan_chains.tcl >@ stdout
source $stage_dir/scan_chains.tcl

# Stitch each chain from its scan input to its scan output
foreach chain [lsort -integer [array names scan_chain]] {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $port connect $previous
    }
    foreach name $scan_chain($chain) {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "${name}_scan"]
            [$inst findITerm QN] connect $previous
        }
    }

    # Take the scan output from the chain's last flop, through the port's own buffer where it has one
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    set driver ""
    foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set tied [[$driver findITerm A] getNet]
        [$driver findITerm A] connect $previous
    } else {
        $port disconnect
        $port connect $previous
    }

    # Remove the tie cell once nothing reads it
    if {![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
    }
}
puts "scan: [array size scan_chain] chains stitched"
