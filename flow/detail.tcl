# ------------------------------------------------------------------------------
# detail.tcl
# Detailed placement and legality check
# ------------------------------------------------------------------------------

source flow/common.tcl

load_stage repair
read_constraints
set_wire_parasitics

pad_npc_cells
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/detail_placement.rpt

estimate_parasitics -placement
report_timing_summary detail
save_stage detail
