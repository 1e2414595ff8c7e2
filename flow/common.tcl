# ------------------------------------------------------------------------------
# common.tcl
# Shared set-up for the OpenROAD stages
# ------------------------------------------------------------------------------

source flow/settings.tcl

set build   [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set reports $build/reports
set sdc_file constraints/emporia_wvd.sdc
set sram_lib $build/kit/$sram_master.lib
set sram_lef $build/kit/$sram_master.lef
file mkdir $reports

set stage_start [clock seconds]
set_thread_count $thread_count

# ==== Libraries ===============================================================

# The typical SRAM view, the only one the kit has, serves both corners. Its
# second reading only attaches the library to the fast corner, so the timer's
# note that the library exists already is silenced.
proc read_libraries {} {
    global lib_slow lib_fast sram_lib
    define_corners ss ff
    read_liberty -corner ss $lib_slow
    read_liberty -corner ff $lib_fast
    read_liberty -corner ss $sram_lib
    suppress_message STA 1140
    read_liberty -corner ff $sram_lib
    unsuppress_message STA 1140
}

proc apply_dont_use {} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        set_dont_use [get_lib_cells */$pattern]
    }
}

# Padding is held by the placer, not the database, so it is set before each
# legalization
proc pad_npc_cells {} {
    global npc_padded_cells
    set_placement_padding -masters $npc_padded_cells -left 1 -right 1
}

# ==== Constraints =============================================================

# A warning while the SDC is read (an object that matches nothing, say) stops
# the stage, since the timer would otherwise drop the constraint silently
proc read_constraints {} {
    global sdc_file
    tee -quiet -variable sdc_log [list source $sdc_file]
    set warnings [regexp -all -line -inline {^.*\[(WARNING|ERROR) STA-[0-9]+\].*$} $sdc_log]
    if {[llength $warnings]} {
        foreach {line kind} $warnings { puts $line }
        error "reading $sdc_file gave [expr {[llength $warnings] / 2}] warnings"
    }
}

# Every endpoint must be constrained and every clock must reach its registers.
# Scan data and enable pins are open until the chains are stitched, so they
# are counted apart and are the only endpoints allowed to stay unconstrained.
# Spare flops have their clock tied low, so their clock pins are the only
# unclocked register pins allowed.
proc check_constraints {stage} {
    global reports
    tee -quiet -variable setup_log {check_setup -verbose}
    set open_scan 0
    set spare_clocks 0
    set unclocked 0
    set problems {}
    foreach line [split $setup_log \n] {
        if {[regexp {^\s+\S+/SC[DE]$} $line]} {
            incr open_scan
        } elseif {[regexp {^\s+spare_[0-9]+_flop_[0-9]+/CLK$} $line]} {
            incr spare_clocks
        } elseif {[regexp {There are ([0-9]+) unclocked register/latch pins\.$} $line -> unclocked]} {
            continue
        } elseif {[string trim $line] ne "" && ![regexp {unconstrained endpoints\.$} $line]} {
            lappend problems $line
        }
    }
    if {$unclocked != $spare_clocks} {
        lappend problems "$unclocked unclocked register pins, of which $spare_clocks are spare flop clocks"
    }
    puts "check_setup: $open_scan scan data and enable pins await stitching"
    puts "check_setup: $spare_clocks spare flop clock pins tied low"
    if {[llength $problems]} {
        puts [join $problems \n]
        error "check_setup found [llength $problems] problems after $stage"
    }
    report_checks -unconstrained -path_delay max -format end -group_path_count 5 \
        > $reports/${stage}_unconstrained.txt
}

# ==== Parasitics ==============================================================

# The tech LEF's layer RC carries about half the extracted capacitance, so
# every estimate takes the RC fitted to the extraction of the third routed
# run on top of the layer defaults
proc set_wire_parasitics {} {
    global wire_rc_signal wire_rc_clock
    set_wire_rc -signal -layer $wire_rc_signal
    set_wire_rc -clock  -layer $wire_rc_clock
    uplevel #0 source flow/layer_rc.tcl
}

