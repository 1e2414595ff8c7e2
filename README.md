# Emporia-WVD

Emporia-WVD is the wavelet raw-video playback decoder of a cinema-camera
monitor chip. It takes a compressed stream on a 64-bit AXI4-Stream port,
decodes it with four band decoders, a dequantizer, a three-level 2/6 inverse
wavelet and a temporal Haar step, and sends rebuilt 12-bit rows as 2x2 sample
blocks on a second AXI4-Stream port. An APB4 register file sets the format
and reports status. The block is one level, `emporia_wvd`, in sky130hd at
81 MHz (`clk_core`), with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros on
an L-shaped outline.

![Routed design of run deciding_14, met1 to met5](runs/layout.png)

## Status

Release 1.1 is declared on commit `5f08d84` from run `deciding_14` (see
Release 1.1 below). That run was one `make signoff` in a fresh checkout with
an empty build folder, from synthesis to GDS and through the whole
sign-off, and the `signoff` command gave SIGNOFF PASS. The project's own
checks on the same database passed, and every target of the requirements is
met, the `clk_core` insertion delay at ss among them (3.351 ns against
3.5 ns). `signoff/pending` is empty. Release 1.0 (commit `bfda012`, run
`deciding_6`) stays as it was declared, with its one missed target.

The worst slew pin stands 99 ps inside the 0.75 ns limit at ss
(`u_lb1.u_sram/addr1[4]`, 0.6511 ns), against 1.7 ps in release 1.0.
`runs/closure.rst` section 17 records the tree trials and the eco changes
behind these figures, and `runs/runs.rst` lists every run. Three
things remain open without a failing check: the cause of the undriven eco
repeaters of run `deciding_12` (the step was taken back, and each eco round
now stops on an open or doubly driven input), the one fewer timed and two
fewer excepted endpoints against release 1.0, and the fact that the last
eco round's rerouted nets are read again only by sign-off.

The RTL is frozen. Synthesis keeps every RTL register apart and named, so
the frozen netlist has 51,191 cells (51,183 standard cells and the 8 macros)
and 470,863 um2 of standard cells (530,214 um2 once the flops are scan
flops). The outline, fixed at 46% starting utilization, is:

| figure | value |
|---|---|
| die | 3,243.00 x 2,317.44 um |
| notch (upper right, cut from the die) | from x = 2,107.95 um and y = 1,274.59 um to the die corner |
| L-shaped core, 10 um inside the die | 6.24 mm2 (6,237,532 um2) |

Table 1 gives the targets against the measured results of run `deciding_14`
(commit `5f08d84`, see `runs/runs.rst`). Figures that rest on the
typical-only SRAM views, power and IR drop among them, are estimates.

| target | limit | measured | run |
|---|---|---|---|
| section cycles (`bench_section_cycles`) | 1,018 or less | 985 | `deciding_14` |
| setup, func, ss, extracted | 0 or better | +0.419 ns (+0.376 ns in shift) | `deciding_14` |
| hold, func and shift, ff | 0 or better | +0.097 ns | `deciding_14` |
| slew limit | none over | none (worst 0.6511 ns at ss) | `deciding_14` |
| capacitance limits | none over | none | `deciding_14` |
| clock-pin slew, tt | 150 ps or less | 119.9 ps | `deciding_14` |
| `clk_core` insertion delay, ss / tt / ff | 3.5 ns or less | 3.351 / 1.907 / 1.246 ns | `deciding_14` |
| skew within a scheduled group, ss | 0.6 ns or less | core 0.321 ns, SRAM 0.309 ns | `deciding_14` |
| SRAM group offset, ss / tt / ff | plan +-0.15 ns (-1.00 / -0.57 / -0.39) | -0.972 / -0.539 / -0.359 ns | `deciding_14` |
| hold buffers | under 8% of cell area | 1.3% | `deciding_14` |
| SRAM paths at scaled views (estimate) | met | setup +2.422 ns into the macros at ss, hold +0.463 ns into them at ff | `deciding_14` |
| power (estimate) | - | 103.0 mW | `deciding_14` |
| static IR drop per rail (estimate) | 3% or less | 0.77% VPWR, 0.73% VGND | `deciding_14` |
| DRC (KLayout deck) | no marker | clean | `deciding_14` |
| LVS (SRAMs as black boxes) | clean | clean | `deciding_14` |
| RTL against the final netlist (`rtl`) | no difference | none; 115 points rest on random cycles | `deciding_14` |
| coverage, lines and branches | 90% or more | 98.5% and 98.4% | `deciding_14` |
| mutants caught, all and control | 85% and 70% | 29 of 30 and 17 of 20 | `deciding_14` |
| utilization of the L-shaped core | 46% at the floorplan | 47.68% routed | `deciding_14` |
| scan flush, every chain | no bit lost | 6,900 bits on 8 chains | `deciding_14` |
| four-state reset simulation | no control output unknown | none unknown | `deciding_14` |
| hand-off views (`make views`) | every check | 28 of 28 | `deciding_14` |

