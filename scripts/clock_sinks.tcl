# ------------------------------------------------------------------------------
# clock_sinks.tcl
# clk_core clock pins with their place and arrival at one corner, for a picture
# ------------------------------------------------------------------------------

# Run as: CLOCK_DB=DATABASE SINKS=TABLE [CORNER=ss] [SPEF=FILE] openroad -exit scripts/clock_sinks.tcl
# Writes one line a clock pin of clk_core (registers, clock gates and SRAM
# clock pins): x and y in um, late arrival in ns with the constraints'
# derates, and its kind. Then one line a macro (its box) and one for the
# clk_core pin. Without SPEF the arrivals come from placement estimates.
# scripts/sink_picture.py draws the table.

source flow/common.tcl

set corner  [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set liberty [dict create \
    ss $lib_slow \
    tt $kit_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    ff $lib_fast]
if {![dict exists $liberty $corner]} {
    error "CORNER must be ss, tt or ff, not $corner"
}
read_liberty [dict get $liberty $corner]
read_liberty $sram_lib
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    set_wire_parasitics
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set capture {}
foreach name [capture_registers $block] { dict set capture [string map {\\ ""} $name] 1 }

set channel [open $::env(SINKS) w]
set count 0
foreach pin [all_registers -clock clk_core -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set master [get_property $cell ref_name]
    set box [$inst getBBox]
    if {$master eq $sram_master} {
        set kind sram
    } elseif {[string match *dlclkp* $master]} {
        set kind gate
    } elseif {[dict exists $capture [string map {\\ ""} [get_full_name $cell]]]} {
        set kind capture
    } else {
        set kind register
    }
    # A macro's clock pin is drawn at its own place, a cell's at its centre
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        error "[get_full_name $pin] has no arrival"
    }
    puts $channel [format "pin %.2f %.2f %.4f %s" [expr {$x / 1000.0}] [expr {$y / 1000.0}] $arrival $kind]
    incr count
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $channel [format "macro %.2f %.2f %.2f %.2f" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
                       [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}
set die [$block getDieArea]
puts $channel [format "die %.2f %.2f" [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
set port [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
puts $channel [format "port %.2f %.2f" [expr {[$port xMin] / 1000.0}] [expr {[$port yMin] / 1000.0}]]
close $channel
if {$count < 8000} {
    error "only $count clk_core clock pins found"
}
puts "clock sinks: $count pins at $corner written to $::env(SINKS)"
