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

# ==== Clock gates =============================================================

# The four decoder clock gates leave the port net as well and are fed by hand
# below. On the net they made the tree builder split it into a gate tree and
# a register tree, which put one more buffer stage ahead of every core flop.
set gate_pins {}
foreach iterm [$port_net getITerms] {
    if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
        lappend gate_pins $iterm
    }
}
set gated_nets [lmap iterm $gate_pins {[[$iterm getInst] findITerm GCLK] getNet}]
set gate_net [odb::dbNet_create $block clk_core_gates]
$gate_net setSigType CLOCK
foreach iterm $gate_pins {
    $iterm disconnect
    $iterm connect $gate_net
}

# ==== Main trees ==============================================================

set clock_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set root_buffer   sky130_fd_sc_hd__clkbuf_16

set clock_nets [list [$port_net getName]]
foreach net $gated_nets { lappend clock_nets [$net getName] }
foreach port {clk_mem pclk} { lappend clock_nets [[[$block findBTerm $port] getNet] getName] }

# Kept clear of the macros, the builder lined its branch buffers up along the
# channel and reached the north arm through long leaf wires. The buffers are
# placed freely instead and legalization moves them off the macros, which
# took 0.19 ns off the latest core flop at ss.
# Leaf clusters of up to 20 sinks within 100 um, where the builder had
# chosen 10 within 50 um: on placement estimates of the stitched database of
# run deciding_6 the latest flop came 0.09 ns earlier and the core group's
# skew fell from 0.48 to 0.31 ns at ss.
pad_npc_cells
clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 100 \
    -apply_ndr none -no_obstruction_aware \
    -clk_nets [join $clock_nets]

# ==== Port buffer =============================================================

# The port's own driver is weak, so a strong buffer at the pin takes the
# long wire to the tree root
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_location [list [$port_box xMin] [expr {max([$port_box yMax], [[$block getCoreArea] yMin])}]]
insert_buffer -buffer_cell $root_buffer -net [get_nets [$port_net getName]] \
    -location [lmap coordinate $port_location {expr {$coordinate / 1000.0}}] \
    -buffer_name clk_core_port_buffer -net_name clk_core_port
# The clk_mem port's driver reached the root of its tree with 0.71 ns of
# slew on placement estimates, over the limit less the margin, so that
# port gets a buffer at its pin too
set mem_box [[lindex [[$block findBTerm clk_mem] getBPins] 0] getBBox]
set mem_location [list [expr {max([$mem_box xMax], [[$block getCoreArea] xMin])}] [$mem_box yMin]]
insert_buffer -buffer_cell $root_buffer -net [get_nets [[[$block findBTerm clk_mem] getNet] getName]] \
    -location [lmap coordinate $mem_location {expr {$coordinate / 1000.0}}] \
    -buffer_name clk_mem_port_buffer -net_name clk_mem_port
# The net handle stays with the loads after the insertion, so the pin's own
# net is looked up again
set pin_net [[$block findBTerm clk_core] getNet]
set trunk_net [[[lindex [$pin_net getITerms] 0] getInst] findITerm X]
set trunk_net [$trunk_net getNet]

# The tree builder puts its root buffer at the centre of the flops, 1.2 mm
# from the pin, so that the port buffer and the root drove the trunk one
# after the other. In runs deciding_2 and deciding_3 the root was removed,
# and the port buffer's 2 mm of trunk to the first branch buffers then had
# 1.39 to 1.57 ns of slew at ss; with the root back, the port buffer's net
# and the root took 1.27 ns of the 3.91 ns to the latest flop in run
# deciding_6. Both came from the trunk's routes, which ran mostly on met1
# and met2 (981 of the port buffer's 1,336 um), whose resistance is about
# seven times that of met3. The global route stage now moves trunk nets onto
# met3 and met4 (flow/clock_guides.tcl), so the root is removed again and
# the port buffer drives the first branch buffers over the clock layers.
set root ""
foreach iterm [$trunk_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match clkbuf_0_* [[$iterm getInst] getName]]} {
        set root [$iterm getInst]
    }
}
if {$root eq ""} {
    error "the clk_core tree has no root buffer on the port buffer's net"
}
set root_net [[$root findITerm X] getNet]
foreach load [$root_net getITerms] {
    if {![$load isInputSignal]} continue
    $load disconnect
    $load connect $trunk_net
}
odb::dbInst_destroy $root
odb::dbNet_destroy $root_net

