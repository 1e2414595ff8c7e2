# ------------------------------------------------------------------------------
# start_check_test.tcl
# Start-cell check of the change on a moved and a resized cell
# ------------------------------------------------------------------------------

source flow/common.tcl
source eco/error_clear/common.tcl

read_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set start [cell_places $block]
check_start_cells $block $start {}

# One placed buffer is moved by a site and another one is resized, and the
# check must stop on both
set buffers {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__buf_2 [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        lappend buffers $inst
        if {[llength $buffers] == 2} break
    }
}
if {[llength $buffers] != 2} { error "start check: no two placed buffers to fault" }
lassign $buffers moved resized
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 460}] $y
$resized swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]

if {![catch {check_start_cells $block $start {}} message]} {
    error "start check passed a moved and a resized cell"
}
puts "start check: $message"
if {$message ne "2 start cells changed"} {
    error "start check gave '$message' for one moved and one resized cell"
}
puts "start check: the moved and the resized cell were found, as they must be"
