# ------------------------------------------------------------------------------
# repair.tcl
# Electrical and setup repair at the slow and fast corners
# ------------------------------------------------------------------------------

source flow/common.tcl

load_stage place
read_constraints
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# ==== Port buffers ============================================================

buffer_ports -inputs -outputs -buffer_cell [lindex $buffer_cell 0]

# The test controls are held by case analysis, which buffer_ports skips
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell [lindex $buffer_cell 0] -net [get_nets $port] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# ==== Repair ==================================================================

repair_design
repair_tie_fanout [lindex $tie_cell 0]/[lindex $tie_cell 2]
repair_tie_fanout [lindex $tie_cell 0]/[lindex $tie_cell 1]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

estimate_parasitics -placement
check_constraints repair
report_timing_summary repair
save_stage repair