set main_roots {}
foreach iterm [$trunk_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend main_roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}

# ==== Stray sinks =============================================================

# The builder can hang a register on a branch buffer that mostly drives other
# tree buffers. In run spare_1 it put a clk_mem port register 740 um away on
# a second-level buffer beside 13 branch buffers, where it arrived 0.62 ns
# ahead of the other port registers, over the 0.5 ns port skew limit. Such a
# register is moved to the nearest leaf buffer of the same tree.
# Leaf buffers by clock root
set leaf_buffers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> root]} {
        dict lappend leaf_buffers $root $inst
    }
}

set stray 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]
        || [string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers $iterm
        } elseif {[string match clkbuf_* [[$iterm getInst] getName]]} {
            incr buffers
        }
    }
    if {![llength $registers] || [llength $registers] >= $buffers} continue
    # The clock is the root whose name ends the net's name. Names are
    # compared as strings, because a generated clock's name holds escaped
    # brackets that string match would read as a character class.
    set clock ""
    foreach root [dict keys $leaf_buffers] {
        if {[string length $root] > [string length $clock]
            && [string range [$net getName] end-[string length $root] end] eq "_$root"} {
            set clock $root
        }
    }
    if {$clock eq ""} {
        error "no leaf buffers for the clock of [$net getName]"
    }
    foreach iterm $registers {
        lassign [$iterm getAvgXY] found x y
        set nearest ""
        set best 1e18
        foreach inst [dict get $leaf_buffers $clock] {
            lassign [$inst getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $inst
            }
        }
        if {$nearest eq ""} {
            error "no leaf buffer of $clock for [[$iterm getInst] getName]"
        }
        $iterm disconnect
        $iterm connect [[$nearest findITerm X] getNet]
        puts [format "cts: %s moved from %s to %s, %.0f um away" [[$iterm getInst] getName] \
                  [[$driver getInst] getName] [$nearest getName] [expr {$best / 1000.0}]]
        incr stray
    }
}
puts "cts: $stray registers moved off branch buffers"

# ==== SRAM branch =============================================================

# A second clock_tree_synthesis in one session stops in characterization
# (CTS-0065), so the branch is built here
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

# Channel between the macro rows
set channel_low  0
set channel_high 1e12
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
        set channel_low [expr {max($channel_low, [$box yMax])}]
    } else {
        set channel_high [expr {min($channel_high, [$box yMin])}]
    }
}

# Macro buffers at the middle of each read edge. Each drives the macro's
# eight leaves along its 683 um edge, the heaviest stage of the SRAM group,
# so it is a buf_16, about 12% faster than clkbuf_16 at ss for the same
# load: the SRAM group came 0.067 ns earlier on placement estimates.
set macro_buffer sky130_fd_sc_hd__buf_16
set column_inputs {}
foreach macro $macros inputs $leaves {
    set box [$macro getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$macro getOrient] eq "R0" ? $channel_low + 3000 : $channel_high - 6000}]
    set base [string map {.u_sram ""} [$macro getName]]
    set buffer [drive_sinks $block $macro_buffer ${base}_clock_macro $inputs [list $x $y]]
    dict lappend column_inputs $x [$buffer findITerm A]
}

# The SRAM group must arrive 1 ns before the core group, so its feed starts
# at the pin. Taken from the port buffer's wire, the branch arrived too late
# for its offset. Two roots at the pin, each driving the four macro buffers
# of its half of the channel over about 1.6 to 2.1 mm, left 0.71 to 0.73 ns
# of slew at the macro buffers on placement estimates, over the limit less
# the margin, and each clock buffer input on the pin's own net, which the
# port's weak driver drives, made every clock group later: moving four
# roots off it made the core 0.21 ns earlier. So one feed buffer takes the
# group from the pin up the middle gap to a root for each column of two
# macros, and each root drives its
# column's two macro buffers. The roots stand at the channel's foot above
# the gap, not at the pin: in run deciding_10 they stood at the pin with
# the gates and the gated roots, so that ten clock trunks climbed the 60 um
# gap together, and the detailed router left the port buffer's net on met2
# there (740 um, against its met4 guides), which gave 0.95 ns of slew at the
# first branch buffers and made the plain flops 0.3 ns later.
set column_location [list [lindex $port_location 0] [expr {$channel_low + 12000}]]
set column_roots {}
set column 0
foreach x [lsort -integer [dict keys $column_inputs]] {
    lappend column_roots [drive_sinks $block $root_buffer sram_clock_column_$column \
                              [dict get $column_inputs $x] $column_location]
    incr column
}
# A clkbuf_8 feed, at the pin with its roots, had the smaller input; over
# the gap's 470 um it made the SRAM group 0.12 ns later than a clkbuf_16
# (2.271 against 2.150 ns mean at ss on placement estimates), which put it
# out of its plan and cost the whole core a trim buffer
set sram_feed [drive_sinks $block $root_buffer sram_clock_root_feed \
                   [lmap root $column_roots {$root findITerm A}] $port_location]
