# ------------------------------------------------------------------------------
# scan.tcl
# Replace every flop by its scan twin
# ------------------------------------------------------------------------------

source flow/common.tcl

load_stage pdn

# The twin of sky130_fd_sc_hd__dfrtp_2 is sky130_fd_sc_hd__sdfrtp_2, and so on.
# The tool's own scan_replace takes the larger twin with an inverted output
# where the kit has one, so the swap is done here. Scan data and enable pins
# stay open until the chains are stitched after placement.
set db    [ord::get_db]
set block [ord::get_db_block]
set swapped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {__e?df} $master]} continue
    set twin_name [regsub {__(e?df)} $master {__s\1}]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "[$inst getName] ($master) has no scan twin"
    }

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    dict incr swapped $twin_name
}

dict for {master count} $swapped {
    puts [format "%-32s %6d" $master $count]
}

save_stage scan
