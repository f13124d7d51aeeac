# Reset paths to the gated ports, through the gate inputs that the pins close

source flow/settings.tcl

# Read the routed layout at the slow corner with its extracted parasitics
set timing_corners slow
source flow/lef.tcl
read_def $::env(PORT_RESET_DEF)
source flow/corners.tcl
read_spef $::env(PORT_RESET_SPEF)
set ::clock_tree_built 1
source flow/constraints.tcl

# Report the worst path of each request from its reset pin through its gate input to its port
set report [open $::env(PORT_RESET_REPORT) w]
set requests [open $::env(PORT_RESET_REQUESTS)]
while {[gets $requests line] >= 0} {
    lassign $line port reset pin
    puts "port_reset: $port from $reset through $pin"
    with_output_to_variable text {
        report_checks -path_delay max -from [get_ports $reset] -through [get_pins $pin] -to [get_ports $port] \
            -format full -digits 1
    }
    puts $report "request $port $reset $pin"
    puts $report [string trimright $text]
    puts $report "end request"
}
close $requests
close $report
