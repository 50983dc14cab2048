source flow/settings.tcl
set started [clock seconds]

# BASE DATABASE
# Either revision's signed-off final database. Nothing is added, removed, moved or resized: the change takes spare
# cells and new wires only.
read_db $::env(BASE_DB)
source flow/corners.tcl
source flow/constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {met3 met4}
source $::env(PNR_SETUP)
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_checked_sdc $::env(FIX_SDC_FUNC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Manhattan distance, in um, that one repeater of the change drives at most.
set repeater_step 700.0

foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# QUERIES
proc fail {message} {
    puts "fix: FAIL $message"
    exit 1
}

# Names as the netlist keeps them, without the escapes before brackets.
proc plain_name {object} { string map {\\ ""} [$object getName] }

# The one register that synthesis named after the RTL's register.
proc register_named {name} {
    set found [lmap inst [[ord::get_db_block] getInsts] { if {[string first "$name\$" [plain_name $inst]] == 0} { set inst } else continue }]
    if {[llength $found] != 1} { fail "[llength $found] registers are named $name, expected one" }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { fail "[$inst getName]/$pin is not connected" }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

proc input_pins {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# SPARE CLUSTERS
# A cluster is found by its tie cell; a spare is used only while every output is open and every input on its tie.
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_tie$} [$inst getName] -> cluster]} { dict set clusters $cluster [centre $inst] }
}
if {[dict size $clusters] != $spare_cluster_count} { fail "[dict size $clusters] spare clusters, planned $spare_cluster_count" }
set used {}

proc nearest_cluster {point {kind ""}} {
    set best ""
    dict for {cluster place} $::clusters {
        if {$kind ne "" && [free_spare $cluster $kind] eq ""} continue
        set gap [distance $point $place]
        if {$best eq "" || $gap < $best_gap} { set best $cluster; set best_gap $gap }
    }
    if {$best eq ""} { fail "no spare cluster has a free $kind" }
    return $best
}

proc free_spare {cluster kind} {
    set block [ord::get_db_block]
    for {set index 0} {[set inst [$block findInst spare_${cluster}_${kind}_$index]] ne "NULL"} {incr index} {
        if {$inst in $::used} continue
        set tied 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} { set tied 0 }
            if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_${cluster}_* [$net getName]])} { set tied 0 }
        }
        if {$tied} { return $inst }
    }
    return ""
}

proc take_spare {cluster kind} {
    set inst [free_spare $cluster $kind]
    if {$inst eq ""} { fail "cluster $cluster has no free $kind" }
    lappend ::used $inst
    return $inst
}

# CONNECTIONS
# Every net whose pins change is listed, loses its wires and is routed again.
set changed_nets {}
# Spares, their ties and tie nets are kept from repair by dont_touch, which is lifted for the edit alone.
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set kept [lmap object [list $inst $old $net] { if {$object ne "NULL" && [$object isDoNotTouch]} { set object } else continue }]
    foreach object $kept { $object setDoNotTouch 0 }
    if {$old ne "NULL"} {
        lappend ::changed_nets $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::changed_nets $net
    foreach object $kept { $object setDoNotTouch 1 }
}

set new_nets {}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { fail "net $name exists" }
    lappend ::new_nets $net
    return $net
}

# TAPPED NETS
# The read port's read and release as their pin registers sample them, and the published-set flag's next state, at
# the D pins of the registers that the netlist names after the RTL.
set read_pin [register_named u_read_port.read_pin]
set release_pin [register_named u_read_port.release_pin]
set ready_reg [register_named u_read_port.rd_set_ready]
set read_net [pin_net $read_pin D]
set release_net [pin_net $release_pin D]
set ready_net [pin_net $ready_reg D]

