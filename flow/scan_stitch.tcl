set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLOCK DOMAINS
# A register's domain is the clock port behind its clock pin, through clock gates and buffers.
proc clock_port {net} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        foreach input {CLK A} {
            set pin [$inst findITerm $input]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { return [clock_port [$pin getNet]] }
        }
    }
    return ""
}

proc location_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SCAN UNITS
# A unit is one flip-flop, or both stages of a synchronizer, which stay together in their own order so that the first
# stage feeds only the second.
set units {}
set synchronizers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || ![regexp {__sdf} [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni [dict keys $scan_domains]} { error "scan: [$inst getName] is clocked from '$port'" }
    if {[regexp {^(.*)\.(sync_meta|sync_out)[^.]*$} [$inst getName] -> parent stage]} {
        dict set synchronizers $parent $stage $inst
        dict set synchronizers $parent port $port
        continue
    }
    lappend units [list $port {*}[location_of $inst] $inst]
}
dict for {parent stages} $synchronizers {
    if {![dict exists $stages sync_meta] || ![dict exists $stages sync_out]} { error "scan: synchronizer $parent lacks a stage" }
    lassign [location_of [dict get $stages sync_meta]] x y
    lappend units [list [dict get $stages port] $x $y [dict get $stages sync_meta] [dict get $stages sync_out]]
}

# ORDER
# Each chain runs up the west half of its area and back down the east half, in bands of alternating direction, so that
# it starts and ends near its pins on the south edge.
proc band_order {units height descending} {
    set bands {}
    foreach unit $units { dict lappend bands [expr {int([lindex $unit 2] / $height)}] $unit }
    set order {}
    set flip 0
    foreach band [lsort -integer {*}[expr {$descending ? "-decreasing" : ""}] [dict keys $bands]] {
        lappend order {*}[lsort -integer -index 1 {*}[expr {$flip ? "-decreasing" : ""}] [dict get $bands $band]]
        set flip [expr {!$flip}]
    }
    return $order
}

proc serpentine {units} {
    if {[llength $units] < 2} { return $units }
    set units [lsort -integer -index 1 $units]
    set half [expr {[llength $units] / 2}]
    set xs [lmap unit $units { lindex $unit 1 }]
    set ys [lsort -integer [lmap unit $units { lindex $unit 2 }]]
    set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
    set height [expr {max(1, int(sqrt(4.0 * $area / [llength $units])))}]
    concat [band_order [lrange $units 0 $half-1] $height 0] [band_order [lrange $units $half end] $height 1]
}

proc weight {unit} { expr {[llength $unit] - 3} }

# Chains of one domain take equal shares of its flip-flops, in strips from west to east.
set chains {}
dict for {port chain_list} $scan_domains {
    set domain [lsort -integer -index 1 [lmap unit $units { if {[lindex $unit 0] eq $port} { set unit } else continue }]]
    set total 0
    foreach unit $domain { incr total [weight $unit] }
    set count [llength $chain_list]
    set taken 0
    set index 0
    set strip {}
    foreach unit $domain {
        lappend strip $unit
        incr taken [weight $unit]
        if {$taken * $count >= ($index + 1) * $total} {
            dict set chains [lindex $chain_list $index] [serpentine $strip]
            set strip {}
            incr index
        }
    }
}

# STITCHING
proc output_net {inst} {
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    error "scan: [$inst getName] has no output net"
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

proc connect_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

set buffer_master [[ord::get_db] findMaster $scan_port_buffer]
set report {}
dict for {chain order} [lsort -stride 2 -integer -index 0 $chains] {
    # Scan input: a buffer at the pin drives the first scan data pin.
    set bterm [$block findBTerm scan_in\[$chain\]]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    set pin_box [$bterm getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMin]}]
    $buffer setPlacementStatus PLACED
    connect_pin [$buffer findITerm A] [port_net scan_in\[$chain\]]
    set previous [odb::dbNet_create $block scan_in_$chain]
    connect_pin [$buffer findITerm X] $previous

    set flops 0
    set length 0
    set last [list [$pin_box xMin] [$pin_box yMin]]
    foreach unit $order {
        foreach inst [lrange $unit 3 end] {
            connect_pin [$inst findITerm SCD] $previous
            set previous [output_net $inst]
            set here [location_of $inst]
            incr length [expr {abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
            set last $here
            incr flops
        }
    }

    # Scan output: the port's buffer, tied low until now, takes the last flip-flop.
    set out_net [port_net scan_out\[$chain\]]
    set driver [driver_of $out_net]
    if {$driver eq "" || ![regexp {__(clk)?buf_} [[$driver getMaster] getName]]} {
        set found [expr {$driver eq "" ? "nothing" : [[$driver getMaster] getName]}]
        error "scan: scan_out\[$chain\] is driven by $found, expected a buffer"
    }
    # The tie net can hold other constant pins, such as the SRAMs' unused port, so it goes only once nothing reads it.
    set tie_net [[$driver findITerm A] getNet]
    connect_pin [$driver findITerm A] $previous
    if {$tie_net ne "NULL" && ![llength [lmap it [$tie_net getITerms] { if {[$it isInputSignal]} { set it } else continue }]]} {
        set ties [lmap it [$tie_net getITerms] { $it getInst }]
        odb::dbNet_destroy $tie_net
        foreach tie $ties {
            if {![regexp {__conb_} [[$tie getMaster] getName]]} continue
            if {![llength [lmap it [$tie getITerms] { if {[$it isOutputSignal] && [$it getNet] ne "NULL"} { set it } else continue }]]} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set pin_box [[$block findBTerm scan_out\[$chain\]] getBBox]
    incr length [expr {abs([$pin_box xMin] - [lindex $last 0]) + abs([$pin_box yMin] - [lindex $last 1])}]
    lappend report [format "%d %d %.0f %s %s" $chain $flops [expr {$length / double($dbu)}] \
        [[lindex [lindex $order 0] 3] getName] [[lindex [lindex $order end] end] getName]]
}

global_connect

# CHECK
# Every scan flip-flop is reached once, walking each chain back from its output.
set reached 0
foreach chain [dict keys $chains] {
    set net [[[driver_of [port_net scan_out\[$chain\]]] findITerm A] getNet]
    set steps 0
    while {[set inst [driver_of $net]] ne "" && [$inst findITerm SCD] ne "NULL"} {
        set net [[$inst findITerm SCD] getNet]
        incr steps
        if {$steps > [llength [$block getInsts]]} { error "scan: chain $chain loops" }
    }
    incr reached $steps
}
set scan_flops 0
foreach inst [$block getInsts] { if {[regexp {__sdf} [[$inst getMaster] getName]]} { incr scan_flops } }
if {$reached != $scan_flops} { error "scan: chains reach $reached of $scan_flops scan flip-flops" }

file mkdir $::env(STAGE_DIR)/reports
set chain_file [open $::env(STAGE_DIR)/reports/scan_chains.txt w]
puts $chain_file "chain flops length_um first last"
foreach line $report { puts $chain_file $line }
close $chain_file
puts "scan: [dict size $chains] chains stitched through $reached flip-flops"
