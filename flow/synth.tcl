# ------------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of emporia_wvd to sky130_fd_sc_hd
# ------------------------------------------------------------------------------

package require json

set stage_start [clock seconds]
source flow/settings.tcl
set build     [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set reports   $build/reports
file mkdir $reports

# ==== Sources =================================================================

set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

# Kit cells are black boxes from their Liberty. The SRAM is one from the kit's
# simulation model, which declares the parameters that the wrapper sets. That
# model uses its memory array before declaring it, which slang must allow.
yosys read_liberty -lib $lib_slow
set sram_model $kit_ref/sky130_sram_macros/verilog/$sram_master.v

set slang_args [list --top $top --ignore-timing --blackboxed-module $sram_master \
    --allow-use-before-declare]
foreach directory [dict get $design inc] { lappend slang_args -I $directory }
if {[dict exists $design defines]} {
    dict for {name value} [dict get $design defines] { lappend slang_args -D $name=$value }
}
yosys read_slang {*}$slang_args {*}[dict get $design files] $sram_model
yosys hierarchy -check -top $top

# RTL assertions are for simulation. Their sampled copies would otherwise be
# kept as flops below.
yosys chformal -remove
yosys opt_clean
foreach parameter {NUM_WMASKS DATA_WIDTH ADDR_WIDTH RAM_DEPTH DELAY VERBOSE T_HOLD} {
    yosys setparam -unset $parameter t:$sram_master
}

# ==== Generic synthesis =======================================================

# Register arrays are mapped to flops first. The memory passes would widen
# words that are written together into one word and rename their bits.
yosys memory_collect
yosys memory_map

# Flops that repeat another stay apart until mapping, so that every RTL
# register has a partner of its own name in the netlist.
yosys setattr -set keep 1 {t:$*dff*} {t:$_*DFF*}

yosys synth -top $top -flatten -booth -noabc -run :fine \
    -extra-map +/choices/kogge-stone.v
yosys synth -top $top -flatten -booth -noabc -run fine: \
    -extra-map +/choices/kogge-stone.v
yosys opt -purge
yosys setattr -unset keep {t:$_*DFF*}
yosys opt_clean -purge

# Registers take the name of the signal they drive
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_DLATCH*}
yosys tee -q -o $reports/synth_registers.txt select -list {t:$_*DFF*} {t:$_DLATCH*}

# ==== Technology mapping ======================================================

set dont_use_args {}
foreach pattern [concat $dont_use_cells $synth_dont_use] { lappend dont_use_args -dont_use $pattern }

yosys dfflibmap -liberty $lib_slow {*}$dont_use_args
yosys opt
yosys setundef -zero

set constraints $build/synth.constr
set channel [open $constraints w]
puts $channel "set_driving_cell [lindex $buffer_cell 0]"
puts $channel "set_load 10.0"
close $channel

# Delay-oriented mapping, then ABC's own buffering and sizing
yosys abc -liberty $lib_slow {*}$dont_use_args -constr $constraints -D $synth_period_ps \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell [lindex $tie_cell 0] [lindex $tie_cell 1] \
    -locell [lindex $tie_cell 0] [lindex $tie_cell 2]
yosys insbuf -buf {*}$buffer_cell
yosys opt_clean -purge

# ==== Reports and netlist =====================================================

yosys tee -q -o $reports/synth_check.txt check -mapped -assert
yosys tee -q -o $reports/synth_area.txt stat -liberty $lib_slow -liberty $build/kit/$sram_master.lib
yosys write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

set lines {}
if {[file exists $reports/times.txt]} {
    set channel [open $reports/times.txt]
    set lines [lsearch -all -inline -not -regexp [split [string trim [read $channel]] \n] {^synth }]
    close $channel
}
lappend lines [format "%-10s %6d s" synth [expr {[clock seconds] - $stage_start}]]
set channel [open $reports/times.txt w]
puts $channel [join $lines \n]
close $channel
