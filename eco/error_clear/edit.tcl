# ------------------------------------------------------------------------------
# edit.tcl
# Gate-level edit of the ERROR_COUNT clear
# ------------------------------------------------------------------------------

source flow/common.tcl
source eco/error_clear/common.tcl

read_libraries
read_db $::env(START_DB)
apply_dont_use
set block [ord::get_db_block]
set start_cells [cell_places $block]

# ==== Nets of the register file ===============================================

# Each APB input reaches the logic through one input buffer
proc buffered_input {block port} {
    set loads [[[$block findBTerm $port] getNet] getITerms]
    if {[llength $loads] != 1 || ![string match *__buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "input $port does not drive exactly one buffer"
    }
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
}

proc pin_net {block inst pin} {
    set cell [$block findInst $inst]
    if {$cell eq "NULL"} { error "no cell $inst" }
    set net [[$cell findITerm $pin] getNet]
    if {$net eq "NULL"} { error "$inst/$pin is open" }
    return $net
}

set address {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    dict set address $bit [buffered_input $block "apb_paddr\[$bit\]"]
}
set select [buffered_input $block apb_psel]
set enable [buffered_input $block apb_penable]
set write  [buffered_input $block apb_pwrite]

set register u_register_file
set write_accepted [pin_net $block $register.write_accepted_q_reg Q]
set refused        [pin_net $block $register.slverr_q_reg D]
set accepted_next  [pin_net $block $register.write_accepted_q_reg D]
set read_next_0    [pin_net $block "$register.read_data_q\\\[0\\\]_reg" D]
set read_next_1    [pin_net $block "$register.read_data_q\\\[1\\\]_reg" D]

# The write strobe of the other registers, low in the access phase of an
# accepted write, serves the clear as well. It is the NAND3 on
# write_accepted_q, presetn_synced (the net of the apb_pready buffer) and
# the AND of the buffered apb_psel and apb_penable. Taking it leaves the
# APB control nets, which also gate apb_prdata, as they are: in a first
# build of the change a new gate on them cost apb_prdata 0.13 ns at ss.
set ready_buffer [[lindex [[[$block findBTerm apb_pready] getNet] getITerms] 0] getInst]
set reset_released [[$ready_buffer findITerm A] getNet]
set write_strobe_n ""
foreach iterm [$write_accepted getITerms] {
    set cell [$iterm getInst]
    if {![string match *__nand3_* [[$cell getMaster] getName]]} continue
    set inputs [lmap pin {A B C} {[$cell findITerm $pin] getNet}]
    if {$write_accepted ni $inputs || $reset_released ni $inputs} continue
    foreach net $inputs {
        if {$net eq $write_accepted || $net eq $reset_released} continue
        set inverter [[$net getFirstOutput] getInst]
        if {![string match *__inv_* [[$inverter getMaster] getName]]} continue
        set nand [[[[$inverter findITerm A] getNet] getFirstOutput] getInst]
        if {![string match *__nand2_* [[$nand getMaster] getName]]} continue
        set phase [lmap pin {A B} {[$nand findITerm $pin] getNet}]
        if {$select in $phase && $enable in $phase} { set write_strobe_n [[$cell findITerm Y] getNet] }
    }
}
if {$write_strobe_n eq ""} { error "no write strobe of the register file found on [$write_accepted getName]" }
puts "edit: write strobe [$write_strobe_n getName], presetn_synced [$reset_released getName]"

# ==== Cells of the change =====================================================

global_route -start_incremental
set prefix eco_error_clear

# Address decode of ERROR_COUNT (0x024) and of ID (0x000) in a read. The
# first level sits near the APB input buffers, and its four-input NORs
# drive about 60 um of wire: at the smallest size they left 1.27 ns of slew
# at ss on the first route of the change.
set address_high   [add_cell $block nor4_4 $prefix.address_high   [list A [dict get $address 11] B [dict get $address 10] \
                                                                        C [dict get $address 9]  D [dict get $address 8]]]
set address_middle [add_cell $block nor4_4 $prefix.address_middle [list A [dict get $address 7]  B [dict get $address 6] \
                                                                        C [dict get $address 4]  D [dict get $address 3]]]
set address_low    [add_cell $block nor2  $prefix.address_low    [list A [dict get $address 1]  B [dict get $address 0]]]
set address_common [add_cell $block and3  $prefix.address_common [list A $address_high B $address_middle C $address_low]]
set address_error  [add_cell $block and3  $prefix.address_error  [list A $address_common B [dict get $address 5] \
                                                                        C [dict get $address 2]]]
set id_read        [add_cell $block nor4b_2 $prefix.id_read        [list A [dict get $address 5] B [dict get $address 2] \
                                                                        C $write D_N $address_common]]

# Clear, low for an accepted write to 0x024 in its access phase
set clear_n        [add_cell $block or2b_4 $prefix.clear_n       [list A $write_strobe_n B_N $address_error]]

# A write to 0x024 is accepted and not refused
set refused_new    [add_cell $block and2b $prefix.refused        [list A_N $address_error B $refused]]
set accepted_new   [add_cell $block a21o  $prefix.accepted       [list A1 $write A2 $address_error B1 $accepted_next]]
reconnect_pin $block $register.slverr_q_reg D $refused_new
reconnect_pin $block $register.write_accepted_q_reg D $accepted_new

# ID reads 0x57564402: bit 0 falls and bit 1 rises in a read of 0x000
set read_new_0     [add_cell $block and2b $prefix.id_bit_0       [list A_N $id_read B $read_next_0]]
set read_new_1     [add_cell $block or2   $prefix.id_bit_1       [list A $read_next_1 B $id_read]]
reconnect_pin $block "$register.read_data_q\\\[0\\\]_reg" D $read_new_0
reconnect_pin $block "$register.read_data_q\\\[1\\\]_reg" D $read_new_1

# The counter's adder and read-back see each bit through an AND with the
# inverted clear, so a clearing write loads the arriving increment. The
# read-back samples in the setup phase, when the clear is low. The scan
# path stays on the register output.
for {set bit 0} {$bit < 16} {incr bit} {
    set count [pin_net $block "$register.error_count\\\[$bit\\\]_reg" Q]
    set gated [add_cell $block and2 $prefix.count_$bit [list A $count B $clear_n]]
    set moved 0
    foreach iterm [$count getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
        if {[string match $prefix.* [[$iterm getInst] getName]]} continue
        $iterm disconnect
        $iterm connect $gated
        incr moved
    }
    if {$moved == 0} { error "[$count getName] has no load apart from the scan path" }
}

# ==== Placement ===============================================================

# Each new cell takes fill sites near the pins of its nets. Cells are
# placed from the last made to the first, so that each one follows the
# cells it feeds.
set removed_fill [place_new_cells $block $prefix]
puts "edit: [llength [new_cells $block $prefix]] cells added, [llength $removed_fill] fill cells removed"
set channel [open $reports/edit_removed_fill.txt w]
puts $channel [join $removed_fill \n]
close $channel

check_placement -verbose -report_file_name $reports/edit_placement.rpt
check_start_cells $block $start_cells $removed_fill

# ==== Global route of the touched nets ========================================

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.0 met4 0.0} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -congestion_report_file $reports/edit_congestion.rpt

# Wires are removed only after the incremental global route: every net on a
# new or reconnected pin, and every net whose wire crosses a new cell
set touched [touched_nets $block $prefix]
set crossing [nets_crossing $block [lmap cell [new_cells $block $prefix] {$cell getBBox}]]
set rerouted {}
foreach net [concat $touched $crossing] {
    if {$net in $rerouted} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $net
}
puts "edit: [llength $rerouted] nets to route again ([llength $touched] touched, [llength $crossing] crossing new cells)"
set channel [open $reports/edit_rerouted_nets.txt w]
puts $channel [join [lsort [lmap net $rerouted {$net getName}]] \n]
close $channel

stop_on_faults $block edit
save_stage edit
