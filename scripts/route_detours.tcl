# ------------------------------------------------------------------------------
# route_detours.tcl
# Global route of a stage's database with given layer adjustments, and the
# nets that it routes far beyond their pins
# ------------------------------------------------------------------------------
#
# Environment: STAGE (database under FLOW_BUILD, shift_repair by default),
# ADJUSTMENTS (pairs of layer and share held back), TOP_LAYER (top signal
# layer, met4 by default), THREADS (the flow's count by default), OUT (folder
# for the list of detours). A net is a detour when its guides are longer than
# twice its pins' half-perimeter plus 300 um. Guide length is the longer side
# of each guide less one gcell.

source flow/common.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

set stage      [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "shift_repair"}]
set top_layer  [expr {[info exists ::env(TOP_LAYER)] ? $::env(TOP_LAYER) : "met4"}]
set out        $::env(OUT)
file mkdir $out

load_stage $stage
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_routing_layers -signal met1-$top_layer -clock [join $clock_layers -]
foreach {layer adjustment} $::env(ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt
set seconds [expr {[clock seconds] - $start}]

set block [ord::get_db_block]
set gcell 6900
set long 0
set detours {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} continue
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    set length 0.0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + (max([$box dx], [$box dy]) - $gcell) / 1000.0}]
    }
    if {$length > 800} { incr long }
    if {$length > 2 * $hpwl + 300} {
        lappend detours [format "%s hpwl %.0f routed %.0f" [$net getName] $hpwl $length]
    }
}
set channel [open $out/detours.txt w]
puts $channel [join $detours \n]
close $channel
puts [format "route_detours: %s, held back %s: %d detours, %d nets over 800 um, %d s" \
          $stage $::env(ADJUSTMENTS) [llength $detours] $long $seconds]
