# Clock nets above the leaf buffers

# Follow each clock from its port through buffers, inverters and clock gates; a net that reaches a register
# or a macro is a leaf net, and every other net of the tree is trunk, clock gates' inputs included
set trunk_nets {}
set clock_cells {}
set frontier [lmap port {clk_core clk_unit} { [$block findBTerm $port] getNet }]
while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    set leaf 0
    set next {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            lappend next [[$inst findITerm Y] getNet]
            lappend clock_cells $inst
        } elseif {[string match ICG* $master]} {
            lappend next [[$inst findITerm GCLK] getNet]
            lappend clock_cells $inst
        } else {
            set leaf 1
        }
    }
    if {!$leaf} {
        lappend trunk_nets [$net getName]
    }
    lappend frontier {*}$next
}
puts "clock trunk: [llength $trunk_nets] nets above the leaf buffers, [llength $clock_cells] clock cells"

# Keep them on the clock layers where the router has a command for single nets
if {[info exists ::env(ROUTE_HOOK)]} {
    source $::env(ROUTE_HOOK)
}
