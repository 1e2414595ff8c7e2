# ------------------------------------------------------------------------------
# spares.tcl
# Spare cell groups, placed and fixed before placement
# ------------------------------------------------------------------------------

source flow/common.tcl

load_stage scan

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

# ==== Blocked areas ===========================================================

# Rows already stop at the macro halos and the notch keep-out. The clock
# feed's corridor up the middle gap is kept clear here.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set south_tops {}
set south_wests {}
foreach macro $macros {
    if {[$macro getOrient] eq "R0"} {
        set box [$macro getBBox]
        lappend south_tops [$box yMax]
        lappend south_wests [list [$box xMin] [$box xMax]]
    }
}
set south_wests [lsort -integer -index 0 $south_wests]
set channel_low [tcl::mathfunc::max {*}$south_tops]
set gap_west [lindex $south_wests 1 1]
set gap_east [lindex $south_wests 2 0]
set clock_box [list [expr {$gap_west - [um $spare_clock_margin]}] 0 \
                    [expr {$gap_east + [um $spare_clock_margin]}] \
                    [expr {$channel_low + [um $spare_clock_rise]}]]

puts [format "clock corridor: x %.2f to %.2f um, up to %.2f um" [expr {[lindex $clock_box 0] / double($dbu)}] \
          [expr {[lindex $clock_box 2] / double($dbu)}] [expr {[lindex $clock_box 3] / double($dbu)}]]

proc in_clock_box {x0 y0 x1 y1} {
    lassign $::clock_box cx0 cy0 cx1 cy1
    expr {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0}
}

# ==== Row occupancy ===========================================================

# Each row keeps the spans of the cells on it, taps and spares, in dbu
set rows {}
foreach row [$block getRows] {
    lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -index 0 $rows]
set rows_at {}
foreach item $rows {
    lassign $item y row
    set taken([$row getName]) {}
    dict lappend rows_at $y $row
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![dict exists $rows_at [$box yMin]]} continue
    foreach row [dict get $rows_at [$box yMin]] {
        set row_box [$row getBBox]
        if {[$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]} {
            lappend taken([$row getName]) [list [$box xMin] [$box xMax]]
        }
    }
}

