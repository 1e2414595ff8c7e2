# ------------------------------------------------------------------------------
# route.tcl
# Detailed route of the nets that the change touched
# ------------------------------------------------------------------------------

source flow/common.tcl
source eco/error_clear/common.tcl

set start_cells [start_cell_places $::env(START_DB)]
set removed_fill [split [string trim [read [open $reports/edit_removed_fill.txt]]] \n]
read_libraries
read_db $build/edit.odb
apply_dont_use
set block [ord::get_db_block]

# ==== Detailed route ==========================================================

# Only nets without wires are routed. The edit removed the wires of every
# net on a new or reconnected pin and of every net across a new cell.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count 4
set route_arguments [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_arguments

pad_npc_cells
check_antennas -report_file $reports/route_antennas.txt

set channel [open $reports/route_violations.txt w]
puts $channel "router violations [detailed_route_num_drvs]"
close $channel
if {[detailed_route_num_drvs] > 0} {
    error "[detailed_route_num_drvs] router violations after the route"
}

# ==== Checks ==================================================================

stop_on_faults $block route
check_start_cells $block $start_cells $removed_fill
save_stage route
