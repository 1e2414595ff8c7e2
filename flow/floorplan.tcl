# ------------------------------------------------------------------------------
# floorplan.tcl
# L-shaped floorplan, SRAM rows, pins and taps
# ------------------------------------------------------------------------------

source flow/common.tcl
source flow/outline.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_libraries
read_verilog $build/synth.v
link_design emporia_wvd
apply_dont_use
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

# ==== Supply nets =============================================================

# The rules stay in the database, so every later cell joins the same nets
add_global_connection -net $power_net  -pin_pattern {^VPWR$}  -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $power_net  -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$}  -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}

# ==== Netlist area ============================================================

# Flops are counted at the area of their scan twins, which replace them before
# placement
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {__e?df} [$master getName]]} {
        set twin [$db findMaster [regsub {__(e?df)} [$master getName] {__s\1}]]
        if {$twin eq "NULL"} {
            error "[$inst getName] ([$master getName]) has no scan twin"
        }
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set scan_area [expr {$scan_area + $area}]
}

# ==== Outline =================================================================

foreach lib [$db getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]

# A tap of one site every two tap distances along each row, alternating
# between neighbouring rows
set tap [$db findMaster $tap_master]
set tap_share [expr {[$tap getWidth] / (2.0 * [um $tap_distance])}]
set outline [derive_outline $scan_area $macro_area $tap_share $site_width $row_height]
dict with outline {}

set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
make_tracks

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# ==== SRAM rows ===============================================================

proc find_macro {wrapper} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
            return $inst
        }
    }
    error "no macro inside $wrapper"
}

set sram [$db findMaster $sram_master]
set macro_width  [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
set row_width    [expr {4 * $macro_width + 3 * $macro_gap}]

# Both rows end flush with the east core edge, which leaves the west strip
# for the APB, scan and output ports
set row_west [expr {$core_lx + floor(($core_ux - $row_width - $core_lx) / $site_width) * $site_width}]
if {$row_west - $core_lx < 100.0} {
    error "the SRAM rows leave [format %.1f [expr {$row_west - $core_lx}]] um west of them"
}

# Each top edge sits macro_grid_offset above a multiple of macro_grid_y
proc snap_top {top rounding} {
    global macro_grid_y macro_grid_offset
    set steps [tcl::mathfunc::$rounding [expr {($top - $macro_grid_offset) / $macro_grid_y}]]
    return [expr {$steps * $macro_grid_y + $macro_grid_offset}]
}

set south_top    [snap_top [expr {$core_ly + $south_clearance + $macro_height}] round]
set south_bottom [expr {$south_top - $macro_height}]

set keepout_x [expr {$notch_x - $notch_keepout}]
set keepout_y [expr {$notch_y - $notch_keepout}]
set north_limit [expr {$keepout_y - $notch_clearance}]
set north_top [snap_top [expr {$south_top + $channel_height + $macro_height}] round]
if {$north_top > $north_limit} {
    set north_top [snap_top $north_limit floor]
}
set north_bottom [expr {$north_top - $macro_height}]
set channel [expr {$north_bottom - $south_top}]
if {$channel < $channel_minimum} {
    error "the channel between the SRAM rows is [format %.1f $channel] um, below $channel_minimum"
}

set row_bottom [dict create south $south_bottom north $north_bottom]
foreach {row orientation wrappers} $macro_rows {
    set x $row_west
    foreach wrapper $wrappers {
        set inst [find_macro $wrapper]
        place_macro -macro_name [$inst getName] -location [list $x [dict get $row_bottom $row]] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + $macro_width + $macro_gap}]
    }
}

# ==== Notch ===================================================================

# The notch holds the display DAC. Nothing of this block may lie in it or
# within notch_keepout of its edges, so placement and every routing layer up
# to the supply straps are blocked there and the rows are cut back.
set blocked [list [um $keepout_x] [um $keepout_y] [um $width] [um $height]]
odb::dbBlockage_create $block {*}$blocked
foreach layer {met1 met2 met3 met4 met5} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$blocked
}

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [um $keepout_y]} continue
    if {[$box xMax] <= [um $keepout_x]} continue
    set sites [expr {([um $keepout_x] - [$box xMin]) / [$row getSpacing]}]
    set shape [list [$row getName] [$row getSite] [$box xMin] [$box yMin] \
        [$row getOrient] [$row getDirection] $sites [$row getSpacing]]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block {*}$shape
    }
}

