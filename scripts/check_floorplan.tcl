source flow/settings.tcl
# A second settings file, for a revision or a bad input, can override these.
set read_port_side east
if {[info exists ::env(CHECK_SETTINGS)]} { source $::env(CHECK_SETTINGS) }

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set failed 0

proc um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }
proc result {name ok text} {
    puts [format "check_floorplan %-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} { incr ::failed }
}
set skipped 0
proc skip {name text} {
    puts [format "check_floorplan %-4s %-22s %s" SKIP $name $text]
    incr ::skipped
}

# OUTLINE
set core_w [um [$core dx]]
set core_h [um [$core dy]]
result outline [expr {abs($core_w - $core_sites * $site_width) < 0.01 && abs($core_h - $core_rows * $row_height) < 0.01}] \
    [format "core %.2f x %.2f, planned %d sites x %d rows; die %.2f x %.2f, %.0f um2" $core_w $core_h $core_sites \
        $core_rows [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]]}]]
result aspect [expr {abs($core_w / $core_h - 1.6) < 0.02}] [format "core %.3f:1" [expr {$core_w / $core_h}]]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
    [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set margins_ok 1
foreach margin $margins { if {$margin < $core_margin || $margin > $core_margin + $row_height} { set margins_ok 0 } }
result margin $margins_ok [format "die margins %s um" [lmap margin $margins { format %.2f $margin }]]

# The die starts at the origin and ends the margin beyond the core's upper corner, so that every view names one box.
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set planned_box [list 0.0 0.0 [expr {[um [$core xMax]] + $core_margin}] [expr {[um [$core yMax]] + $core_margin}]]
set die_ok 1
foreach edge $die_box planned $planned_box { if {abs($edge - $planned) > 0.001} { set die_ok 0 } }
result die $die_ok [format "die (%.2f %.2f) (%.2f %.2f), planned (%.2f %.2f) (%.2f %.2f)" {*}$die_box {*}$planned_box]

# UTILIZATION
# Standard cells without fill, taps and decap, plus macros, over the core.
# Spare cells are counted apart.
set cell_area 0
set spare_area 0
set macro_area 0
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    } elseif {[string match $spare_pattern [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        continue
    } elseif {[$master getType] eq "CORE" && ![regexp {__(fill|decap|tap)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[regexp {__s?e?df[a-z]*_[0-9]+$} [$master getName]]} {
        incr flops
        if {![regexp {__s[e]?df} [$master getName]]} { lappend plain_flops [$inst getName] }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2), target %.0f%% +- %.0f; %.2f%% with %.0f um2 of spare cells" $utilization \
        $cell_area $macro_area $utilization_target $utilization_tolerance \
        [expr {100.0 * ($cell_area + $spare_area + $macro_area) / ($core_w * $core_h)}] $spare_area]

# MACRO ROWS
proc macro_of {parent} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^[string map {. \\.} $parent]\[./\]" [$inst getName]]} { return $inst }
    }
    return ""
}

set x [um [$core xMin]]
set ok 1
set text {}
foreach {parent master} $north_row {
    set inst [macro_of $parent]
    if {$inst eq ""} { set ok 0; lappend text "$parent missing"; continue }
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0" || [[$inst getMaster] getName] ne $master || abs([um [$box xMin]] - $x) > 0.01 || [$box yMax] != [$core yMax]} {
        set ok 0
        lappend text [format "%s at %.2f %.2f %s" $parent [um [$box xMin]] [um [$box yMax]] [$inst getOrient]]
    }
    set x [expr {[um [$box xMax]] + $north_row_gap}]
}
set free [expr {[um [$core xMax]] - $x + $north_row_gap}]
if {$free < $eco_gap} { set ok 0; lappend text [format "%.1f um free at the northeast corner" $free] }
result north_row $ok [expr {$ok ? [format "R0, flush north and west, %.0f um apart, %.1f um free at the northeast corner" $north_row_gap $free] : [join $text "; "]}]

set ok 1
set text {}
set previous ""
foreach {parent master} $bank_row {
    set inst [macro_of $parent]
    if {$inst eq ""} { set ok 0; lappend text "$parent missing"; continue }
    set box [$inst getBBox]
    set top [um [$box yMax]]
    set above [expr {$top - floor($top / $gcell_size) * $gcell_size}]
    if {[$inst getOrient] ne "R0" || [[$inst getMaster] getName] ne $master || $above < 0.8 || $above > 1.5 || abs([um [$box yMin]] - $bank_row_bottom) > $gcell_size} {
        set ok 0
        lappend text [format "%s bottom %.2f, top %.2f above the gcell line, %s" $parent [um [$box yMin]] $above [$inst getOrient]]
    }
    if {$previous ne "" && abs([um [expr {[$box xMin] - [$previous xMax]}]] - $bank_channel) > 0.01} {
        set ok 0
        lappend text [format "channel before %s is %.2f um" $parent [um [expr {[$box xMin] - [$previous xMax]}]]]
    }
    set previous $box
    lappend channels_from [$box xMin]
    lappend channels_to [$box xMax]
}
result bank_row $ok [expr {$ok ? [format "R0, %.0f um channels, top edges %.2f um above a %.1f um line" $bank_channel $above $gcell_size] : [join $text "; "]}]

# KEEP-OUTS
# Each bank channel is covered by a soft blockage, and no cell stands within the halo of a macro.
set soft [lmap blockage [$block getBlockages] { if {[$blockage isSoft]} { $blockage getBBox } else continue }]
set covered 0
foreach right [lrange $channels_from 1 end] left [lrange $channels_to 0 end-1] {
    foreach box $soft { if {[$box xMin] <= $left && [$box xMax] >= $right} { incr covered; break } }
}
result channels [expr {$covered == [llength $channels_from] - 1}] "$covered of [expr {[llength $channels_from] - 1}] bank channels kept by soft blockages"

set intruders 0
set halo [expr {round($macro_halo * $dbu) - 1}]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getBBox } else continue }]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo && [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
            incr intruders
            break
        }
    }
}
result halos [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# PINS
# West: clocks, resets, estimate and register ports; east: read port in the northern half; south: test ports; north: none.
# The I/O revision's settings move the read port to the north edge, into the gap kept for it.
source flow/pin_side.tcl
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        clk_* - rst_* - est_* - cfg_* { set side west }
        rd_* { set side $read_port_side }
        scan_* - test_* { set side south }
        default { set side unplanned }
    }
    set at [side_of $bterm]
    set box [$bterm getBBox]
    if {$at ne $side} { lappend wrong "$name on $at" }
    if {$side eq "east" && [$box yMin] < [$core yMin] + [$core dy] / 2} { lappend wrong "$name south of the middle" }
    if {[string match {clk_*} $name] && [um [$box yMax]] > [um [$core yMin]] + 40.0} { lappend wrong "$name not at the southwest corner" }
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$layer getName] ni {met1 met2 met3 met4}} { lappend wrong "$name on [$layer getName]" }
}
result pins [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 9] "; "] : "[llength [$block getBTerms]] pins on their planned sides and layers"}]

