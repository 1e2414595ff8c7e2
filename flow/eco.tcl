# ------------------------------------------------------------------------------
# eco.tcl
# Repair round on extracted parasitics
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/spare_nets.tcl

set source_stage $::env(ECO_FROM)
set target_stage $::env(ECO_TO)

# ==== Corners =================================================================

# Sign-off judges slew and capacitance at tt as well, and the clock-pin slew
# limit applies there, so the round loads all three corners
set lib_typical $kit_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
define_corners ss tt ff
foreach {corner library} [list ss $lib_slow tt $lib_typical ff $lib_fast] {
    read_liberty -corner $corner $library
}
suppress_message STA 1140
foreach corner {ss tt ff} {
    read_liberty -corner $corner $sram_lib
}
unsuppress_message STA 1140
read_db $build/$source_stage.odb
apply_dont_use

set ::clock_tree_built 1
read_constraints
set_wire_parasitics
# The round routes the whole block from its guides (below), with the
# thread count of the detailed route stage
set_thread_count 12
set block [ord::get_db_block]

foreach corner {ss tt ff} {
    read_spef -corner $corner $build/${source_stage}_$corner.spef
}

# ==== Antenna model of the diode cell =========================================

# The kit's LEF gives the DIODE pin of sky130_fd_sc_hd__diode_2 a gate area
# equal to its diffusion area, 0.4347 um2, but the cell's layout has no gate:
# no poly crosses its diffusion (scripts/antenna_gds.py and the layouts of
# the kit's cells). check_antennas and repair_antennas add that area to the
# gates of each net with diodes, so a diode lowers the ratio that they judge
# as well as raising its limit. The round keeps each diode's diffusion area
# and removes its gate area before it checks or repairs antennas, and the
# database that it saves carries that model to the later stages.
proc remove_diode_gate_areas {} {
    set pins {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] ne "CORE_ANTENNACELL"} continue
            foreach mterm [$master getMTerms] {
                if {![$mterm hasDefaultAntennaModel]} continue
                # A new default model replaces the old one empty; the
                # diffusion area belongs to the pin and stays
                $mterm createDefaultAntennaModel
                lappend pins "[$master getName]/[$mterm getName]"
            }
        }
    }
    return $pins
}
puts "eco: gate area removed from the antenna model of [join [remove_diode_gate_areas] {, }]"

# ==== Slew margin =============================================================

# The margin of the settings is taken under the constraints' own limit
set sdc_channel [open $sdc_file]
set sdc_text [read $sdc_channel]
close $sdc_channel
if {![regexp -line {^set_max_transition ([0-9.]+) \[current_design\]} $sdc_text -> sdc_slew_limit]
    || $sdc_slew_limit != $slew_limit} {
    error "the constraints' design-wide slew limit is not the settings' $slew_limit ns"
}

# Pins above the limit less the margin at one corner, as the timer names them
proc margin_slew_pins {corner} {
    global slew_limit slew_margin
    set_max_transition [expr {$slew_limit * (1.0 - $slew_margin / 100.0)}] [current_design]
    tee -quiet -variable log [list report_check_types -max_slew -violators -corner $corner]
    set_max_transition $slew_limit [current_design]
    set names {}
    foreach {line name} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $log] {
        lappend names $name
    }
    return $names
}

# A pin as the timer reports it: a bus pin of a macro by its name, a pin of
# a register named after a bus bit by the name with its brackets escaped
proc reported_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
    return $pin
}

# The signal nets of those pins are routed again in this round (below),
# whatever their driver, so that they take the upper layers
set margin_misses 0
set margin_nets {}
foreach corner {ss tt ff} {
    set names [margin_slew_pins $corner]
    incr margin_misses [llength $names]
    foreach name $names {
        set pin [reported_pin $name]
        if {[llength $pin] != 1} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial]} continue
        dict set margin_nets [$db_net getName] 1
    }
}

tee -quiet -variable electrical_log {
    foreach corner {ss tt ff} {
        report_check_types -max_slew -max_capacitance -violators -corner $corner
    }
}
set channel [open $reports/${target_stage}_before_electrical.txt w]
puts $channel $electrical_log
close $channel
report_timing_summary ${target_stage}_before

# ==== Clock leaves ============================================================

# Sign-off holds clock pins to 150 ps at tt. Slew is read at ss, where it is
# 1.56 to 1.60 times the tt figure on the slowest pins of the third routed
# run, so 0.225 ns at ss keeps them near 144 ps at tt. A leaf below the
# largest size is upsized. A largest leaf is split: a copy on the same input
# net takes the half of its sinks farthest from it, so both halves keep the
# leaf's level in the tree.
set clock_pin_target 0.225
set slow_leaves {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $clock_pin_target} continue
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} { dict set slow_leaves [[$driver getInst] getName] 1 }
}

# ==== SRAM read data ==========================================================