# STATUS read value, bit 4: the input of the held read data's next-state gate that nothing else reads. The other inputs
# are the register's own output and the read strobes, which every bit of the held read data shares.
set hold_reg [register_named {u_regs.rdata_hold[4]}]
set hold_gate [driver_of [pin_net $hold_reg D]]
set value_pins {}
foreach iterm [$hold_gate getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {$net eq [pin_net $hold_reg Q] || [llength [input_pins $net]] != 1} continue
    lappend value_pins $iterm
}
if {[llength $value_pins] != 1} { fail "[$hold_gate getName] has [llength $value_pins] single-load inputs, expected the read value alone" }
set value_pin [lindex $value_pins 0]
set value_net [$value_pin getNet]

# The value's cone must hold the CONFIG field's bit 4 and a pending code's bit 4, which the other fields of bit 4 are.
proc cone_registers {net depth} {
    set found {}
    set inst [driver_of $net]
    if {$inst eq "" || $depth == 0} { return $found }
    if {[$inst findITerm CLK] ne "NULL"} { return [list [plain_name $inst]] }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [set input [$iterm getNet]] ne "NULL" && [$input getSigType] eq "SIGNAL"} {
            lappend found {*}[cone_registers $input [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $found]
}
set cone [cone_registers $value_net 8]
foreach register {{u_regs.pending_count[4]} {u_regs.g_code[0].code[4]}} {
    if {![llength [lmap name $cone { if {[string first "$register\$" $name] == 0} { set name } else continue }]]} {
        fail "[$value_net getName] does not read $register"
    }
}

# STATUS decode: the net paired, in one AND term of the read multiplexer, with every STATUS field register that an
# AND-OR gate reads. Pins of a term share their letter (A1 with A2, B1 with B2).
set decode_nets {}
foreach inst [$block getInsts] {
    if {![regexp {^u_regs\.(commit_rejected|sets_done_count|sets_discarded_count)} [$inst getName]]} continue
    foreach iterm [input_pins [pin_net $inst Q]] {
        set gate [$iterm getInst]
        if {![regexp {__a2[0-9]*o} [[$gate getMaster] getName]]} continue
        set pin [[$iterm getMTerm] getName]
        foreach other [$gate getITerms] {
            set name [[$other getMTerm] getName]
            if {$name ne $pin && [string index $name 0] eq [string index $pin 0] && [$other isInputSignal]} {
                lappend decode_nets [[$other getNet] getName]
            }
        }
    }
}
set decode_names [lsort -unique $decode_nets]
if {[llength $decode_names] != 1 || [llength $decode_nets] < 8} {
    fail "STATUS decode not found: [llength $decode_nets] terms give [join $decode_names {, }]"
}
set decode_net [$block findNet [lindex $decode_names 0]]
set decode_cone [cone_registers $decode_net 8]
set address_registers [lmap bit {0 1 2 3 4 5} {
    lsearch -inline -glob $decode_cone [string map [list BIT $bit] {u_cfg_bridge.addr_hold\[BIT\]$*}]
}]
if {[llength $decode_cone] != 6 || "" in $address_registers} {
    fail "[$decode_net getName] reads [join $decode_cone {, }], not the six held address bits"
}
puts "fix: STATUS decode [$decode_net getName] found in [llength $decode_nets] read terms; read value bit 4 [$value_net getName]"

# FLAG
# Next state: set | flag, where set = (read | release) & ~ready_next, so that the flag sets at the edge that samples
# an access that finds no set held. The o21ai gives ~set and the nand2 ORs it with the flag.
set read_side [nearest_cluster [centre $read_pin] sdfrtp_1]
set flag [take_spare $read_side sdfrtp_1]
set ready_inverter [take_spare $read_side inv_2]
set set_gate [take_spare $read_side o21ai_2]
set flag_inverter [take_spare $read_side inv_2]
set next_gate [take_spare $read_side nand2_2]

set flag_net [new_net u_read_port.unheld_access]
set ready_n_net [new_net unheld_access_ready_next_n]
set set_n_net [new_net unheld_access_set_n]
set flag_n_net [new_net unheld_access_n]
set next_net [new_net unheld_access_next]

connect $ready_inverter A $ready_net
connect $ready_inverter Y $ready_n_net
connect $set_gate A1 $read_net
connect $set_gate A2 $release_net
connect $set_gate B1 $ready_n_net
connect $set_gate Y $set_n_net
connect $flag_inverter A $flag_net
connect $flag_inverter Y $flag_n_net
connect $next_gate A $set_n_net
connect $next_gate B $flag_n_net
connect $next_gate Y $next_net
connect $flag D $next_net
connect $flag Q $flag_net

# CLOCK, RESET AND SCAN ENABLE
# The flag takes the nearest ungated clk_core leaf buffer below its fanout limit, the read port's own core reset after
# the test-mode select, and its scan enable.
set flag_place [centre $flag]
set leaf ""
foreach inst [$block getInsts] {
    if {![string match clock_leaf_* [$inst getName]] || ![regexp {__clkbuf_} [[$inst getMaster] getName]]} continue
    set net [pin_net $inst X]
    set sinks [input_pins $net]
    if {[llength $sinks] >= $leaf_fanout} continue
    set core_sinks [lmap iterm $sinks { if {[string match u_read_port.* [[$iterm getInst] getName]]} { set iterm } else continue }]
    if {![llength $core_sinks]} continue
    set gap [distance $flag_place [centre $inst]]
    if {$leaf eq "" || $gap < $leaf_gap} { set leaf $inst; set leaf_gap $gap }
}
if {$leaf eq ""} { fail "no read port leaf buffer below $leaf_fanout sinks" }
set leaf_net [pin_net $leaf X]
set leaf_sinks [llength [input_pins $leaf_net]]
connect $flag CLK $leaf_net
connect $flag RESET_B [pin_net $read_pin RESET_B]
connect $flag SCE [pin_net $read_pin SCE]
puts [format "fix: flag %s in cluster %s, clock %s (%d sinks before, %.0f um away)" [$flag getName] $read_side \
    [$leaf getName] $leaf_sinks $leaf_gap]

# SCAN CHAIN
# The flag joins the chain of the nearest clk_core scan flip-flop that follows another one: it takes that flip-flop's
# scan input and gives its own output in place.
set follower ""
foreach inst [$block getInsts] {
    if {![string match u_read_port.* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
    set previous [driver_of [pin_net $inst SCD]]
    if {$previous eq "" || [$previous findITerm SCD] eq "NULL"} continue
    set gap [distance $flag_place [centre $inst]]
    if {$follower eq "" || $gap < $follower_gap} { set follower $inst; set follower_gap $gap }
}
set chain_net [pin_net $follower SCD]
connect $flag SCD $chain_net
connect $follower SCD $flag_net
puts "fix: scan chain [[driver_of $chain_net] getName] -> [$flag getName] -> [$follower getName]"

# REPEATERS
# The flag's output crosses the die to the register port. Each further repeater is the buffer of the spare cluster,
# within the step, that lies nearest the far end.
# The flag's own cluster gives the first buffer, so that the flag drives its neighbours alone.
set register_side [nearest_cluster [centre $hold_gate] and2_2]
set far_end [dict get $clusters $register_side]
set here [dict get $clusters $read_side]
set repeater [take_spare $read_side buf_4]
set driven [new_net unheld_access_0]
connect $repeater A $flag_net
connect $repeater X $driven
set hops {}
while {[distance $here $far_end] > $repeater_step} {
    set best ""
    dict for {cluster place} $clusters {
        if {[distance $here $place] > $repeater_step || [free_spare $cluster buf_4] eq ""} continue
        set left [distance $place $far_end]
        if {$left >= [distance $here $far_end]} continue
        if {$best eq "" || $left < $best_left} { set best $cluster; set best_left $left }
    }
    if {$best eq ""} { fail "no spare buffer within $repeater_step um of [format {%.0f %.0f} {*}$here]" }
    set repeater [take_spare $best buf_4]
    set output [new_net unheld_access_[expr {[llength $hops] + 1}]]
    connect $repeater A $driven
    connect $repeater X $output
    lappend hops [format "%s (%.0f um)" $best [distance $here [dict get $clusters $best]]]
    set driven $output
    set here [dict get $clusters $best]
}
lappend hops [format "%s (%.0f um)" $register_side [distance $here $far_end]]
puts "fix: repeaters $read_side -> [join $hops { -> }]"

# READ VALUE
# Bit 4 becomes value | (STATUS decode & flag); the STATUS decode excludes every other field of bit 4.
set and_gate [take_spare $register_side and2_2]
set or_gate [take_spare $register_side or2_2]
set status_net [new_net unheld_access_status]
set value_new_net [new_net u_regs.read_value_4]
connect $and_gate A $decode_net
connect $and_gate B $driven
connect $and_gate X $status_net
connect $or_gate A $value_net
connect $or_gate B $status_net
connect $or_gate X $value_new_net
connect [$value_pin getInst] [[$value_pin getMTerm] getName] $value_new_net

# Nothing may be left half connected: every used spare's inputs leave their tie, and an input of the change is never a
# tie net.
foreach inst $used {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || [string match spare_* [$net getName]])} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is left on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
        }
    }
}
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
puts "fix: [llength $used] spares used, [llength $changed_nets] nets changed"