set gap_from [expr {[$core xMax] - round($eco_gap * $dbu)}]
set in_gap 0
set read_pins 0
set read_in_gap 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set read [expr {$read_port_side eq "north" && [string match rd_* [$bterm getName]]}]
    incr read_pins $read
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax] - round($core_margin * $dbu) && [$box xMax] > $gap_from} {
        if {$read} { incr read_in_gap } else { incr in_gap }
    }
}
if {$read_port_side eq "north"} {
    result eco_gap [expr {$in_gap == 0 && $read_pins > 0 && $read_in_gap == $read_pins}] \
        "$read_in_gap of $read_pins read port pins and $in_gap other pins in the last $eco_gap um of the north edge"
} else {
    result eco_gap [expr {$in_gap == 0}] "$in_gap pins in the last $eco_gap um of the north edge"
}

# LAYERS
# Via stacks of the grid leave short fill patches on met2 and met3, which are part of the vias.
set supply_wrong {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] eq "DRCFILL"} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni $supply_layers && $layer ni $supply_wrong} { lappend supply_wrong $layer }
        }
    }
}
result supply_layers [expr {![llength $supply_wrong]}] [expr {[llength $supply_wrong] ? "supply wires on $supply_wrong" : "supply wires on $supply_layers"}]
lassign [split $signal_layers -] lowest highest
set top_level [[[ord::get_db_tech] findLayer $highest] getRoutingLevel]
set high 0
set routed_nets 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    $shapes begin $wire
    while {[$shapes next $shape]} { if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high; break } }
}
result signal_layers [expr {$high == 0}] "$high signal nets above $highest"

