# Port buffers

# Give every port that switches a buffer of its own, where repair left logic on the port's net, and keep the
# buffers from later repair, because the port budgets and limits are judged through them
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core clk_unit}} continue
    for {set pass 0} {$pass < 2} {incr pass} {
        set net [$bterm getNet]
        set buffer ""
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {[$bterm getIoType] eq "INPUT"} {
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set buffer [[lindex $loads 0] getInst]
            }
        } elseif {$driver eq "" || [regexp {^TIE} [[$driver getMaster] getName]]} {
            break
        } elseif {[regexp {^BUF} [[$driver getMaster] getName]]} {
            set buffer $driver
        }
        if {$buffer ne ""} {
            $buffer setDoNotTouch 1
            break
        }
        insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer
        incr port_buffers
    }
}
puts "ports: $port_buffers buffers added"
