source flow/settings.tcl
# A second settings file, for a bad input, can override these.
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
set cell_area 0
set macro_area 0
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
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
    [format "%.1f%% (cells %.0f um2, macros %.0f um2), target %.0f%% +- %.0f" $utilization $cell_area $macro_area $utilization_target $utilization_tolerance]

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
source flow/pin_side.tcl
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        clk_* - rst_* - est_* - cfg_* { set side west }
        rd_* { set side east }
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
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax] - round($core_margin * $dbu) && [$box xMax] > $gap_from} { incr in_gap }
}
result eco_gap [expr {$in_gap == 0}] "$in_gap pins in the last $eco_gap um of the north edge"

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
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] { if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high; break } }
}
result signal_layers [expr {$high == 0}] "$high signal nets above $highest"

# SCAN
result scan_flops [expr {![llength $plain_flops]}] "[expr {$flops - [llength $plain_flops]}] of $flops flip-flops are scan flip-flops"

puts "check_floorplan: $failed failed"
exit [expr {$failed ? 1 : 0}]