# SCAN
result scan_flops [expr {![llength $plain_flops]}] "[expr {$flops - [llength $plain_flops]}] of the logic's $flops flip-flops are scan flip-flops"

# SPARE CELLS
# A changed layout names the spares it used in USED_SPARES, one a line. They still count toward their clusters, but are
# held to the spare list's cell, place and orientation instead of their ties.
set used_spares [dict create]
set used_error ""
if {[info exists ::env(USED_SPARES)]} {
    if {[catch {open $::env(USED_SPARES)} handle]} {
        set used_error "$::env(USED_SPARES) can't be read"
    } else {
        foreach line [split [read $handle] \n] {
            set name [string trim $line]
            if {$name eq ""} continue
            if {[dict exists $used_spares $name]} { set used_error "$name listed twice" }
            dict set used_spares $name {}
        }
        close $handle
    }
}

# Clusters are read from the names, spare_CLUSTER_KIND_N and spare_CLUSTER_tie.
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![string match $spare_pattern [$inst getName]]} continue
    dict lappend clusters [lindex [split [$inst getName] _] 1] $inst
}
set planned [dict create]
foreach {cell count} $spare_mix { dict set planned $cell $count }
dict set planned $spare_tie 1
set incomplete {}
set by_type [dict create]
set centres {}
dict for {cluster insts} $clusters {
    set found [dict create]
    set xs {}
    set ys {}
    foreach inst $insts {
        dict incr found [[$inst getMaster] getName]
        dict incr by_type [[$inst getMaster] getName]
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[lsort [dict keys $found]] ne [lsort [dict keys $planned]] || [lmap key [lsort [dict keys $found]] { dict get $found $key }] ne [lmap key [lsort [dict keys $found]] { dict get $planned $key }]} {
        lappend incomplete $cluster
        continue
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[um $width] > $spare_window_sites * $site_width || [um $height] > $spare_window_rows * $row_height} { lappend incomplete "$cluster spread" }
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set names [list [lindex $spare_north_cluster 0]]
foreach {name prefix count} $spare_units {
    if {$count == 1} { lappend names $name } else { for {set index 0} {$index < $count} {incr index} { lappend names $name$index } }
}
set missing [lmap name $names { if {[dict exists $clusters $name]} continue; set name }]
set spread [llength [lmap name [dict keys $clusters] { if {[string match ${spare_spread_name}* $name]} { set name } else continue }]]
set ok [expr {![llength $incomplete] && ![llength $missing] && [dict size $clusters] == $spare_cluster_count}]
result spare_clusters $ok [format "%d clusters (%d of units, %d spread), planned %d; %s" [dict size $clusters] \
    [expr {[dict size $clusters] - $spread}] $spread $spare_cluster_count [expr {$ok ? "each complete and within its window" : "missing: $missing; incomplete: $incomplete"}]]
set ok [expr {[dict size $clusters] > 0}]
set text {}
dict for {cell count} $planned {
    set have [expr {[dict exists $by_type $cell] ? [dict get $by_type $cell] : 0}]
    if {$have != $count * $spare_cluster_count} { set ok 0 }
    lappend text "[regsub {^sky130_fd_sc_hd__} $cell {}] $have"
}
result spare_types $ok [join $text ", "]

# Reach from the centre of every logic cell to the centre of the nearest complete cluster, along the axes.
set reach 0
set farthest ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {__(fill|decap|tap)} [$master getName]]} continue
    if {[string match $spare_pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest [expr {[$die dx] + [$die dy]}]
    foreach centre $centres { set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}] }
    if {$nearest > $reach} { set reach $nearest; set farthest [$inst getName] }
}
set reach_text [format "%.0f um from %s, limit %.0f um" [um $reach] $farthest $spare_reach]
# The limit is a placement figure. Repair after the tree moves a few cells, so a routed layout's reach is shown unjudged.
if {$routed_nets} {
    skip spare_reach "$reach_text at placement; not judged on a routed layout, where repair after the tree has moved cells"
} else {
    result spare_reach [expr {[llength $centres] && $reach <= $spare_reach * $dbu}] $reach_text
}

