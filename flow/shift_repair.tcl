# ------------------------------------------------------------------------------
# shift_repair.tcl
# Setup and hold repair in the scan shift mode
# ------------------------------------------------------------------------------

source flow/common.tcl

load_stage cts_repair

# In shift the three clocks come from one tester source, so paths between the
# domains, the scan data pins and the reset bypass are timed only in this mode.
# Delay added here lies on paths that func leaves untimed for hold or bounds
# with the 10 ns crossing limit, which the groute stage reports again.
set ::env(SDC_MODE) shift
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# ==== Before repair ===========================================================

proc report_corners {file} {
    set channel [open $file w]
    foreach corner {ss ff} {
        foreach delay {max min} {
            set worst [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner \
                                                 -group_path_count 1 -sort_by_slack] 0] slack]
            set count 0
            set total 0.0
            foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0.0 \
                              -group_path_count 100000 -endpoint_path_count 1] {
                incr count
                set total [expr {$total + [get_property $path slack]}]
            }
            puts $channel [format "%-3s %-4s wns %8.3f  tns %10.3f  endpoints %5d" \
                               $corner $delay $worst $total $count]
        }
    }
    close $channel
}

report_corners $reports/shift_before_corners.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/shift_before_hold.txt

# ==== Repair ==================================================================

# The shift path from rst_mem_n to s_axis_tready passes straight through the
# block and lost 0.6 ns to routing in the first routed run, so setup is
# repaired with a margin
pad_npc_cells
repair_timing -setup -setup_margin 1.0 -repair_tns 100
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1

# ==== Legalization ============================================================

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/shift_repair_placement.rpt

# ==== Reports =================================================================

estimate_parasitics -placement
report_timing_summary shift_repair
report_corners $reports/shift_repair_corners.txt

save_stage shift_repair
