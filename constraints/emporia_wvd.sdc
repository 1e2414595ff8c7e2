# ------------------------------------------------------------------------------
# emporia_wvd.sdc
# Timing constraints for the func and shift modes
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "func"}]
if {$mode ni {func shift}} {
    error "SDC_MODE must be func or shift, not $mode"
}

# ==== Clocks ==================================================================

if {$mode eq "func"} {
    set period(clk_core)        12.345
    set period(clk_mem)         10.0
    set period(pclk)            25.0
    set setup_margin(clk_core)  0.371
    set setup_margin(clk_mem)   0.30
    set setup_margin(pclk)      0.75
} else {
    foreach clock {clk_core clk_mem pclk} {
        set period($clock)        50.0
        set setup_margin($clock)  1.5
    }
}

foreach clock {clk_core clk_mem pclk} {
    create_clock -name $clock -period $period($clock) [get_ports $clock]
    set_clock_uncertainty -setup $setup_margin($clock) [get_clocks $clock]
    set_clock_uncertainty -hold  0.05                  [get_clocks $clock]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==== clk_core skew schedule ==================================================

# The clock tree builds these arrivals, and no constraint in this file sets
# them. Offsets are in ns from the mean arrival at the core group, as planned.
# The hand-off SDC that `make views` writes opens with the same table and the
# offsets measured on the database that it is written from, with extracted
# parasitics. clk_mem and pclk have balanced trees without a schedule.
#
#   group  members                           plan ss    tt     ff   reason
#   core   clk_core registers but the             0      0      0   reference
#          read capture registers
#   SRAM   clk0 and clk1 of the eight macros  -1.00  -0.57  -0.39   read stage
#          and their 256 dout1 capture                              gains 1 ns
#          registers
#
# The stage after each read capture (dequantizer, line-buffer and output-buffer
# data) gains 1 ns at ss, and paths from registers into the macros give up the
# same 1 ns of the 12.345 ns period. The capture registers keep their macro's
# arrival because dout1 holds only until shortly after the next rising edge of
# clk1. The tt and ff offsets follow the delay of the clock buffers that build
# the offset. Each offset may lie within 0.15 ns of its plan, at every corner.

# ==== Test controls ===========================================================

set test_value [expr {$mode eq "shift" ? 1 : 0}]
# Scan enable and test mode are static in each mode: the clock gates pass the
# clock and the flops take scan data in shift, and in func the flop resets
# come from the reset synchronizers
set_case_analysis $test_value [get_ports {scan_en test_mode}]

# ==== Ports ===================================================================

set stream_inputs  [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tdest}]
set apb_inputs     [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs    [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ==== Port budgets ============================================================

# Each port's delay outside the block, counted from the mean clock arrival at
# its registers. Scan ports in func take the same share of the period as in
# shift.
if {$mode eq "func"} {
    set budget(clk_mem)   4.5
    set budget(pclk)      11.0
    set budget(clk_core)  [expr {0.45 * $period(clk_core)}]
} else {
    foreach clock {clk_core clk_mem pclk} { set budget($clock) 22.5 }
}

set mem_clock  [at_mean_arrival clk_mem]
set apb_clock  [at_mean_arrival pclk]
set core_clock [at_mean_arrival clk_core]

# ==== clk_mem: AXI4-Stream ports ==============================================

set_input_delay  {*}$mem_clock -max $budget(clk_mem) $stream_inputs
set_input_delay  {*}$mem_clock -min 0.0              $stream_inputs
set_output_delay {*}$mem_clock -max $budget(clk_mem) $stream_outputs
set_output_delay {*}$mem_clock -min 0.0              $stream_outputs

# ==== pclk: APB and interrupt =================================================

set_input_delay  {*}$apb_clock -max $budget(pclk) $apb_inputs
set_input_delay  {*}$apb_clock -min 0.0           $apb_inputs
set_output_delay {*}$apb_clock -max $budget(pclk) $apb_outputs
set_output_delay {*}$apb_clock -min 0.0           $apb_outputs

# ==== Scan ports ==============================================================

# Chains 0 to 5 run on clk_core, chain 6 on clk_mem and chain 7 on pclk. The
# static controls are timed against clk_core, which holds most flops.
set chain_clock [dict create \
    0 $core_clock  1 $core_clock  2 $core_clock  3 $core_clock \
    4 $core_clock  5 $core_clock  6 $mem_clock   7 $apb_clock]
dict for {chain clock_args} $chain_clock {
    set clock [lindex $clock_args 1]
    set_input_delay  {*}$clock_args -max $budget($clock) [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$clock_args -min 0.0             [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock_args -max $budget($clock) [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock_args -min 0.0             [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max $budget(clk_core) [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0.0               [get_ports {scan_en test_mode}]

# ==== Resets ==================================================================

set reset_clock [dict create rst_core_n $core_clock rst_mem_n $mem_clock presetn $apb_clock]
set reset_ports [get_ports {rst_core_n rst_mem_n presetn}]
if {$mode eq "shift"} {
    # The tester drives the resets on the shift clocks, and test_mode takes
    # them straight to the flops, so they are timed as inputs of their domains
    dict for {port clock_args} $reset_clock {
        set clock [lindex $clock_args 1]
        set_input_delay {*}$clock_args -max $budget($clock) [get_ports $port]
        set_input_delay {*}$clock_args -min 0.0             [get_ports $port]
    }
} else {
    dict for {port clock_args} $reset_clock {
        set_input_delay {*}$clock_args 0.0 [get_ports $port]
    }
    # A reset asserts asynchronously and is released through a synchronizer in
    # each domain that it reaches, so only the wires to those are bounded
    set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
    # The release is resynchronized, so the reset pins have no hold relation
    set_false_path -hold -from $reset_ports
}

# ==== Clock domain crossings ==================================================

# Each crossing is a Gray-coded FIFO pointer, a sync_cell or a configuration
# word that is static while read, so in func every pair of clocks gets a bound
# on the skew between bits instead of a timed path
if {$mode eq "func"} {
    foreach launch {clk_core clk_mem pclk} {
        foreach capture {clk_core clk_mem pclk} {
            if {$launch eq $capture} continue
            # Bound between asynchronous clocks, kept within the 10 ns clk_mem period
            set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
            # Hold has no meaning between asynchronous clocks behind a synchronizer
            set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
} else {
    foreach launch {clk_core clk_mem pclk} {
        foreach capture {clk_core clk_mem pclk} {
            if {$launch eq $capture} continue
            # In shift the tester drives all three clocks from one 20 MHz
            # source, and no value crosses between them: every chain stays in
            # one domain, scan_en deselects the functional D inputs and the
            # reset pins stay deasserted. Paths between the clocks keep their
            # synchronous setup check as a bound and have no hold check.
            set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}

# ==== Electrical limits =======================================================

# The SRAM Liberty limits address and mask slew to 0.04 ns, which no cell can
# drive, so those pins are held to the kit flow's design-wide 0.75 ns instead
set_max_transition 0.75 [current_design]

# ==== Derates =================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
# The SRAM has a typical view only, so it takes twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