# A dout1 pin drives at most 27.56 fF, which a wire to a capture register
# 150 um away already exceeds. Each long read-data net gets a buffer at its
# pin, outside the macro halo, so the pin drives only the buffer input. A
# short net whose route detours round the macro can break the limit too, so
# a pin that the extraction finds over a limit is buffered whatever its reach.
set read_buffer sky130_fd_sc_hd__buf_4
set read_reach  60.0
set read_misses {}
foreach {line name} [regexp -all -line -inline {^(\S+/dout1\[\d+\])\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $electrical_log] {
    dict set read_misses $name 1
}
puts "eco: dout1 pins over a limit: [llength [dict keys $read_misses]]"
set read_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set far 0.0
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            lassign [$load getAvgXY] found load_x load_y
            set far [expr {max($far, (abs($load_x - $pin_x) + abs($load_y - $pin_y)) / 1000.0)}]
        }
        if {$far < $read_reach && ![dict exists $read_misses "[$inst getName]/[[$iterm getMTerm] getName]"]} continue

        # Out of the nearest macro edge, past the halo
        set x [expr {$pin_x / 1000.0}]
        set y [expr {$pin_y / 1000.0}]
        set offset [expr {$macro_halo + 2.0}]
        set edges [list \
            [expr {$y - [$macro yMin] / 1000.0}] [list $x [expr {[$macro yMin] / 1000.0 - $offset}]] \
            [expr {[$macro yMax] / 1000.0 - $y}] [list $x [expr {[$macro yMax] / 1000.0 + $offset}]] \
            [expr {$x - [$macro xMin] / 1000.0}] [list [expr {[$macro xMin] / 1000.0 - $offset}] $y] \
            [expr {[$macro xMax] / 1000.0 - $x}] [list [expr {[$macro xMax] / 1000.0 + $offset}] $y]]
        set nearest {}
        set distance 1e9
        foreach {gap point} $edges {
            if {$gap < $distance} { set distance $gap; set nearest $point }
        }
        lappend read_nets [list $inst $iterm $net $nearest]
    }
}

# ==== SRAM input repeaters ===================================================

# The address, data and control nets into the SRAMs run from the logic west
# of the macro rows to the eastern macros over 800 to 1,100 um. On the final
# database of run deciding_25, 127 of the 456 SRAM input pins lay more than
# 600 um from their driver, and their extracted slews at ss reached 0.60 to
# 0.75 ns behind buf_12 and buf_16 drivers. Each round routes the whole block
# again, so such a net moves by some tens of ps from round to round:
# u_bb0.u_sram/addr1[6] was over the limit after the first round, and
# u_bb3.u_sram/addr0[4] (872 um from its buf_16, 0.754 ns) after the second.
# No driver size helps there. A pin farther than the reach from its driver,
# or at more than the trigger slew on the extraction, gets a buf_16 repeater
# half-way between the driver and the pin, which drives the pin and the
# other loads nearer the pin than the repeater (the pin's antenna diodes
# among them). A pin that a repeater of this kind already drives, from this
# round or the one before, gets no second one: half of a 1,100 um net still
# lies beyond the reach, and the later steps size its repeater on the
# extracted wires instead. The repeater is built in the database, as the
# clock leaf copies are; the half-way repeaters of 07a4689, put in by
# insert_buffer with a list of load pins, left two repeater inputs undriven
# in run deciding_12.
set repeater_cell    sky130_fd_sc_hd__buf_16
set repeater_reach   400.0
set repeater_trigger 0.6
set far_inputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        if {[string match clk* [$mterm getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match sram_repeater_* [[$driver getInst] getName]]} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        lassign [$driver getAvgXY] found driver_x driver_y
        set reach [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / 1000.0}]
        set pin [reported_pin "[$inst getName]/[$mterm getName]"]
        if {[llength $pin] != 1} { error "SRAM input [$inst getName]/[$mterm getName] not found by the timer" }
        set slew [get_property $pin slew_max]
        if {$reach > $repeater_reach || $slew > $repeater_trigger} {
            lappend far_inputs [list $inst $iterm $reach $slew]
        }
    }
}
puts "eco: [llength $far_inputs] SRAM input pins without a repeater farther than $repeater_reach um from their driver or over $repeater_trigger ns"

# ==== SRAM offset =============================================================

