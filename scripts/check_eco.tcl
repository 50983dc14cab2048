set all_items {budgets read_pins other_pins supply cells clock}
set items $all_items
if {[info exists ::env(ECO_ITEMS)]} { set items $::env(ECO_ITEMS) }
set failed 0

proc result {name ok text} {
    puts [format "check_eco %-4s %-11s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} { incr ::failed }
}

# A facts file that is missing or cut short can't be judged.
proc read_facts {file} {
    if {![file readable $file]} { error "$file is missing" }
    set facts [dict create pins {} wires {} insts {}]
    set channel [open $file]
    set complete 0
    while {[gets $channel line] >= 0} {
        switch -- [lindex $line 0] {
            die { dict set facts die [lrange $line 1 end] }
            pin { dict set facts pins [lindex $line 1] [lrange $line 2 end] }
            wire { dict lappend facts wires [lrange $line 1 end] }
            inst { dict set facts insts [lindex $line 1] [lrange $line 2 end] }
            end { set complete 1 }
        }
    }
    close $channel
    if {!$complete || ![dict exists $facts die]} { error "$file is cut short" }
    return $facts
}

# Lines of the first list that the second lacks, counted as a multiset.
proc missing_from {first second} {
    set count {}
    foreach line $second { dict incr count $line }
    set missing {}
    foreach line $first {
        if {[dict exists $count $line] && [dict get $count $line] > 0} {
            dict incr count $line -1
        } else {
            lappend missing $line
        }
    }
    return $missing
}

foreach item $items {
    if {$item ni $all_items} { result $item 0 "no such item, expected one of $all_items" }
    if {$item in {read_pins other_pins supply cells}} { set layouts_needed 1 }
}
if {[info exists layouts_needed]} {
    foreach side {base eco} variable {BASE_FACTS ECO_FACTS} {
        if {[catch {set $side [read_facts $::env($variable)]} message]} { set layout_error "$side layout: $message" }
    }
}

# BUDGETS
# The timing session writes its own result line; none means it did not finish.
if {"budgets" in $items} {
    set line ""
    if {[file readable $::env(BUDGETS)]} {
        set channel [open $::env(BUDGETS)]
        set line [string trim [read $channel]]
        close $channel
    }
    if {[regexp {^(PASS|FAIL) (.*)$} $line -> status text]} {
        result budgets [expr {$status eq "PASS"}] $text
    } else {
        result budgets 0 "the constraints check did not finish, see [file rootname $::env(BUDGETS)].log"
    }
}

# READ PORT PINS
# The read port's pins leave the east edge for the north edge, in the same order, rd_en at the east end.
set read_port_window 265.0
set read_port_count 50
if {"read_pins" in $items} {
    if {[info exists layout_error]} {
        result read_pins 0 $layout_error
    } else {
        set east {}
        dict for {name pin} [dict get $base pins] {
            lassign $pin type side boxes
            if {$side eq "east"} { lappend east [list $name [lindex $boxes 0 2]] }
        }
        set order [lmap pin [lsort -integer -decreasing -index 1 $east] { lindex $pin 0 }]
        lassign [dict get $eco die] dbu die_x0 die_y0 die_x1 die_y1
        set window_start [expr {$die_x1 - round($read_port_window * $dbu)}]
        set wrong {}
        if {[llength $order] != $read_port_count} { lappend wrong "the base has [llength $order] east pins" }
        set north {}
        foreach name $order {
            if {![dict exists $eco pins $name]} { lappend wrong "$name missing"; continue }
            lassign [dict get $eco pins $name] type side boxes
            set west_end [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
            if {$side ne "north"} { lappend wrong "$name on $side" }
            if {$west_end < $window_start} { lappend wrong [format "%s at x %.2f" $name [expr {$west_end / double($dbu)}]] }
            lappend north [list $name $west_end]
        }
        set eco_order [lmap pin [lsort -integer -decreasing -index 1 $north] { lindex $pin 0 }]
        for {set position 0} {$position < [llength $order]} {incr position} {
            set base_name [lindex $order $position]
            set eco_name [lindex $eco_order $position]
            if {$base_name ne $eco_name} { lappend wrong "place $position from the east holds $eco_name, not $base_name"; break }
        }
        result read_pins [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 9] "; "] : \
            [format "%d pins on the north edge within %.0f um of its east end, %s to %s eastward as on the east edge" \
                [llength $order] $read_port_window [lindex $order end] [lindex $order 0]]}]
    }
}

