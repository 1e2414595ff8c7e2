# ===========================================================================
# emporia_wvd.toml: sign-off configuration of the block
# ===========================================================================

include = "signoff/emporia_wvd.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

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

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# ---------------------------------------------------------------------------
# Timing cases
# ---------------------------------------------------------------------------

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
name     = "scan_*"
modes    = ["func"]
driver   = "sky130_fd_sc_hd__buf_2"
load_ff  = 10

[[timing.port]]
name     = "test_mode"
modes    = ["func"]
driver   = "sky130_fd_sc_hd__buf_2"
load_ff  = 10
