# ------------------------------------------------------------------------------
# detail.tcl
# Detailed placement and legality check
# ------------------------------------------------------------------------------

source flow/common.tcl

load_stage repair
read_constraints
set_wire_parasitics

# A tie cell beside some cells breaks the npc.2 implant rule, so it keeps a
# site free on each side
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/detail_placement.rpt

estimate_parasitics -placement
report_timing_summary detail
save_stage detail