# The tree's trim aims at the placement estimate. Routing of the current
# tree made the core group 0.28 ns later at ss and left the SRAM group as it
# was, which put the offset 0.1 ns outside its tolerance. The round measures
# the offset on the extraction, and the trim buffer ahead of the SRAM roots
# is made smaller below until it lies within 0.05 ns of the plan. The roots
# themselves keep their size: they drive long wires, and as clkbuf_8 they
# left 1.06 to 1.12 ns of slew on them at ss in run deciding_3. Arrivals
# carry the 5% late derate, so the plan is scaled by it as in the tree stage.
set offset_plan   [expr {-1.00 * 1.05}]
set offset_window 0.05
set sram_names {}
foreach name [capture_registers $block] { dict set sram_names $name 1 }
set sram_pins {}
set core_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match *dlclkp* $master]} continue
    if {$master eq $sram_master || [dict exists $sram_names [string map {\\ ""} [get_full_name $cell]]]} {
        lappend sram_pins $pin
    } else {
        lappend core_pins $pin
    }
}
proc offset_error {} {
    global sram_pins core_pins offset_plan
    set sram 0.0
    foreach pin $sram_pins { set sram [expr {$sram + [get_property $pin arrival_max_rise]}] }
    set core 0.0
    foreach pin $core_pins { set core [expr {$core + [get_property $pin arrival_max_rise]}] }
    expr {$sram / [llength $sram_pins] - $core / [llength $core_pins] - $offset_plan}
}
set offset_error [offset_error]

# ==== Clock insertion =========================================================

# The tree is sized on placement estimates. On the detailed route of the
# tree of 2ef184b the latest core flop stood at 3.503 ns at ss against the
# 3.5 ns target, 0.195 ns later than estimated: the port buffer's trunk and
# a branch net that goes round macro u_bb0 are slower on their real wires.
# A buf_16 has about 12% less delay than a clkbuf_16 at ss for the same
# load in the Liberty tables, and gains most on such nets. So the round
# walks the clock path of the latest core flop, tries a buf_16 for each
# clkbuf_16 on it, keeps a swap that makes the latest core flop earlier by
# more than 2 ps and leaves the slew at the inputs that the buffer drives
# and beside it within the margin, and repeats on the new latest flop, until
# that flop is 0.1 ns inside the target or no swap helps. On that detailed
# route nine swaps took the latest flop from 3.503 to 3.338 ns.
set insertion_target 3.40
proc latest_core_pin {} {
    global core_pins
    set latest 0.0
    set latest_pin ""
    foreach pin $core_pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin $pin
        }
    }
    list $latest $latest_pin
}
lassign [latest_core_pin] insertion latest_pin

# ==== Need for a round =======================================================

# A round whose extracted wires already meet every limit changes nothing and
# keeps the routed database as it is
set electrical_misses [regexp -all {VIOLATED} $electrical_log]
set antenna_misses [check_antennas]
set setup_worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
set hold_worst  [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
puts [format "eco: %d slew and capacitance misses, %d antenna violations, %d pins within the slew margin or over, %d slow clock leaves, %d long read-data nets, %d far SRAM inputs, setup %.3f ns, hold %.3f ns, SRAM offset error %.3f ns, latest core flop %.3f ns" \
          $electrical_misses $antenna_misses $margin_misses [dict size $slow_leaves] [llength $read_nets] [llength $far_inputs] $setup_worst $hold_worst $offset_error $insertion]
if {$electrical_misses == 0 && $antenna_misses == 0 && $margin_misses == 0 && [dict size $slow_leaves] == 0 && [llength $read_nets] == 0
    && [llength $far_inputs] == 0
    && $insertion <= $insertion_target
    && $setup_worst >= 0.0 && $hold_worst >= 0.0 && abs($offset_error) <= $offset_window} {
    puts "eco: nothing to repair"
    save_stage $target_stage
    exit
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# The cells of the clock path from the port to a clock pin
proc clock_path_cells {pin} {
    set cells {}
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        lappend cells $cell
        set pin [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
    }
    return $cells
}
# The inputs on the net that a buffer drives and on the net that drives it
proc clock_slews_kept {cell} {
    global slew_limit slew_margin
    set limit [expr {$slew_limit * (1.0 - $slew_margin / 100.0)}]
    foreach pin [get_pins -of_objects $cell] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
            if {[get_property $load slew_max] > $limit} { return 0 }
        }
    }
    return 1
}
set swapped 0
for {set pass 1} {$pass <= 12 && $insertion > $insertion_target} {incr pass} {
    set improved 0
    foreach cell [clock_path_cells $latest_pin] {
        if {[get_property $cell ref_name] ne "sky130_fd_sc_hd__clkbuf_16"} continue
        replace_cell $cell sky130_fd_sc_hd__buf_16
        lassign [latest_core_pin] trial trial_pin
        if {$trial < $insertion - 0.002 && [clock_slews_kept $cell]} {
            puts [format "eco: %s made buf_16, latest core flop %.3f -> %.3f ns" [get_full_name $cell] $insertion $trial]
            set insertion $trial
            set latest_pin $trial_pin
            set improved 1
            incr swapped
        } else {
            replace_cell $cell sky130_fd_sc_hd__clkbuf_16
        }
    }
    if {!$improved} break
}
puts [format "eco: %d clock buffers made buf_16, latest core flop %.3f ns (%s)" $swapped $insertion [get_full_name $latest_pin]]
set offset_error [offset_error]