# ==== Taps ====================================================================

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {2 * $tap_distance}]
tapcell -distance $tap_distance -tapcell_master $tap_master

# ==== Pins ====================================================================

proc ports_matching {patterns} {
    set names {}
    foreach term [$::block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} {
                lappend names [$term getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Spread the pins evenly over one stretch of an edge, on the layer's tracks
proc place_edge_pins {names edge from to} {
    global pin_layer_west pin_layer_south width
    set layer [expr {$edge eq "west" ? $pin_layer_west : $pin_layer_south}]
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    set pitch [expr {[$tech_layer getPitch] / double($::dbu)}]
    set offset [expr {[$tech_layer getOffset] / double($::dbu)}]
    set step [expr {($to - $from) / [llength $names]}]
    if {$step < 2 * $pitch} {
        error "[llength $names] pins do not fit between $from and $to um on the $edge edge"
    }
    set min_width [expr {[$tech_layer getWidth] / double($::dbu)}]
    set position [expr {$from + $step / 2.0}]
    foreach name $names {
        set track [expr {round(($position - $offset) / $pitch) * $pitch + $offset}]
        set depth [expr {4 * $min_width}]
        if {$edge eq "west"} {
            place_pin -pin_name $name -layer $layer -location [list [expr {$depth / 2}] $track] \
                -pin_size [list $depth $min_width] -placed_status
        } else {
            place_pin -pin_name $name -layer $layer -location [list $track [expr {$depth / 2}]] \
                -pin_size [list $min_width $depth] -placed_status
        }
        set position [expr {$position + $step}]
    }
}

set middle_gap [expr {$row_west + 2 * $macro_width + $macro_gap}]
set stretches [dict create \
    north_arm  [list [expr {$notch_y + 20.0}]     [expr {$core_uy - 20.0}]] \
    north_row  [list $north_bottom                $north_top] \
    channel    [list [expr {$south_top + 10.0}]   [expr {$north_bottom - 10.0}]] \
    west_strip [list [expr {$core_lx + 10.0}]     [expr {$row_west - 10.0}]] \
    middle_gap [list [expr {$middle_gap + 10.0}]  [expr {$middle_gap + $macro_gap - 10.0}]]]

set placed {}
foreach {edge stretch patterns} $pin_groups {
    set names [ports_matching $patterns]
    place_edge_pins $names $edge {*}[dict get $stretches $stretch]
    lappend placed {*}$names
}
set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getName] ni $placed && [$term getSigType] ni {POWER GROUND}} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "ports in no pin group: $unplaced"
}

# ==== Reports =================================================================

set file [open $reports/floorplan_outline.txt w]
puts $file [format "%-28s %12.1f um2" "netlist cell area"      $cell_area]
puts $file [format "%-28s %12.1f um2" "cell area with scan"    $scan_area]
puts $file [format "%-28s %12.1f um2" "macro area"             $macro_area]
puts $file [format "%-28s %12.4f"     "tap share of rows"      $tap_share]
puts $file [format "%-28s %12.1f um2" "L-shaped core target"   $core_area]
puts $file [format "%-28s %12.2f um"  "die width"              $width]
puts $file [format "%-28s %12.2f um"  "die height"             $height]
puts $file [format "%-28s %12.2f um"  "notch west edge"        $notch_x]
puts $file [format "%-28s %12.2f um"  "notch south edge"       $notch_y]
puts $file [format "%-28s %12.2f um"  "south row bottom"       $south_bottom]
puts $file [format "%-28s %12.2f um"  "north row top"          $north_top]
puts $file [format "%-28s %12.2f um"  "channel height"         $channel]
puts $file [format "%-28s %12.2f um"  "west strip width"       [expr {$row_west - $core_lx}]]
close $file
puts [exec cat $reports/floorplan_outline.txt]

save_stage floorplan
