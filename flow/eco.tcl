# ------------------------------------------------------------------------------
# eco.tcl
# Repair on extracted parasitics and reroute
# ------------------------------------------------------------------------------

source flow/common.tcl

load_stage droute
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_thread_count 12

set block [ord::get_db_block]

# ==== Extracted parasitics ====================================================

# Estimates after global routing ran well below extraction, which left
# thousands of slew misses for sign-off, so the last repair works on the
# extracted wires
foreach corner {ss ff} {
    read_spef -corner $corner $build/droute_$corner.spef
}
report_check_types -max_slew -max_capacitance -violators -corner ss > $reports/eco_before_electrical.txt
report_timing_summary eco_before

# ==== Repair ==================================================================

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05

# Only new and resized cells may move, so that the other wires stay valid
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
pad_npc_cells
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Changed nets get new guides. Every signal wire is then removed and the
# whole design routed again from its guides, because routing only the
# changed nets between the kept wires stopped on pins of resized cells that
# those wires covered (DRT-1231). Wires removed ahead of the incremental
# global route would mark every net for rerouting.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
}
puts "eco: $changed cells new, resized or moved, $wires wires removed"

# ==== Detailed route ==========================================================

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set route_arguments [list -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_arguments

pad_npc_cells
for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas] == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route {*}$route_arguments
}
check_antennas -report_file $reports/eco_antennas.txt

set channel [open $reports/eco_violations.txt w]
puts $channel "router violations [detailed_route_num_drvs]"
close $channel

save_stage eco
