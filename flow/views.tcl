source flow/settings.tcl
source flow/constraints.tcl
set started [clock seconds]
set views $::env(VIEWS_DIR)
set top $::env(TOP)

read_db $::env(VIEW_DB)

switch $::env(VIEW_STEP) {
    timing {
        # CORNER
        # The SRAMs have a typical view only, which serves both corners.
        set corner $::env(VIEW_CORNER)
        switch $corner {
            ss_100C_1v60 {
                set lib $::env(LIB_SLOW)
                set rules $::env(RC_RULES_MAX)
            }
            ff_n40C_1v95 {
                set lib $::env(LIB_FAST)
                set rules [string map {.max. .min.} $::env(RC_RULES_MAX)]
            }
            default { error "views: no corner named $corner" }
        }
        read_liberty $lib
        foreach sram $::env(SRAM_LIBS) { read_liberty $sram }

        # PARASITICS
        extract_parasitics -ext_model_file $rules
        write_spef $views/${top}_$corner.spef
        read_spef $views/${top}_$corner.spef

        # CONSTRAINTS
        # set_driving_cell is skipped while the mode is read, so that no arc of the timing model holds an outside
        # driver. The top times its own drivers.
        rename ::set_driving_cell ::views_set_driving_cell
        proc ::set_driving_cell {args} { incr ::skipped_drivers }
        set ::skipped_drivers 0
        set ::clock_tree_built 1
        read_checked_sdc $::env(SDC_FUNC)
        rename ::set_driving_cell {}
        rename ::views_set_driving_cell ::set_driving_cell
        set_propagated_clock [all_clocks]
        puts "views: $::skipped_drivers set_driving_cell commands skipped"

        # TIMING MODEL
        write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
        set step "$corner timing"
    }
    abstract {
        # CONSTRAINTS
        # Port budgets refer to the register nearest the mean clock arrival, so the slow corner's parasitics are read
        # before the mode.
        read_liberty $::env(LIB_SLOW)
        foreach sram $::env(SRAM_LIBS) { read_liberty $sram }
        read_spef $views/${top}_ss_100C_1v60.spef
        set ::clock_tree_built 1
        read_checked_sdc $::env(SDC_FUNC)
        set_propagated_clock [all_clocks]
        write_sdc $views/$top.sdc

        # ABSTRACT AND NETLIST
        # Every layer that the block uses is blocked over its whole outline, so the top routes nothing across it.
        write_abstract_lef -bloat_occupied_layers $views/$top.lef
        write_verilog -remove_cells $fill_cells $views/$top.v

        # PIN ORDER
        # Signal pins by edge, in order along it: west and east from south to north, south and north from west to east.
        set block [ord::get_db_block]
        set dbu [$block getDefUnits]
        source flow/pin_side.tcl
        set pins {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set edge [side_of $bterm]
            if {$edge eq "inside"} { error "views: pin [$bterm getName] is not on the die's edge" }
            set along [expr {$edge in {west east} ? $y : $x}]
            lappend pins [list $edge $along [$bterm getName] [[$shape getTechLayer] getName] \
                [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
        }
        set order [open $views/${top}_pins.csv w]
        puts $order "edge,pin,layer,x_um,y_um"
        foreach edge {west south east north} {
            foreach pin [lsort -integer -index 1 [lmap pin $pins { if {[lindex $pin 0] eq $edge} { set pin } else continue }]] {
                puts $order [join [list $edge {*}[lrange $pin 2 end]] ,]
            }
        }
        close $order
        set step abstract
    }
    default { error "views: no step named $::env(VIEW_STEP)" }
}

puts "views: $step took [expr {[clock seconds] - $started}] s"
