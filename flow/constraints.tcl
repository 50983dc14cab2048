# A query that matches nothing stops the stage here, where the timer alone would only warn.
proc read_checked_sdc {file} {
    set queries {get_cells get_pins get_ports get_nets get_clocks get_lib_cells get_lib_pins}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::unchecked_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} { error "constraints: QUERY $args matches nothing" }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    if {$failed} { error $message }
}