[$sram_feed findITerm A] connect $pin_net
set sram_roots [list $sram_feed]
odb::dbNet_destroy $sram_net

# ==== Gate feed ===============================================================

# The four clock gates lie within about 400 um of each other, 2.1 mm from
# the pin, and fed from there they set the insertion delay. Hung on the port
# buffer's trunk (run deciding_9), the gate buffer's branch took that trunk
# to about 2.5 mm, and its loads saw 0.78 to 0.81 ns of slew after routing,
# over the limit. A feed of their own from the pin left 0.70 ns at the gate
# buffer over the 2.1 mm on placement estimates, and a repeater half-way
# made the gated flops 0.49 ns later than the others. The wire is needed
# either way, but it need not lie ahead of the gates: the gates and the
# roots of their trees now stand at the channel's foot above the middle
# gap, the gate buffer at the pin drives them up the gap, and each gated
# root drives its tree over about 1.7 mm through a repeater half-way. On placement estimates of deciding_9's
# stitched database the gated and the plain flops then arrived together,
# 3.17 and 3.18 ns on average at ss, against 3.50 and 3.21 ns with a feed
# of their own. The gates' enables come from the decoders' registers over the same
# distance, with most of the 12.345 ns period to spare.
set gate_x [lindex $port_location 0]
set gate_y [expr {$channel_low + 20000}]
set row_pitch 2720
set index 0
foreach iterm $gate_pins {
    set gate [$iterm getInst]
    set y [expr {$gate_y + 2 * $index * $row_pitch}]
    $gate setLocation $gate_x $y
    set gated [[$gate findITerm GCLK] getNet]
    set gated_root ""
    foreach load [$gated getITerms] {
        if {[$load isInputSignal] && [string match clkbuf_0_* [[$load getInst] getName]]} {
            set gated_root [$load getInst]
        }
    }
    if {$gated_root eq ""} {
        error "the gated tree of [$gate getName] has no root buffer"
    }
    $gated_root setLocation [expr {$gate_x + 8000}] $y
    set root_net [[$gated_root findITerm X] getNet]
    set branches {}
    set sum_x 0
    set sum_y 0
    foreach load [$root_net getITerms] {
        if {![$load isInputSignal]} continue
        lappend branches $load
        lassign [[$load getInst] getLocation] x_load y_load
        incr sum_x $x_load
        incr sum_y $y_load
    }
    set centre_x [expr {$sum_x / [llength $branches]}]
    set centre_y [expr {$sum_y / [llength $branches]}]
    set repeater [drive_sinks $block $root_buffer gated_clock_repeater_$index $branches \
        [list [expr {($gate_x + $centre_x) / 2}] [expr {min($channel_high - 10000, ($y + $centre_y) / 2)}]]]
    [$repeater findITerm A] connect $root_net
    incr index
}
set gate_buffer [drive_sinks $block $root_buffer clk_core_gate_buffer $gate_pins $port_location]
[$gate_buffer findITerm A] connect $pin_net
set gate_root $gate_buffer
odb::dbNet_destroy $gate_net

# Legalization moves the freely placed tree buffers, so the trim is measured
# on legal positions
detailed_placement

# ==== Clock pin slew ==========================================================

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A flop south of the OB1 macro hung on a branch buffer in the channel
# through 615 um of wire, with 0.19 ns of slew at tt. Every clock pin above
# 0.25 ns at ss gets a buffer beside it.
set repaired 0
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[get_property $pin slew_max] <= 0.25} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    incr repaired
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $pin \
        -location [lmap coordinate [$inst getLocation] {expr {$coordinate / 1000.0}}] \
        -buffer_name clock_pin_buffer_$repaired -net_name clock_pin_net_$repaired
}
puts "clock pins buffered for slew: $repaired"
estimate_parasitics -placement

# ==== Arrival groups ==========================================================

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

