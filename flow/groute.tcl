# ------------------------------------------------------------------------------
# groute.tcl
# Global routing and antenna repair
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/spare_nets.tcl

load_stage shift_repair
set ::clock_tree_built 1
read_constraints
set_wire_parasitics

# ==== Layers ==================================================================

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Capacity is held back on met1 and met2, where pin access crowds, to keep
# detailed routing short. A trial that held back 70% of met1 and 50% of met2
# still had overflow after 30 extra iterations, so these are the shares of
# the first run that routed with none. met3 and met4 are held back no more:
# with 15% and 10% held there, the channel between the SRAM rows ran out of
# horizontal capacity and 29 nets of the deciding_3 database detoured to more
# than twice their half-perimeter plus 300 um, under the south macro row and
# up the gaps between the macros (2.8 mm for a 490 um net, 2.2 ns of slew at
# ss after extraction). Without it, 4 nets did, and the global route took
# 3.0 in place of 4.4 minutes.
foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.0 met4 0.0} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ==== Global route ============================================================

# Overflow stops the stage, with the congestion report left for diagnosis
set congestion_report $reports/groute_congestion.rpt
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose} message]} {
    puts "global route failed: $message"
    puts "congestion report: $congestion_report"
    error "global route overflow"
}

# ==== Repair on routed estimates ==============================================

# Routed wires are longer than the placement estimate, and the first routed
# run had 7,703 slew and 216 capacitance misses at ss, among them SRAM dout1
# pins at 110 fF against their 27.6 fF limit, so design and timing are
# repaired again on the global routes
estimate_parasitics -global_routing
pad_npc_cells
repair_electrical -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100

# Hold buffers on the m_axis_tready input took its setup slack from +0.70 to
# -0.37 ns in the second routed run, so hold repair here keeps a setup margin
# and leaves the last hold misses to the repair on extracted wires
repair_timing -hold -hold_margin 0.1 -setup_margin 0.3
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_timing.rpt

# ==== Antennas ================================================================

# Diodes are legalized with the npc.2 padding in force
pad_npc_cells
repair_antennas_spared sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_antennas -report_file $reports/groute_antennas.txt

check_placement -verbose -report_file_name $reports/groute_placement.rpt

# ==== Reports =================================================================

estimate_parasitics -global_routing
report_timing_summary groute

# Worst and total negative slack by corner
set channel [open $reports/groute_corners.txt w]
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

# ==== Clock trunks ============================================================

# After the last estimate of the stage, since the router's own routes keep
# the lower layers (flow/clock_guides.tcl)
source flow/clock_guides.tcl
lift_clock_guides

save_stage groute
