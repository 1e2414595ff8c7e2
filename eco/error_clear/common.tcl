# ------------------------------------------------------------------------------
# common.tcl
# Shared procedures of the ERROR_COUNT clear change
# ------------------------------------------------------------------------------

set eco_prefix eco_error_clear

# ==== Start cells =============================================================

proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Places of the start database, read into a database of its own
proc start_cell_places {path} {
    set start [odb::dbDatabase_create]
    odb::read_db $start $path
    set places [cell_places [[$start getChip] getBlock]]
    odb::dbDatabase_destroy $start
    return $places
}

# Every cell of release 1.1 keeps its master, place and orientation, except
# the fill cells that new cells displaced
proc check_start_cells {block start removed} {
    set gone {}
    foreach name $removed { dict set gone $name 1 }
    set changed {}
    dict for {name place} $start {
        if {[dict exists $gone $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend changed "$name removed"
        } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $place} {
            lappend changed "$name moved or resized"
        }
    }
    if {[llength $changed]} {
        foreach line [lrange $changed 0 19] { puts "eco: $line" }
        error "[llength $changed] start cells changed"
    }
    puts "eco: every start cell kept, [llength $removed] fill cells removed"
}

# ==== Netlist edits ===========================================================

# A new cell on the given input nets, with a new net on its output, which
# is returned
set new_cell_order {}
proc add_cell {block type name inputs} {
    global new_cell_order
    if {![regexp {_[0-9]+$} $type]} { set type ${type}_1 }
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$type]
    if {$master eq "NULL"} { error "no master sky130_fd_sc_hd__$type" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "cell $name exists" }
    foreach {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$type has no pin $pin" }
        $iterm connect $net
    }
    set output [odb::dbNet_create $block ${name}_out]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { $iterm connect $output }
    }
    lappend new_cell_order $inst
    return $output
}

proc reconnect_pin {block name pin net} {
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

proc new_cells {block prefix} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match $prefix.* [$inst getName]]} { lappend cells $inst }
    }
    return $cells
}

# Signal nets on a pin of a new cell
proc touched_nets {block prefix} {
    set nets {}
    foreach inst [new_cells $block $prefix] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {$net ni $nets} { lappend nets $net }
        }
    }
    return $nets
}

# ==== Placement on fill sites =================================================

# Free intervals of each row: runs of abutting fill cells. A run that ends
# at a cell padded against npc.2 keeps a site clear on that side.
proc free_runs {block} {
    global npc_padded_cells
    set rows {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set kind [expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? "fill" : [[$inst getMaster] getName]}]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $kind]
    }
    set runs {}
    dict for {y cells} $rows {
        set start ""
        set end ""
        set left ""
        set previous ""
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell x0 x1 kind
            if {$kind eq "fill" && $start ne "" && $x0 == $end} {
                set end $x1
            } elseif {$kind eq "fill"} {
                if {$start ne ""} { dict lappend runs $y [list $start $end $left ""] }
                set start $x0
                set end $x1
                set left [expr {$previous ne "" && [lindex $previous 1] == $x0 ? [lindex $previous 2] : ""}]
            } else {
                if {$start ne ""} {
                    set right [expr {$x0 == $end ? $kind : ""}]
                    dict lappend runs $y [list $start $end $left $right]
                    set start ""
                }
            }
            set previous $cell
        }
        if {$start ne ""} { dict lappend runs $y [list $start $end $left ""] }
    }
    set padded {}
    foreach master $npc_padded_cells { dict set padded $master 1 }
    set free {}
    dict for {y list} $runs {
        foreach run $list {
            lassign $run x0 x1 left right
            if {[dict exists $padded $left]} { set x0 [expr {$x0 + 460}] }
            if {[dict exists $padded $right]} { set x1 [expr {$x1 - 460}] }
            if {$x1 > $x0} { dict lappend free $y [list $x0 $x1] }
        }
    }
    return $free
}

