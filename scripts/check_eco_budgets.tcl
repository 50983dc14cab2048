set result [open $::env(RESULT).new w]
proc finish {ok text} {
    puts $::result "[expr {$ok ? "PASS" : "FAIL"}] $text"
    close $::result
    file rename -force $::env(RESULT).new $::env(RESULT)
    puts "check_eco_budgets: [expr {$ok ? "PASS" : "FAIL"}] $text"
    exit [expr {$ok ? 0 : 1}]
}

# Least -max delay of each port against clk_core, in ns.
set budgets {
    input 6.1 {rd_en rd_addr[*] rd_release est_valid est_data[*] est_last}
    output 6.7 {rd_data[*] rd_set_ready rd_set_codes[*]}
}
set budget_clock clk_core

# DATABASE
read_db $::env(ECO_DB)
source flow/corners.tcl
source flow/constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1

# PORT DELAYS
# Every port delay is noted as the constraints apply it, with its ports' names, so that globs, lists and variables
# resolve exactly as the timer resolves them.
set applied {}
foreach command {set_input_delay set_output_delay} {
    rename ::$command ::noted_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set flags {}
        set clock ""
        set values {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            switch -- $word {
                -clock {
                    set clock [lindex $args [incr i]]
                    if {[sta::is_object $clock]} { set clock [get_name $clock] }
                }
                -reference_pin { incr i }
                -max - -min - -rise - -fall - -add_delay - -clock_fall - -network_latency_included - -source_latency_included {
                    lappend flags $word
                }
                default { lappend values $word }
            }
        }
        if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
            error "port delay not understood: [string range "COMMAND $args" 0 120]"
        }
        lassign $values delay objects
        set ports [lmap object $objects { expr {[sta::is_object $object] ? [get_full_name $object] : $object} }]
        lappend ::applied [list [string map {set_ "" _delay ""} COMMAND] $flags $clock $delay $ports]
        ::noted_COMMAND {*}$args
    }]
}

if {[catch {read_checked_sdc $::env(ECO_SDC)} message]} { finish 0 "constraints $::env(ECO_SDC) not read: $message" }

# A port delay line that the reader never ran, such as one in a branch not taken, counts as not understood.
set channel [open $::env(ECO_SDC)]
set written [regexp -all -line {^\s*set_(input|output)_delay\M} [read $channel]]
close $channel
if {[llength $applied] < $written} {
    finish 0 "[expr {$written - [llength $applied]}] of $written port delays in $::env(ECO_SDC) were not applied"
}

# EFFECTIVE DELAYS
# A delay without -add_delay replaces the port's earlier ones on its edges, and one with it joins them. -min alone
# leaves the -max delays as they are.
set delays {}
foreach entry $applied {
    lassign $entry direction flags clock delay ports
    if {"-min" in $flags && "-max" ni $flags} continue
    set edges [expr {"-rise" in $flags ? {rise} : "-fall" in $flags ? {fall} : {rise fall}}]
    foreach port $ports {
        foreach edge $edges {
            set key [list $port $edge]
            if {"-add_delay" in $flags && [dict exists $delays $key]} {
                dict lappend delays $key [list $delay $clock]
            } else {
                dict set delays $key [list [list $delay $clock]]
            }
        }
    }
}

# BUDGETS
# Shortfalls are told by group: the count, and the first port in name order with its reason.
set block [ord::get_db_block]
set wrong {}
set checked {}
foreach {direction least patterns} $budgets {
    foreach pattern $patterns {
        set glob [string map {[ \\[ ] \\]} $pattern]
        set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
            if {[string match $glob [$bterm getName]]} { $bterm getName } else continue
        }]]
        if {![llength $ports]} { lappend wrong "no port matches $pattern"; continue }
        set short {}
        foreach port $ports {
            dict incr checked $direction
            set reasons {}
            if {[string tolower [[$block findBTerm $port] getIoType]] ne $direction} { lappend reasons "is no $direction" }
            foreach edge {rise fall} {
                if {![dict exists $delays [list $port $edge]]} { lappend reasons "has no -max $edge delay"; continue }
                foreach pair [dict get $delays [list $port $edge]] {
                    lassign $pair delay clock
                    if {$delay < $least - 1e-6} { lappend reasons [format "%.2f ns" $delay] }
                    if {$clock ne $budget_clock} { lappend reasons "on clock '$clock'" }
                }
            }
            if {[llength $reasons]} { lappend short "$port [join [lsort -unique $reasons] {, }]" }
        }
        if {[llength $short] == 1} {
            lappend wrong [lindex $short 0]
        } elseif {[llength $short]} {
            lappend wrong "[llength $short] of $pattern, first [lindex $short 0]"
        }
    }
}
if {[llength $wrong]} { finish 0 "below [join [lmap {direction least patterns} $budgets { format %.1f $least }] /] ns: [join $wrong {; }]" }
set text [lmap {direction least patterns} $budgets { format "%d %ss at %.1f ns or more" [dict get $checked $direction] $direction $least }]
finish 1 "[join $text {, }] on $budget_clock, from [llength $applied] port delays"
