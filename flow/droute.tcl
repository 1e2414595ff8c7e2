# ------------------------------------------------------------------------------
# droute.tcl
# Detailed routing on met1 to met4
# ------------------------------------------------------------------------------

source flow/common.tcl

load_stage groute

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $reports/droute_drc.rpt -verbose 1

set channel [open $reports/droute_violations.txt w]
puts $channel "router violations [detailed_route_num_drvs]"
close $channel

# Rerouted long nets can break the antenna rule again after repair
check_antennas -report_file $reports/droute_antennas.txt

save_stage droute
