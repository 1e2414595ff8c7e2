# Emporia-WVD

Emporia-WVD is the wavelet raw-video playback decoder of a cinema-camera
monitor chip. It takes a compressed stream on a 64-bit AXI4-Stream port,
decodes it with four band decoders, a dequantizer, a three-level 2/6 inverse
wavelet and a temporal Haar step, and sends rebuilt 12-bit rows as 2x2 sample
blocks on a second AXI4-Stream port. An APB4 register file sets the format
and reports status. The block is one level, `emporia_wvd`, in sky130hd at
81 MHz (`clk_core`), with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros on
an L-shaped outline.

![Routed design of run deciding_3, met1 to met5](runs/layout.png)

## Status

The design is not signed off. The latest build, `deciding_3`, ran the
scripts of commit `85a1448` from synthesis to GDS and through the whole
sign-off, with the stages up to detailed routing taken from the two builds
before it (see `runs/closure.rst`, section 8). Sign-off gave SIGNOFF
OPEN: every check passed except electrical, whose slew items are open
on their pending row, and record, which was not rewritten. The project's own
checks on the same database passed, except the `clk_core` insertion delay at
ss:

- Slew: 74 pins at ss, 48 at tt and 17 at ff remain over the 0.75 ns limit
  (227 at ss in `closure_2`). 20 of them lie on the tree's trunk and SRAM
  root nets, each about 2 mm long, which design repair does not touch. The
  test-control nets are gone from the list, since repair now lifts their
  case analysis.
- `clk_core` insertion delay at ss is 4.168 ns against 3.5 ns. The SRAM
  offset (-1.006 ns at ss), the group skews and the hold-buffer share meet
  their targets at every corner. The eco round now trims the SRAM offset on
  the extraction.
- The read capture registers are placed beside their `dout1` pins, and
  capacitance and clock-pin slew pass.

Every check that still fails is listed with its figure and cause in
`signoff/pending`. `runs/closure.rst`, `runs/clock_tree.rst` and
`runs/rc_correlation.rst` record the runs behind these figures.

The RTL is frozen. Synthesis keeps every RTL register apart and named, so
the frozen netlist has 51,191 cells (51,183 standard cells and the 8 macros)
and 470,863 um2 of standard cells (530,214 um2 once the flops are scan
flops). The outline, fixed at 46% starting utilization, is:

| figure | value |
|---|---|
| die | 3,243.00 x 2,317.44 um |
| notch (upper right, cut from the die) | from x = 2,107.95 um and y = 1,274.59 um to the die corner |
| L-shaped core, 10 um inside the die | 6.24 mm2 (6,237,532 um2) |

Table 1 gives the targets against the measured results of run `deciding_3`
(see `runs/runs.rst` for its commits). Figures that rest on the typical-only
SRAM views, power and IR drop among them, are estimates.

| target | limit | measured | run |
|---|---|---|---|
| section cycles (`bench_section_cycles`) | 1,018 or less | 985 | `bench` |
| setup, func, ss, extracted | 0 or better | +0.418 ns (+0.358 ns in shift) | `deciding_3` |
| hold, func and shift, ff | 0 or better | +0.078 ns | `deciding_3` |
| slew limit | none over | 74 pins at ss, 48 at tt, 17 at ff | `deciding_3` |
| capacitance limits | none over | none | `deciding_3` |
| clock-pin slew, tt | 150 ps or less | none over | `deciding_3` |
| `clk_core` insertion delay, ss / tt / ff | 3.5 ns or less | 4.168 / 2.373 / 1.547 ns (missed at ss) | `deciding_3` |
| skew within a scheduled group, ss | 0.6 ns or less | core 0.589 ns, SRAM 0.229 ns | `deciding_3` |
| SRAM group offset, ss / tt / ff | plan +-0.15 ns (-1.00 / -0.57 / -0.39) | -1.006 / -0.595 / -0.397 ns | `deciding_3` |
| hold buffers | under 8% of cell area | 1.8% | `deciding_3` |
| SRAM paths at scaled views (estimate) | met | setup +2.642 ns out of the macros at ss, hold +0.449 ns into them at ff | `deciding_3` |
| static IR drop per rail (estimate) | 3% or less | 0.82% VPWR, 0.79% VGND | `deciding_3` |
| DRC (KLayout deck) | no marker | clean | `deciding_3` |
| LVS (SRAMs as black boxes) | clean | clean | `deciding_3` |
| RTL against the final netlist (`rtl`) | no difference | none; 115 of 29,327 points rest on 20,000 random cycles | `deciding_3` |
| coverage, lines and branches | 90% or more | 98.5% and 98.5% | `bench` |
| mutants caught, all and control | 85% and 70% | 29 of 30 and 17 of 20 | `mutants` |
| utilization of the L-shaped core | 46% at the floorplan | 47.93% routed | `deciding_3` |
| scan flush, every chain | no bit lost | 6,900 bits on 8 chains | `deciding_3` |
| four-state reset simulation | no control output unknown | none unknown | `deciding_3` |
| hand-off views (`make views`) | every check | 28 of 28 | `deciding_3` |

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
with the floorplan check and `signoff --early` on the placed database. The
four steps run side by side. A clean-clone rehearsal of `.ci/run` on
commit `794b1f8` took 578 s while a build ran its tree stages beside it.

## Flow and sign-off

`make signoff` (outside CI, four to five hours on 15 cores) builds every
stage from synthesis to GDS, then runs `signoff run signoff/emporia_wvd.toml`
in both modes and at every corner, and beside it the project's own checks on
the final database: the floorplan rules and the utilization of the L-shape
(`scripts/check_floorplan.py`), the clock targets at ss, tt and ff
(`scripts/clock_targets.tcl`), the SRAM paths with scaled views
(`scripts/sram_timing.tcl`), a four-state reset simulation and a scan flush
through every chain of the final netlist (Icarus). Each stage saves its
database in `build/flow` and reruns only when the content of its inputs
changes.

Every wire estimate of the flow takes the layer RC fitted to the extraction
(`flow/layer_rc.tcl`, measured by `scripts/rc_correlation.tcl`), since the
tech LEF's values carry about half the extracted capacitance. After detailed
routing, the eco stage runs two repair rounds, each on a fresh extraction at
ss, tt and ff. A round trims the SRAM group's clock offset on the
extraction, splits slow clock leaves, buffers long SRAM read-data
nets at the pin, repairs design, setup and hold, judges the nets that it
made on estimates, and routes the changed nets again. A round with nothing to
repair keeps the database as it is.

`make views` writes the hand-off views to `build/flow/views` and checks them
against the block's own timing: the GDS, an abstract LEF with the notch and
its keep-out free, a Liberty model at ss and at ff (each written with that
corner alone), the netlist, SPEF at ss and ff, and the SDC of both modes.
`make test-views-check` plants faults that the check must find.
`doc/integration.rst` tells chip integration how to place, feed and clock
the block.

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
