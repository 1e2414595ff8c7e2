# ------------------------------------------------------------------------------
# spare_report.tcl
# Spare cell counts, group places and tie checks
# ------------------------------------------------------------------------------

source flow/settings.tcl

if {![info exists ::env(SPARE_DB)]} { error "SPARE_DB names no database" }
set database $::env(SPARE_DB)
set reports  [file join [file dirname $database] reports]
set groups_file [expr {[info exists ::env(SPARE_GROUPS)] ? $::env(SPARE_GROUPS) : "$reports/spare_groups.txt"}]
set chains_file [expr {[info exists ::env(SPARE_CHAINS)] ? $::env(SPARE_CHAINS) : "$reports/scan_chains.txt"}]
set report_file [expr {[info exists ::env(SPARE_REPORT)] ? $::env(SPARE_REPORT)
                       : "$reports/spare_report_[file rootname [file tail $database]].txt"}]

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { format %.2f [expr {$value / double($::dbu)}] }

# ==== Results =================================================================

set lines {}
set results {}
set fault_limit 20

proc say {line} { lappend ::lines $line }

proc record {name faults summary} {
    lappend ::results [list $name $faults $summary]
}

# ==== Spare cells =============================================================

set mix {}
foreach {kind master count} $spare_mix {
    dict set mix $kind [list $master $count]
}

set spares {}
set members {}
set bad_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {[regexp {^spare_([0-9]+)_tie$} $name -> group]} {
        set kind tie
        set index 0
    } elseif {![regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> group kind index]
              || ![dict exists $mix $kind]} {
        lappend bad_names "$name is not named spare_N_tie or spare_N_KIND_INDEX with a kind of spare_mix"
        continue
    }
    set group [scan $group %d]
    lappend spares $inst
    set kind_of($name)  $kind
    set group_of($name) $group
    set index_of($name) [scan $index %d]
    dict lappend members $group $inst
}
set group_numbers [lsort -integer [dict keys $members]]

# ==== Count and area ==========================================================

say "spare_report: $database"
say ""
say "1. Cells by kind"
say ""
say [format "%-7s %-28s %6s %12s" kind master cells area_um2]
set total_cells 0
set total_area  0.0
foreach kind [concat [dict keys $mix] tie] {
    set by_master {}
    foreach inst $spares {
        if {$kind_of([$inst getName]) ne $kind} continue
        dict incr by_master [[$inst getMaster] getName]
    }
    foreach master [lsort [dict keys $by_master]] {
        set cell [[ord::get_db] findMaster $master]
        set area [expr {[dict get $by_master $master] * [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
        say [format "%-7s %-28s %6d %12.1f" $kind $master [dict get $by_master $master] $area]
        incr total_cells [dict get $by_master $master]
        set total_area [expr {$total_area + $area}]
    }
}
say [format "%-36s %6d %12.1f" total $total_cells $total_area]
say [format "%-36s %6d" groups [llength $group_numbers]]

# ==== Groups from the spares stage ============================================

set listed {}
set listed_count ""
set listed_cells ""
set groups_faults {}
if {[catch {open $groups_file} channel]} {
    lappend groups_faults "cannot read $groups_file"
} else {
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*([0-9]+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$} $line -> number region x y]} {
            dict set listed [scan $number %d] [list $region $x $y]
        } else {
            regexp {^groups ([0-9]+),.* cells ([0-9]+),} $line -> listed_count listed_cells
        }
    }
    close $channel
}

# ==== Group places ============================================================

