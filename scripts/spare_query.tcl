# ------------------------------------------------------------------------------
# spare_query.tcl
# Nearest free spare cells of each kind
# ------------------------------------------------------------------------------

if {![info exists ::spare_mix]} { source flow/settings.tcl }

# ==== Spare cells =============================================================

# Group and kind of a spare cell name, empty for any other cell
proc spare_name_parts {name} {
    if {[regexp {^spare_([0-9]+)_tie$} $name -> group]} { return [list [scan $group %d] tie] }
    if {[regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> group kind]} { return [list [scan $group %d] $kind] }
    return {}
}

proc spare_kinds {} {
    return [lmap {kind master count} $::spare_mix {set kind}]
}

# A spare is free while every input is still on its group's tie net of its
# level and no output has another pin or port on its net
proc spare_free {inst} {
    lassign [spare_name_parts [$inst getName]] group kind
    if {$kind eq "" || $kind eq "tie"} { return 0 }
    set high_pins [expr {[dict exists $::spare_tie_high $kind] ? [dict get $::spare_tie_high $kind] : {}}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "INPUT"} {
            set wanted spare_${group}_[expr {[[$iterm getMTerm] getName] in $high_pins ? "high" : "low"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} { return 0 }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return 0
        }
    }
    return 1
}

proc spare_free_cells {block kind} {
    set found {}
    foreach inst [$block getInsts] {
        if {[lindex [spare_name_parts [$inst getName]] 1] eq $kind && [spare_free $inst]} {
            lappend found $inst
        }
    }
    return $found
}

# ==== Distance ================================================================

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centres of the placed cells whose names match any of the patterns, spares
# left out
proc instance_centres {block patterns} {
    set centres {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![$inst isPlaced] || [string match spare_* $name]} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend centres [centre $inst]
                break
            }
        }
    }
    return $centres
}

# Manhattan distance in um from a point to the nearest of the centres
proc nearest_distance {point centres} {
    lassign $point x y
    set best Inf
    foreach item $centres {
        lassign $item cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best} { set best $distance }
    }
    return [expr {$best / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ==== Query ===================================================================

# For each kind of the wanted list ({kind count ...}), its free cells nearest
# the instances, nearest first. Each result holds the kind, the count wanted,
# the free cells of that kind within the limit, the cells given within it
# and, when the count is short, as many more beyond it, each as {name um}.
# A cell is given once, even when a kind is listed twice.
proc spare_nearest {block patterns wanted {limit 200.0}} {
    set centres [instance_centres $block $patterns]
    if {![llength $centres]} { error "no placed cell matches $patterns" }
    set free {}
    foreach inst [$block getInsts] {
        set kind [lindex [spare_name_parts [$inst getName]] 1]
        if {$kind ne "" && [spare_free $inst]} { dict lappend free $kind $inst }
    }
    set given {}
    set results {}
    foreach {kind count} $wanted {
        if {$kind ni [spare_kinds]} { error "$kind is not a spare kind ([spare_kinds])" }
        if {![string is integer -strict $count] || $count < 0} { error "count of $kind is not a whole number: $count" }
        set ranked {}
        foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
            if {[dict exists $given [$inst getName]]} continue
            lappend ranked [list [$inst getName] [nearest_distance [centre $inst] $centres]]
        }
        set ranked [lsort -real -index 1 $ranked]
        set inside 0
        foreach item $ranked {
            if {[lindex $item 1] <= $limit} { incr inside }
        }
        set within [lrange $ranked 0 [expr {min($count, $inside) - 1}]]
        set beyond [lrange $ranked $inside [expr {$inside + $count - [llength $within] - 1}]]
        foreach item [concat $within $beyond] { dict set given [lindex $item 0] 1 }
        lappend results [list $kind $count $inside $within $beyond]
    }
    return $results
}

# Groups whose tie cell lies within the limit of the instances
proc spare_groups_within {block patterns {limit 200.0}} {
    set centres [instance_centres $block $patterns]
    set groups {}
    foreach inst [$block getInsts] {
        lassign [spare_name_parts [$inst getName]] group kind
        if {$kind ne "tie"} continue
        if {[nearest_distance [centre $inst] $centres] <= $limit} { lappend groups $group }
    }
    return [lsort -integer $groups]
}

# ==== Command line ============================================================

# Run as a command when SPARE_WANT is set, with SPARE_DB, SPARE_NEAR (name
# patterns) and SPARE_LIMIT in um; a script that sources this file only
# takes the procedures
if {[info exists ::env(SPARE_WANT)]} {
    foreach name {SPARE_DB SPARE_NEAR} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    }
    set limit [expr {[info exists ::env(SPARE_LIMIT)] && $::env(SPARE_LIMIT) ne "" ? double($::env(SPARE_LIMIT)) : 200.0}]
    read_db $::env(SPARE_DB)
    set block [ord::get_db_block]
    set patterns $::env(SPARE_NEAR)
    set results [spare_nearest $block $patterns $::env(SPARE_WANT) $limit]
    set groups [spare_groups_within $block $patterns $limit]
    set group_count 0
    foreach inst [$block getInsts] {
        if {[lindex [spare_name_parts [$inst getName]] 1] eq "tie"} { incr group_count }
    }

    puts "spare_query: $::env(SPARE_DB)"
    puts "near: [llength [instance_centres $block $patterns]] placed cells match $patterns"
    puts "distance: Manhattan, from each spare's centre to the nearest centre of those cells"
    puts [format "limit: %.0f um, %d of %d groups within it by their tie cell (%s)" \
              $limit [llength $groups] $group_count [join $groups " "]]
    puts ""
    puts [format "%-7s %6s %6s %6s %-5s  %s" kind wanted free given met "cells within the limit (um)"]
    set indent [string repeat " " 37]
    set short {}
    foreach result $results {
        lassign $result kind count inside within beyond
        set met [expr {[llength $within] >= $count ? "yes" : "no"}]
        set cells [lmap item $within {format "%s %.1f" {*}$item}]
        puts [format "%-7s %6d %6d %6d %-5s  %s" $kind $count $inside [llength $within] $met \
                  [join [lrange $cells 0 2] ", "]]
        for {set index 3} {$index < [llength $cells]} {incr index 3} {
            puts "$indent[join [lrange $cells $index [expr {$index + 2}]] {, }]"
        }
        if {$met eq "no"} {
            set missing [expr {$count - [llength $within]}]
            lappend short "$kind by $missing"
            puts "${indent}short by $missing, nearest free beyond the limit:"
            set next [lmap item $beyond {format "%s %.1f" {*}$item}]
            if {![llength $next]} { puts "${indent}none" }
            for {set index 0} {$index < [llength $next]} {incr index 3} {
                puts "$indent[join [lrange $next $index [expr {$index + 2}]] {, }]"
            }
        }
    }
    puts ""
    if {[llength $short]} {
        puts "spare_query: [expr {[llength $results] - [llength $short]}] of [llength $results] kinds met, short: [join $short {, }]"
        exit 1
    }
    puts "spare_query: every kind met within [format %.0f $limit] um"
}
