# ------------------------------------------------------------------------------
# place.tcl
# Timing-driven global placement
# ------------------------------------------------------------------------------

source flow/common.tcl

load_stage spares
read_constraints
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

if {[info exists ::env(PLACE_TIMING_DRIVEN)]} {
    set place_timing_driven $::env(PLACE_TIMING_DRIVEN)
}
if {$place_timing_driven} {
    global_placement -timing_driven -density $place_density
} else {
    global_placement -density $place_density
}

estimate_parasitics -placement
check_constraints place
report_timing_summary place
save_stage place