say ""
say "2. Group places"
say ""
say [format "%-6s %-18s %10s %10s %10s %10s %6s" group region x_um y_um width_um height_um cells]
foreach group $group_numbers {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach inst [dict get $members $group] {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set region [expr {[dict exists $listed $group] ? [lindex [dict get $listed $group] 0] : "-"}]
    say [format "%-6d %-18s %10s %10s %10s %10s %6d" $group $region [um $x0] [um $y0] \
             [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [llength [dict get $members $group]]]
}

# ==== Names and groups ========================================================

record names $bad_names "[llength $spares] spare cells, every one named by group and kind"

if {$listed_count eq ""} {
    lappend groups_faults "$groups_file has no line of totals"
} elseif {$listed_count != [dict size $listed]} {
    lappend groups_faults "$groups_file lists [dict size $listed] groups but its totals say $listed_count"
}
if {[llength $group_numbers] != [dict size $listed]} {
    lappend groups_faults "the database holds [llength $group_numbers] groups, $groups_file lists [dict size $listed]"
}
foreach group $group_numbers {
    if {![dict exists $listed $group]} { lappend groups_faults "group $group is not in $groups_file" }
}
foreach group [dict keys $listed] {
    if {$group ni $group_numbers} { lappend groups_faults "group $group of $groups_file has no cells" }
}
if {$listed_cells ne "" && $listed_cells != [llength $spares]} {
    lappend groups_faults "the database holds [llength $spares] spare cells, $groups_file counts $listed_cells"
}
record groups $groups_faults "[llength $group_numbers] groups, as $groups_file lists"

# ==== Group mix ===============================================================

set mix_faults {}
foreach group $group_numbers {
    set found {}
    foreach inst [dict get $members $group] {
        set name [$inst getName]
        set kind $kind_of($name)
        set master [[$inst getMaster] getName]
        dict lappend found $kind $index_of($name)
        set wanted [expr {$kind eq "tie" ? $spare_tie : [lindex [dict get $mix $kind] 0]}]
        if {$master ne $wanted} { lappend mix_faults "$name is a $master, not a $wanted" }
    }
    foreach kind [concat [dict keys $mix] tie] {
        set count [expr {$kind eq "tie" ? 1 : [lindex [dict get $mix $kind] 1]}]
        set indices [expr {[dict exists $found $kind] ? [lsort -integer [dict get $found $kind]] : {}}]
        set wanted {}
        for {set index 0} {$index < $count} {incr index} { lappend wanted $index }
        if {$indices ne $wanted} {
            set held [expr {[llength $indices] ? "[llength $indices] $kind (indices $indices)" : "no $kind"}]
            lappend mix_faults "group $group holds $held, the mix wants $count"
        }
    }
}
set group_size [expr {1 + [tcl::mathop::+ {*}[lmap {kind master count} $spare_mix {set count}]]}]
record mix $mix_faults "every group holds the mix of spare_mix, $group_size cells with its tie cell"

# ==== Pins ====================================================================

# Every pin of every spare is read once. Input and output faults of the
# flops are kept apart as well, for the flop check below.
set input_faults  {}
set output_faults {}
set supply_faults {}
set flop_faults   {}
set flop_count    0
set input_count   0
foreach inst $spares {
    set name  [$inst getName]
    set kind  $kind_of($name)
    set group $group_of($name)
    if {$kind eq "flop"} { incr flop_count }
    set high_pins [expr {[dict exists $spare_tie_high $kind] ? [dict get $spare_tie_high $kind] : {}}]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend supply_faults "$name/$pin is not on $wanted"
            }
            continue
        }
        if {$kind eq "tie"} continue
        if {[$iterm getIoType] eq "INPUT"} {
            incr input_count
            set wanted spare_${group}_[expr {$pin in $high_pins ? "high" : "low"}]
            if {$net eq "NULL"} {
                set fault "$name/$pin is an untied input (open), wanted on $wanted"
            } elseif {[$net getName] ne $wanted} {
                set fault "$name/$pin is an input on [$net getName], not on its tie net $wanted"
            } else {
                continue
            }
            lappend input_faults $fault
            if {$kind eq "flop"} { lappend flop_faults $fault }
        } elseif {[$iterm getIoType] eq "OUTPUT"} {
            if {$net eq "NULL"} continue
            set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$others > 0} {
                set fault "$name/$pin is a loaded output (net [$net getName] has $others other pins or ports)"
                lappend output_faults $fault
                if {$kind eq "flop"} { lappend flop_faults $fault }
            }
        } else {
            lappend input_faults "$name/$pin is neither input nor output"
        }
    }
}
record inputs  $input_faults  "$input_count spare inputs, each on its own group's tie net of the right level"
record outputs $output_faults "no spare output is loaded"

# ==== Tie nets ================================================================

# Antenna repair may give a long tie wire its diodes, which are no load
set tie_nets {}
set tie_faults {}
set diodes 0
foreach group $group_numbers {
    foreach level {low high} pin {LO HI} {
        set name spare_${group}_$level
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            lappend tie_faults "net $name is missing"
            continue
        }
        lappend tie_nets $net
        set drivers {}
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getName]
            set term [[$iterm getMTerm] getName]
            switch [$iterm getIoType] {
                OUTPUT  { lappend drivers $cell/$term }
                INPUT   {
                    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                        incr diodes
                    } elseif {![info exists group_of($cell)] || $group_of($cell) != $group || $kind_of($cell) eq "tie"} {
                        lappend tie_faults "net $name loads $cell/$term, which is not a spare input of group $group"
                    }
                }
                default { lappend tie_faults "net $name holds $cell/$term, which is neither input nor output" }
            }
        }
        if {$drivers ne [list spare_${group}_tie/$pin]} {
            lappend tie_faults "net $name is driven by {$drivers}, not by spare_${group}_tie/$pin alone"
        }
        foreach bterm [$net getBTerms] {
            lappend tie_faults "net $name reaches port [$bterm getName]"
        }
    }
}
record tie_nets $tie_faults \
    "[llength $tie_nets] tie nets, each driven by its tie cell alone and loading its own group ($diodes antenna diodes)"

