# ------------------------------------------------------------------------------
# finish.tcl
# Fill, checks and views of the ERROR_COUNT clear change
# ------------------------------------------------------------------------------

source flow/common.tcl
source eco/error_clear/common.tcl

set start_cells [start_cell_places $::env(START_DB)]
set removed_fill [split [string trim [read [open $reports/edit_removed_fill.txt]]] \n]
load_stage repair
set block [ord::get_db_block]

# ==== Fill ====================================================================

# Only the sites that the new cells left free are empty. The new fill takes
# a prefix of its own, so that no name of release 1.1 is used again.
filler_placement -prefix ECO_FILL_ {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose -report_file_name $reports/final_placement.rpt

stop_on_faults $block finish
check_start_cells $block $start_cells $removed_fill
set added [llength [new_cells $block $eco_prefix]]
set fill 0
foreach inst [$block getInsts] {
    if {[string match ECO_FILL_* [$inst getName]]} { incr fill }
}
set channel [open $reports/final_changes.txt w]
puts $channel "cells_added $added"
puts $channel "fill_added $fill"
puts $channel "fill_removed [llength $removed_fill]"
close $channel

# ==== Views ===================================================================

save_stage final
write_def $build/final.def
write_verilog $build/final.v

# ==== Final checks ============================================================

check_antennas -report_file $reports/final_antennas.txt

set ::clock_tree_built 1
read_constraints
check_constraints final

set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 X
foreach {corner extraction} {ss max ff min} {
    extract_parasitics -ext_model_file $rules.$extraction.calibre
    write_spef $build/final_$corner.spef
}
foreach corner {ss ff} {
    read_spef -corner $corner $build/final_$corner.spef
}
report_timing_summary final
