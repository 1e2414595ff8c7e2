# ------------------------------------------------------------------------------
# cts.tcl
# Clock trees with the SRAM skew schedule
# ------------------------------------------------------------------------------

source flow/common.tcl

load_stage stitch
read_constraints
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# ==== SRAM group ==============================================================

set port_net [[$block findBTerm clk_core] getNet]
set group_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend group_pins [$inst findITerm clk0] [$inst findITerm clk1]
    }
}
foreach name [capture_registers $block] {
    lappend group_pins [[$block findInst $name] findITerm CLK]
}
puts "SRAM group: [llength $group_pins] clock pins"

# The group leaves the port net before the main tree is built, so that the
# tree builder does not balance it against the core flops
set sram_net [odb::dbNet_create $block clk_core_sram]
$sram_net setSigType CLOCK
foreach iterm $group_pins {
    if {[$iterm getNet] ne $port_net} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on the clk_core port net"
    }
    $iterm disconnect
    $iterm connect $sram_net
}

# ==== Main trees ==============================================================

set clock_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set root_buffer   sky130_fd_sc_hd__clkbuf_16

pad_npc_cells
clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer \
    -sink_clustering_enable -apply_ndr none

# ==== Port buffer =============================================================

# The port's own driver is weak, so a strong buffer at the pin takes the
# long wire to the tree roots
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_location [list [$port_box xMin] [expr {max([$port_box yMax], [[$block getCoreArea] yMin])}]]
insert_buffer -buffer_cell $root_buffer -net [get_nets [$port_net getName]] \
    -location [lmap coordinate $port_location {expr {$coordinate / 1000.0}}] \
    -buffer_name clk_core_port_buffer -net_name clk_core_port
set trunk_net [[[lindex [$port_net getITerms] 0] getInst] findITerm X]
set trunk_net [$trunk_net getNet]

set main_root_pins {}
foreach iterm [$trunk_net getITerms] {
    if {[$iterm isInputSignal]} { lappend main_root_pins $iterm }
}

# ==== SRAM branch =============================================================

# A second clock_tree_synthesis in one session stops in characterization
# (CTS-0065), so the branch is built here. It leaves the port ahead of the
# main tree, with a leaf for each macro clock pin and six for the capture
# registers, a buffer for each pair of neighbouring macros and one root,
# which keeps it shorter than the core tree.
proc drive_sinks {block master name sinks {location {}}} {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        $iterm disconnect
    }
    set count [llength $sinks]
    if {$location eq ""} {
        set location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $sinks { $iterm connect $net }
    return $buffer
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lassign [$inst getLocation] x y
        lappend macros [list $y $x $inst]
    }
}
set macros [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $macros]] {lindex $item 2}]

# Capture registers go to the leaf of the nearest macro
set sinks_of {}
foreach iterm $group_pins {
    set inst [$iterm getInst]
    if {[lsearch -exact $macros $inst] >= 0} {
        dict lappend sinks_of [$inst getName] $iterm
        continue
    }
    lassign [$inst getLocation] x y
    set nearest ""
    set best 1e12
    foreach macro $macros {
        set box [$macro getBBox]
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        if {$dx + $dy < $best} {
            set best [expr {$dx + $dy}]
            set nearest [$macro getName]
        }
    }
    dict lappend sinks_of $nearest $iterm
}

