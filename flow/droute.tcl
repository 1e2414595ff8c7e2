# ------------------------------------------------------------------------------
# droute.tcl
# Detailed routing on met1 to met4
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/spare_nets.tcl

load_stage groute

# Detailed routing is most of the run, so it takes 12 of the 15 cores and
# leaves three to checks that run beside it
set_thread_count 12

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set route_arguments [list -output_drc $reports/droute_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_arguments

# ==== Antennas ================================================================

# Rerouted long nets can break the antenna rule again after the repair at
# global route, so diodes are added and the changed nets routed again. The
# repair routes a net with a new diode again globally, on the lower layers:
# in run spare_1 an SRAM column root's 1.4 mm net took 1,072 um of met1 so,
# and its macro buffers saw 0.757 ns of slew at ss, over the limit. The
# trunk guides are therefore lifted again before each detailed route.
source flow/clock_guides.tcl
pad_npc_cells
for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas] == 0} break
    repair_antennas_spared sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    lift_clock_guides
    detailed_route {*}$route_arguments
}
check_antennas -report_file $reports/droute_antennas.txt

set channel [open $reports/droute_violations.txt w]
puts $channel "router violations [detailed_route_num_drvs]"
close $channel

save_stage droute
