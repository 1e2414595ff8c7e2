# ===========================================================================
# emporia_wvd.toml: sign-off configuration of the block
# ===========================================================================

# The power table holds the supply feed points and the SRAM power setting, and
# is written by make power-sources
include = ["signoff/emporia_wvd.limits.toml", "signoff/emporia_wvd.power.toml"]
design  = "design.json"
patience = 4

# A database of an earlier stage can be judged with -D database=PATH, and a
# flow run in another build folder with -D flow=FOLDER -D database=FOLDER/final.odb
[vars]
flow     = "build/flow"
database = "build/flow/final.odb"

[files]
synth = "$flow/synth.v"
odb   = "$database"
gds   = "$flow/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/emporia_wvd.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/emporia_wvd.sdc"]
vars = { SDC_MODE = "shift" }

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The flow's copy of the kit LEF gives each input pin an antenna gate area of
# 0.06 um2, which the kit LEF leaves out
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# The RTL declares the scan ports, but the flops become scan flops and the
# chains are stitched only after placement
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after placement"

# ---------------------------------------------------------------------------
# Timing cases
# ---------------------------------------------------------------------------

[[timing.offset]]
name   = ["bb_read_data*", "lb0_read_data*", "lb1_read_data*", "ob0_read_data*", "ob1_read_data*"]
reason = "the read capture registers are clocked with their SRAM about 1 ns ahead of the core flops by the skew schedule, and they close the clk_core scan chains, so they launch scan_out"

[[timing.macro_pin]]
name   = ["u_*.u_sram/addr0[*]", "u_*.u_sram/addr1[*]", "u_*.u_sram/wmask0[*]"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, which no kit cell drives; the SDC holds them to 0.75 ns"

[[timing.port]]
name     = "clk_*"
modes    = ["func"]
driver   = "sky130_fd_sc_hd__buf_2"
load_ff  = 10

[[timing.port]]
name     = "pclk"
modes    = ["func"]
driver   = "sky130_fd_sc_hd__buf_2"
load_ff  = 10

[[timing.port]]
name     = "rst_*"
modes    = ["func"]
driver   = "sky130_fd_sc_hd__buf_2"
load_ff  = 10

[[timing.port]]
name     = "presetn"
modes    = ["func"]
driver   = "sky130_fd_sc_hd__buf_2"
load_ff  = 10

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 10

[[timing.port]]
name     = "test_mode"
modes    = ["func"]
driver   = "sky130_fd_sc_hd__buf_2"
load_ff  = 10

# ---------------------------------------------------------------------------
# Netlist structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pprot", "apb_pstrb[1]",
          "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]",
          "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]",
          "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the registers ignore APB protection and have no field in write-data bits 4 to 15 and 28 to 31, so byte strobe 1 selects nothing"

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[29]", "apb_prdata[31]",
          "m_axis_tdata[15]", "m_axis_tdata[28]", "m_axis_tdata[29]", "m_axis_tdata[30]",
          "m_axis_tdata[31]", "m_axis_tdata[44]", "m_axis_tdata[45]", "m_axis_tdata[46]",
          "m_axis_tdata[47]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]",
          "m_axis_tdata[63]"]
reason = "no register has a one in read-data bits 29 and 31; samples are zero-extended 12-bit values and no descriptor field reaches those beat bits"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_output_packer.u_output_fifo.read_gray[*]_reg",
          "u_output_packer.u_output_fifo.u_write_pointer_sync.data_in[*]_reg",
          "u_stream_front_end.u_input_fifo.read_gray[*]_reg",
          "u_stream_front_end.u_input_fifo.u_write_pointer_sync.data_in[*]_reg",
          "u_register_file.acknowledge_toggle[*]_reg", "u_register_file.request_toggle[*]_reg",
          "u_register_file.enable_reg", "core_busy_reg"]
reason = "Gray-coded FIFO pointers, event request and acknowledge toggles, and the ENABLE and BUSY levels, each through a two-flop sync_cell"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["presetn", "rst_core_n", "rst_mem_n"]
reason = "each reset pin reaches only the reset_sync and reset_crossing cells of the domains it resets"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_core_mem_reset.caught_synced_reg", "u_core_mem_reset.hold_count[*]_reg",
          "u_core_reset_sync.second_stage_reg"]
reason = "a domain's released reset reaches another domain only through that domain's reset_crossing"

[[crossing]]
scheme = "qualified"
from   = ["config_bayer_reg", "config_interlaced_reg", "config_tiles[*]_reg", "config_rows[*]_reg"]
reason = "the register file's image of FORMAT and GEOMETRY has no reset and changes only while ENABLE and its four-cycle history are clear, or at the write that sets ENABLE, which ends two pclk cycles or more after presetn clears ENABLE; the core copies it only while the synchronized ENABLE is high and no pair runs, so never while it changes"

[[crossing]]
scheme = "qualified"
from   = ["u_output_packer.u_output_fifo.entries[*][*]_reg", "u_stream_front_end.u_input_fifo.entries[*][*]_reg"]
reason = "FIFO words are read only after the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_register_file.sent_count[*]_reg"]
reason = "the event count is held while its request toggle crosses, and is read only after the synchronized toggle changes; its side of the handshake is reset only by presetn, at the same time as the pclk side, so it never changes while pclk adds it"
