# ------------------------------------------------------------------------------
# spare_nets.tcl
# Spare cells held through antenna repair
# ------------------------------------------------------------------------------

# The spare tie nets are dont_touch, and repair_antennas stops on the first
# diode it gives one (ODB-0373). They are released for the repair and held
# again after it, so a long tie wire gets its diode like any other net. The
# repair's legalization also turned the spare flops beside new diodes from
# FIRM to PLACED without moving them (run spare_1), so every spare is
# checked in its place and fixed again.
proc repair_antennas_spared {args} {
    set block [ord::get_db_block]
    set held {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] && [string match spare_* [$net getName]]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    set places {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            dict set places [$inst getName] [$inst getLocation]
        }
    }

    repair_antennas {*}$args

    foreach net $held { $net setDoNotTouch 1 }
    dict for {name place} $places {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getLocation] ne $place} {
            error "antenna repair moved or removed the spare cell $name"
        }
        $inst setPlacementStatus FIRM
    }
}