# OTHER PINS
if {"other_pins" in $items} {
    if {[info exists layout_error]} {
        result other_pins 0 $layout_error
    } else {
        set wrong {}
        set compared 0
        set names [lsort -unique [concat [dict keys [dict get $base pins]] [dict keys [dict get $eco pins]]]]
        foreach name $names {
            if {![dict exists $base pins $name]} { lappend wrong "$name added"; continue }
            lassign [dict get $base pins $name] type side boxes
            if {$side eq "east" || $type in {POWER GROUND}} continue
            if {![dict exists $eco pins $name]} { lappend wrong "$name removed"; continue }
            incr compared
            set eco_boxes [lindex [dict get $eco pins $name] 2]
            if {$eco_boxes ne $boxes} { lappend wrong "$name at $eco_boxes, was $boxes" }
        }
        result other_pins [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 9] "; "] : \
            "$compared other signal pins with the base's layers and boxes"}]
    }
}

# SUPPLY
if {"supply" in $items} {
    if {[info exists layout_error]} {
        result supply 0 $layout_error
    } else {
        foreach side {base eco} {
            set layout [set $side]
            set shapes($side) [dict get $layout wires]
            dict for {name pin} [dict get $layout pins] {
                lassign $pin type pin_side boxes
                if {$type in {POWER GROUND}} { foreach box $boxes { lappend shapes($side) [list $name pin $box] } }
            }
        }
        set lost [missing_from $shapes(base) $shapes(eco)]
        set gained [missing_from $shapes(eco) $shapes(base)]
        set text [lmap shape [lrange $lost 0 4] { list lost $shape }]
        lappend text {*}[lmap shape [lrange $gained 0 4] { list new $shape }]
        result supply [expr {[llength $shapes(base)] && ![llength $lost] && ![llength $gained]}] \
            [expr {[llength $lost] || [llength $gained] ? "[llength $lost] base shapes missing and [llength $gained] new: [join $text {; }]" : \
                "[llength $shapes(base)] supply wires, vias and pin shapes as in the base"}]
    }
}

# CELLS
# Diodes count as standard cells, so a diode that the revision adds is an added cell. Fill, decap and taps are counted
# apart and take no share of the limit.
set change_limit 5.0
proc cell_kind {master} {
    if {[regexp {__(fill|decap)_} $master]} { return fill }
    if {[regexp {__tapvpwrvgnd_} $master]} { return tap }
    return cell
}