# GLOBAL ROUTE
# Only the changed nets have no wires; the others keep the base's routes.
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# JUDGE ON GLOBAL ROUTES
# The new paths and the flag's clock leaf, with the flow's hold margin. Any violation stops the script before the
# detailed route.
estimate_parasitics -global_routing
set setup_global [worst_slack -max -corner slow]
set hold_global [worst_slack -min -corner fast]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set new_ends [list [$flag getName]/D [$hold_reg getName]/D [$follower getName]/SCD [$flag getName]/SCD]
proc end_slack {pin kind corner} {
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $kind -corner $corner] 0]
    if {$path eq ""} { return "" }
    return [get_property $path slack]
}
set report [open $reports/new_paths_global.txt w]
set short 0
foreach pin $new_ends {
    set setup [end_slack $pin max slow]
    set hold [end_slack $pin min fast]
    puts $report [format "%-44s setup %s ns, hold %s ns" $pin $setup $hold]
    if {$setup eq "" || $hold eq ""} {
        if {![string match *SCD $pin]} { incr short }
    } elseif {$setup < 0 || $hold < $hold_margin} {
        incr short
    }
}
close $report
puts [format "fix: on global routes, setup %.3f ns, hold %.3f ns, %d slew, capacitance or fanout violations" \
    $setup_global $hold_global $electrical]