# Rows whose span holds x, from the one nearest to y
proc rows_near {x y} {
    set found {}
    foreach item $::rows {
        lassign $item row_y row
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        lappend found [list [expr {abs($row_y - $y)}] $row]
    }
    return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# First site at or after x where a cell of the given width fits on the row
proc free_site {row x width} {
    set box [$row getBBox]
    set pitch [$row getSpacing]
    set x [expr {[$box xMin] + int(ceil(($x - [$box xMin]) / double($pitch))) * $pitch}]
    while {$x + $width <= [$box xMax]} {
        set clash ""
        foreach span $::taken([$row getName]) {
            lassign $span x0 x1
            if {$x < $x1 && $x + $width > $x0} { set clash $x1; break }
        }
        if {$clash eq "" && ![in_clock_box $x [[$row getBBox] yMin] [expr {$x + $width}] [[$row getBBox] yMax]]} {
            return $x
        }
        if {$clash eq ""} { return "" }
        set x [expr {[$box xMin] + int(ceil(($clash - [$box xMin]) / double($pitch))) * $pitch}]
    }
    return ""
}

proc take {row x width} {
    lappend ::taken([$row getName]) [list $x [expr {$x + $width}]]
}

# ==== Group contents ==========================================================

set first_row {}
set second_row {}
foreach {kind master count} $spare_mix {
    if {[$db findMaster $master] eq "NULL"} {
        error "spare master $master is not in the library"
    }
    for {set index 0} {$index < $count} {incr index} {
        if {$kind in $spare_second_row} {
            lappend second_row [list $kind $master $index]
        } else {
            lappend first_row [list $kind $master $index]
        }
    }
}

# The tie cell stands in the middle of the first row with a free site on
# each side, so that no input touches its outputs and npc.2 holds
set middle [expr {[llength $first_row] / 2}]
set first_row [linsert $first_row $middle [list tie $spare_tie 0]]

proc row_width {cells} {
    set width 0
    foreach cell $cells {
        set master [$::db findMaster [lindex $cell 1]]
        incr width [$master getWidth]
        if {[lindex $cell 0] eq "tie"} { incr width [expr {2 * 460}] }
    }
    return $width
}
set group_width [expr {max([row_width $first_row], [row_width $second_row])}]

# ==== Group places ============================================================

set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

# Centres of the free bands of the lower band: under the south row, the read
# channel and the strip between the north row and the notch keep-out
set north_bottoms {}
set north_tops {}
foreach macro $macros {
    if {[$macro getOrient] ne "R0"} {
        lappend north_bottoms [[$macro getBBox] yMin]
        lappend north_tops [[$macro getBBox] yMax]
    }
}
set south_bottom [tcl::mathfunc::min {*}[lmap macro $macros {
    expr {[$macro getOrient] eq "R0" ? [[$macro getBBox] yMin] : 1e12}}]]
set halo [um $macro_halo]
set keepout_y [[[lindex [$block getBlockages] 0] getBBox] yMin]
set band_centres [list \
    [expr {([$core yMin] + $south_bottom - $halo) / 2}] \
    [expr {($channel_low + [tcl::mathfunc::min {*}$north_bottoms]) / 2}] \
    [expr {([tcl::mathfunc::max {*}$north_tops] + $halo + $keepout_y) / 2}]]
set grid_rows {}
foreach low [lrange $band_centres 0 end-1] high [lrange $band_centres 1 end] {
    lappend grid_rows $low [expr {($low + $high) / 2}]
}
lappend grid_rows [lindex $band_centres end]
for {set y [expr {[lindex $band_centres end] + [um $spare_pitch_y]}]} {$y < $core_uy - [um 5]} \
        {set y [expr {$y + [um $spare_pitch_y]}]} {
    lappend grid_rows $y
}

set west_strip_centre [expr {($core_lx + [lindex $south_wests 0 0] - $halo) / 2}]
set places {}
foreach y $grid_rows {
    for {set x [expr {$west_strip_centre - $group_width / 2}]} {$x + $group_width < $core_ux} \
            {set x [expr {$x + [um $spare_pitch_x]}]} {
        lappend places [list grid $x $y]
    }
}
foreach {region centre offsets} $spare_regions {
    lassign $centre centre_x centre_y
    foreach offset $offsets {
        lassign $offset dx dy
        lappend places [list $region [um [expr {$centre_x + $dx}]] [um [expr {$centre_y + $dy}]]]
    }
}

# ==== Groups ==================================================================

# A grid place that falls on a macro, its halo, the notch or the clock
# corridor has no rows there and is dropped. A region place looks for the
# nearest rows that take the whole group.
proc place_row {row x cells} {
    set placed {}
    foreach cell $cells {
        lassign $cell kind master index
        set master [$::db findMaster $master]
        set pad [expr {$kind eq "tie" ? [$row getSpacing] : 0}]
        set width [expr {[$master getWidth] + 2 * $pad}]
        set site [free_site $row $x $width]
        if {$site eq ""} { return "" }
        lappend placed [list $kind $master $index [expr {$site + $pad}]]
        take $row $site $width
        set x [expr {$site + $width}]
        if {$x - [lindex $placed 0 3] > 1.5 * $::group_width} { return "" }
    }
    return $placed
}

# Keep the spans of the rows, so that a group that fails half-way leaves none
proc try_group {x y} {
    global first_row second_row
    foreach first [rows_near $x $y] {
        set above ""
        foreach item $::rows {
            if {[lindex $item 0] == [[$first getBBox] yMax]} {
                set box [[lindex $item 1] getBBox]
                if {$x >= [$box xMin] && $x <= [$box xMax]} { set above [lindex $item 1] }
            }
        }
        if {$above eq ""} continue
        if {abs([[$first getBBox] yMin] - $y) > [um 40]} { return "" }
        set saved_first $::taken([$first getName])
        set saved_above $::taken([$above getName])
        set one [place_row $first $x $first_row]
        set two [expr {$one eq "" ? "" : [place_row $above $x $second_row]}]
        if {$one ne "" && $two ne ""} {
            return [list $first $one $above $two]
        }
        set ::taken([$first getName]) $saved_first
        set ::taken([$above getName]) $saved_above
    }
    return ""
}

set groups {}
set dropped 0
set number 0
foreach place $places {
    lassign $place kind x y
    set found [try_group $x $y]
    if {$found eq "" && $kind ne "grid"} {
        foreach step {1 -1 2 -2 3 -3} {
            set found [try_group [expr {$x + $step * $group_width}] $y]
            if {$found ne ""} break
        }
        if {$found eq ""} {
            error "no rows near [expr {$x / $dbu}] [expr {$y / $dbu}] take a spare group for $kind"
        }
    }
    if {$found eq ""} {
        incr dropped
        continue
    }

    set low  [odb::dbNet_create $block spare_${number}_low]
    set high [odb::dbNet_create $block spare_${number}_high]
    foreach {row cells} $found {
        foreach cell $cells {
            lassign $cell cell_kind master index site
            set name [expr {$cell_kind eq "tie" ? "spare_${number}_tie" : "spare_${number}_${cell_kind}_$index"}]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [$row getOrient]
            $inst setLocation $site [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            if {$cell_kind eq "tie"} {
                [$inst findITerm LO] connect $low
                [$inst findITerm HI] connect $high
                continue
            }
            set high_pins [expr {[dict exists $spare_tie_high $cell_kind] ? [dict get $spare_tie_high $cell_kind] : {}}]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                $iterm connect [expr {$pin in $high_pins ? $high : $low}]
            }
        }
    }
    set group_x [lindex $found 1 0 3]
    set group_y [[[lindex $found 0] getBBox] yMin]
    lappend groups [list $number $kind [expr {$group_x / double($dbu)}] [expr {$group_y / double($dbu)}]]
    incr number
}

# ==== Protection ==============================================================

# Global connection skips dont_touch cells, so the supplies are joined first
global_connect

# Repair and the eco rounds pass over dont_touch cells and nets. The flops
# stay free, since a dont_touch flop stops the tree builder (ODB-0370), and
# nothing else has reason to touch an unloaded flop with its clock tied.
foreach {kind master count} $spare_mix {
    if {$kind eq "flop"} { set flop_master $master }
}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne $flop_master} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

# ==== Report ==================================================================

set area 0.0
set count 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr count
}
set file [open $reports/spare_groups.txt w]
puts $file [format "%-6s %-20s %10s %10s" group kind x_um y_um]
foreach group $groups {
    puts $file [format "%-6s %-20s %10.2f %10.2f" {*}$group]
}
puts $file [format "groups %d, grid places dropped %d, cells %d, area %.1f um2" \
                [llength $groups] $dropped $count $area]
close $file
puts [exec tail -n 1 $reports/spare_groups.txt]

save_stage spares
