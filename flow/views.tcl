# ------------------------------------------------------------------------------
# views.tcl
# Hand-off timing models, abstract LEF, netlist and SDC
# ------------------------------------------------------------------------------

source flow/common.tcl
set_thread_count 2

set view  $::env(VIEW)
set views $build/views
file mkdir $views

# ==== Design at one corner ====================================================

# One corner is loaded in each session, because with both loaded the fast
# model takes the slow clock-to-output delays and hides hold misses above
set corner [expr {$view eq "sdc" ? "ss" : $view}]
if {$corner ni {ss ff}} {
    error "VIEW must be ss, ff or sdc, not $view"
}
define_corners $corner
read_liberty [dict get [list ss $lib_slow ff $lib_fast] $corner]
read_liberty $sram_lib
read_db $build/final.odb
read_spef $build/final_$corner.spef
set ::clock_tree_built 1

# ==== Constraints of both modes ===============================================

# The timer writes each mode out with its reference pins resolved, so the
# integrator does not need the sign-off installation's sdc.tcl, which the
# SDC sources
if {$view eq "sdc"} {
    read_constraints
    set sdc_view $views/emporia_wvd_$::env(SDC_MODE).sdc
    write_sdc -digits 4 $sdc_view

    # The written constraints lose the comments of the source, so the clk_core
    # skew schedule goes ahead of them as a table, with the plan and the
    # offsets that the clock-target check measured on this final database
    set plan {}
    set measured {}
    foreach target_corner {ss tt ff} {
        set report $reports/clock_targets_$target_corner.txt
        if {![file exists $report]} {
            error "$report is missing: run make own-checks on the final database first"
        }
        set channel [open $report]
        set text [read $channel]
        close $channel
        if {![regexp {on final\.odb} $text]
            || ![regexp -line {^SRAM offset \(ns\)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \+- ([0-9.]+)} $text -> value planned tolerance]} {
            error "$report gives no SRAM offset measured on final.odb"
        }
        dict set plan $target_corner $planned
        dict set measured $target_corner $value
    }
    set lines {}
    lappend lines "# clk_core skew schedule"
    lappend lines "#"
    lappend lines "# The clock tree builds these arrivals, and no constraint below sets them."
    lappend lines "# Offsets are in ns from the mean arrival at the core group: the plan, with"
    lappend lines "# a tolerance of $tolerance ns, and the offset measured on this block's"
    lappend lines "# final database with its extracted parasitics, one corner at a time."
    # VIEWS_RUN names the run whose database the views come from
    if {[info exists ::env(VIEWS_RUN)] && $::env(VIEWS_RUN) ne ""} {
        lappend lines "# Measured on the final database of run $::env(VIEWS_RUN)."
    }
    lappend lines "# clk_mem and pclk have balanced trees without a schedule."
    lappend lines "#"
    lappend lines [format "#   %-6s %-34s %6s %6s %6s  %9s %6s %6s  %s" group members "plan ss" tt ff "final ss" tt ff reason]
    lappend lines [format "#   %-6s %-34s %6s %6s %6s  %9s %6s %6s  %s" core "clk_core registers but the" 0 0 0 0 0 0 reference]
    lappend lines "#          read capture registers"
    set row [format "#   %-6s %-34s %6s %6s %6s  %9s %6s %6s  %s" SRAM "clk0 and clk1 of the eight macros" \
                 [dict get $plan ss] [dict get $plan tt] [dict get $plan ff] \
                 [dict get $measured ss] [dict get $measured tt] [dict get $measured ff] "read stage"]
    lappend lines $row
    set continued "#          and their 256 dout1 capture"
    lappend lines "[format %-*s [string first "read stage" $row] $continued]gains 1 ns"
    lappend lines "#          registers"
    lappend lines "#"
    lappend lines "# The stage after each read capture gains 1 ns at ss, and paths from"
    lappend lines "# registers into the macros give up the same 1 ns. The capture registers"
    lappend lines "# keep their macro's arrival because dout1 holds only until shortly after"
    lappend lines "# the next rising edge of clk1."
    lappend lines ""
    set channel [open $sdc_view]
    set body [read $channel]
    close $channel
    set channel [open $sdc_view w]
    puts -nonewline $channel "[join $lines \n]\n$body"
    close $channel
    exit
}

# ==== Timing model ============================================================

# The SDC's buf_2 on every input would be counted into each arc and into the
# clock insertion delays, so it is skipped while the constraints are read and
# the integrator's own drivers apply
set ::env(SDC_MODE) func
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set corner_name [dict get {ss ss_100C_1v60 ff ff_n40C_1v95} $corner]
write_timing_model -library_name emporia_wvd__$corner_name -cell_name emporia_wvd \
    $views/emporia_wvd__$corner_name.lib

if {$corner eq "ff"} {
    exit
}

# ==== Netlist =================================================================

write_verilog $views/emporia_wvd.v

# ==== Abstract LEF ============================================================

# The tool obstructs every occupied layer over the whole bounding box, notch
# included. The obstructions are cut back to the L less the notch keep-out,
# where the floorplan blocked every layer. The L is not given as an OVERLAP
# polygon, because the kit's technology LEF has no OVERLAP layer and the LEF
# reader then drops every obstruction of the macro.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "met1" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}
if {![llength $keepout]} {
    error "no met1 obstruction reaches the upper right die corner, so the notch keep-out is unknown"
}
lassign $keepout keepout_x keepout_y

write_abstract_lef -bloat_occupied_layers $views/emporia_wvd_full.lef

set channel [open $views/emporia_wvd_full.lef]
set text [read $channel]
close $channel
file delete $views/emporia_wvd_full.lef

set start [string first "  OBS" $text]
set end   [string first "END emporia_wvd" $text]
set obstructions [string range $text $start [expr {$end - 1}]]
set occupied [regexp -all -inline {LAYER (\S+) ;\s+RECT  0 0 \S+ \S+ ;} $obstructions]
if {![llength $occupied] || [llength $occupied] != 2 * [regexp -all {LAYER} $obstructions]} {
    error "write_abstract_lef gave obstructions other than one whole-block rectangle a layer"
}

set lines [list "  OBS"]
foreach {match layer} $occupied {
    lappend lines "    LAYER $layer ;"
    lappend lines [format "     RECT  0 0 %.3f %.3f ;" $width $keepout_y]
    lappend lines [format "     RECT  0 %.3f %.3f %.3f ;" $keepout_y $keepout_x $height]
}
lappend lines "  END"

set text [string replace $text $start [expr {$end - 1}] "[join $lines \n]\n"]

set channel [open $views/emporia_wvd.lef w]
puts -nonewline $channel $text
close $channel