# Fixed, clear of halos and keep-outs, every input on its own cluster's tie cell and every output open.
set loose {}
set kept_out {}
set untied {}
set driving {}
set flops_outside 0
set keep_outs [lmap blockage [$block getBlockages] { set box [$blockage getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
foreach box $macros {
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set connected [dict create]
dict for {cluster insts} $clusters {
    foreach inst $insts {
        set name [$inst getName]
        set pins {}
        if {![dict exists $used_spares $name]} {
            if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} { lappend loose "$name [$inst getPlacementStatus]" }
            set box [$inst getBBox]
            foreach keep_out $keep_outs {
                lassign $keep_out xmin ymin xmax ymax
                if {[$box xMax] > $xmin && [$box xMin] < $xmax && [$box yMax] > $ymin && [$box yMin] < $ymax} {
                    lappend kept_out $name
                    break
                }
            }
            if {[regexp {__sdfrtp_} [[$inst getMaster] getName]]} { incr flops_outside }
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "INPUT"} {
                set tied 0
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal] && [[$other getInst] getName] eq "spare_${cluster}_tie"} { set tied 1 }
                    }
                }
                if {!$tied} { lappend pins untied "$name/[$mterm getName]" }
            } elseif {[[$inst getMaster] getName] ne $spare_tie && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend pins driving "$name/[$mterm getName]"
            }
        }
        if {[llength $pins]} { dict set connected $name $pins }
        if {[dict exists $used_spares $name]} continue
        foreach {kind pin} $pins { lappend $kind $pin }
    }
}
result spare_fixed [expr {![llength $loose]}] [expr {[llength $loose] ? [join [lrange $loose 0 4] "; "] : "every spare fixed"}]
result spare_keep_outs [expr {![llength $kept_out]}] "[llength $kept_out] spares in a keep-out or macro halo [lrange $kept_out 0 4]"
result spare_inputs [expr {![llength $untied]}] [expr {[llength $untied] ? "[llength $untied] inputs not on their cluster's tie cell, such as [lrange $untied 0 4]" : "every input on its cluster's tie cell"}]
result spare_outputs [expr {![llength $driving]}] [expr {[llength $driving] ? "[llength $driving] outputs drive a net, such as [lrange $driving 0 4]" : "every output open"}]

# USED SPARES
# Each used spare keeps its cell, place and orientation of the spare list and is connected; no other spare is.
if {[info exists ::env(USED_SPARES)]} {
    set wrong {}
    if {$used_error ne ""} { lappend wrong $used_error }
    set listed [dict create]
    if {![info exists ::env(SPARE_LIST)] || [catch {open $::env(SPARE_LIST)} handle]} {
        lappend wrong "no spare list (SPARE_LIST)"
    } else {
        gets $handle
        while {[gets $handle line] >= 0} {
            lassign [split $line ,] name cell x y orient
            dict set listed $name [list $cell $x $y $orient]
        }
        close $handle
    }
    foreach name [dict keys $used_spares] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match $spare_pattern $name]} { lappend wrong "$name is not a spare of the layout"; continue }
        lassign [$inst getLocation] x y
        set now [list [[$inst getMaster] getName] [format %.3f [um $x]] [format %.3f [um $y]] [$inst getOrient]]
        if {![dict exists $listed $name]} {
            lappend wrong "$name is not in the spare list"
        } elseif {$now ne [dict get $listed $name]} {
            lappend wrong "$name is [join $now], listed [join [dict get $listed $name]]"
        }
        if {![dict exists $connected $name]} { lappend wrong "$name is listed but still on its tie" }
    }
    dict for {name pins} $connected {
        if {![dict exists $used_spares $name]} { lappend wrong "$name is used but not listed ([lindex $pins 1])" }
    }
    result spare_used [expr {![llength $wrong] && [dict size $used_spares]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : \
        "[dict size $used_spares] used spares on their listed cells, places and orientations; no other spare connected"}]
}
puts "check_floorplan: $flops_outside spare flip-flops stand outside the scan chains, with every pin tied"

puts "check_floorplan: $failed failed[expr {$skipped ? ", $skipped not judged" : ""}]"
exit [expr {$failed ? 1 : 0}]