# ==== Electrical repair =======================================================

# Scan enable and test mode are constants under case analysis, and
# repair_design passes over constant nets. Their buffer trees kept up to
# 1.3 ns of slew through two repair rounds on routed wires, so they are
# released for the repair and held again after it.
proc repair_electrical {args} {
    set controls [get_ports {scan_en test_mode}]
    set value [expr {[info exists ::env(SDC_MODE)] && $::env(SDC_MODE) eq "shift"}]
    unset_case_analysis $controls
    repair_design {*}$args
    set_case_analysis $value $controls
}

# ==== Checkpoints =============================================================

proc load_stage {stage} {
    global build
    read_libraries
    read_db $build/$stage.odb
    apply_dont_use
}

# New buffers and tie cells join the supply nets before every checkpoint
proc save_stage {stage} {
    global build
    global_connect
    write_db $build/$stage.odb
    record_time $stage
}

# One line a stage in times.txt, replaced when the stage runs again
proc record_time {stage} {
    global reports stage_start
    set lines {}
    if {[file exists $reports/times.txt]} {
        set channel [open $reports/times.txt]
        set lines [lsearch -all -inline -not -regexp [split [string trim [read $channel]] \n] "^$stage "]
        close $channel
    }
    lappend lines [format "%-10s %6d s" $stage [expr {[clock seconds] - $stage_start}]]
    set channel [open $reports/times.txt w]
    puts $channel [join $lines \n]
    close $channel
}

# ==== Reports =================================================================

proc report_timing_summary {stage} {
    global reports
    set file $reports/${stage}_timing.txt
    report_tns -digits 3                                       > $file
    report_wns -digits 3                                       >> $file
    report_worst_slack -max -digits 3                          >> $file
    report_worst_slack -min -digits 3                          >> $file
    report_checks -path_delay max -group_path_count 5 -format end >> $file
    report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $file
    report_design_area                                         >> $file
}

# ==== Read capture registers ==================================================

# Registers fed by an SRAM's dout1, directly or through buffers and one mux.
# A long wire from a macro can carry several repair buffers, and repair on
# the fitted RC put eight in a row on six read-data nets, so the search goes
# sixteen cells deep. Repair on extracted wires also buffers with delay
# cells, which hid 7 registers from the search in the third routed run.
proc capture_registers {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {![string match *sram* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![string match dout1* [[$iterm getMTerm] getName]]} continue
            set nets [list [$iterm getNet]]
            for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
                set next {}
                foreach net $nets {
                    if {$net eq "NULL"} continue
                    foreach load [$net getITerms] {
                        if {![$load isInputSignal]} continue
                        set cell [$load getInst]
                        set master [[$cell getMaster] getName]
                        if {[$cell findITerm CLK] ne "NULL"} {
                            if {[[$load getMTerm] getName] eq "D"} { dict set found [$cell getName] 1 }
                        } elseif {[regexp {__(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|mux2)_} $master]} {
                            lappend next [[$cell findITerm X] getNet]
                        }
                    }
                }
                set nets $next
            }
        }
    }
    return [dict keys $found]
}

# Signal inputs of cells left open or on a net without a driver, and nets
# with more than one driver: one line each. A block input port drives its
# net; an inout pin is neither driver nor load. Inputs named in
# open_allowed may be open (the scan inputs before the chain is stitched).
proc connectivity_faults {block {open_allowed {}}} {
    set faults {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            switch [$iterm getIoType] {
                OUTPUT { incr drivers }
                INPUT  { incr loads }
            }
        }
        foreach bterm [$net getBTerms] {
            switch [$bterm getIoType] {
                INPUT  { incr drivers }
                OUTPUT { incr loads }
            }
        }
        if {$drivers > 1} {
            lappend faults "net [$net getName] has $drivers drivers"
        } elseif {$drivers == 0 && $loads > 0} {
            lappend faults "net [$net getName] has $loads loads and no driver"
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ni $open_allowed} {
                lappend faults "input [$inst getName]/[[$iterm getMTerm] getName] is open"
            }
        }
    }
    return $faults
}
