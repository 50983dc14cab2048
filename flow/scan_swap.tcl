# Until the chains are stitched by location after global placement, each scan input takes the flip-flop's own output.

set scan_twins {
    dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp dfrbp sdfrbp dfsbp sdfsbp
    dfxbp sdfxbp dfrtn sdfrtn dfbbp sdfbbp dfbbn sdfbbn
}
set block [ord::get_db_block]
set db [ord::get_db]

set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__([a-z]+)_([0-9]+)$} [$master getName] -> kind drive]} continue
    if {![dict exists $scan_twins $kind]} continue
    set twin [$db findMaster sky130_fd_sc_hd__[dict get $scan_twins $kind]_$drive]
    if {$twin eq "NULL"} { error "scan: no scan twin for [$master getName]" }

    set name [$inst getName]
    set location [$inst getLocation]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    $inst setLocation {*}$location
    dict for {pin net} $pins { [$inst findITerm $pin] connect $net }

    set output [expr {[dict exists $pins Q] ? "Q" : "Q_N"}]
    if {![dict exists $pins $output]} {
        dict set pins $output [odb::dbNet_create $block ${name}_scan_hold]
        [$inst findITerm $output] connect [dict get $pins $output]
    }
    [$inst findITerm SCD] connect [dict get $pins $output]
    [$inst findITerm SCE] connect $enable
    incr swapped
}
global_connect
puts "scan: $swapped flip-flops swapped for scan flip-flops"
