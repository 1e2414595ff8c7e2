# ------------------------------------------------------------------------------
# clock_guides.tcl
# Clock trunks lifted onto the clock layers in the global routes
# ------------------------------------------------------------------------------

# The global router is given met3 and met4 for clock nets, yet in the
# routes of run deciding_6 the trunk nets between tree buffers ran largely
# on met1 and met2: 386 um of met1 and 595 um of met2 of the 1.34 mm from
# the port buffer to the tree root, and 100 mm of the 166 mm of clock wire
# in all. The fitted wire resistance of met1 and met2 is about seven times
# that of met3, and the tree builder plans on met3 and met4. Each trunk net,
# a clock net whose loads are all tree buffers (clkbuf, and the buf_16 of
# the SRAM macro buffers) and antenna diodes, therefore
# has its guides moved to the clock layer of the same direction (met1 to
# met3 and met2 to met4, both pairs sharing their preferred direction),
# while the guides at its pins keep the lower layers for access and gain
# the whole stack up to met4. Only the database's guides change, which the
# detailed router follows; the global router's own routes, and the
# estimates made from them, keep the lower layers, so this runs after the
# last estimate of the stage.

proc trunk_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads 0
        set trunk 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            # Antenna diodes on a trunk leave it a trunk
            if {[string match *diode* $master]} continue
            incr loads
            if {![regexp {__(clkbuf_[0-9]+|buf_16)$} $master]} {
                set trunk 0
                break
            }
        }
        if {$trunk && $loads} { lappend nets $net }
    }
    return $nets
}

# Points of the net's pins, which the guides must keep reaching on the
# pins' own layers
proc pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points [list $x $y]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}

# The global-route cell of a guide box that holds a pin: guide boxes are one
# cell wide, so a long box is cut to the cell along its length
proc pin_cells {box points} {
    set cells {}
    set size [expr {min([$box dx], [$box dy])}]
    foreach point $points {
        lassign $point x y
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        if {[$box dx] > [$box dy]} {
            set low [expr {[$box xMin] + min(([$box dx] / $size) - 1, ($x - [$box xMin]) / $size) * $size}]
            lappend cells [list $low [$box yMin] [expr {$low + $size}] [$box yMax]]
        } elseif {[$box dy] > [$box dx]} {
            set low [expr {[$box yMin] + min(([$box dy] / $size) - 1, ($y - [$box yMin]) / $size) * $size}]
            lappend cells [list [$box xMin] $low [$box xMax] [expr {$low + $size}]]
        } else {
            lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $cells
}

# The guides of a pin's cell keep their layers and gain the whole stack up
# to met4. The incremental route of the eco rounds left them unmarked, and
# with all of them lifted the detailed route stopped on guides cut off from
# their pins (DRT-0218) in run deciding_7, so the cells are found by the
# pins' positions. Taking whole guide boxes that hold a pin, in place of the
# pin's cell, left 2.2 mm of a SRAM root's net open to met1 and met2 in run
# deciding_8, which routed it there.
proc lift_clock_guides {} {
    set block [ord::get_db_block]
    lift_guides [trunk_nets $block] "clock guides: %d trunk nets"
}

# Signal nets without wires, and so about to be routed, whose pins span more
# than the given half-perimeter
proc long_unrouted_nets {block span} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
        set points [pin_points $net]
        if {[llength $points] < 2} continue
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set extent [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
        if {$extent > $span} { lappend nets $net }
    }
    return $nets
}

proc lift_guides {nets label} {
    set tech  [[ord::get_db] getTech]
    set lift [dict create met1 met3 met2 met4]
    set stack [lmap name {li1 met1 met2 met3 met4} {$tech findLayer $name}]
    set moved 0.0
    set changed 0
    foreach net $nets {
        # A net that keeps its detailed wires keeps its guides
        if {[$net getWire] ne "NULL"} continue
        set points [pin_points $net]
        set guides {}
        set pin_boxes {}
        set net_moved 0.0
        foreach guide [$net getGuides] {
            set box   [$guide getBox]
            set layer [[$guide getLayer] getName]
            set via   [[$guide getViaLayer] getName]
            set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set cells [pin_cells $box $points]
            if {[$guide isConnectedToTerm] && [$box dx] == [$box dy]} {
                lappend cells $coordinates
            }
            foreach cell $cells {
                dict set pin_boxes $cell 1
            }
            if {[dict exists $lift $layer]} {
                set net_moved [expr {$net_moved + max([$box dx], [$box dy]) / 1000.0}]
                set lifted_via [expr {[dict exists $lift $via] ? [dict get $lift $via] : $via}]
                dict set guides [list [dict get $lift $layer] $lifted_via $coordinates] [list [$guide isCongested] 0]
                foreach cell $cells {
                    dict set guides [list $layer $via $cell] [list [$guide isCongested] 1]
                }
            } else {
                dict set guides [list $layer $via $coordinates] [list [$guide isCongested] [expr {[llength $cells] > 0 && [$box dx] == [$box dy]}]]
            }
        }
        if {$net_moved == 0.0} continue
        incr changed
        set moved [expr {$moved + $net_moved}]
        foreach coordinates [dict keys $pin_boxes] {
            foreach layer $stack {
                set key [list [$layer getName] [$layer getName] $coordinates]
                if {![dict exists $guides $key]} {
                    dict set guides $key [list 0 1]
                }
            }
        }
        $net clearGuides
        foreach key [dict keys $guides] {
            lassign $key name via coordinates
            lassign [dict get $guides $key] congested at_pin
            set guide [odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $via] \
                           [odb::new_Rect {*}$coordinates] $congested]
            if {$at_pin} { $guide setIsConnectedToTerm 1 }
        }
    }
    puts [format "$label, %d lifted, %.0f um of guides moved to met3 and met4" \
              [llength $nets] $changed $moved]
    return $changed
}
