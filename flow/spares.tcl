source flow/settings.tcl
set started [clock seconds]

# DATABASE
read_db $::env(PLACE_DB)
source flow/libraries.tcl
source flow/constraints.tcl
source $::env(PNR_SETUP)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core_box [$block getCoreArea]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
read_checked_sdc $::env(SDC_FUNC)
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set failures {}

foreach inst [$block getInsts] {
    if {[string match $spare_pattern [$inst getName]]} { error "spares: [$inst getName] already stands in the netlist" }
}

# ROWS
# Sites are counted from the core's west edge. Each row lists what takes its sites: fixed cells such as taps, macros
# with their halo, and blockages, the bank channels' soft ones included. The logic is legalized around the spares
# afterwards, since its own gaps are too short for a cluster.
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set row_count [expr {[$core_box dy] / $row_dbu}]
set site_count [expr {[$core_box dx] / $site_dbu}]
proc row_of {y} { expr {($y - [$::core_box yMin]) / $::row_dbu} }
proc site_of {x} { expr {($x - [$::core_box xMin]) / $::site_dbu} }

array set taken {}
proc take {xmin ymin xmax ymax} {
    set first [expr {max(0, [row_of $ymin])}]
    set last [expr {min($::row_count - 1, [row_of [expr {$ymax - 1}]])}]
    set from [expr {max(0, [site_of $xmin])}]
    set to [expr {min($::site_count, ($xmax - [$::core_box xMin] + $::site_dbu - 1) / $::site_dbu)}]
    for {set row $first} {$row <= $last} {incr row} { lappend ::taken($row) [list $from $to] }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] eq "PLACED"} continue
    if {[[$inst getMaster] isBlock]} {
        take [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    } else {
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set row_orient {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [row_of [$box yMin]]
    dict set row_orient $index [$row getOrient]
    lappend pieces($index) [list [site_of [$box xMin]] [site_of [$box xMax]]]
}

# Sites that no row covers are taken too.
for {set row 0} {$row < $row_count} {incr row} {
    set edge 0
    if {[info exists pieces($row)]} {
        foreach piece [lsort -integer -index 0 $pieces($row)] {
            if {[lindex $piece 0] > $edge} { lappend taken($row) [list $edge [lindex $piece 0]] }
            set edge [expr {max($edge, [lindex $piece 1])}]
        }
    }
    lappend taken($row) [list -1 0] [list $edge [expr {$site_count + 1}]]
    set taken($row) [lsort -integer -index 0 $taken($row)]
}

# Free runs of a row between two sites, a site kept clear next to every cell.
proc free_runs {row from to} {
    set runs {}
    set edge $from
    foreach interval $::taken($row) {
        lassign $interval start end
        if {$end + 1 <= $edge} continue
        if {$start - 1 > $edge} { lappend runs [list $edge [expr {min($start - 1, $to)}]] }
        set edge [expr {max($edge, $end + 1)}]
        if {$edge >= $to} break
    }
    return [lmap run $runs { if {[lindex $run 1] > [lindex $run 0]} { set run } else continue }]
}

# CLUSTER
# The widest cells are put first, each into the first run of the window that holds it, a site apart.
set cluster_cells {}
foreach {cell count} $spare_mix {
    set width [expr {[[$db findMaster $cell] getWidth] / $site_dbu}]
    for {set index 0} {$index < $count} {incr index} { lappend cluster_cells [list $cell $index $width] }
}
lappend cluster_cells [list $spare_tie 0 [expr {[[$db findMaster $spare_tie] getWidth] / $site_dbu}]]
set cluster_cells [lsort -integer -decreasing -index 2 $cluster_cells]

proc pack {row site} {
    set runs {}
    for {set offset 0} {$offset < $::spare_window_rows} {incr offset} {
        foreach run [free_runs [expr {$row + $offset}] $site [expr {$site + $::spare_window_sites}]] {
            lappend runs [list [expr {$row + $offset}] {*}$run]
        }
    }
    set spots {}
    foreach cell $::cluster_cells {
        set width [lindex $cell 2]
        set found 0
        for {set index 0} {$index < [llength $runs]} {incr index} {
            lassign [lindex $runs $index] run_row start end
            if {$end - $start < $width} continue
            lappend spots [list {*}$cell $run_row $start]
            lset runs $index [list $run_row [expr {$start + $width + 1}] $end]
            set found 1
            break
        }
        if {!$found} { return {} }
    }
    return $spots
}

# The window nearest the target, by its centre, that holds the whole cluster.
proc place_window {x y} {
    set row [expr {[row_of $y] - $::spare_window_rows / 2}]
    set site [expr {[site_of $x] - $::spare_window_sites / 2}]
    set reach_rows [expr {round($::spare_search / $::row_height)}]
    set reach_sites [expr {round($::spare_search / $::site_width)}]
    set step [expr {$::spare_window_sites / 6}]
    set candidates {}
    for {set dr -$reach_rows} {$dr <= $reach_rows} {incr dr} {
        set r [expr {$row + $dr}]
        if {$r < 0 || $r + $::spare_window_rows > $::row_count} continue
        for {set ds -$reach_sites} {$ds <= $reach_sites} {incr ds $step} {
            set s [expr {$site + $ds}]
            if {$s < 0 || $s + $::spare_window_sites > $::site_count} continue
            lappend candidates [list [expr {abs($dr) * $::row_height + abs($ds) * $::site_width}] $r $s]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance r s
        set spots [pack $r $s]
        if {[llength $spots]} { return $spots }
    }
    return {}
}

# LOGIC
# Registers keep their unit's instance name, so a unit's region is read from them. Other cells are counted for the
# reach, in bins of 10 um.
set logic_bins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {__(fill|decap|tap)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    dict set logic_bins [list [expr {$x / (10 * $dbu)}] [expr {$y / (10 * $dbu)}]] 1
    dict lappend unit_cells [lindex [split [string map {\\ {}} [$inst getName]] .] 0] [list $x $y]
}
proc median {values} { lindex [lsort -integer $values] [expr {[llength $values] / 2}] }

# A unit with two clusters is split at its median along its longer side.
proc unit_targets {points count} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    if {$count == 1} { return [list [list [median $xs] [median $ys]]] }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    concat [unit_targets [lrange $points 0 $half-1] 1] [unit_targets [lrange $points $half end] 1]
}

# TARGETS
set targets {}
foreach {cluster prefix count} $spare_units {
    set points {}
    dict for {top cells} $unit_cells { if {[string match $prefix $top]} { lappend points {*}$cells } }
    if {![llength $points]} { error "spares: no placed cell under $prefix" }
    set index 0
    foreach target [unit_targets $points $count] {
        lappend targets [expr {$count == 1 ? $cluster : "$cluster$index"}] $target
        incr index
    }
}

# The read port's second cluster stands at the north edge above its cells, where the I/O revision puts its pins.
lassign [dict get $targets [lindex $spare_north_cluster 1]] x y
lappend targets [lindex $spare_north_cluster 0] [list $x [expr {[$core_box yMax] - round([lindex $spare_north_cluster 2] * $dbu)}]]

# SPREAD
# Further clusters go, one at a time, to the logic farthest from every cluster, until the reach is met.
proc nearest {bin centres} {
    lassign $bin bx by
    set x [expr {($bx * 10 + 5) * $::dbu}]
    set y [expr {($by * 10 + 5) * $::dbu}]
    set best [expr {10 * [$::core_box dx] + 10 * [$::core_box dy]}]
    foreach centre $centres {
        set best [expr {min($best, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    return $best
}

set placed {}
set centres {}
proc place_cluster {cluster x y} {
    set spots [place_window $x $y]
    if {![llength $spots]} {
        lappend ::failures [format "no free window for cluster %s within %.0f um of (%.1f, %.1f)" $cluster $::spare_search [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
        return
    }
    set xs {}
    set ys {}
    foreach spot $spots {
        lassign $spot cell index width row site
        for {set offset 0} {$offset < $width} {incr offset} { lappend ::taken($row) [list [expr {$site + $offset}] [expr {$site + $offset + 1}]] }
        set ::taken($row) [lsort -integer -index 0 $::taken($row)]
        lappend xs [expr {[$::core_box xMin] + ($site + $width / 2.0) * $::site_dbu}]
        lappend ys [expr {[$::core_box yMin] + ($row + 0.5) * $::row_dbu}]
    }
    dict set ::placed $cluster $spots
    lappend ::centres [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

foreach {cluster target} $targets { place_cluster $cluster {*}$target }
set distances {}
dict for {bin one} $logic_bins { dict set distances $bin [nearest $bin $centres] }
set spread 0
while 1 {
    set far ""
    set worst 0
    dict for {bin distance} $distances { if {$distance > $worst} { set worst $distance; set far $bin } }
    if {$worst <= $spare_reach * $dbu} break
    set cluster [format "%s%02d" $spare_spread_name $spread]
    incr spread
    lassign $far bx by
    set before [llength $centres]
    place_cluster $cluster [expr {($bx * 10 + 5) * $dbu}] [expr {($by * 10 + 5) * $dbu}]
    if {[llength $centres] == $before} break
    set centre [lindex $centres end]
    dict for {bin distance} $distances { dict set distances $bin [expr {min($distance, [nearest $bin [list $centre]])}] }
}
set reach [expr {$worst / double($dbu)}]
puts [format "spares: %d unit clusters and %d spread clusters, reach %.0f um" [expr {[dict size $placed] - $spread}] $spread $reach]

# INSERTION
# Every input is tied to its own cluster's tie cell and every output is left open. The gates and the tie cell are held
# against repair; the flip-flops are left free, since the tree builder stops on a held flip-flop.
set spare_count 0
set list [open $reports/spare_cells.csv w]
puts $list "name,cell,x_um,y_um,orient,cluster"
dict for {cluster spots} $placed {
    set high [odb::dbNet_create $block spare_${cluster}_high]
    set low [odb::dbNet_create $block spare_${cluster}_low]
    foreach spot $spots {
        lassign $spot cell index width row site
        regsub {^sky130_fd_sc_hd__} $cell {} kind
        set name [expr {$cell eq $spare_tie ? "spare_${cluster}_tie" : "spare_${cluster}_${kind}_$index"}]
        set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
        $inst setOrient [dict get $row_orient $row]
        $inst setLocation [expr {[$core_box xMin] + $site * $site_dbu}] [expr {[$core_box yMin] + $row * $row_dbu}]
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {$cell eq $spare_tie} {
                $iterm connect [expr {[$mterm getName] eq "HI" ? $high : $low}]
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect [expr {[regexp {__sdfrtp_} $cell] ? $low : $high}]
            }
        }
        if {![regexp {__sdfrtp_} $cell]} { set_dont_touch $name }
        lassign [$inst getLocation] x y
        puts $list [format "%s,%s,%.3f,%.3f,%s,%s" $name $cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] $cluster]
        incr spare_count
    }
    set_dont_touch [list spare_${cluster}_high spare_${cluster}_low]
}
close $list
global_connect

# LEGALIZATION
# The logic gives way to the fixed clusters; the nets of the cells that moved are repaired again.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set locations [dict create]
foreach inst [$block getInsts] { dict set locations $inst [$inst getLocation] }
detailed_placement
set moved 0
set displacement 0
foreach inst [$block getInsts] {
    if {![dict exists $locations $inst]} continue
    lassign [dict get $locations $inst] x0 y0
    lassign [$inst getLocation] x y
    if {$x == $x0 && $y == $y0} continue
    incr moved
    set displacement [expr {max($displacement, abs($x - $x0) + abs($y - $y0))}]
}
puts [format "spares: %d cells of the logic moved, at most %.1f um" $moved [expr {$displacement / double($dbu)}]]
estimate_parasitics -placement
repair_design
detailed_placement

# CHECKS
foreach inst [$block getInsts] {
    if {![string match $spare_pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] open" }
    }
}
if {[catch {check_placement -verbose} message]} { lappend failures "illegal placement: $message" }

# IMPLANT SPACING
# A spare that breaks npc.2 with a neighbouring cell of the logic moves that cell a site away; two spares that break it
# together are a fault of the cluster.
source flow/implant_spacing.tcl
set parted [npc_conflicts]
set spare_pairs [lmap name $parted { if {[string match $spare_pattern $name]} { set name } else continue }]
if {[llength $spare_pairs]} { lappend failures "[llength $spare_pairs] spares break npc.2, such as [lrange $spare_pairs 0 4]" }
if {[llength $parted] && ![llength $spare_pairs]} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set_placement_padding -instances $parted -left 1 -right 1
    detailed_placement
    set left [llength [npc_conflicts]]
    if {$left} { lappend failures "$left cells still break npc.2 next to a spare" }
    puts "spares: [llength $parted] cells of the logic parted from spares for npc.2"
}

if {[llength $failures]} {
    foreach failure $failures { puts "spares: FAIL $failure" }
    exit 1
}

# SAVE
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
write_verilog $::env(STAGE_DIR)/$::env(TOP).v

# SUMMARY
set logic_area 0
set spare_area 0
set macro_area 0
set logic_cells 0
set spare_ties 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match $spare_pattern [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        if {[$master getName] eq $spare_tie} { incr spare_ties }
    } elseif {[$master getType] eq "CORE" && ![regexp {__(fill|decap|tap)} [$master getName]]} {
        set logic_area [expr {$logic_area + $area}]
        incr logic_cells
    }
}
set core_area [expr {[$core_box dx] * double([$core_box dy]) / $dbu / $dbu}]
set summary [open $reports/summary.txt w]
puts $summary [format "spare_clusters %d\nspare_cells %d\nspare_ties %d\nspare_area_um2 %.0f" [dict size $placed] \
    [expr {$spare_count - $spare_ties}] $spare_ties $spare_area]
puts $summary [format "spare_share_of_instances_pct %.2f\nspare_share_of_cell_area_pct %.2f\nspare_reach_um %.0f" \
    [expr {100.0 * $spare_count / ($logic_cells + $spare_count)}] [expr {100.0 * $spare_area / ($logic_area + $spare_area)}] $reach]
puts $summary [format "placed_cells %d\ncell_area_um2 %.0f" $logic_cells $logic_area]
puts $summary [format "utilization_pct %.2f\nutilization_with_spares_pct %.2f" [expr {100.0 * ($logic_area + $macro_area) / $core_area}] \
    [expr {100.0 * ($logic_area + $spare_area + $macro_area) / $core_area}]]
puts $summary "runtime_s [expr {[clock seconds] - $started}]"
close $summary
puts [read [set handle [open $reports/summary.txt]]]
close $handle
