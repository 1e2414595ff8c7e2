# ------------------------------------------------------------------------------
# stitch.tcl
# Scan chains stitched by location
# ------------------------------------------------------------------------------

source flow/common.tcl

load_stage detail
read_constraints
set_wire_parasitics

set block [ord::get_db_block]
set db [ord::get_db]
set scan_out_gate sky130_fd_sc_hd__and2_1

# ==== Clock domains ===========================================================

# Walk back from a clock pin through buffers and clock gates to the port
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# ==== Read capture registers ==================================================

set capture [capture_registers $block]
puts "read capture registers: [llength $capture]"

# ==== Scan flops by domain ====================================================

set chains_of {clk_core {0 1 2 3 4 5} clk_mem {6} pclk {7}}
foreach clock [dict keys $chains_of] { set flops($clock) {} }

# Spare flops stay out of the chains, with their scan inputs tied
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
    if {[$inst findITerm CLK] eq "NULL"} {
        error "[$inst getName] ([[$inst getMaster] getName]) is a falling-edge scan flop"
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {![dict exists $chains_of $clock]} {
        error "[$inst getName] is clocked from '$clock', which has no chain"
    }
    lappend flops($clock) $inst
}

# ==== Chain order =============================================================

# Each domain is cut into equal vertical stripes, one a chain, walked in
# 40 um rows that turn at each stripe edge
set row_height 40000

proc snake_order {insts row_height} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $row_height}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Synchronizer stages lead each chain, so that no chain ends on a first stage.
# Read capture registers close it, because their clock comes 1 ns early and a
# shift path from them into a core flop would miss hold by about that much.
set chain_list {}
dict for {clock chains} $chains_of {
    set by_x [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $flops($clock)]
    set total [llength $by_x]
    set count [llength $chains]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last  [expr {($i + 1) * $total / $count - 1}]
        set stripe [lrange $by_x $first $last]
        set leading {}
        set middle {}
        set trailing {}
        foreach inst $stripe {
            set name [$inst getName]
            if {[regexp {first_stage|second_stage|caught} $name]} {
                lappend leading $inst
            } elseif {$name in $capture} {
                lappend trailing $inst
            } else {
                lappend middle $inst
            }
        }
        set order [concat [snake_order $leading $row_height] [snake_order $middle $row_height] \
                       [snake_order $trailing $row_height]]
        dict set chain_list [lindex $chains $i] [list $clock $order]
    }
}

# ==== Scan enable =============================================================

set enable_port [$block findBTerm scan_en]
set enable_net NULL
foreach load [[$enable_port getNet] getITerms] {
    foreach iterm [[$load getInst] getITerms] {
        if {[$iterm isOutputSignal]} { set enable_net [$iterm getNet] }
    }
}
if {$enable_net eq "NULL"} {
    error "scan_en has no port buffer"
}

# ==== Stitching ===============================================================

dict for {chain entry} $chain_list {
    lassign $entry clock order

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $enable_net
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$q getNet]
    }

    # The port buffer of scan_out was fed by a tie cell
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver NULL
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} {
        error "scan_out\[$chain\] has no port buffer"
    }
    set buffer_input [$driver findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match *conb* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }

    # The chain ends on a read capture register, which has no reset, so
    # scan_out is gated with scan_en to be known after reset in functional
    # mode
    set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] scan_out_${chain}_gate]
    $gate setLocation {*}[$driver getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable_net
    set gated [odb::dbNet_create $block scan_out_${chain}_gated]
    [$gate findITerm X] connect $gated
    $buffer_input connect $gated
}

# ==== Input buffers ===========================================================

foreach chain [dict keys $chain_list] {
    insert_buffer -buffer_cell [lindex $buffer_cell 0] -net [get_nets "scan_in\[$chain\]"] \
        -buffer_name scan_in_${chain}_buffer -net_name scan_in_${chain}_buffered
}

# ==== Chain report ============================================================

set channel [open $reports/scan_chains.txt w]
dict for {chain entry} $chain_list {
    lassign $entry clock order
    puts $channel "chain $chain $clock [llength $order]"
    foreach inst $order {
        puts $channel "  [$inst getName]"
    }
}
close $channel

dict for {chain entry} $chain_list {
    lassign $entry clock order
    set tail [[lindex $order end] getName]
    puts [format "chain %d  %-8s %5d flops  ends on %s" $chain $clock [llength $order] $tail]
    if {[regexp {first_stage|caught} $tail]} {
        error "chain $chain ends on a synchronizer first stage"
    }
}

# ==== Enable tree and legalization ============================================

# Scan enable switches on the tester, so its net is buffered with the case
# analysis lifted
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

pad_npc_cells
detailed_placement
check_placement -verbose -report_file_name $reports/stitch_placement.rpt

estimate_parasitics -placement
check_constraints stitch
report_timing_summary stitch
save_stage stitch
