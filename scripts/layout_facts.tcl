source flow/pin_side.tcl

read_db $::env(FACTS_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set facts [open $::env(FACTS).new w]
puts $facts [list die [$block getDefUnits] [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# PINS
foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    puts $facts [list pin [$bterm getName] [[$bterm getNet] getSigType] [side_of $bterm] [lsort $boxes]]
}

# SUPPLY WIRES
# A via is named with its origin; its cut and enclosures follow from the name.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getBlockVia]
                if {$via eq "NULL"} { set via [$wire getTechVia] }
                set shape [list via [$via getName] {*}[$wire getViaXY]]
            } else {
                set shape [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
            puts $facts [list wire [$net getName] $shape [$wire getWireShapeType]]
        }
    }
}

# INSTANCES
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $facts [list inst [$inst getName] [$master getName] [expr {[$master isBlock] ? "macro" : "cell"}] \
        {*}[$inst getLocation] [$inst getOrient]]
}

# A facts file without its last line was cut short.
puts $facts end
close $facts
file rename -force $::env(FACTS).new $::env(FACTS)
puts "layout_facts: $::env(FACTS_DB) written to $::env(FACTS)"