# Flops below a net, through the tree's buffers
proc flops_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match *clkbuf* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { lappend pins {*}[flops_below $output] }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins $iterm
        }
    }
    return $pins
}
set gated_names {}
foreach net $gated_nets {
    foreach iterm [flops_below $net] {
        dict set gated_names [string map {\\ ""} "[[$iterm getInst] getName]/CLK"] 1
    }
}
set plain_pins {}
set gated_pins {}
foreach pin $core_pins {
    if {[dict exists $gated_names [string map {\\ ""} [get_full_name $pin]]]} {
        lappend gated_pins $pin
    } else {
        lappend plain_pins $pin
    }
}
puts "core group: [llength $plain_pins] plain, [llength $gated_pins] gated flops"

# ==== Offset trim =============================================================

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}

# Late arrivals at ss carry the 5% derate of the constraints, which the target
# check leaves out, so the plan is scaled by it. Unscaled, the offset came out
# 0.05 ns short of its plan.
set late_derate 1.05
proc offset_error {group reference planned} {
    global late_derate
    estimate_parasitics -placement
    expr {[mean_arrival $group] - [mean_arrival $reference] - $planned * $late_derate}
}

# Each round delays the group roots while the group is early at ss, or the
# reference roots while it is late. Where the reference roots drive short
# wires, as the first branch buffers do, smaller ones are tried first. The
# roots at the pin drive long wires and keep their size: the smaller SRAM
# roots that an earlier trim chose left 1.06 to 1.12 ns of slew on their nets
# at ss in run deciding_3. Otherwise one clock buffer goes ahead of the
# roots, beside them, driving only them. One buffer moves the offset by about
# 0.2 ns and the sizes differ by up to 0.2 ns, so the size that comes closest
# to plan is kept, preferring one that does not overshoot. An overshoot would
# add a buffer ahead of the other side, which for the SRAM group delays the
# whole core.
set trim_sizes {
    sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_1
}
set trim_count 0
proc trim_offset {label group reference planned group_roots reference_roots offset_window resize} {
    global trim_sizes trim_count
    set error [offset_error $group $reference $planned]
    for {set step 0} {1} {incr step} {
        puts [format "%s trim %d: group %.3f ns, reference %.3f ns, error %.3f ns" $label $step \
                  [mean_arrival $group] [mean_arrival $reference] $error]
        if {abs($error) <= $offset_window} break
        if {$step >= 8} {
            error "the $label offset did not come within $offset_window ns of its plan"
        }

        set roots [expr {$error < 0 ? $group_roots : $reference_roots}]
        set sign [expr {$error < 0 ? 1 : -1}]

        if {$resize && $sign < 0} {
            set root_cells [lmap name $roots {get_cells -of_objects [get_pins $name]}]
            set root_size [get_property [lindex $root_cells 0] ref_name]
            set resized ""
            foreach size [lrange $trim_sizes [lsearch $trim_sizes $root_size]+1 end] {
                foreach cell $root_cells { replace_cell $cell $size }
                set trial [offset_error $group $reference $planned]
                puts [format "  roots as %s: error %.3f ns" $size $trial]
                if {abs($trial) <= $offset_window} {
                    set resized $size
                    break
                }
                if {$sign * $trial > $offset_window} break
            }
            if {$resized ne ""} {
                puts "$label trim: roots resized to $resized"
                set error [offset_error $group $reference $planned]
                continue
            }
            foreach cell $root_cells { replace_cell $cell $root_size }
            estimate_parasitics -placement
        }

        set anchor [[ord::get_db_block] findInst [lindex [split [lindex $roots 0] /] 0]]
        incr trim_count
        set trim [insert_buffer -buffer_cell [lindex $trim_sizes 0] -load_pins [lmap name $roots {get_pins $name}] \
                      -location [lmap coordinate [$anchor getLocation] {expr {$coordinate / 1000.0}}] \
                      -buffer_name clock_trim_$trim_count -net_name clock_trim_net_$trim_count]
        set best_size ""
        set best_score 1e9
        foreach size $trim_sizes {
            replace_cell $trim $size
            set trial [offset_error $group $reference $planned]
            set score [expr {abs($trial) + ($sign * $trial > $offset_window ? 1.0 : 0.0)}]
            puts [format "  %s: error %.3f ns" $size $trial]
            if {$score < $best_score} {
                set best_score $score
                set best_size $size
            }
        }
        replace_cell $trim $best_size
        puts "$label trim [get_full_name $trim]: $best_size"
        set error [offset_error $group $reference $planned]
    }
}