# Two leaves a macro, each spanning half of its 683 um edge, gave clock-pin
# slews of up to 0.50 ns at tt, so the capture registers are cut into six
# leaves of about 110 um. The macro's own pins had shared a leaf with
# registers up to 477 um away, which left 31 pins over the slew limit in the
# second routed run, so each pin gets a leaf of its own.
set leaf_buffer sky130_fd_sc_hd__clkbuf_8
set leaf_count  6
set leaves {}
foreach macro $macros {
    set name [$macro getName]
    set macro_sinks {}
    set register_sinks {}
    foreach iterm [dict get $sinks_of $name] {
        if {[$iterm getInst] eq $macro} {
            lappend macro_sinks $iterm
        } else {
            lappend register_sinks $iterm
        }
    }
    set sinks [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $register_sinks]
    set base [string map {.u_sram ""} $name]
    set inputs {}
    foreach iterm $macro_sinks {
        set pin [[$iterm getMTerm] getName]
        lappend inputs [[drive_sinks $block $leaf_buffer ${base}_clock_$pin [list $iterm]] findITerm A]
    }
    set count [expr {min($leaf_count, [llength $sinks])}]
    for {set leaf 0} {$leaf < $count} {incr leaf} {
        set first [expr {$leaf * [llength $sinks] / $count}]
        set last  [expr {($leaf + 1) * [llength $sinks] / $count - 1}]
        set buffer [drive_sinks $block $leaf_buffer ${base}_clock_leaf_$leaf [lrange $sinks $first $last]]
        lappend inputs [$buffer findITerm A]
    }
    lappend leaves $inputs
}

set pair_inputs {}
for {set i 0} {$i < [llength $leaves]} {incr i 2} {
    set inputs [concat [lindex $leaves $i] [lindex $leaves $i+1]]
    lappend pair_inputs [[drive_sinks $block $root_buffer sram_clock_pair_[expr {$i / 2}] $inputs] findITerm A]
}
set sram_root [drive_sinks $block $root_buffer sram_clock_root $pair_inputs $port_location]
[$sram_root findITerm A] connect $trunk_net
odb::dbNet_destroy $sram_net

# ==== Offset trim =============================================================

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timer and database escape bus brackets differently, so names are compared
# without the escapes
set group_names {}
foreach iterm $group_pins {
    dict set group_names [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
}
set core_pins {}
set sram_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[dict exists $group_names [string map {\\ ""} [get_full_name $pin]]]} {
        lappend sram_pins $pin
    } else {
        lappend core_pins $pin
    }
}
foreach macro $macros {
    foreach name {clk0 clk1} {
        set pin [get_pins [$macro getName]/$name]
        if {$pin ni $sram_pins} { lappend sram_pins $pin }
    }
}
puts "arrival groups: [llength $core_pins] core, [llength $sram_pins] SRAM"
if {[llength $sram_pins] != [llength $group_pins]} {
    error "SRAM group has [llength $sram_pins] timed pins, not [llength $group_pins]"
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}

# Each round puts one clock buffer ahead of whichever group arrives too early
# at ss, the corner that the plan is given at. One buffer moves the offset by
# about 0.2 ns, so the window is a little wider than half of that.
set planned_offset -1.00
set offset_window  0.11
set step_buffer    sky130_fd_sc_hd__clkbuf_8
set step 0
while 1 {
    set core_mean [mean_arrival $core_pins]
    set sram_mean [mean_arrival $sram_pins]
    set error [expr {$sram_mean - $core_mean - $planned_offset}]
    puts [format "trim %d: core %.3f ns, SRAM %.3f ns, offset %.3f ns" $step $core_mean $sram_mean \
              [expr {$sram_mean - $core_mean}]]
    if {abs($error) <= $offset_window} break
    if {$step >= 10} {
        error "the SRAM offset did not come within $offset_window ns of its plan"
    }

    incr step
    if {$error < 0} {
        set loads [list [get_pins sram_clock_root/A]]
        set anchor $sram_root
    } else {
        set loads [lmap iterm $main_root_pins {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        set anchor [[lindex $main_root_pins 0] getInst]
    }
    set location [lmap coordinate [$anchor getLocation] {expr {$coordinate / 1000.0}}]
    insert_buffer -buffer_cell $step_buffer -load_pins $loads -location $location \
        -buffer_name clock_trim_$step -net_name clock_trim_net_$step
    estimate_parasitics -placement
}

# ==== Legalization ============================================================

detailed_placement
check_placement -verbose -report_file_name $reports/cts_placement.rpt

estimate_parasitics -placement
report_clock_skew -digits 3 > $reports/cts_skew.txt
report_clock_latency -digits 3 > $reports/cts_latency.txt
report_timing_summary cts
save_stage cts