puts [read [set handle [open $reports/new_paths_global.txt]]]
close $handle
report_checks -path_delay max -corner slow -through [get_nets [$flag_net getName]] -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/flag_setup_global.rpt
if {$setup_global < 0 || $hold_global < 0 || $electrical || $short} {
    fail "violations on global routes: setup $setup_global, hold $hold_global, $electrical electrical, $short new paths short"
}

# DETAILED ROUTE
# Every cell is locked; the router routes the nets without wires.
set locked {}
foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst } }
set route_options [list -output_drc $reports/drc.rpt -or_seed 1 -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1]
detailed_route {*}$route_options
foreach inst $locked { $inst setPlacementStatus PLACED }
set antennas [check_antennas -report_file $reports/antenna.rpt]

# BASE LAYERS
# Every cell keeps its master, place and orientation; none is added or removed.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name] || [dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "fix: [$inst getName] differs from the base"
        incr moved
    }
}
incr moved [expr {[dict size $base_cells] - [llength [$block getInsts]]}]

# SAVE
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
write_verilog -remove_cells $fill_cells $::env(STAGE_DIR)/$::env(TOP).v
set list [open $reports/changed_nets.txt w]
foreach net $changed_nets { puts $list [$net getName] }
close $list
set list [open $reports/used_spares.txt w]
foreach inst $used { puts $list [$inst getName] }
close $list