# ==== SRAM offset trim ========================================================

# Each candidate is tried in turn, from the trim buffer's next smaller size
# down to clkbuf_1, and the first that lands inside the window is kept, or
# else the closest. A size that would leave more than 0.5 ns of slew at the
# roots' inputs at ss is not taken.
set trim_sizes {
    sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_1
}
set trim_slew_limit 0.5
if {abs($offset_error) > $offset_window} {
    set roots [get_cells sram_clock_root_*]
    set knobs {}
    set feed [get_nets -of_objects [get_pins [get_full_name [lindex $roots 0]]/A]]
    set driver [get_pins -of_objects $feed -filter "direction==output"]
    if {[llength $driver] && [string match clock_trim* [get_full_name [get_cells -of_objects $driver]]]} {
        lappend knobs [list [get_cells -of_objects $driver]]
    } elseif {$offset_error < -0.10} {
        # The tree stage needed no trim, and routing has made the SRAM group
        # early by more than the smallest trim step (0.15 ns at ss): a trim
        # buffer goes ahead of the roots, beside them, at the largest size,
        # and is made smaller below
        set anchor [$block findInst [get_full_name [lindex $roots 0]]]
        set trim [insert_buffer -buffer_cell [lindex $trim_sizes 0] -load_pins [get_pins sram_clock_root_*/A] \
                      -location [lmap coordinate [$anchor getLocation] {expr {$coordinate / 1000.0}}] \
                      -buffer_name clock_trim_eco_${target_stage} -net_name clock_trim_eco_net_${target_stage}]
        puts [format "eco: trim buffer %s put ahead of the SRAM roots, SRAM offset error %.3f ns" [get_full_name $trim] [offset_error]]
        lappend knobs [list $trim]
    } else {
        puts "eco: no trim buffer ahead of the SRAM roots and the error is within one trim step or late, offset left as it is"
    }
    set sign [expr {$offset_error < 0 ? 1 : -1}]
    set order [expr {$sign > 0 ? $trim_sizes : [lreverse $trim_sizes]}]
    foreach cells $knobs {
        set original [get_property [lindex $cells 0] ref_name]
        set best $original
        set best_error [offset_error]
        set settled 0
        foreach candidate [lrange $order [lsearch $order $original]+1 end] {
            foreach cell $cells { replace_cell $cell $candidate }
            set slew 0.0
            foreach cell $cells {
                set output [get_pins -of_objects $cell -filter "direction==output"]
                foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
                    set slew [expr {max($slew, [get_property $load slew_max])}]
                }
            }
            if {$slew > $trim_slew_limit} {
                puts [format "eco: %s as %s leaves %.3f ns of slew, not taken" [get_full_name [lindex $cells 0]] $candidate $slew]
                break
            }
            set trial [offset_error]
            puts [format "eco: %s as %s, SRAM offset error %.3f ns" [get_full_name [lindex $cells 0]] $candidate $trial]
            if {abs($trial) < abs($best_error)} {
                set best $candidate
                set best_error $trial
            }
            if {abs($trial) <= $offset_window || $sign * $trial > $offset_window} {
                set settled 1
                break
            }
        }
        foreach cell $cells { replace_cell $cell $best }
        if {$settled} break
    }
    puts [format "eco: SRAM offset error %.3f ns after the trim" [offset_error]]
}

# ==== Clock leaf repair =======================================================

