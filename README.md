# Emporia-WVD

Emporia-WVD is the wavelet raw-video playback decoder of a cinema-camera
monitor chip. It takes a compressed stream on a 64-bit AXI4-Stream port,
decodes it with four band decoders, a dequantizer, a three-level 2/6 inverse
wavelet and a temporal Haar step, and sends rebuilt 12-bit rows as 2x2 sample
blocks on a second AXI4-Stream port. An APB4 register file sets the format
and reports status. The block is one level, `emporia_wvd`, in sky130hd at
81 MHz (`clk_core`), with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros on
an L-shaped outline.

![Placed design](runs/placed.png)

## Status

The design is not signed off. The RTL is complete at full size and passes
its testbench, coverage and mutation checks in CI. The flow reaches a placed
database on the L-shaped floorplan, and a first back-end pass has stitched
the scan chains, built the clock trees with the skew schedule and routed
globally with no overflow. The structure and crossing checks on that
database found one crossing fault (BUSY formed by logic ahead of its
synchronizer), which is fixed in the RTL. Detailed routing, GDS and the whole
sign-off run have not completed yet. RTL freeze has not been declared. Open items are
listed in `signoff/pending`.

Table 1 gives the targets against the measured results. Each figure names
the run that made it; `runs/runs.rst` gives the commit of each run, and
figures from before extraction are estimates.

| target | limit | measured | run |
|---|---|---|---|
| section cycles (`bench_section_cycles`) | 1,018 or less | 985 | `bench` |
| placed setup slack at ss | -0.62 ns or better (5% of the period) | +0.553 ns | `placement` |
| setup at ss after global route (estimate) | 0 or better | +0.455 ns | `clock_tree` |
| hold at ff after global route (estimate) | 0 or better | +0.074 ns | `clock_tree` |
| `clk_core` insertion delay at ss (estimate) | 3.5 ns or less | 3.202 ns | `clock_tree` |
| skew within a scheduled group at ss (estimate) | 0.6 ns or less | 0.403 ns | `clock_tree` |
| SRAM group offset, ss / tt / ff (estimate) | plan +-0.15 ns | -0.921 / -0.505 / -0.344 ns | `clock_tree` |
| hold buffers | under 8% of cell area | 0.5% | `clock_tree` |
| static IR drop per rail | 3% or less | not measured | |
| setup and hold, extracted, every mode | 0 or better | not measured | |
| coverage, lines and branches | 90% or more | 98.5% and 98.5% | `bench` |
| mutants caught, all and control | 85% and 70% | 29 of 30 and 16 of 20 | `mutants` |
| utilization of the L-shaped core | 46% at the floorplan | 45.96% | `placement` |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
Python 3 with numpy and pytest, and the sky130A kit in `$PDK_ROOT`.

## Test command

```
make ci
```

`make ci` runs the model's self-tests, checks the committed test cases
against a fresh regeneration, runs `signoff` on the lock, design, bench,
coverage and mutation checks, and takes the flow through global placement
with the floorplan check and `signoff --early` on the placed database.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, stream encoder, dispatch model |
| `tests/` | model self-tests, generated test cases, check fault tests |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

The design is one level, so there is no flat timing across a hierarchy.
