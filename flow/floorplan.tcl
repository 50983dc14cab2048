source flow/settings.tcl

# LIBRARIES AND NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
source flow/libraries.tcl

read_verilog $::env(NETLIST)
link_design $::env(TOP)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OUTLINE
# The die's lower left corner is the origin. The core's corner is the first site and row step at least the margin inside
# it, and the die ends the margin beyond the core's upper corner, so that LEF, DEF and GDS name one box.
set core_llx [expr {ceil($core_margin / $site_width) * $site_width}]
set core_lly [expr {ceil($core_margin / $row_height) * $row_height}]
set core_urx [expr {$core_llx + $core_sites * $site_width}]
set core_ury [expr {$core_lly + $core_rows * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 [expr {$core_urx + $core_margin}] [expr {$core_ury + $core_margin}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $::env(PLATFORM_DIR)/make_tracks.tcl
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_urx - $core_llx}]
set die_urx [expr {[[$block getDieArea] xMax] / double($dbu)}]

# MACROS
# Each macro is found by its wrapper instance and its master, wherever synthesis put the level between them.
proc macro_in {parent master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock] && [regexp "^[string map {. \\.} $parent]\[./\]" $name]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "floorplan: [llength $found] macros under $parent, expected one" }
    set inst [lindex $found 0]
    if {[[$inst getMaster] getName] ne $master} { error "floorplan: $parent holds [[$inst getMaster] getName], expected $master" }
    return $inst
}

proc place_fixed {inst x y} {
    set dbu [[ord::get_db_block] getDefUnits]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# North row: flush with the north and west core edges, port 0 facing the logic below.
set x $core_llx
foreach {parent master} $north_row {
    set inst [macro_in $parent $master]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    place_fixed $inst $x [expr {$core_ury - $height}]
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $north_row_gap}]
}

# Bank row: centred, top edge snapped just above a global routing cell line nearest the planned bottom.
set row_width [expr {-$bank_channel}]
foreach {parent master} $bank_row {
    set row_width [expr {$row_width + [[[macro_in $parent $master] getMaster] getWidth] / double($dbu) + $bank_channel}]
}
set x [expr {$core_llx + round(($core_width - $row_width) / 2.0 / $site_width) * $site_width}]
foreach {parent master} $bank_row {
    set inst [macro_in $parent $master]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set top [expr {round(($bank_row_bottom + $height - $gcell_offset) / $gcell_size) * $gcell_size + $gcell_offset}]
    place_fixed $inst $x [expr {$top - $height}]
    lappend bank_boxes [list $x [expr {$top - $height}] [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}] $top]
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $bank_channel}]
}

# PINS
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
        if {![llength $matched]} { error "floorplan: no port matches $pattern" }
        lappend names {*}$matched
    }
    return $names
}

# West edge, upwards from the southwest corner, by interface.
foreach {group start patterns} $west_pins {
    set y [expr {$core_lly + $start}]
    foreach name [ports_of $patterns] {
        place_pin -pin_name $name -layer met3 -location [list 0 $y] -force_to_die_boundary
        set y [expr {$y + $pin_pitch}]
    }
}

# East edge, downwards from the northeast corner.
set y [expr {$core_ury - $east_pins_top}]
foreach name [ports_of $east_pins] {
    place_pin -pin_name $name -layer met3 -location [list $die_urx $y] -force_to_die_boundary
    set y [expr {$y - $pin_pitch}]
}

# South edge.
foreach {offset pattern} $south_pins {
    place_pin -pin_name [ports_of $pattern] -layer met2 -location [list [expr {$core_llx + $offset}] 0] -force_to_die_boundary
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# A row piece that got no tap, such as a short one beside a macro, keeps no cells.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} { dict lappend taps_at [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0] }
}
set untapped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    if {[dict exists $taps_at [$box yMin]]} {
        foreach x [dict get $taps_at [$box yMin]] { if {$x >= [$box xMin] && $x < [$box xMax]} { set tapped 1; break } }
    }
    if {$tapped} continue
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr untapped
}
puts "floorplan: $untapped row pieces without a tap blocked"

# KEEP-OUTS
# The channels between the banks are kept for the broadcast and lane buses that cross the bank row.
foreach left [lrange $bank_boxes 0 end-1] right [lrange $bank_boxes 1 end] {
    set blockage [odb::dbBlockage_create $block [expr {round([lindex $left 2] * $dbu)}] [expr {round([lindex $left 1] * $dbu)}] \
        [expr {round([lindex $right 0] * $dbu)}] [expr {round([lindex $left 3] * $dbu)}]]
    $blockage setSoft
}

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The core's met5 straps cross the macros and join the supply pins on their met4 edges.
define_pdn_grid -name sram -macro -default -halo $macro_halo
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

# The grid is fed only at the ends of its met5 straps on the west and east edges, so those ends alone stay pins of the
# supply nets; the generator also makes each whole strap a pin.
foreach net {VDD VSS} {
    set bterm [lindex [[$block findNet $net] getBTerms] 0]
    set ends {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box dx] > 2 * [$box dy]} continue
            lappend ends [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
    }
    foreach end $ends {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin {*}$end
        $bpin setPlacementStatus FIRM
    }
    puts "floorplan: $net fed at [llength $ends] met5 strap ends"
}

# SCAN
source flow/scan_swap.tcl

# PLACEMENT GUIDE
# The group's registers stay in a box at the northeast core corner, and their logic follows. It comes after the swap,
# which makes the registers anew.
lassign $read_port_guide parent width height
set region [odb::dbRegion_create $block $parent]
odb::dbBox_create $region [expr {[$core xMax] - round($width * $dbu)}] [expr {[$core yMax] - round($height * $dbu)}] [$core xMax] [$core yMax]
$region setRegionType SUGGESTED
set group [odb::dbGroup_create $region $parent]
set members 0
foreach inst [$block getInsts] {
    if {[string match $parent.* [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
if {!$members} { error "floorplan: nothing under $parent to guide" }
puts "floorplan: $members cells of $parent guided to the northeast corner"

# SAVE
file mkdir $::env(STAGE_DIR)
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