# SCAN CHAINS
# Each chain walked back from its output, as the stitching stage reports it.
proc port_net {name} { [[ord::get_db_block] findBTerm $name] getNet }
set chains [open $reports/scan_chains.txt w]
puts $chains "chain flops length_um first last"
for {set chain 0} {[set bterm [$block findBTerm scan_out\[$chain\]]] ne "NULL"} {incr chain} {
    set net [pin_net [driver_of [$bterm getNet]] A]
    set order {}
    while {[set inst [driver_of $net]] ne ""} {
        if {[$inst findITerm SCD] ne "NULL"} {
            set order [linsert $order 0 $inst]
            set net [pin_net $inst SCD]
        } elseif {[regexp {__(clk)?buf_|__clkdlybuf|__dly|__inv_} [[$inst getMaster] getName]]} {
            set net [pin_net $inst A]
        } else {
            break
        }
    }
    if {![llength $order]} { fail "scan_out\[$chain\] reaches no scan flip-flop" }
    set length 0.0
    for {set index 1} {$index < [llength $order]} {incr index} {
        set length [expr {$length + [distance [centre [lindex $order $index-1]] [centre [lindex $order $index]]]}]
    }
    puts $chains [format "%d %d %.0f %s %s" $chain [llength $order] $length [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $chains

# TIMING
source flow/extraction.tcl
extract_and_constrain $::env(FIX_SDC_FUNC)
set report [open $reports/new_paths.txt w]
foreach pin $new_ends {
    puts $report [format "%-44s setup %s ns, hold %s ns" $pin [end_slack $pin max slow] [end_slack $pin min fast]]
}
# The leaf's other sinks, whose clock arrives later by the added load.
foreach iterm [input_pins $leaf_net] {
    set sink [$iterm getInst]
    if {$sink eq $flag} continue
    foreach data {D SCD} {
        if {[$sink findITerm $data] eq "NULL"} continue
        set pin [$sink getName]/$data
        puts $report [format "%-44s setup %s ns, hold %s ns (leaf sink)" $pin [end_slack $pin max slow] [end_slack $pin min fast]]
    }
}
close $report
report_checks -path_delay max -corner slow -through [get_nets [$flag_net getName]] -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/flag_setup.rpt

# The new nets' routed lengths and worst slews at the slow corner, with the clock leaf for its added sink.
set table [open $reports/new_nets.txt w]
puts $table "net length_um loads worst_slew_ns"
foreach net [concat $new_nets [list $leaf_net]] {
    set slews {}
    foreach iterm [$net getITerms] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend slews [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
    }
    puts $table [format "%s %.0f %d %.3f" [$net getName] [expr {[[$net getWire] getLength] / double($dbu)}] \
        [llength [input_pins $net]] [tcl::mathfunc::max {*}$slews]]
    report_net -digits 3 [get_nets [$net getName]] >> $reports/new_nets.rpt
}
close $table
report_checks -path_delay min -corner fast -to [get_pins [$flag getName]/D] -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/flag_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# SUMMARY
set violations 0
set drc [open $reports/drc.rpt]
foreach line [split [read $drc] \n] { if {[regexp -nocase {^\s*violation type} $line]} { incr violations } }
close $drc
set summary [open $reports/summary.txt w]
foreach corner {slow fast} {
    puts $summary [format "setup_wns_%s_ns %.3f\nhold_wns_%s_ns %.3f" $corner [worst_slack -max -corner $corner] $corner [worst_slack -min -corner $corner]]
}
puts $summary "spares_used [llength $used]\nnets_changed [llength $changed_nets]\ncells_changed $moved"
puts $summary "router_violations $violations\nantenna_violations $antennas\nruntime_s [expr {[clock seconds] - $started}]"
close $summary
puts [read [set handle [open $reports/summary.txt]]]
close $handle

if {$violations || $antennas || $moved} {
    fail "$violations router violations, $antennas antenna violations, $moved cells changed"
}
