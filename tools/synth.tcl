# Synthesis of coronet_pua

set out $::env(SYNTH_OUT)
set ways $::env(SYNTH_WAYS)
set file_list $::env(SYNTH_FILES)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# Read the slow corner, LVT first so it sets the units, macros last
foreach vt {LVT SLVT} {
    foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                       OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty $library_dir/asap7sc7p5t_$file
    }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeregfile_128x64.lib

# Bar cells
# Fractional-drive cells crowd the pins of the lower layers. Scan flops are swapped in after the floorplan,
# and DFFHQx4 has no scan twin. Sequential cells stay LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFF*_SL DHL*_SL DLL*_SL ICG*_SL}

# Keep every register of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# Read the sources
set sources {}
set list_dir [file dirname $file_list]
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[string match "+incdir+*" $line]} {
        read_rtl -include [string range $line 8 end]
        continue
    }
    if {![file exists $line] && [file exists [file join $list_dir $line]]} {
        set line [file join $list_dir $line]
    }
    lappend sources $line
}
close $handle
read_rtl -top coronet_pua -parameter WAYS=$ways {*}$sources

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the clock gates of the wrappers
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build
set_thread_count $::env(SYNTH_THREADS)
synthesize -stages $out/stages

# Write the netlist and the reference for the equivalence check
write_netlist $out/coronet_pua.v
write_reference $out/reference.v

# Report
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt

# Count cells by kind
set total 0
set logic 0
set slvt 0
set registers 0
set macros 0
set area 0.0
set handle [open $out/cells.txt]
foreach line [split [read $handle] \n] {
    if {[llength $line] != 3 || ![string is integer [lindex $line 0]]} continue
    lassign $line count cell_area name
    if {$name eq "cells" || ![string is double $cell_area]} continue
    if {[string match fake* $name]} {
        incr macros $count
        continue
    }
    incr total $count
    set area [expr {$area + $cell_area}]
    if {[string match *_SL $name]} { incr slvt $count }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} { incr registers $count }
    if {![regexp {^(BUF|HB|TIE)} $name]} { incr logic $count }
}
close $handle
set handle [open $out/summary.txt w]
puts $handle "ways $ways"
puts $handle "cells $total"
puts $handle "logic_cells $logic"
puts $handle "sequential_cells $registers"
puts $handle "macros $macros"
puts $handle "cell_area_um2 [format %.1f $area]"
puts $handle "slvt_cells $slvt"
puts $handle "slvt_share [format %.3f [expr {double($slvt) / $total}]]"
puts $handle "worst_slack_ps [format %.1f [worst_slack]]"
close $handle
puts "synthesis: WAYS=$ways, $total cells ($logic logic), [format %.1f%% [expr {100.0 * $slvt / $total}]] SLVT"
