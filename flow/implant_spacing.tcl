# The cells of the implant spacing pairs in settings: each cell matching npc_parted whose edge meets an edge of a cell
# matching npc_neighbour in the same row.
proc npc_pairs {} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set pairs {}
    dict for {y cells} $rows {
        set edges {}
        foreach cell $cells {
            if {[regexp $::npc_neighbour [[[lindex $cell 2] getMaster] getName]]} {
                dict set edges [lindex $cell 0] 1
                dict set edges [lindex $cell 1] 1
            }
        }
        foreach cell $cells {
            lassign $cell x_min x_max inst
            if {[regexp $::npc_parted [[$inst getMaster] getName]] && ([dict exists $edges $x_min] || [dict exists $edges $x_max])} {
                lappend pairs $inst
            }
        }
    }
    return $pairs
}
