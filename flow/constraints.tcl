# Functional constraints, with a record of every query in them that finds nothing

set constraint_misses {}
set constraint_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $constraint_queries {
    rename $query ::found_by_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::found_by_QUERY {*}$args]
        if {![llength $found]} {
            lappend ::constraint_misses [concat QUERY $args]
        }
        return $found
    }]
}
read_sdc $functional_constraints
foreach query $constraint_queries {
    rename $query {}
    rename ::found_by_$query $query
}
foreach miss $constraint_misses {
    puts "constraints: nothing matches $miss"
}