set upsized 0
set split 0
foreach name [dict keys $slow_leaves] {
    set leaf [$block findInst $name]
    set master [[$leaf getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__clkbuf_(\d+)$} $master -> size]} {
        puts "eco: clock driver $name ($master) is no leaf buffer, left as it is"
        continue
    }
    if {$size < 16} {
        replace_cell $name sky130_fd_sc_hd__clkbuf_[expr {$size * 2}]
        incr upsized
        continue
    }

    lassign [$leaf getLocation] leaf_x leaf_y
    set sinks {}
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {[$iterm getInst] eq $leaf} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $x $y $iterm]
    }
    set sinks [lsort -real -decreasing -index 0 $sinks]
    set moved [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]]
    if {![llength $moved]} continue
    set sum_x 0
    set sum_y 0
    foreach sink $moved {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    # A leaf split in the first round may be split again in the second, so
    # the copy takes the first free name
    set copy_name ${name}_split
    for {set count 2} {[$block findInst $copy_name] ne "NULL"} {incr count} {
        set copy_name ${name}_split_$count
    }
    set copy [odb::dbInst_create $block [$leaf getMaster] $copy_name]
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    set copy_net [odb::dbNet_create $block ${copy_name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm X] connect $copy_net
    foreach sink $moved {
        set iterm [lindex $sink 3]
        $iterm disconnect
        $iterm connect $copy_net
    }
    # A copy at the far sinks' centroid lengthens the wire that feeds the
    # driver. For the clock-gate driver that wire is the trunk: its copies
    # took it from 1.6 to 2.5 mm in run deciding_3 and its slew to 1.57 ns.
    # A driver of clock gates gets its copy beside it, which takes half of
    # its load.
    set drives_gates 0
    foreach sink $moved {
        if {[string match *dlclkp* [[[[lindex $sink 3] getInst] getMaster] getName]]} { set drives_gates 1 }
    }
    if {$drives_gates} {
        $copy setLocation $leaf_x $leaf_y
    } else {
        $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    }
    $copy setPlacementStatus PLACED
    incr split
}
puts "eco: [dict size $slow_leaves] slow clock leaves, $upsized upsized, $split split"

# ==== SRAM read-data buffers ================================================

foreach entry $read_nets {
    lassign $entry inst iterm net location
    set bit [string map {[ _ ] {}} [[$iterm getMTerm] getName]]
    set name [string map {. _} [$inst getName]]_${bit}
    insert_buffer -buffer_cell $read_buffer -net [get_nets [$net getName]] -location $location \
        -buffer_name ${name}_buffer -net_name ${name}_buffered
}
puts "eco: [llength $read_nets] SRAM read-data nets buffered at the pin"

# ==== SRAM input repeaters placed ============================================

# A point inside a macro or its halo moves out past the nearest edge
proc outside_macros {block x y} {
    global macro_halo
    set offset [expr {int(($macro_halo + 2.0) * 1000)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x < [$box xMin] - $offset || $x > [$box xMax] + $offset
            || $y < [$box yMin] - $offset || $y > [$box yMax] + $offset} continue
        set choices [list \
            [expr {$x - [$box xMin] + $offset}] [list [expr {[$box xMin] - $offset}] $y] \
            [expr {[$box xMax] + $offset - $x}] [list [expr {[$box xMax] + $offset}] $y] \
            [expr {$y - [$box yMin] + $offset}] [list $x [expr {[$box yMin] - $offset}]] \
            [expr {[$box yMax] + $offset - $y}] [list $x [expr {[$box yMax] + $offset}]]]
        set best 1e12
        foreach {distance point} $choices {
            if {$distance < $best} { set best $distance; lassign $point x y }
        }
    }
    list $x $y
}
# A half-way point inside the pin's own macro or its halo means that the
# route runs round the macro to the pin, as from the channel north of the
# lower row to the data pins on its south edge. The nearest edge of the
# macro would then put the repeater beside its driver, with the whole route
# round the macro on the pin's side of it, and the antenna repair judges that
# route against the 0.06 um2 gate of the SRAM pin. Such a repeater stands
# outside the edge that holds the pin, facing the pin, and the round's design
# repair and upsizing judge the longer net from the driver to it.
proc facing_pin {block macro pin_x pin_y} {
    global macro_halo
    set offset [expr {int(($macro_halo + 2.0) * 1000)}]
    set box [$macro getBBox]
    set choices [list \
        [expr {$pin_x - [$box xMin]}] [list [expr {[$box xMin] - $offset}] $pin_y] \
        [expr {[$box xMax] - $pin_x}] [list [expr {[$box xMax] + $offset}] $pin_y] \
        [expr {$pin_y - [$box yMin]}] [list $pin_x [expr {[$box yMin] - $offset}]] \
        [expr {[$box yMax] - $pin_y}] [list $pin_x [expr {[$box yMax] + $offset}]]]
    set best 1e12
    foreach {distance point} $choices {
        if {$distance < $best} { set best $distance; lassign $point x y }
    }
    outside_macros $block $x $y
}
proc inside_halo {macro x y} {
    global macro_halo
    set offset [expr {int(($macro_halo + 2.0) * 1000)}]
    set box [$macro getBBox]
    expr {$x >= [$box xMin] - $offset && $x <= [$box xMax] + $offset
          && $y >= [$box yMin] - $offset && $y <= [$box yMax] + $offset}
}
set repeater_master [[ord::get_db] findMaster $repeater_cell]
set repeaters 0
set facing 0
foreach entry $far_inputs {
    lassign $entry inst iterm reach slew
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    # A pin that an earlier repeater of this round has taken over is left
    if {[string match sram_repeater_* [[$driver getInst] getName]]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] found driver_x driver_y
    set half_x [expr {($pin_x + $driver_x) / 2}]
    set half_y [expr {($pin_y + $driver_y) / 2}]
    if {[inside_halo $inst $half_x $half_y]} {
        lassign [facing_pin $block $inst $pin_x $pin_y] x y
        incr facing
    } else {
        lassign [outside_macros $block $half_x $half_y] x y
    }
    set name sram_repeater_${target_stage}_[incr repeaters]
    set repeater [odb::dbInst_create $block $repeater_master $name]
    [$repeater findITerm A] connect $net
    set repeated_net [odb::dbNet_create $block ${name}_net]
    $repeated_net setSigType SIGNAL
    [$repeater findITerm X] connect $repeated_net
    set moved 0
    foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT" || [$load getInst] eq $repeater} continue
        lassign [$load getAvgXY] found load_x load_y
        if {abs($load_x - $pin_x) + abs($load_y - $pin_y) >= abs($load_x - $x) + abs($load_y - $y)} continue
        $load disconnect
        $load connect $repeated_net
        incr moved
    }
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    puts [format "eco: %s for %s/%s (%.1f um from %s, %.3f ns), %d loads, at (%.1f, %.1f) um" $name \
              [$inst getName] [[$iterm getMTerm] getName] $reach [[$driver getInst] getName] $slew $moved \
              [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "eco: $repeaters repeaters put on SRAM input nets, $facing of them facing the pin across its macro"

# ==== Repair ==================================================================

# The third routed run's repair drove long wires with clkbuf_1 and delay
# cells, so the weakest buffers and every delay cell are barred from it.
# Hold repair takes the delay cells again.
set weak_buffers [get_lib_cells {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__clkbuf_2
                                 */sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate4sd* */sky130_fd_sc_hd__dlymetal6s*}]
# Design repair sizes the repeaters it adds on an estimate without the real
# route (EST-0027), and only a later round reads their extracted wires. In
# run closure_11 the last round's repair drove 924 um with a new buf_4
# (wire25098), which sign-off read at 0.797 ns at place20519/A. The last
# round (ECO_TO eco) therefore adds no repeaters: it makes drivers larger
# and routes the nets of its slew pins again on the upper layers (below).
set last_round [expr {$target_stage eq "eco"}]
if {!$last_round} {
    set_dont_use $weak_buffers
    repair_electrical -slew_margin $slew_margin -cap_margin 10
    unset_dont_use $weak_buffers
}

# ==== Drivers of remaining misses =============================================

# Design repair finds a miss on the extracted wires but sizes and buffers the
# net on its own estimate, which is shorter where the route detours: in the
# second round of deciding_4, u_lb1.u_sram/din0[29] stayed at 0.76 ns behind
# a buf_12, over 1,063 um of wire for a half-perimeter of 468 um. The driver
# of a pin that is still within the margin or over the limit is made one
# size larger, up to the largest, on the same wires. Clock nets are left to
# the tree. With drivers given, only those are taken.
set larger_sizes {
    buf_1 buf_2 buf_2 buf_4 buf_4 buf_6 buf_6 buf_8 buf_8 buf_12 buf_12 buf_16
    clkbuf_1 clkbuf_2 clkbuf_2 clkbuf_4 clkbuf_4 clkbuf_8 clkbuf_8 clkbuf_16
}
proc upsize_drivers {label {only {}}} {
    global larger_sizes
    set upsized {}
    foreach corner {ss tt ff} {
        foreach name [margin_slew_pins $corner] {
            set pin [reported_pin $name]
            if {[llength $pin] != 1} {
                puts "eco: $name is within the slew margin or over at $corner and was not found"
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} continue
            set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {[llength $driver] != 1} continue
            set cell [get_cells -of_objects $driver]
            set cell_name [get_full_name $cell]
            if {[lsearch -exact $upsized $cell_name] >= 0} continue
            if {[llength $only] && ![dict exists $only [string map {\\ ""} $cell_name]]} continue
            if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
            set master [string map {sky130_fd_sc_hd__ ""} [get_property $cell ref_name]]
            if {![dict exists $larger_sizes $master]} continue
            set slew_before [get_property $pin slew_max]
            replace_cell $cell sky130_fd_sc_hd__[dict get $larger_sizes $master]
            lappend upsized $cell_name
            puts [format "eco: %s %s at %.3f ns at %s, %s made %s from %s: %.3f ns" $label $name $slew_before $corner \
                      $cell_name [dict get $larger_sizes $master] $master [get_property $pin slew_max]]
        }
    }
    return $upsized
}
set upsized_drivers [upsize_drivers extracted]
puts "eco: [llength $upsized_drivers] drivers of remaining slew misses made larger"

# Without design repair in the last round, a driver over its capacitance
# limit on the extracted wires is made one size larger as well
if {$last_round} {
    set cap_upsized 0
    foreach corner {ss tt ff} {
        tee -quiet -variable log [list report_check_types -max_capacitance -violators -corner $corner]
        foreach {line name} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $log] {
            set pin [reported_pin $name]
            if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            set master [string map {sky130_fd_sc_hd__ ""} [get_property $cell ref_name]]
            if {![dict exists $larger_sizes $master] || [dict get $larger_sizes $master] eq $master} {
                puts "eco: capacitance miss at $name ($master) at $corner, no larger size"
                continue
            }
            replace_cell $cell sky130_fd_sc_hd__[dict get $larger_sizes $master]
            puts "eco: capacitance miss at $name at $corner, $master made [dict get $larger_sizes $master]"
            incr cap_upsized
        }
    }
    puts "eco: $cap_upsized drivers of capacitance misses made larger"
}

repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05

# Only new and resized cells may move, so that the other wires stay valid
proc place_changed_cells {block before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    pad_npc_cells
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
place_changed_cells $block $before
global_route -end_incremental -congestion_report_file $reports/${target_stage}_congestion.rpt

# ==== New nets ================================================================

# The extraction has no wires for the nets that the repair made, so they
# were judged without any (EST-0027). Every net now takes its placement
# estimate with the fitted RC, the extracted nets take their SPEF again, and
# design repair runs once more on that mix. Estimates from the global routes
# stopped the repair on a net whose route missed a moved pin (RSZ-0074).
estimate_parasitics -placement
foreach corner {ss tt ff} {
    read_spef -corner $corner $build/${source_stage}_$corner.spef
}
global_route -start_incremental
if {!$last_round} {
    set_dont_use $weak_buffers
    repair_electrical -slew_margin $slew_margin -cap_margin 10
    unset_dont_use $weak_buffers
}
place_changed_cells $block $before
global_route -end_incremental -congestion_report_file $reports/${target_stage}_congestion_new.rpt

# ==== New nets on their global routes =========================================

# In the second round of deciding_9, design repair put a clkbuf_4 repeater
# (wire24975) in the gap west of macro u_bb1 for a buf_4 in the gap east of
# it. The placement estimate took the straight 707 um across the macro,
# which blocks the horizontal layers below met4, so the route went round it:
# 948 um, 704 um of it on met1, whose resistance per um is that of met2, the
# estimate's layer. The pin saw 0.865 ns at ss, and no later round judged
# it. Now the nets of the cells that this round added are judged on their
# global routes, which go round the macros on the layers the router chose,
# and the driver of a pin within the margin or over is made larger, up to
# three times.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        dict set new_cells [string map {\\ ""} [$inst getName]] 1
    }
}
estimate_parasitics -global_routing
global_route -start_incremental
set new_upsized 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set upsized [upsize_drivers "new net" $new_cells]
    incr new_upsized [llength $upsized]
    if {![llength $upsized]} break
}
puts "eco: $new_upsized drivers of new nets made larger on their global routes"
place_changed_cells $block $before
global_route -end_incremental -congestion_report_file $reports/${target_stage}_congestion_upsized.rpt

