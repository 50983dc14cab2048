source flow/settings.tcl
source flow/constraints.tcl
set corner $::env(MODEL_CORNER)
set model $::env(MODEL_LIB)
set failures 0

# The model's arcs are read at the point that the block's own timing uses. Inputs and clocks have no driving cell in
# either, so both see an ideal edge (index 0). An output is loaded with its own pin capacitance in the model plus the
# mode's set_load, which is interpolated linearly between the two nearest load indices of the table.
# Setup and hold values agree to the model's last digit. Clock-to-output values differ by up to 5 ps through the load
# interpolation. The tolerance of 15 ps lies well above that and at half of the 5% derate on the fastest output
# (0.6 ns at ff_n40C_1v95), so a model without the derate fails.
set tolerance 0.015

proc fail {message} {
    puts "model_check: FAIL $message"
    incr ::failures
}

# READ THE MODEL
# Every line must be one of the forms below; anything else stops the check.
set channel [open $model]
set lines [split [read $channel] \n]
close $channel
set templates {}
set arcs {}
set capacitance {}
set stack {}
set table ""
set values ""
set number 0
# A values list ends with ");", on its first line or a later one.
proc end_table {} {
    upvar #0 values values group group table table line line
    if {![string match "*);" $line]} return
    dict set group tables $table [lmap row [regexp -all -inline {"[^"]*"} $values] { split [string trim $row \"] , }]
    set values ""
}

foreach line $lines {
    incr number
    set line [string trim $line]
    if {$values ne ""} {
        append values $line
        end_table
        continue
    }
    if {$line eq "" || [regexp {^/\*.*\*/$} $line]} continue
    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> kind argument]} {
        set argument [string trim $argument \"]
        lappend stack $kind
        switch $kind {
            lu_table_template { set template $argument; dict set templates $template {} }
            pin { set pin $argument }
            timing { set group [dict create pin $pin related "" type "" early 0 tables {} templates {}] }
            default {
                if {[lindex $stack end-1] eq "timing"} {
                    set table $kind
                    dict set group templates $kind $argument
                }
            }
        }
        continue
    }
    if {$line eq "\}"} {
        if {![llength $stack]} { error "model_check: $model line $number closes more groups than it opens" }
        switch [lindex $stack end] {
            timing {
                set type [dict get $group type]
                set related [dict get $group related]
                switch $type {
                    setup_rising - hold_rising {
                        set kind [lindex [split $type _] 0]
                        set index {0 0}
                    }
                    rising_edge {
                        set kind [expr {[dict get $group early] ? "early" : "late"}]
                        set index {0 load}
                    }
                    min_pulse_width - minimum_period - min_clock_tree_path - max_clock_tree_path { set kind "" }
                    default { error "model_check: $model line $number ends a $type arc of $pin, which this check does not read" }
                }
                if {$kind ne ""} {
                    dict for {table rows} [dict get $group tables] {
                        if {$table in {rise_transition fall_transition}} continue
                        if {$table ni {cell_rise cell_fall rise_constraint fall_constraint}} {
                            error "model_check: $model has a $table table at $pin, which this check does not read"
                        }
                        set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
                        set item [list $pin $related $kind $edge]
                        if {[dict exists $arcs $item]} { error "model_check: $model has two $kind $edge arcs at $pin from $related" }
                        dict set arcs $item [list [dict get $group templates $table] $rows]
                    }
                }
            }
        }
        set stack [lrange $stack 0 end-1]
        continue
    }
    if {[regexp {^values\s*\((.*)$} $line -> rest]} {
        if {"timing" ni $stack} { error "model_check: $model line $number has a table outside a timing group" }
        set values $rest
        end_table
        continue
    }
    if {[regexp {^(\w+)\s*:\s*(.*);$} $line -> name value]} {
        set value [string trim $value \"]
        switch $name {
            related_pin { dict set group related $value }
            timing_type { dict set group type $value }
            sdf_cond { dict set group early 1 }
            variable_1 - variable_2 { dict set templates $template $name $value }
            rise_capacitance - fall_capacitance { dict set capacitance $pin [string range $name 0 3] $value }
        }
        continue
    }
    if {[regexp {^(\w+)\s*\((.*)\);$} $line -> name value]} {
        if {[regexp {^index_[12]$} $name]} { dict set templates $template $name [split [string trim $value \"] ,] }
        continue
    }
    error "model_check: $model line $number is not understood: $line"
}
if {[llength $stack] || $values ne ""} { error "model_check: $model ends inside a group" }
if {![dict size $arcs]} { error "model_check: $model holds no port arcs" }

# value_at ROWS TEMPLATE LOAD: the table's value at an ideal edge, and at LOAD when the second index is a load
proc value_at {rows template load} {
    set first [dict get $template index_1]
    if {[lindex $first 0] != 0} { error "model_check: the table starts at a transition of [lindex $first 0], not 0" }
    set row [lindex $rows 0]
    if {$load eq ""} {
        if {[lindex [dict get $template index_2] 0] != 0} { error "model_check: the table starts at a transition above 0" }
        return [lindex $row 0]
    }
    if {[dict get $template variable_2] ne "total_output_net_capacitance"} { error "model_check: the table is not indexed by load" }
    set loads [dict get $template index_2]
    for {set i 0} {$i < [llength $loads] - 1} {incr i} {
        set low [lindex $loads $i]
        set high [lindex $loads $i+1]
        if {$load >= $low && $load <= $high} {
            return [expr {[lindex $row $i] + ([lindex $row $i+1] - [lindex $row $i]) * ($load - $low) / ($high - $low)}]
        }
    }
    error "model_check: a load of $load lies outside the table's $loads"
}

# BLOCK SESSION
switch $corner {
    ss_100C_1v60 { set lib $::env(LIB_SLOW) }
    ff_n40C_1v95 { set lib $::env(LIB_FAST) }
    default { error "model_check: no corner named $corner" }
}
read_db $::env(VIEW_DB)
read_liberty $lib
foreach sram $::env(SRAM_LIBS) { read_liberty $sram }
read_spef $::env(MODEL_SPEF)

# The mode is read as the model was written: without driving cells. Output loads are kept for the table look-up, and
# exceptions that name ports are kept aside, because the model writer carries only false paths given with -from alone.
set ::output_loads {}
set ::port_exceptions {}
rename ::set_driving_cell ::check_set_driving_cell
proc ::set_driving_cell {args} {}
rename ::set_load ::check_set_load
proc ::set_load {args} {
    foreach port [lindex $args end] { dict set ::output_loads [get_full_name $port] [lindex $args end-1] }
    ::check_set_load {*}$args
}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename ::$command ::check_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set ports 0
        set options {}
        foreach name $args {
            if {[string match -* $name]} { lappend options $name; continue }
            foreach object $name { if {[catch {sta::object_type $object} type] == 0 && $type eq "Port"} { incr ports } }
        }
        set carried [expr {"COMMAND" eq "set_false_path" && "-to" ni $options && "-through" ni $options}]
        if {$ports && !$carried} { lappend ::port_exceptions [list COMMAND $args] }
        ::check_COMMAND {*}$args
    }]
}
set ::clock_tree_built 1
read_checked_sdc $::env(MODEL_SDC)
foreach command {set_driving_cell set_load set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename ::$command {}
    rename ::check_$command ::$command
}
set_propagated_clock [all_clocks]

# PORT DELAYS
# Every port gets a zero delay on one clock at a time and the clocks no uncertainty, so a setup value is the period
# less the slack, a hold value the negative slack and a clock-to-output value the arrival.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $clock_ports} continue else { set port } }]
set outputs [all_outputs]
foreach clock [all_clocks] {
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
}
set_clock_uncertainty 0 [all_clocks]

# EXCEPTIONS AT THE PORTS
# What the top must apply instead: for each bound, the delay inside the block from the pin and what is left outside.
# The exception is then taken off, so the model is compared with the block's timing of the same plain check.
foreach exception $::port_exceptions {
    lassign $exception command arguments
    set points {}
    set flags {}
    set bound ""
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set argument [lindex $arguments $i]
        if {$argument in {-from -to -through}} {
            lappend points $argument [lindex $arguments [incr i]]
        } elseif {[string match -* $argument]} {
            lappend flags $argument
        } else {
            set bound $argument
        }
    }
    set to [expr {[dict exists $points -to] ? " to [get_full_name [dict get $points -to]]" : ""}]
    foreach port [dict get $points -from] {
        set name [get_full_name $port]
        if {$command eq "set_max_delay"} {
            set_input_delay 0 -clock [lindex [all_clocks] 0] $port
            set ends [find_timing_paths -from $port {*}[dict remove $points -from] -path_delay max]
            unset_input_delay -clock [lindex [all_clocks] 0] $port
            if {![llength $ends]} { fail "$corner exception set_max_delay $bound from $name$to: no path"; continue }
            set slack [get_property [lindex $ends 0] slack]
            puts [format "model_check: %s exception set_max_delay %s %s from %s%s: %.3f ns inside, %.3f ns left outside" \
                $corner $bound [join $flags] $name $to [expr {$bound - $slack}] $slack]
        } else {
            puts "model_check: $corner exception $command [join $flags] from $name$to: the model times it plainly"
        }
    }
    switch $command {
        set_max_delay { set kinds -setup }
        set_min_delay { set kinds -hold }
        default { set kinds [lmap flag $flags { if {$flag in {-setup -hold}} { set flag } else continue }] }
    }
    unset_path_exceptions {*}$kinds {*}$points
}

# OWN TIMING
set own {}
foreach clock [all_clocks] {
    set period [get_property $clock period]
    set clock_port [get_full_name [get_property $clock sources]]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach port $inputs {
        foreach edge {rise fall} {
            foreach {delay kind} {max setup min hold} {
                set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay]
                if {![llength $ends]} continue
                set slack [get_property [lindex $ends 0] slack]
                dict set own [list [get_full_name $port] $clock_port $kind $edge] [expr {$kind eq "setup" ? $period - $slack : -$slack}]
            }
        }
    }
    foreach port $outputs {
        foreach edge {rise fall} {
            foreach {delay kind} {max late min early} {
                set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay]
                if {![llength $ends]} continue
                dict set own [list [get_full_name $port] $clock_port $kind $edge] \
                    [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
            }
        }
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
}

# COMPARISON
# One line for each group of ports (a bus or a single port), clock and kind of arc, with its worst difference.
set groups {}
dict for {item value} $own {
    lassign $item pin related kind edge
    if {![dict exists $arcs $item]} {
        fail "$corner $kind $pin from $related $edge: the model has no such arc (own value [format %.3f $value] ns)"
        continue
    }
}
dict for {item arc} $arcs {
    lassign $item pin related kind edge
    lassign $arc template rows
    if {![dict exists $own $item]} {
        fail "$corner $kind $pin from $related $edge: the block has no such path"
        continue
    }
    set load ""
    if {$kind in {late early}} {
        if {![dict exists $::output_loads $pin]} { fail "$corner the mode sets no load on $pin"; continue }
        set load [expr {[dict get $capacitance $pin $edge] + [dict get $::output_loads $pin]}]
    }
    set value [value_at $rows [dict get $templates $template] $load]
    set difference [expr {$value - [dict get $own $item]}]
    set key [list [regsub {\[\d+\]$} $pin {[*]}] $related $kind]
    dict lappend groups $key [list $difference $pin $edge $value [dict get $own $item]]
}
set compared 0
foreach key [lsort [dict keys $groups]] {
    lassign $key group related kind
    set rows [dict get $groups $key]
    incr compared [llength $rows]
    set worst [lindex [lsort -real -decreasing -index 0 [lmap row $rows { linsert $row 0 [expr {abs([lindex $row 0])}] }]] 0]
    lassign $worst size difference pin edge value own_value
    set outside [llength [lmap row $rows { if {abs([lindex $row 0]) > $tolerance} { set row } else continue }]]
    set text [format "%s %-5s %-18s %-8s %3d arcs, worst %-16s %-4s model %7.3f own %7.3f diff %+.4f ns" \
        $corner $kind $group $related [llength $rows] $pin $edge $value $own_value $difference]
    if {$outside} { fail "$text, $outside beyond [expr {$tolerance * 1000}] ps" } else { puts "model_check: $text" }
}

if {$failures} { error "model_check: $corner $model fails on $failures items" }
puts "model_check: $corner PASS, $compared arcs within [expr {$tolerance * 1000}] ps of the block's own timing"
