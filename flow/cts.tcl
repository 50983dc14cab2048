source flow/settings.tcl
set started [clock seconds]

# DATABASE
read_db $::env(SPARES_DB)
source flow/corners.tcl
source flow/constraints.tcl
source $::env(PNR_SETUP)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {met3 met4}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
read_checked_sdc $::env(SDC_FUNC)

# CLOCK SINKS
proc center_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {round($x)}] [expr {round($y)}]
}

set leaf_span [expr {round($leaf_span * $dbu)}]
set tap_span [expr {round($tap_span * $dbu)}]
set core_clock [[$block findBTerm clk_core] getNet]
set registers {}
set gates {}
foreach iterm [$core_clock getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__sdlclkp_} $master]} {
        lappend gates $inst
    } elseif {[regexp {__sdf} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
    } else {
        error "cts: clk_core reaches [$inst getName]/[[$iterm getMTerm] getName] of $master"
    }
}
puts "cts: clk_core reaches [llength $registers] registers and [llength $gates] clock gates"

# GROUPS
# Recursive halving along the longer side gives groups of about equal size, none over the count or wider than the span
# (width plus height).
proc split_groups {items limit span} {
    set count [llength $items]
    set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
    set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$count < 2 || ($count <= $limit && $width + $height <= $span)} { return [list $items] }
    set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
    set first [expr {round($count * double($groups / 2) / $groups)}]
    concat [split_groups [lrange $items 0 $first-1] $limit $span] [split_groups [lrange $items $first end] $limit $span]
}

proc centroid {items} {
    set x 0
    set y 0
    foreach item $items {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    list [expr {round($x / double([llength $items]))}] [expr {round($y / double([llength $items]))}]
}

proc new_cell {master name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A net never takes the name of a cell: parasitics files would read its nodes as that cell's pins.
proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    return $net
}

proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# CLOCK GATES
# A gate drives its registers as a leaf driver would, so a gate with more registers than a leaf takes is copied, and
# each copy drives one group of them.
set leaf_drivers {}
set copies 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated getITerms] { if {[$iterm isInputSignal]} { list {*}[center_of $iterm] $iterm } else continue }]
    set groups [split_groups $sinks $gate_fanout $leaf_span]
    set first 1
    set number 0
    foreach group $groups {
        lassign [centroid $group] x y
        if {$first} {
            set driver $gate
            $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
            set first 0
        } else {
            incr number
            set driver [new_cell [[$gate getMaster] getName] [$gate getName]_copy$number $x $y]
            foreach pin {CLK GATE SCE} { [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set net [new_clock_net [$gated getName]_copy$number]
            [$driver findITerm GCLK] connect $net
            foreach item $group { move_pin [lindex $item 2] $net }
            incr copies
        }
        lappend leaf_drivers [list $x $y [$driver findITerm CLK]]
    }
}
puts "cts: $copies clock gate copies"

# LEAVES
set leaves 0
foreach group [split_groups [lmap iterm $registers { list {*}[center_of $iterm] $iterm }] $leaf_fanout $leaf_span] {
    lassign [centroid $group] x y
    set leaf [new_cell $leaf_buffer clock_leaf_$leaves $x $y]
    set net [new_clock_net clock_leaf_$leaves]
    [$leaf findITerm X] connect $net
    foreach item $group { move_pin [lindex $item 2] $net }
    lappend leaf_drivers [list $x $y [$leaf findITerm A]]
    incr leaves
}

puts "cts: $leaves leaf buffers, [llength $leaf_drivers] leaf drivers"

# SPOKES
# Each leaf driver goes to the nearest spoke and each spoke moves to the centroid of its drivers, from the planned
# places, until no driver changes spoke. The spokes thus follow their registers when the placement moves.
foreach {name driver x y} $clock_trunk {
    if {[regexp {^spoke_} $name]} { dict set spokes $name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] }
}
proc nearest_spoke {spokes x y} {
    set best ""
    dict for {spoke at} $spokes {
        set distance [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $spoke
            set best_distance $distance
        }
    }
    return $best
}
set assignment {}
for {set round 1} {$round <= $spoke_rounds} {incr round} {
    set previous $assignment
    set assignment [lmap driver $leaf_drivers { nearest_spoke $spokes {*}[lrange $driver 0 1] }]
    if {$assignment eq $previous} break
    set spoke_loads {}
    foreach driver $leaf_drivers spoke $assignment { dict lappend spoke_loads $spoke $driver }
    dict for {spoke loads} $spoke_loads { dict set spokes $spoke [centroid $loads] }
}
if {$assignment ne $previous} { error "cts: spokes still moving after $spoke_rounds rounds" }
if {[dict size $spoke_loads] != [dict size $spokes]} { error "cts: a spoke serves no leaf driver" }
dict for {spoke at} $spokes {
    puts [format "cts: %s at %.1f %.1f um, %d leaf drivers, after %d rounds" $spoke {*}[lmap value $at { expr {$value / double($dbu)} }] \
        [llength [dict get $spoke_loads $spoke]] $round]
}