## Release 1.1

Release 1.1 of Emporia-WVD is commit `5f08d84`. Run `deciding_14` ran
`make signoff` on that commit in a fresh checkout with an empty build
folder, and the verdict was SIGNOFF PASS, with every own check passing.
`VIEWS_RUN=deciding_14 make views` then built the hand-off views from the
same build folder and passed its 28 checks, and `make test-views-check`
failed the check on each of its seven planted faults.
`signoff run signoff/emporia_wvd.toml --release` on the same database (run
`release_14`) gave SIGNOFF PASS with the release bars.

What changed from release 1.0 is the clock tree and the eco stage. The RTL,
the outline, the pin plan, the constraints' targets and the testbench are
as in 1.0.

- The decoders' clock gates and the SRAM column roots stand at the foot of
  the channel above the clock pin's gap, fed by a gate buffer and a
  `clkbuf_16` SRAM feed at the pin, the clock trunks are routed on met3 and
  met4, `clk_mem` has a port buffer of its own, and the tree script holds
  every clock net to 0.675 ns of slew at ss (10% under the limit).
- The eco rounds swap `clkbuf_16` for `buf_16` on the clock path of the
  latest core flop where that makes it earlier, keep a 10% slew margin on
  the extracted wires, route long nets and the nets of slew pins again on
  met3 and met4, add no repeaters in the last round, and stop on an open or
  doubly driven input.

| figure | release 1.0 (`deciding_6`) | release 1.1 (`deciding_14`) |
|---|---|---|
| `clk_core` insertion delay, ss | 4.102 ns (missed) | 3.351 ns |
| core group skew, ss | 0.584 ns | 0.321 ns |
| worst slew pin, ss | 0.7483 ns | 0.6511 ns |
| setup slack, ss, func / shift | +0.413 / +0.371 ns | +0.419 / +0.376 ns |
| hold slack, ff | +0.074 ns | +0.097 ns |
| cell area | 647,752 um2 | 635,238 um2 |
| power (estimate) | 110.1 mW | 103.0 mW |

## Release 1.0

Release 1.0 of Emporia-WVD is commit `bfda012`. Run `deciding_6` ran
`make signoff` on that commit in a fresh checkout with an empty build
folder, and the verdict was SIGNOFF PASS. `make views` then built the
hand-off views from the same build folder and passed its 28 checks, and
`signoff run signoff/emporia_wvd.toml --release` (run `release_5`, on a
database equal to `deciding_6`'s by MD5) gave SIGNOFF PASS with the release
bars. It carries one missed target, the `clk_core` insertion delay at ss
(4.102 ns against 3.5 ns), which its `signoff/pending` lists with its
cause, so `make signoff` on that commit ends with an error from the
project's own clock-target check. A checkout of `bfda012` builds it with
`make signoff`.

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
310 s on commit `617e257`, and 246 s on commit `dbd205e` beside a
deciding run. CI also runs the eco rounds' connectivity check on the placed
database and on a copy with an open input and a second driver planted,
which it must find (`make test-connectivity`).

## Flow and sign-off

`make signoff` (outside CI, 1 h 26 min on 15 cores in run `deciding_13`)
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
ss, tt and ff. A round swaps clock buffers for `buf_16` on the latest core
flop's clock path while that makes it earlier, trims the SRAM group's clock
offset, splits slow clock leaves, buffers long SRAM read-data nets at the
pin, repairs design (the first round only), makes the driver of a pin
within 10% of the slew limit or over it one size larger, repairs setup and
hold, and judges the nets that it made on their global routes. It then
routes the changed nets and the nets of those slew pins again, the long
ones on met3 and met4, and saves its database only if every signal input
is driven by exactly one driver. A round with nothing to repair keeps the
database as it is.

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
