# ------------------------------------------------------------------------------
# repair.tcl
# Electrical and setup repair at the slow and fast corners
# ------------------------------------------------------------------------------

source flow/common.tcl

load_stage place
read_constraints
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ==== Read capture registers ==================================================

# Each dout1 bit's capture register, and the mux ahead of it where there is
# one, is placed beside its pin. The global placer left them up to a few
# hundred um away, and repair then strung buffers along the half-cycle read.
# A mux that selects between two macros goes midway between their pins.
set block [ord::get_db_block]

# Cells from a dout1 load to the capture register: buffers that placement
# added, at most one mux, and the register, each with a single load
proc read_chain {load} {
    set chain {}
    set muxes 0
    while {1} {
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        lappend chain $cell
        if {[$cell findITerm CLK] ne "NULL"} {
            return [expr {[[$load getMTerm] getName] eq "D" ? $chain : {}}]
        }
        if {[string match *mux2* $master]} {
            if {[incr muxes] > 1} { return {} }
        } elseif {![regexp {__(buf|clkbuf)_} $master]} {
            return {}
        }
        set output [[$cell findITerm X] getNet]
        if {$output eq "NULL"} { return {} }
        set loads {}
        foreach next [$output getITerms] {
            if {[$next isInputSignal]} { lappend loads $next }
        }
        if {[llength $loads] != 1} { return {} }
        set load [lindex $loads 0]
    }
}

set row_height 2720
set capture_gap 2000
set targets {}

foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $sram_master} continue
    set macro_box [$macro getBBox]
    set centre_y [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    foreach iterm [$macro getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$pin_box yMin] > $centre_y} {
            set y [expr {[$macro_box yMax] + round($macro_halo * 1000) + $capture_gap}]
            set step $row_height
        } else {
            set y [expr {[$macro_box yMin] - round($macro_halo * 1000) - $capture_gap - $row_height}]
            set step [expr {-$row_height}]
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set chain [read_chain $load]
            if {![llength $chain]} continue
            set row_y $y
            foreach cell $chain {
                dict lappend targets [$cell getName] [list $x $row_y]
                incr row_y $step
            }
        }
    }
}
foreach {name points} $targets {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set count [llength $points]
    [$block findInst $name] setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
puts "read capture cells placed beside their pins: [dict size $targets]"
estimate_parasitics -placement

# ==== Port buffers ============================================================

buffer_ports -inputs -outputs -buffer_cell [lindex $buffer_cell 0]

# The test controls are held by case analysis, which buffer_ports skips
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell [lindex $buffer_cell 0] -net [get_nets $port] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# ==== Repair ==================================================================

# Tie cells are spread before the case analysis is lifted. Made after it
# was set again, the timer did not take their outputs as constants, and 71
# tied endpoints showed as unconstrained.
repair_tie_fanout [lindex $tie_cell 0]/[lindex $tie_cell 2]
repair_tie_fanout [lindex $tie_cell 0]/[lindex $tie_cell 1]
repair_electrical
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

estimate_parasitics -placement
check_constraints repair
report_timing_summary repair
save_stage repair
