# Emporia-WVD

Emporia-WVD is the wavelet raw-video playback decoder of a cinema-camera
monitor chip. It takes a compressed stream on a 64-bit AXI4-Stream port,
decodes it with four band decoders, a dequantizer, a three-level 2/6 inverse
wavelet and a temporal Haar step, and sends rebuilt 12-bit rows as 2x2 sample
blocks on a second AXI4-Stream port. An APB4 register file sets the format
and reports status. The block is one level, `emporia_wvd`, in sky130hd at
81 MHz (`clk_core`), with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros on
an L-shaped outline.

![Routed design of run deciding_6, met1 to met5](runs/layout.png)

## Status

Release 1.0 is declared on commit `bfda012` from run `deciding_6` (see
Release 1.0 below). That run was one `make signoff` in a fresh checkout with
an empty build folder, from synthesis to GDS and through the whole
sign-off, and the `signoff` command gave SIGNOFF PASS. The project's own
checks on the same database passed (floorplan rules and 47.88% utilization
of the L-shape, SRAM paths at scaled views, four-state reset, scan flush of
6,900 bits, SRAM offset, group skews and hold buffers) except one target:

- `clk_core` insertion delay at ss is 4.102 ns against 3.5 ns. The figure
  carries the SDC's 5% late derate and its `buf_2` driver at the clock
  pin. Without the derate it is 3.906 ns, and from an ideal edge at the pin
  the ss timing model still carries 3.655 ns. tt (2.339 ns) and
  ff (1.548 ns) meet the target. Four changes to the tree have not met it
  at ss, and the row in `signoff/pending` gives the figures. The block is
  therefore not signed off against this target.

The fourth change, run `deciding_9` on commit `607783f`, found that the
global router had put most of the clock trunks on met1 and met2, moved them
onto met3 and met4, and took a buffer stage out of each feed of the tree.
Its insertion delay at ss was 3.569 ns (3.399 ns without the derate), the
best figure yet, but its port buffer drove 0.5 pF of trunk and left up to
0.78 ns of slew at the first branch buffers against the 0.75 ns limit, two
pins of one signal net were over as well, and its sign-off failed. The flow
at the head is therefore that of release 1.0 again (commit `1c07180`), and
`runs/closure.rst` sections 15 and 16 record the attempt and what a next
tree would change.

The head's flow is not that of release 1.0, and no run of it has passed
sign-off. It holds the fifth tree (clock gates and the SRAM column roots at
the channels' foot, a `clkbuf_16` SRAM feed, a `clk_mem` port buffer, and
every clock net held to a 10% slew margin by the tree script) and the eco
stage's slew margin of 10% with long rerouted nets lifted to met3 and met4
(`runs/closure.rst` section 17). Its last full run, `deciding_12` on commit
`07a4689` (empty build folder, fresh checkout), failed sign-off: the
half-way repeaters of that commit's last eco round left two repeater inputs
undriven beside fighting drivers (structure, equiv and rtl failed), and two
pins of `u_lb1.u_sram/din0` were over the slew limit at ss (0.9237 ns). The
head takes that repeater step back; it has not been run through sign-off
since. An earlier stage-by-stage run on commit `001b836` from
`deciding_10`'s detailed route met every own check, the clock targets among
them (insertion 3.351 / 1.907 / 1.247 ns at ss / tt / ff), and failed
sign-off only on three slew pins at ss (worst 0.7971 ns); its database was
lost with its machine. Release 1.1 is therefore not declared.

The release's worst slew pin stands 1.7 ps inside the 0.75 ns limit at ss
(`u_bb3.u_sram/addr1[3]`, 0.7483 ns), so the margin there is thin.
`runs/closure.rst` (sections 11 to 14), `runs/clock_tree.rst` and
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

Table 1 gives the targets against the measured results of run `deciding_6`
(commit `bfda012`, see `runs/runs.rst`). Figures that rest on the
typical-only SRAM views, power and IR drop among them, are estimates.

