# ------------------------------------------------------------------------------
# views.tcl
# Abstract LEF and one corner's timing model
# ------------------------------------------------------------------------------

source flow/common.tcl

# One corner is loaded in each session, because with both loaded the fast
# model takes the slow clock-to-output delays and hides hold misses above
set corner $::env(CORNER)
set views  $build/views
file mkdir $views

define_corners $corner
read_liberty [expr {$corner eq "ss" ? $lib_slow : $lib_fast}]
read_liberty $sram_lib
read_db $build/final.odb
read_spef $build/final_$corner.spef

set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_constraints

# The ports' driving cells would be counted into every arc of the model, so
# inputs are given an ideal drive here and the integrator's drivers apply
set_drive 0 [all_inputs]

write_timing_model -library_name emporia_wvd_$corner -cell_name emporia_wvd \
    $views/emporia_wvd_$corner.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/emporia_wvd.lef
    write_verilog $views/emporia_wvd.v
    file copy -force $build/final_ss.spef $views/emporia_wvd_ss.spef
    file copy -force $build/final_ff.spef $views/emporia_wvd_ff.spef
    file copy -force $sdc_file $views/emporia_wvd.sdc
}
