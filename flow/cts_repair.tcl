# ------------------------------------------------------------------------------
# cts_repair.tcl
# Setup and hold repair on the built tree
# ------------------------------------------------------------------------------

source flow/common.tcl

load_stage cts

# The port budgets follow the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again with propagated clocks
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# ==== Repair ==================================================================

pad_npc_cells
repair_timing -setup -repair_tns 100
estimate_parasitics -placement
# Extraction after routing took 0.14 ns of fast-corner hold slack from
# the placement estimate in the first routed run, hence the 0.2 ns margin
repair_timing -hold -hold_margin 0.2 -setup_margin 0.3

# ==== Legalization ============================================================

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/cts_repair_placement.rpt

# ==== Reports =================================================================

estimate_parasitics -placement
check_constraints cts_repair
report_timing_summary cts_repair

# Worst and total negative slack by corner
set channel [open $reports/cts_repair_corners.txt w]
foreach corner {ss ff} {
    foreach delay {max min} {
        set worst [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner \
                                             -group_path_count 1 -sort_by_slack] 0] slack]
        set total 0.0
        foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0.0 \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set total [expr {$total + [get_property $path slack]}]
        }
        puts $channel [format "%-3s %-4s wns %8.3f  tns %10.3f" $corner $delay $worst $total]
    }
}
close $channel

save_stage cts_repair