# Gated flops against the others. They share the core group's arrival, so
# their mean may stand 0.15 ns off, which leaves 0.45 ns of the 0.6 ns skew
# limit to the spread within each. With 0.10 ns the gated flops, 0.107 ns
# late on the stitched database of run deciding_6, had the first branch
# buffers made clkbuf_8, which made the plain flops the latest, 0.10 ns
# later than the gated ones.
trim_offset gates $gated_pins $plain_pins 0.0 [list [$gate_root getName]/A] $main_roots 0.15 1

# SRAM group against the whole core group, delayed on the port pin. A trim
# buffer moves the offset by 0.15 to 0.23 ns at ss, so the window is 0.10 ns:
# with 0.08 ns the best trim of the first tree with a branch buffer on each
# SRAM side (error +0.096 ns) was refused and a buffer went ahead of the
# whole core. Routing has made the core group later than the estimate, and
# the eco round trims the SRAM side on the extraction, which can only delay
# it, so an error on the late side here is the one that routing takes back.
set sram_roots [lmap root $sram_roots {string cat [$root getName] /A}]
set core_feeds {}
foreach iterm [$pin_net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal] && $name ni $sram_roots} { lappend core_feeds $name }
}
trim_offset sram $sram_pins $core_pins -1.00 $sram_roots $core_feeds 0.10 0

# ==== Clock net slew ==========================================================

# Design repair leaves clock nets alone, so the tree holds their slew
# itself, to the limit less the margin of the settings, at ss on the
# placement estimate. For the trunks on the clock layers that estimate came
# within 0.03 ns of the extraction in run deciding_9 (0.76 against 0.78 ns
# at the first branch buffers). Every input pin below the three clock ports,
# through buffers and clock gates, is read; the driver of a pin over the
# margin is made one clock-buffer size larger, and a pin still over it
# stops the stage.
proc clock_network_pins {block ports} {
    set pins {}
    set nets [lmap port $ports {get_nets [[[$block findBTerm $port] getNet] getName]}]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
                lappend pins $load
                set cell [get_cells -of_objects $load]
                if {[regexp {__(clkbuf|buf)_[0-9]+$|dlclkp} [get_property $cell ref_name]]} {
                    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                        set out_net [get_nets -quiet -of_objects $output]
                        if {[llength $out_net]} { lappend next $out_net }
                    }
                }
            }
        }
        set nets $next
    }
    return $pins
}
set clock_slew_limit [expr {$slew_limit * (1.0 - $slew_margin / 100.0)}]
set clock_pins [clock_network_pins $block {clk_core clk_mem pclk}]
set clock_larger {clkbuf_1 clkbuf_2 clkbuf_2 clkbuf_4 clkbuf_4 clkbuf_8 clkbuf_8 clkbuf_16}
for {set pass 1} {1} {incr pass} {
    estimate_parasitics -placement
    set over {}
    foreach pin $clock_pins {
        if {[get_property $pin slew_max] > $clock_slew_limit} { lappend over $pin }
    }
    puts [format "clock net slew, pass %d: %d of %d pins over %.3f ns" $pass [llength $over] [llength $clock_pins] $clock_slew_limit]
    if {![llength $over]} break
    set resized {}
    foreach pin $over {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} continue
        set cell [get_cells -of_objects $driver]
        set master [string map {sky130_fd_sc_hd__ ""} [get_property $cell ref_name]]
        if {[get_full_name $cell] in $resized || ![dict exists $clock_larger $master]} continue
        replace_cell $cell sky130_fd_sc_hd__[dict get $clock_larger $master]
        lappend resized [get_full_name $cell]
    }
    if {![llength $resized] || $pass == 3} {
        foreach pin $over {
            puts [format "  %s %.3f ns" [get_full_name $pin] [get_property $pin slew_max]]
        }
        error "[llength $over] clock pins stay over [format %.3f $clock_slew_limit] ns of slew at ss"
    }
    puts "clock drivers made larger: [join $resized {, }]"
}

# ==== Legalization ============================================================

detailed_placement
check_placement -verbose -report_file_name $reports/cts_placement.rpt

estimate_parasitics -placement
report_clock_skew -digits 3 > $reports/cts_skew.txt
report_clock_latency -digits 3 > $reports/cts_latency.txt
report_timing_summary cts
save_stage cts