# Mean of the centres of the placed pins on each net of a cell
proc cell_target {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set nets 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pins 0
        set net_x 0.0
        set net_y 0.0
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || [[$other getInst] getPlacementStatus] eq "NONE"} continue
            lassign [$other getAvgXY] found x y
            if {!$found} continue
            set net_x [expr {$net_x + $x}]
            set net_y [expr {$net_y + $y}]
            incr pins
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {!$found} continue
            set net_x [expr {$net_x + $x}]
            set net_y [expr {$net_y + $y}]
            incr pins
        }
        if {$pins == 0} continue
        set sum_x [expr {$sum_x + $net_x / $pins}]
        set sum_y [expr {$sum_y + $net_y / $pins}]
        incr nets
    }
    if {$nets == 0} { error "[$inst getName] has no placed neighbour" }
    list [expr {$sum_x / $nets}] [expr {$sum_y / $nets}]
}

# The nearest free interval that holds the cell, searched over rows within
# 40 um of the target first and then over the whole core. The fill cells
# under the chosen sites are removed; their names are returned.
proc place_new_cells {block prefix} {
    global new_cell_order
    set free [free_runs $block]
    set site [[lindex [$block getRows] 0] getSite]
    set step [$site getWidth]
    set orients {}
    foreach row [$block getRows] {
        dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
    }
    set removed {}
    foreach inst [lreverse $new_cell_order] {
        lassign [cell_target $inst] target_x target_y
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set best ""
        foreach reach {40000 1e12} {
            set best_cost 1e18
            dict for {y runs} $free {
                set dy [expr {abs($y + $height / 2.0 - $target_y)}]
                if {$dy > $reach} continue
                foreach run $runs {
                    lassign $run x0 x1
                    if {$x1 - $x0 < $width} continue
                    set x [expr {$x0 + round(($target_x - $width / 2.0 - $x0) / $step) * $step}]
                    set x [expr {min(max($x, $x0), $x1 - $width)}]
                    set x [expr {$x0 + (($x - $x0) / $step) * $step}]
                    set cost [expr {abs($x + $width / 2.0 - $target_x) + $dy}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $x $y $run]
                    }
                }
            }
            if {$best ne ""} break
        }
        if {$best eq ""} { error "no free sites for [$inst getName]" }
        lassign $best x y run

        # Fill cells under the new cell leave, and the run is split
        set box [odb::Rect]
        $box init $x $y [expr {$x + $width}] [expr {$y + $height}]
        foreach other [$block getInsts] {
            if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
            set other_box [$other getBBox]
            if {[$other_box yMin] != $y || [$other_box xMax] <= $x || [$other_box xMin] >= $x + $width} continue
            lappend removed [$other getName]
            odb::dbInst_destroy $other
        }
        $inst setOrient [dict get $orients $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lassign $run x0 x1
        set runs [lsearch -all -inline -not -exact [dict get $free $y] $run]
        if {$x - $x0 > 0} { lappend runs [list $x0 $x] }
        if {$x1 - $x - $width > 0} { lappend runs [list [expr {$x + $width}] $x1] }
        dict set free $y $runs
        puts [format "eco: %s at (%.2f, %.2f), %.1f um from its target" [$inst getName] \
                  [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
                  [expr {(abs($x + $width / 2.0 - $target_x) + abs($y + $height / 2.0 - $target_y)) / 1000.0}]]
    }
    return $removed
}

# ==== Wires ===================================================================

# Nets whose wires or vias on li1, met1 or met2 overlap one of the boxes,
# where they would block the new pins or short to them
proc nets_crossing {block boxes} {
    set layers {li1 met1 met2}
    set found {}
    set path   [odb::new_dbWirePath]
    set pshape [odb::new_dbWirePathShape]
    set paths  [odb::new_dbWirePathItr]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set covers 0
        $paths begin $wire
        while {!$covers && [$paths getNextPath $path]} {
            while {!$covers && [$paths getNextShape $pshape]} {
                set shape [odb::dbWirePathShape_shape_get $pshape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL" || [[$via getBottomLayer] getName] ni $layers} continue
                } elseif {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ni $layers} {
                    continue
                }
                foreach box $boxes {
                    if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax]
                        && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
                        set covers 1
                        break
                    }
                }
            }
        }
        if {$covers} { lappend found $net }
    }
    return $found
}

# ==== Connectivity ============================================================

proc stop_on_faults {block step} {
    set faults [connectivity_faults $block]
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] { puts "eco: $fault" }
        error "[llength $faults] connectivity faults after $step"
    }
    puts "eco: every signal input driven once after $step"
}
