# ------------------------------------------------------------------------------
# connectivity_test.tcl
# The eco rounds' connectivity check, on a stage database and on a copy of it
# with one signal input left open and one net given a second driver
# ------------------------------------------------------------------------------

source flow/common.tcl

read_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Before the scan stitch stage the flops' scan inputs are open
set open_allowed {}
if {[info exists ::env(UNSTITCHED)] && $::env(UNSTITCHED)} { set open_allowed {SCD SCE} }
set faults [connectivity_faults $block $open_allowed]
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "connectivity: $fault" }
    error "[llength $faults] connectivity faults in $::env(CHECK_DB)"
}
puts "connectivity: $::env(CHECK_DB) has every signal input driven once"

# The first buffer's input is left open, and the output of the second
# buffer is joined to the first buffer's output net
set buffers {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]
        && [[$inst findITerm A] getNet] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend buffers $inst
        if {[llength $buffers] == 2} break
    }
}
if {[llength $buffers] != 2} { error "connectivity: no two connected buffers to fault" }
lassign $buffers first second
set first_output [[$first findITerm X] getNet]
[$first findITerm A] disconnect
[$second findITerm X] disconnect
[$second findITerm X] connect $first_output

set faults [connectivity_faults $block $open_allowed]
set open  [llength [lsearch -all $faults "input [$first getName]/A is open"]]
set fight [llength [lsearch -all $faults "net [$first_output getName] has 2 drivers"]]
foreach fault $faults { puts "connectivity (faulted copy): $fault" }
if {$open != 1 || $fight != 1} {
    error "connectivity check missed a fault it was given"
}
puts "connectivity: the check found the open input and the second driver, as it must"
