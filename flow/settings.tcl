# ------------------------------------------------------------------------------
# settings.tcl
# Flow settings for emporia_wvd, by stage
# ------------------------------------------------------------------------------

# ==== Kit =====================================================================

set kit_ref         $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef        $kit_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef        $kit_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set lib_slow        $kit_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set lib_fast        $kit_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_master     sky130_sram_2kbyte_1rw1r_32x512_8
set site            unithd
set tap_master      sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell        {sky130_fd_sc_hd__conb_1 HI LO}
set buffer_cell     {sky130_fd_sc_hd__buf_2 A X}
# Abutting some neighbours, these cells break npc.2, so they are padded by a
# site on each side: conb_1 by kit experience, and2_0 beside o21ai_0 in the
# first two routed runs
set npc_padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set dont_use_cells  {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}
# Delay cells stay out of synthesis only, so that hold repair can use them
set synth_dont_use  {
    sky130_fd_sc_hd__clkdlybuf4s*
    sky130_fd_sc_hd__dlygate4sd*
    sky130_fd_sc_hd__dlymetal6s*
}

# ==== Run =====================================================================

set thread_count    8
set power_net       VPWR
set ground_net      VGND

# ==== Electrical margins ======================================================

# The constraints hold every pin to 0.75 ns of slew. Design repair on
# extracted wires, the eco round's upsizing and the clock tree keep each pin
# 10% under it (0.675 ns), so that a route that changes a little does not
# take a pin over the limit: the release stood 1.7 ps inside it.
set slew_limit          0.75
set slew_margin         10

# ==== Synthesis ===============================================================

set synth_period_ps 12345

# ==== Floorplan ===============================================================

set target_utilization  0.46
set utilization_band    {0.44 0.50}
set aspect_ratio        1.4
set notch_width_ratio   0.35
set notch_height_ratio  0.45
set notch_keepout       20.0
set core_margin         10.0
set tap_distance        14.0
# Kit rule: every cell within this distance of a tap along both wells
set tap_rule            15.0
# Outline as {width height} in um, fixed at RTL freeze; empty derives it
set outline_frozen      {3243.00 2317.44}

# Macro rows, south to north, each listed from the west
set macro_rows {
    south R0 {u_ob0 u_ob1 u_lb0 u_lb1}
    north MX {u_bb0 u_bb1 u_bb2 u_bb3}
}
set macro_gap           60.0
set south_clearance     40.0
set channel_height      280.0
set channel_minimum     240.0
set notch_clearance     50.0
set macro_halo          10.0
# SRAM top edges routed well at 0.8 um above a multiple of 6.9 um
set macro_grid_y        6.9
set macro_grid_offset   0.8

# ==== Pins ====================================================================

set pin_layer_west      met3
set pin_layer_south     met2
# Each group is an edge, a stretch of it and the ports that it holds:
# north_arm is the west edge of the arm above the lower band, north_row and
# channel are the heights of the band-buffer row and of the read channel,
# west_strip lies west of the SRAM rows, middle_gap under the middle gap of
# the south row
set pin_groups {
    west   north_arm    {s_axis_*}
    west   north_row    {clk_mem rst_mem_n}
    west   channel      {m_axis_*}
    south  west_strip   {apb_* irq presetn pclk scan_* test_mode}
    south  middle_gap   {clk_core rst_core_n}
}

# ==== Power grid ==============================================================

set rail_width          0.48
set strap_width         1.6
set met4_pitch          54.4
set met5_pitch          54.4

# ==== Spare cells =============================================================

# One mix a group, each cell listed with its count, and the tie cell that
# holds every input. The reasoning is in the floorplan section of the
# specification.
set spare_mix {
    inv    sky130_fd_sc_hd__inv_2     2
    nand2  sky130_fd_sc_hd__nand2_2   2
    nor2   sky130_fd_sc_hd__nor2_2    2
    nand3  sky130_fd_sc_hd__nand3_2   1
    and2b  sky130_fd_sc_hd__and2b_2   1
    or2b   sky130_fd_sc_hd__or2b_2    1
    aoi21  sky130_fd_sc_hd__a21oi_2   1
    oai21  sky130_fd_sc_hd__o21ai_2   1
    buf    sky130_fd_sc_hd__buf_4     1
    mux2   sky130_fd_sc_hd__mux2_2    1
    xor2   sky130_fd_sc_hd__xor2_2    1
    flop   sky130_fd_sc_hd__sdfrtp_2  2
}
set spare_tie           sky130_fd_sc_hd__conb_1
# Cells placed in the second row of a group, from mux2 on
set spare_second_row    {mux2 xor2 flop}
# Inputs tied high. The flop resets must be inactive, and the AND-type gates
# take the high tie so that neither net carries most of the group.
set spare_tie_high {
    nand2 {A B}
    nand3 {A B C}
    and2b {A_N B}
    aoi21 {A1 A2 B1}
    flop  {RESET_B}
}
# Grid pitch over the core. The rows of groups lie on the centres of the
# south strip, the read channel and the strip under the notch keep-out, and
# on the same pitch above it.
set spare_pitch_x       300.0
set spare_pitch_y       300.0
# The clk_core feed climbs the south row's middle gap to the roots and gates
# at the channel's foot: no group within this margin of the gap, nor below
# this height above the south row
set spare_clock_margin  20.0
set spare_clock_rise    60.0
# Extra groups where functional changes land, at the median place of each
# unit's registers in release 1.1's final database (run deciding_17), with
# offsets in um from there
set spare_regions {
    register_file      {140  95}  {{0 0} {-70 0} {70 0} {0 -45} {0 45} {-70 45}}
    section_sequencer  {583 702}  {{0 0} {-70 0} {70 0}}
    stream_front_end   {162 1591} {{0 0} {-70 0} {70 0}}
    output_packer      {218 634}  {{0 0} {-70 0} {70 0}}
}

# ==== Placement and routing ===================================================

set signal_layers       {met1 met4}
set clock_layers        {met3 met4}
set supply_top_layer    met5
set place_density       0.60
# Timing-driven placement takes about ten times as long, so the CI flow turns
# it off through PLACE_TIMING_DRIVEN=0
set place_timing_driven 1
set wire_rc_signal      met2
set wire_rc_clock       met4
