# ------------------------------------------------------------------------------
# plant_floorplan_fault.tcl
# Copy of a placed database with one planted fault
# ------------------------------------------------------------------------------

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc first_cell {} {
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} { return $inst }
    }
}

switch $::env(FAULT) {
    rotated_macro {
        set macro [$block findInst u_bb0.u_sram]
        $macro setPlacementStatus PLACED
        $macro setOrient R0
        $macro setPlacementStatus FIRM
    }
    cell_in_notch {
        [first_cell] setLocation [expr {[$die xMax] - 200 * $dbu}] [expr {[$die yMax] - 200 * $dbu}]
    }
    pin_on_notch_edge {
        place_pin -pin_name s_axis_tvalid -layer met3 -pin_size {1.2 0.3} \
            -location [list [expr {[$die xMax] / double($dbu) - 0.6}] [expr {[$die yMax] / double($dbu) - 100.0}]]
    }
    pin_on_wrong_edge {
        place_pin -pin_name apb_psel -layer met3 -pin_size {1.2 0.3} -location {0.6 200.0}
    }
    unplaced_cell {
        [first_cell] setPlacementStatus NONE
    }
    missing_taps {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [lindex [$inst getLocation] 0] < 300 * $dbu} {
                odb::dbInst_destroy $inst
            }
        }
    }
    default {
        error "unknown fault $::env(FAULT)"
    }
}

write_db $::env(FAULT_OUTPUT)