# TRUNK
foreach {name driver x y} $clock_trunk {
    if {[dict exists $spokes $name]} {
        lassign [dict get $spokes $name] x y
    } else {
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
    }
    set buffer [new_cell $trunk_buffer clock_trunk_$name $x $y]
    set net [new_clock_net clock_trunk_$name]
    [$buffer findITerm X] connect $net
    dict set trunk_nets $name $net
    if {$driver eq "clk_core"} {
        [$buffer findITerm A] connect $core_clock
    } else {
        [$buffer findITerm A] connect [dict get $trunk_nets $driver]
    }
}

# TAPS
# Each spoke's drivers are grouped under taps. A group of fewer than the least, such as one SRAM's alone, joins the
# nearest tap, since it ran 0.3 ns ahead on its own.
set taps 0
dict for {spoke loads} $spoke_loads {
    set groups {}
    set small {}
    foreach group [split_groups $loads $tap_fanout $tap_span] {
        if {[llength $group] < $min_tap_loads} { lappend small {*}$group } else { lappend groups $group }
    }
    foreach item $small {
        set nearest 0
        set best ""
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [centroid [lindex $groups $i]] x y
            set distance [expr {abs($x - [lindex $item 0]) + abs($y - [lindex $item 1])}]
            if {$best eq "" || $distance < $best} { set best $distance; set nearest $i }
        }
        if {$best eq ""} { lappend groups [list $item] } else { lset groups $nearest end+1 $item }
    }
    foreach group $groups {
        lassign [centroid $group] x y
        set tap [new_cell $tap_buffer clock_tap_$taps $x $y]
        set net [new_clock_net clock_tap_$taps]
        [$tap findITerm X] connect $net
        [$tap findITerm A] connect [dict get $trunk_nets $spoke]
        foreach item $group { move_pin [lindex $item 2] $net }
        incr taps
    }
    puts "cts: $spoke drives [llength $groups] taps and [llength $loads] leaf drivers"
}
if {[llength [$core_clock getITerms]] != 1} { error "cts: clk_core still reaches [llength [$core_clock getITerms]] pins" }
puts "cts: [dict size $trunk_nets] trunk buffers, $taps taps"
global_connect

# The repairs below would size or rebuild the hand-made tree.
foreach inst [$block getInsts] {
    if {[regexp {^clock_(trunk|tap|leaf)_} [$inst getName]] || [regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
        set_dont_touch [$inst getName]
    }
}

# RESET SYNCHRONIZERS
# The delay cell feeds every load of the pin: the synchronizer's two flip-flops, the test-mode select and, for the core
# reset, the register port's core reset mark. So in shift mode the pin's release reaches every register through it.
foreach {parent marks} {u_cfg_reset_sync 0 u_core_reset_sync 1} {
    set flops [get_pins -quiet $parent.sync_*/RESET_B]
    if {[llength $flops] != 2} { error "cts: $parent has [llength $flops] reset pins, expected two" }
    set pins [get_pins -of_objects [get_nets -of_objects [lindex $flops 0]] -filter "direction == input"]
    set selects [lmap pin $pins { expr {[regexp {__mux2_} [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]} }]
    set mark_pins [lmap pin $pins { expr {[regexp {reset_mark} [get_full_name $pin]] ? $pin : [continue]} }]
    if {[llength $pins] != 3 + $marks || [llength $selects] != 1 || [llength $mark_pins] != $marks} {
        error "cts: the pin net of $parent has [llength $pins] loads, [llength $selects] selects and [llength $mark_pins] marks"
    }
    set delay [insert_buffer -buffer_cell $reset_delay_cell -load_pins $pins -buffer_name ${parent}_delay -net_name ${parent}_delayed]
    set_dont_touch [get_name $delay]
}

# CLK_CFG TREE
clock_tree_synthesis -clk_nets [list [[[$block findBTerm clk_cfg] getNet] getName]] -root_buf $trunk_buffer \
    -buf_list $clock_tree_buffers {*}$cts_options
detailed_placement

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set reports $::env(STAGE_DIR)/reports
file mkdir $reports
proc timing_summary {file} {
    set summary [open $file a]
    foreach corner {slow fast} {
        puts $summary [format "setup_wns_%s_ns %.3f" $corner [worst_slack -max -corner $corner]]
        puts $summary [format "setup_tns_%s_ns %.3f" $corner [total_negative_slack -max -corner $corner]]
        puts $summary [format "hold_wns_%s_ns %.3f" $corner [worst_slack -min -corner $corner]]
        puts $summary [format "hold_tns_%s_ns %.3f" $corner [total_negative_slack -min -corner $corner]]
    }
    close $summary
}
timing_summary $reports/timing_before_repair.txt
report_clock_latency -corner slow > $reports/clock_latency_before_repair.rpt

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
if {[catch {check_placement -verbose} message]} {
    puts "cts: FAIL illegal placement: $message"
    exit 1
}

# SAVE
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/hold_paths.rpt
report_clock_latency -corner slow > $reports/clock_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set clock_cells 0
foreach inst [$block getInsts] { if {[regexp {^clock_|_copy[0-9]+$} [$inst getName]]} { incr clock_cells } }
set summary [open $reports/summary.txt w]
puts $summary "clock_tree_cells $clock_cells"
close $summary
timing_summary $reports/summary.txt
set summary [open $reports/summary.txt a]
puts $summary "runtime_s [expr {[clock seconds] - $started}]"
close $summary
puts [read [set handle [open $reports/summary.txt]]]
close $handle
