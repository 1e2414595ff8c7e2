# Emporia-WVD

Emporia-WVD is the wavelet raw-video playback decoder of a cinema-camera
monitor chip. It takes a compressed stream on a 64-bit AXI4-Stream port,
decodes it with four band decoders, a dequantizer, a three-level 2/6 inverse
wavelet and a temporal Haar step, and sends rebuilt 12-bit rows as 2x2 sample
blocks on a second AXI4-Stream port. An APB4 register file sets the format
and reports status. The block is one level, `emporia_wvd`, in sky130hd at
81 MHz (`clk_core`), with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros on
an L-shaped outline.

![Routed design, met1 to met5](runs/layout.png)

## Status

The design is not signed off. One `make signoff` from an empty build folder
ran every stage from the RTL to GDS and the whole sign-off in both modes and
at every corner (run `routed_3`). 23 checks passed, among them rtl, equiv, drc, lvs and slack. Electrical and clocks stayed open, and record failed because the figures moved since the last recorded run. The rtl, drc and slack checks failed only on pending rows that had no miss left under them, and those rows are now removed. Each check that still fails is
listed with its figure in `signoff/pending`, and `runs/routed.rst` records
the run, its worst paths and what comes next.

The RTL is frozen. Since the third run, synthesis keeps every RTL register
apart and named, so the frozen netlist has 51,191 cells (51,183 standard
cells and the 8 macros) and 470,863 um2 of standard cells (530,214 um2 once
the flops are scan flops). The outline, fixed at 46% starting utilization,
is:

| figure | value |
|---|---|
| die | 3,243.00 x 2,317.44 um |
| notch (upper right, cut from the die) | from x = 2,107.95 um and y = 1,274.59 um to the die corner |
| L-shaped core, 10 um inside the die | 6.24 mm2 (6,237,532 um2) |

Table 1 gives the targets against the measured results of run `routed_3`
(see `runs/runs.rst` for its commit). Figures that rest on the typical-only
SRAM views, power and IR drop among them, are estimates.

| target | limit | measured | run |
|---|---|---|---|
| section cycles (`bench_section_cycles`) | 1,018 or less | 985 | `bench` |
| setup, func, ss, extracted | 0 or better | +0.042 ns (`clk_mem` port path; `clk_core` +0.490 ns, `pclk` +0.675 ns) | `routed_3` |
| recovery, func, ss | 0 or better | +1.082 ns | `routed_3` |
| hold, func and shift, ff | 0 or better | +0.087 ns | `routed_3` |
| setup, shift, ss | 0 or better | +0.457 ns | `routed_3` |
| slew and capacitance limits | none over | 1,407 slew and 92 capacitance pins over at ss | `routed_3` |
| `clk_core` insertion delay, ss | 3.5 ns or less | 2.375 ns | `routed_3` |
| skew within a scheduled group, ss | 0.6 ns or less | 0.184 ns | `routed_3` |
| SRAM group offset, ss / tt / ff | plan +-0.15 ns (-1.00 / -0.57 / -0.39) | -1.132 / -0.629 / -0.427 ns | `routed_3` |
| clock-pin slew, tt | 150 ps or less | 156.38 ps (4 pins over) | `routed_3` |
| hold buffers | under 8% of cell area | 2.1% | `routed_3` |
| static IR drop per rail (estimate) | 3% or less | 0.76% VPWR, 0.72% VGND | `routed_3` |
| DRC (KLayout deck) | no marker | clean | `routed_3` |
| LVS (SRAMs as black boxes) | clean | clean | `routed_3` |
| RTL against the final netlist (`rtl`) | no difference | none: outputs, next states, clocks, resets and macro inputs agree; 115 of 29,327 points rest on 20,000 random cycles | `routed_3` |
| coverage, lines and branches | 90% or more | 98.5% and 98.5% | `bench` |
| mutants caught, all and control | 85% and 70% | 29 of 30 and 16 of 20 | `mutants` |
| utilization of the L-shaped core | 46% at the floorplan | 47.21% routed | `routed_3` |
| scan flush, every chain | no bit lost | 6,900 bits on 8 chains | `routed_3` |
| four-state reset simulation | no control output unknown | none unknown | `routed_3` |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with Yosys (with `read_slang`), OpenROAD, KLayout, Verilator, Icarus
Verilog, Python 3 with numpy and pytest, and the sky130A kit in `$PDK_ROOT`.

## Test command

```
make ci
```

`make ci` runs the model's self-tests, checks the committed test cases
against a fresh regeneration, runs `signoff` on the lock, design, bench,
coverage and mutation checks, and takes the flow through global placement
with the floorplan check and `signoff --early` on the placed database.

## Flow and sign-off

`make signoff` (outside CI, about four hours on 15 cores) builds every stage
from synthesis to GDS, runs `signoff run signoff/emporia_wvd.toml` in both
modes and at every corner, then the project's own checks on the final
database: the floorplan rules and the utilization of the L-shape
(`scripts/check_floorplan.py`), the clock targets at ss, tt and ff
(`scripts/clock_targets.tcl`), the SRAM paths with scaled views
(`scripts/sram_timing.tcl`), a four-state reset simulation and a scan flush
through every chain of the final netlist (Icarus). After detailed routing,
the eco stage extracts the routed database, repairs slew, capacitance, setup
and hold on the extracted parasitics, and routes the design again from its
global routes. Each stage saves its database in `build/flow` and reruns only
when the content of its inputs changes. `make views` writes the hand-off views (GDS, abstract LEF, a
Liberty model at ss and at ff, netlist, SPEF, SDC) to `build/flow/views`.
The abstract gives the bounding rectangle of the L-shape, with obstructions
only where the block has metal.

The design is one level, so there is no flat timing across a hierarchy.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, stream encoder, dispatch model |
| `tests/` | model self-tests, generated test cases, check fault tests |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
