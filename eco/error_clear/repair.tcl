# ------------------------------------------------------------------------------
# repair.tcl
# Timing of the new cells and nets on extracted wires
# ------------------------------------------------------------------------------

source flow/common.tcl
source eco/error_clear/common.tcl

set start_cells [start_cell_places $::env(START_DB)]
set removed_fill [split [string trim [read [open $reports/edit_removed_fill.txt]]] \n]

# ==== Corners =================================================================

set lib_typical $kit_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
define_corners ss tt ff
foreach {corner library} [list ss $lib_slow tt $lib_typical ff $lib_fast] {
    read_liberty -corner $corner $library
}
suppress_message STA 1140
foreach corner {ss tt ff} {
    read_liberty -corner $corner $sram_lib
}
unsuppress_message STA 1140
read_db $build/route.odb
apply_dont_use
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints
foreach corner {ss tt ff} {
    read_spef -corner $corner $build/route_$corner.spef
}

# ==== Paths and pins of the change ============================================

set new_pins {}
foreach inst [new_cells $block $eco_prefix] {
    lappend new_pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
}
set new_outputs [get_pins $new_pins -filter "direction==output"]
set new_loads {}
foreach pin $new_outputs {
    lappend new_loads {*}[get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
}

proc worst_through {delay corner pins} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -through $pins -sort_by_slack -group_path_count 1]
    if {![llength $paths]} { error "no $delay path through the new cells at $corner" }
    get_property [lindex $paths 0] slack
}

# Slew is held to the settings' margin under the limit, as in the eco rounds
proc slew_misses {pins} {
    global slew_limit slew_margin
    set limit [expr {$slew_limit * (1.0 - $slew_margin / 100.0)}]
    set misses {}
    foreach pin $pins {
        if {[get_property $pin slew_max] > $limit} { lappend misses $pin }
    }
    return $misses
}

set setup [worst_through max ss $new_outputs]
set hold  [worst_through min ff $new_outputs]
set misses [slew_misses [concat $new_loads $new_pins]]
puts [format "repair: through the new cells setup %.3f ns at ss, hold %.3f ns at ff, %d pins over the slew margin" \
          $setup $hold [llength $misses]]

set channel [open $reports/repair_new_paths.txt w]
puts $channel [format "setup_ss %.3f\nhold_ff %.3f\nslew_misses %d" $setup $hold [llength $misses]]
close $channel
report_checks -path_delay max -corner ss -through $new_outputs -fields {slew cap fanout} -digits 3 \
    > $reports/repair_setup_ss.txt
report_checks -path_delay min -corner ff -through $new_outputs -fields {slew cap fanout} -digits 3 \
    > $reports/repair_hold_ff.txt

# ==== Repair ==================================================================

# Only new cells may change, and only in size. None was needed on the first
# route of the change, and a miss stops the stage for a decision.
if {$setup < 0.05 || $hold < 0.05 || [llength $misses]} {
    foreach pin $misses { puts "repair: [get_full_name $pin] at [get_property $pin slew_max] ns" }
    error "the new paths need repair"
}

stop_on_faults $block repair
check_start_cells $block $start_cells $removed_fill
save_stage repair