# ==== Changed nets ============================================================

# Every net on a new, resized or moved cell loses its wires and is routed
# again, and so does every net whose wire crosses such a cell, since a kept
# wire over a moved pin leaves that pin without access (DRT-1231). Wires are
# removed only after the incremental global route, which otherwise spent
# more than ten minutes in maze routing on the dirty nets.
set bin 20000
# Only wires on li1 and met1, and vias down to them, can meet a changed cell.
# In run deciding_22 every wire over a changed cell was cleared, met3 and met4
# included, which sent 352 nets to the router again, 289 of them long ones
# on lifted guides, and the round's route stopped at 4,088 violations.
# An empty layer list clears wires on every layer.
set cell_layers {li1 met1}

proc clear_wires_over {block boxes bin {layers {}}} {
    set bins {}
    foreach box $boxes {
        for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
            for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
                dict lappend bins $x,$y $box
            }
        }
    }
    set path   [odb::new_dbWirePath]
    set pshape [odb::new_dbWirePathShape]
    set paths  [odb::new_dbWirePathItr]
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set covers 0
        $paths begin $wire
        while {!$covers && [$paths getNextPath $path]} {
            while {!$covers && [$paths getNextShape $pshape]} {
                set shape [odb::dbWirePathShape_shape_get $pshape]
                set layer [$shape getTechLayer]
                if {$layer eq "NULL"} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set layer [$via getBottomLayer]
                }
                if {[llength $layers] && [$layer getName] ni $layers} continue
                for {set x [expr {[$shape xMin] / $bin}]} {!$covers && $x <= [$shape xMax] / $bin} {incr x} {
                    for {set y [expr {[$shape yMin] / $bin}]} {!$covers && $y <= [$shape yMax] / $bin} {incr y} {
                        if {![dict exists $bins $x,$y]} continue
                        foreach box [dict get $bins $x,$y] {
                            if {[$shape xMax] >= [$box xMin] && [$shape xMin] <= [$box xMax]
                                && [$shape yMax] >= [$box yMin] && [$shape yMin] <= [$box yMax]} {
                                set covers 1
                                break
                            }
                        }
                    }
                }
            }
        }
        if {$covers} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}