if {"cells" in $items} {
    if {[info exists layout_error]} {
        result cells 0 $layout_error
    } else {
        foreach kind {cell fill tap} { foreach change {base added removed resized moved changed} { set count($kind,$change) 0 } }
        set diodes(base) 0
        set diodes(added) 0
        set changes {}
        set dbu [lindex [dict get $base die] 0]
        dict for {name inst} [dict get $base insts] {
            lassign $inst master type x y orient
            if {$type eq "macro"} continue
            set kind [cell_kind $master]
            incr count($kind,base)
            if {[string match *__diode_* $master]} { incr diodes(base) }
            if {![dict exists $eco insts $name]} {
                incr count($kind,removed)
                if {$kind eq "cell"} { lappend changes [list removed $name $master] }
                continue
            }
            lassign [dict get $eco insts $name] eco_master eco_type eco_x eco_y eco_orient
            set resized [expr {$eco_master ne $master}]
            set moved [expr {$eco_x != $x || $eco_y != $y || $eco_orient ne $orient}]
            incr count($kind,resized) $resized
            incr count($kind,moved) $moved
            incr count($kind,changed) [expr {$resized || $moved}]
            if {$kind ne "cell"} continue
            if {$resized} { lappend changes [list resized $name $master $eco_master] }
            if {$moved} {
                lappend changes [list moved $name {*}[lmap value [list $x $y] { format %.2f [expr {$value / double($dbu)}] }] $orient \
                    {*}[lmap value [list $eco_x $eco_y] { format %.2f [expr {$value / double($dbu)}] }] $eco_orient]
            }
        }
        dict for {name inst} [dict get $eco insts] {
            lassign $inst master type
            if {$type eq "macro" || [dict exists $base insts $name]} continue
            set kind [cell_kind $master]
            incr count($kind,added)
            if {$kind ne "cell"} continue
            lappend changes [list added $name $master]
            if {[string match *__diode_* $master]} { incr diodes(added) }
        }

        file mkdir [file dirname $::env(CHANGES)]
        set report [open $::env(CHANGES) w]
        puts $report "change cell base eco"
        foreach change [lsort -index 1 $changes] { puts $report [join $change " "] }
        close $report

        set base_cells $count(cell,base)
        set share [expr {$base_cells ? 100.0 * ($count(cell,added) + $count(cell,changed)) / $base_cells : 100.0}]
        set both [expr {$count(cell,resized) + $count(cell,moved) - $count(cell,changed)}]
        result cells [expr {$base_cells > 0 && $share <= $change_limit}] [format \
            "%d base cells without fill, taps and decap, %d of them diodes: %d added (%d diodes), %d resized, %d moved (%d both), %d removed, %.2f%% of %.0f%%; fill and decap %d added, %d removed, %d moved; taps %d changed" \
            $base_cells $diodes(base) $count(cell,added) $diodes(added) $count(cell,resized) $count(cell,moved) $both \
            $count(cell,removed) $share $change_limit $count(fill,added) $count(fill,removed) $count(fill,changed) \
            [expr {$count(tap,added) + $count(tap,removed) + $count(tap,changed)}]]
    }
}

# CLOCK
# Each clock's mean and largest insertion and its skew must stay within 5 ps of the base's report.
set clock_tolerance_ps 5
proc read_clock_report {file} {
    if {![file readable $file]} { error "$file is missing" }
    set channel [open $file]
    set clocks {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^clock_report\s+(PASS|FAIL)\s+(\S+)\s+\d+ pins\s+insertion mean ([-0-9.]+) max ([-0-9.]+) ns\s+skew ([-0-9.]+) ns} \
                $line -> status clock mean latest skew]} {
            dict set clocks $clock [dict create status $status mean $mean max $latest skew $skew]
        }
    }
    close $channel
    if {![dict size $clocks]} { error "$file has no clock_report line" }
    return $clocks
}

if {"clock" in $items} {
    set wrong {}
    if {[catch {
        set base_clocks [read_clock_report $::env(BASE_CLOCK_REPORT)]
        set eco_clocks [read_clock_report $::env(ECO_CLOCK_REPORT)]
    } message]} {
        lappend wrong $message
    } else {
        foreach clock [lsort -unique [concat [dict keys $base_clocks] [dict keys $eco_clocks]]] {
            if {![dict exists $eco_clocks $clock]} { lappend wrong "$clock missing from the revision's report"; continue }
            if {![dict exists $base_clocks $clock]} { lappend wrong "$clock missing from the base's report"; continue }
            if {[dict get $eco_clocks $clock status] ne "PASS"} { lappend wrong "$clock fails its limits" }
            foreach figure {mean max skew} {
                set was [dict get $base_clocks $clock $figure]
                set now [dict get $eco_clocks $clock $figure]
                if {abs(round(1000.0 * ($now - $was))) > $clock_tolerance_ps} { lappend wrong "$clock $figure $now ns, base $was ns" }
            }
            lappend summary [format "%s %s/%s/%s ns" $clock {*}[lmap figure {mean max skew} { dict get $eco_clocks $clock $figure }]]
        }
    }
    result clock [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong "; "] : \
        "insertion mean/max and skew within $clock_tolerance_ps ps of the base: [join $summary {, }]"}]
}

puts "check_eco: $failed failed of [llength $items]"
exit [expr {$failed ? 1 : 0}]
