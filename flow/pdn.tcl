# ------------------------------------------------------------------------------
# pdn.tcl
# Power grid over the cells and the SRAMs
# ------------------------------------------------------------------------------

source flow/common.tcl

load_stage floorplan

set_voltage_domain -name Core -power $power_net -ground $ground_net

# ==== Standard-cell grid ======================================================

# The met4 and met5 straps are the block's supply pins, where the chip grid
# lands
define_pdn_grid -name core -voltage_domains Core -pins {met4 met5}
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch \
    -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch \
    -offset [expr {$met5_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ==== SRAM grid ===============================================================

# The SRAM brings its supply up on met4 rails at its edges. The met5 straps of
# the core grid run on over it and are joined to those rails.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains Core \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ==== Checks ==================================================================

foreach net [list $power_net $ground_net] {
    check_power_grid -net $net -error_file $reports/pdn_$net.rpt
}

save_stage pdn