set changed {}
set rerouted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    lappend changed [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
set crossing [clear_wires_over $block $changed $bin $cell_layers]
puts "eco: [llength $changed] cells new, resized or moved, [expr {$rerouted + $crossing}] nets to route again ($crossing crossing them)"

# The nets of the pins that stood within the slew margin or over it on the
# extraction are routed again too, on guides lifted to met3 and met4 below,
# whatever their driver. In run closure_11, u_lb1.u_sram/din0[26] and its
# neighbours stayed at 0.69 to 0.76 ns behind buf_16 drivers, which no
# upsizing can help, and a half-way repeater (07a4689) broke the netlist.
# Routing again changes wires only, and met3 and met4 have about a seventh
# of the resistance of met1 and met2 per um.
set margin_rerouted {}
foreach name [dict keys $margin_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend margin_rerouted $net
}
puts "eco: [llength $margin_rerouted] nets of pins within the slew margin or over routed again"

# ==== Detailed route ==========================================================

# Trunk nets routed again take the clock layers, as in the global route
# stage. So do the long signal nets that the round routes again: the global
# router put the new repeater nets of deciding_9 (net24966) and of a trial
# round on release 1.0's route (place20519/A, 917 um, 705 um of it on met1)
# on met1 round the north macro row, where they broke the slew limit at
# 0.865 and 0.836 ns. met1 and met2 have about seven times the resistance
# of met3 and met4 per um, so the guides of a net routed again whose pins
# span more than 200 um are moved up as well.
# A signal guide is lifted only where the upper layer has room (guide_room.tcl),
# the nets of slew pins first.
source flow/clock_guides.tcl
source flow/guide_room.tcl
lift_clock_guides
set lifted_nets $margin_rerouted
foreach net [long_unrouted_nets $block 200.0] {
    if {$net ni $lifted_nets} { lappend lifted_nets $net }
}
build_guide_room $block
lift_guides_with_room $lifted_nets "signal guides: %d nets of slew pins and long nets routed again"

# The whole block is then routed again from its guides. With the other wires
# kept, the router stalled in deciding_22's first round: on b960b21 it stayed
# at 2,207 violations with the guides lifted as in lift_guides, at 1,398 with
# the room-aware lift, and at 1,295 in a trial that lifted no signal guide at
# all, each time from the fifth iteration on with iterations that took no
# time, mostly shorts between two signal nets on met1 and met3. Lifting is
# therefore not the cause. In a trial that removed every wire and kept the
# guides, the route fell from 35,268 to 14,088 violations in two iterations,
# as the detailed route stage does from its global route.
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "eco: the wires of $removed more nets removed, the block is routed from its guides"

# A pin can still be left without access. The router's log names it, and the
# wires over its cell are removed before the next attempt.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set route_arguments [list -output_drc $reports/${target_stage}_drc.rpt -drc_report_iter_step 5 -verbose 1]
for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable route_log [list detailed_route {*}$route_arguments]} message]} break
    # The router stops on the first such pin, and in the eco round of
    # deciding_4's scripts a new pin came up on each of three attempts, so
    # the wires within 10 um of the named cell are removed too, and up to
    # eight attempts are made
    set boxes {}
    foreach {line cell} [regexp -all -inline {Pin (\S+)/[^/\s]+ does not have access point} $route_log] {
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} continue
        set cell_box [$inst getBBox]
        set box [odb::Rect]
        $box init [expr {[$cell_box xMin] - 10000}] [expr {[$cell_box yMin] - 10000}] \
                  [expr {[$cell_box xMax] + 10000}] [expr {[$cell_box yMax] + 10000}]
        lappend boxes $box
    }
    if {$attempt == 8 || ![llength $boxes]} {
        error "detailed route failed: $message"
    }
    puts "eco: route attempt $attempt stopped on [llength $boxes] pins, [clear_wires_over $block $boxes $bin] wires cleared"
}

# With the diode's gate area removed, a long net can need several repairs,
# each of which adds jumpers and diodes, so up to five are made
pad_npc_cells
for {set round 1} {$round <= 5} {incr round} {
    if {[check_antennas] == 0} break
    repair_antennas_spared sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    lift_clock_guides
    detailed_route {*}$route_arguments
}
check_antennas -report_file $reports/${target_stage}_antennas.txt

set violations [detailed_route_num_drvs]
set channel [open $reports/${target_stage}_violations.txt w]
puts $channel "router violations $violations"
close $channel
# In run deciding_22 the first round saved its database with 2,207 router
# violations, and the second round's route, which judges only the regions
# that it routes, then reported none. A round with violations left stops here.
if {$violations > 0} {
    error "$violations router violations after the round's detailed route"
}

# ==== Connectivity ============================================================

# In run deciding_12 two repeaters of an eco round were left with undriven
# inputs beside nets with two drivers, which only sign-off found. The round
# now stops before it saves a database with a signal input left open or on
# a net without a driver, or a net with more than one driver.
set faults [connectivity_faults $block]
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "eco: $fault" }
    error "[llength $faults] connectivity faults after the round"
}
puts "eco: connectivity kept, every signal input driven once"

save_stage $target_stage