| target | limit | measured | run |
|---|---|---|---|
| section cycles (`bench_section_cycles`) | 1,018 or less | 985 | `deciding_6` |
| setup, func, ss, extracted | 0 or better | +0.413 ns (+0.371 ns in shift) | `deciding_6` |
| hold, func and shift, ff | 0 or better | +0.074 ns | `deciding_6` |
| slew limit | none over | none (worst 0.7483 ns at ss) | `deciding_6` |
| capacitance limits | none over | none | `deciding_6` |
| clock-pin slew, tt | 150 ps or less | 122.8 ps | `deciding_6` |
| `clk_core` insertion delay, ss / tt / ff | 3.5 ns or less | 4.102 / 2.339 / 1.548 ns (missed at ss) | `deciding_6` |
| skew within a scheduled group, ss | 0.6 ns or less | core 0.584 ns, SRAM 0.205 ns | `deciding_6` |
| SRAM group offset, ss / tt / ff | plan +-0.15 ns (-1.00 / -0.57 / -0.39) | -1.011 / -0.563 / -0.379 ns | `deciding_6` |
| hold buffers | under 8% of cell area | 1.5% | `deciding_6` |
| SRAM paths at scaled views (estimate) | met | setup +2.300 ns out of the macros at ss, hold +0.475 ns into them at ff | `deciding_6` |
| power (estimate) | - | 110.1 mW | `deciding_6` |
| static IR drop per rail (estimate) | 3% or less | 0.82% VPWR, 0.79% VGND | `deciding_6` |
| DRC (KLayout deck) | no marker | clean | `deciding_6` |
| LVS (SRAMs as black boxes) | clean | clean | `deciding_6` |
| RTL against the final netlist (`rtl`) | no difference | none; 115 points rest on random cycles | `deciding_6` |
| coverage, lines and branches | 90% or more | 98.5% and 98.4% | `deciding_6` |
| mutants caught, all and control | 85% and 70% | 29 of 30 and 17 of 20 | `deciding_6` |
| utilization of the L-shaped core | 46% at the floorplan | 47.88% routed | `deciding_6` |
| scan flush, every chain | no bit lost | 6,900 bits on 8 chains | `deciding_6` |
| four-state reset simulation | no control output unknown | none unknown | `deciding_6` |
| hand-off views (`make views`) | every check | 28 of 28 | `deciding_6` |

## Release 1.0

Release 1.0 of Emporia-WVD is commit `bfda012`. Run `deciding_6` ran
`make signoff` on that commit in a fresh checkout with an empty build
folder, and the verdict was SIGNOFF PASS. `make views` then built the
hand-off views from the same build folder and passed its 28 checks.
`signoff run signoff/emporia_wvd.toml --release` (run `release_5`, on the
final database of `deciding_5`, which equals `deciding_6`'s by MD5) gave
SIGNOFF PASS with the release bars. Commits `50fa501` to `607783f` changed
the clock tree and the global route for the attempt of run `deciding_9`,
and `1c07180` returned `flow/cts.tcl`, `flow/groute.tcl`, `flow/eco.tcl` and
`flow/backend.mk` to their release contents, so that at the head every file
that a stage of the flow reads is as in `bfda012`; the other later commits
change documents, run records and the wording of a pending row. The
release carries one missed target, the `clk_core`
insertion delay at ss (4.102 ns against 3.5 ns), which `signoff/pending`
lists with its cause. `make signoff` therefore ends with an error, because
the project's own clock-target check fails on it.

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
four steps run side by side. Clean-clone rehearsals of `.ci/run` with an
empty HOME took 554 s on commit `a52b79d`, while a build ran its detailed
route beside it, 272 s on commit `9f67efd` with the machine otherwise idle,
and 310 s on commit `617e257`.

## Flow and sign-off

`make signoff` (outside CI, 2 h 15 min on 15 cores in run `deciding_5`)
builds every stage from synthesis to GDS, then runs
`signoff run signoff/emporia_wvd.toml` in both modes and at every corner,
and beside it the project's own checks on the final database: the floorplan
rules and the utilization of the L-shape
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
nets at the pin, repairs design, makes the driver of a pin that still
misses the slew limit one size larger, repairs setup and hold, judges the
nets that it made on estimates, and routes the changed nets again. A round with nothing to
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
