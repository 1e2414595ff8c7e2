# ------------------------------------------------------------------------------
# outline.tcl
# Die outline and notch derived from the netlist area
# ------------------------------------------------------------------------------

# The L-shaped core holds the cells, the taps and the macros at the target
# utilization. Taps cover a fixed share of every row, so with
#   rows = core - macros,  taps = tap_share * rows
# the core must be
#   core = (cells + (1 - tap_share) * macros) / (utilization - tap_share)
# The die is a rectangle of aspect_ratio with the notch cut from its upper
# right corner, and the core sits core_margin inside the die on every side, so
#   core = (W - 2m)(H - 2m) - (nx W - m)(ny H - m),  H = W / aspect_ratio
# which is a quadratic in W.

proc derive_outline {cell_area macro_area tap_share site_width row_height} {
    global target_utilization aspect_ratio notch_width_ratio notch_height_ratio
    global core_margin outline_frozen

    set core_area [expr {($cell_area + (1.0 - $tap_share) * $macro_area) \
                         / ($target_utilization - $tap_share)}]

    set r  $aspect_ratio
    set m  $core_margin
    set nx $notch_width_ratio
    set ny $notch_height_ratio
    set a  [expr {(1.0 - $nx * $ny) / $r}]
    set b  [expr {-$m * (2.0 - $nx) - $m * (2.0 - $ny) / $r}]
    set c  [expr {3.0 * $m * $m - $core_area}]
    set width  [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    set height [expr {$width / $r}]

    if {[llength $outline_frozen]} {
        lassign $outline_frozen width height
    }

    # Die edges on the site and row pitch
    set width  [expr {ceil($width / $site_width) * $site_width}]
    set height [expr {ceil($height / $row_height) * $row_height}]

    # Notch edges on a 10 nm grid, since the blockage cuts the straps there
    # and 1274.592 um put 84 met4 vertices off the 5 nm manufacturing grid
    return [dict create \
        core_area   $core_area \
        width       $width \
        height      $height \
        notch_x     [format %.2f [expr {$width - $nx * $width}]] \
        notch_y     [format %.2f [expr {$height - $ny * $height}]]]
}