# ==== Supply pins =============================================================

# Global connection passes over dont_touch cells (ODB-0383), so a spare whose
# supply pins were never joined stays off the grid in the database
record supply $supply_faults "every spare supply pin on $power_net or $ground_net"

# ==== Protection ==============================================================

set protect_faults {}
foreach inst $spares {
    if {$kind_of([$inst getName]) ne "flop" && ![$inst isDoNotTouch]} {
        lappend protect_faults "[$inst getName] is not dont_touch"
    }
}
foreach net $tie_nets {
    if {![$net isDoNotTouch]} { lappend protect_faults "net [$net getName] is not dont_touch" }
}
record dont_touch $protect_faults "every spare but the flops and every tie net is dont_touch"

# ==== Placement ===============================================================

set place_faults {}
foreach inst $spares {
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend place_faults "[$inst getName] is [$inst getPlacementStatus], not FIRM"
    }
}

# The spares stage lists each group at the lower left of its first row
foreach group $group_numbers {
    if {![dict exists $listed $group]} continue
    lassign [dict get $listed $group] region listed_x listed_y
    set low_y [tcl::mathfunc::min {*}[lmap inst [dict get $members $group] {[$inst getBBox] yMin}]]
    set low_x [tcl::mathfunc::min {*}[lmap inst [dict get $members $group] {
        expr {[[$inst getBBox] yMin] == $low_y ? [[$inst getBBox] xMin] : 1e12}}]]
    if {abs($low_x / double($dbu) - $listed_x) > 0.005 || abs($low_y / double($dbu) - $listed_y) > 0.005} {
        lappend place_faults "group $group starts at [um $low_x] [um $low_y] um, listed at $listed_x $listed_y"
    }
}
record placement $place_faults "every spare FIRM, every group where the spares stage put it"

# ==== Tie cell spacing ========================================================

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spacing_faults {}
foreach group $group_numbers {
    set tie [$block findInst spare_${group}_tie]
    if {$tie eq "NULL"} continue
    set tie_box [$tie getBBox]
    foreach inst [dict get $members $group] {
        if {$inst eq $tie} continue
        set box [$inst getBBox]
        if {[$box yMin] >= [$tie_box yMax] || [$box yMax] <= [$tie_box yMin]} continue
        set gap [expr {max([$box xMin] - [$tie_box xMax], [$tie_box xMin] - [$box xMax])}]
        if {$gap < $site_width} {
            lappend spacing_faults "spare_${group}_tie is [um $gap] um from [$inst getName], under one site"
        }
    }
}
record tie_spacing $spacing_faults "every tie cell at least one site ([um $site_width] um) from the cells of its group"

# ==== Tie net wires ===========================================================

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set wire_faults {}
    foreach net $tie_nets {
        if {[$net getWire] eq "NULL"} { lappend wire_faults "net [$net getName] has no routed wire" }
    }
    record tie_wires $wire_faults "every tie net has a routed wire"
} else {
    record tie_wires {} "not applicable, no signal net has a wire yet"
}

# ==== Flops ===================================================================

# A flop with CLK, SCD and SCE on its low tie and Q unloaded is on no clock
# net and in no chain, so this check only gathers the flop faults above and
# looks for spare flops in the chain list when the stitch stage wrote one
set chain_note "no chain list next to the database"
if {[file exists $chains_file]} {
    set channel [open $chains_file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s+(spare_\S+)} $line -> name]} {
            lappend flop_faults "$name is listed in a scan chain of $chains_file"
        }
    }
    close $channel
    set chain_note "none in $chains_file"
}
record flops $flop_faults \
    "$flop_count flops with CLK, D, SCD and SCE on their low tie and Q unloaded, so on no clock net and in no chain ($chain_note)"

# ==== Verdict =================================================================

# With no spare cell found, nothing above was checked, so every check fails
if {![llength $spares]} {
    set results [lmap result $results {list [lindex $result 0] [list "no spare cells found in $database"] ""}]
}

say ""
say "3. Checks"
say ""
set passed 0
set failed 0
foreach result $results {
    lassign $result name faults summary
    if {[llength $faults]} {
        incr failed
        foreach fault [lrange $faults 0 [expr {$fault_limit - 1}]] {
            say "FAIL $name: $fault"
        }
        if {[llength $faults] > $fault_limit} {
            say "FAIL $name: [expr {[llength $faults] - $fault_limit}] more faults"
        }
    } else {
        incr passed
        say "PASS $name: $summary"
    }
}
say ""
say "spare_report: $passed passed, $failed failed"

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
foreach line $lines { puts $line }
puts "spare_report: written to $report_file"
exit [expr {$failed > 0}]
