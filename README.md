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

Release 1.2 is declared on commit `b8d80f4` from run `deciding_17` (see
Release 1.2 below). It is release 1.1 with one functional change, made as
an ECO on release 1.1's routed database: a write to `ERROR_COUNT` clears
it, and `ID` reads 0x57564402. That run was one `make signoff` in a fresh
checkout with an empty build folder. It built release 1.1 from synthesis to
GDS and signed it off, then built the change on release 1.1's final
database and signed that off with its own configuration
(`signoff/error_clear.toml`). Both configurations gave SIGNOFF PASS, the
project's own checks passed on both databases, and every target of the
requirements is met. `signoff/pending` is empty. Releases 1.0 (commit
`bfda012`, run `deciding_6`) and 1.1 (commit `5f08d84`, run `deciding_14`)
stay as they were declared.

The two loose ends of release 1.1 are traced. Its one fewer timed and two
fewer excepted endpoints against release 1.0 are one antenna diode on a
`rst_core_n` net, which the reset exceptions count as an endpoint, and no
path lost its check (`runs/release_1_1_endpoints.rst`). The GDS files of
two equal databases differed only in their date words, and the GDS stage
now writes none (`runs/release_1_1_gds.rst`). The undriven eco repeaters
of run `deciding_12` and the last eco round's rerouted nets, which only
sign-off reads again, stay as release 1.1 left them.

The RTL is frozen. Synthesis keeps every RTL register apart and named, so
the frozen netlist has 51,191 cells (51,183 standard cells and the 8 macros)
and 470,863 um2 of standard cells (530,214 um2 once the flops are scan
flops). The outline, fixed at 46% starting utilization, is:

| figure | value |
|---|---|
| die | 3,243.00 x 2,317.44 um |
| notch (upper right, cut from the die) | from x = 2,107.95 um and y = 1,274.59 um to the die corner |
| L-shaped core, 10 um inside the die | 6.24 mm2 (6,237,532 um2) |

Table 1 gives the targets against the measured results of release 1.2,
the change's configuration in run `deciding_17` (commit `b8d80f4`, see
`runs/runs.rst`). Release 1.1's own figures are in the same run and equal
those of `deciding_14`. Figures that rest on the typical-only SRAM views,
power and IR drop among them, are estimates.

| target | limit | measured |
|---|---|---|
| section cycles (`bench_section_cycles`) | 1,018 or less | 985 |
| setup, func, ss, extracted | 0 or better | +0.413 ns (+0.374 ns in shift) |
| hold, func and shift, ff | 0 or better | +0.097 ns |
| slew limit | none over | none (worst 0.6511 ns at ss) |
| capacitance limits | none over | none |
| clock-pin slew, tt | 150 ps or less | 119.9 ps |
| `clk_core` insertion delay, ss / tt / ff | 3.5 ns or less | 3.351 / 1.907 / 1.246 ns |
| skew within a scheduled group, ss | 0.6 ns or less | core 0.321 ns, SRAM 0.309 ns |
| SRAM group offset, ss / tt / ff | plan +-0.15 ns (-1.00 / -0.57 / -0.39) | -0.972 / -0.539 / -0.359 ns |
| hold buffers | under 8% of cell area | 1.3% |
| SRAM paths at scaled views (estimate) | met | setup +2.422 ns into the macros at ss, hold +0.463 ns into them at ff |
| power (estimate) | - | 103.0 mW |
| static IR drop per rail (estimate) | 3% or less | 0.77% VPWR, 0.73% VGND |
| DRC (KLayout deck) | no marker | clean |
| LVS (SRAMs as black boxes) | clean | clean |
| equivalence with the change's synthesis (`equiv`) | proved | proved |
| patched RTL against the final netlist (`rtl`) | no difference | none; 124 points rest on random cycles |
| coverage, lines and branches | 90% or more | 98.5% and 98.5% |
| mutants caught, all and control | 85% and 70% | 29 of 30 and 17 of 20 |
| start cells moved, resized, removed | none | none |
| cells added | the change's 27 | 27 |
| nets routed again | 150 or fewer | 129 |
| utilization of the L-shaped core | 46% at the floorplan | 47.68% routed |
| scan flush, every chain | no bit lost | 6,900 bits on 8 chains |
| four-state reset simulation | no control output unknown | none unknown |
| hand-off views (`make eco-views`) | every check, LEF as release 1.1's | 28 of 28, LEF equal |

## Release 1.2

Release 1.2 of Emporia-WVD is commit `b8d80f4`. Run `deciding_17` ran
`make signoff` on that commit in a fresh checkout with an empty build
folder, and both configurations, `signoff/emporia_wvd.toml` (release 1.1's
database) and `signoff/error_clear.toml` (the change), gave SIGNOFF PASS,
with every own check passing on both databases. `make eco-views` built the
change's views, which passed their 28 checks, and its LEF equals release
1.1's byte for byte, and `make test-views-check` on them failed the check
on each planted fault. `signoff run signoff/error_clear.toml --release` on
the same database (run `release_17`) gave SIGNOFF PASS with the release
bars.

The change is made by `eco/error_clear`, whose patches make `make` apply to
a copy of the RTL, the bench and the design file under
`build/error_clear`. The release's synthesis script synthesizes that copy
for the equivalence check, and `eco/error_clear/edit.tcl` makes the change
at gate level on release 1.1's final database, finding every cell and net
by query. New cells go on fill sites near their loads, the nets on their
pins and the nets across them are routed again, the new paths are timed on
the extraction, and the gaps are filled. Each step saves a database and
stops on a moved start cell or an open or doubly driven input.
`runs/error_clear.rst` records the builds. Table 2 gives what the change
did.

| figure | release 1.1 | release 1.2 |
|---|---|---|
| cells added | - | 27 |
| cells removed or resized | - | 0 |
| fill cells replaced | - | 51 removed, 45 added in the gaps |
| nets routed again | - | 129 |
| setup slack, ss, func / shift | +0.419 / +0.376 ns | +0.413 / +0.374 ns |
| hold slack, ff, func / shift | +0.132 / +0.097 ns | +0.132 / +0.097 ns |
| power (estimate) | 103.029 mW | 103.029 mW |
| cell area | 635,238 um2 | 635,452 um2 |
| `ID` | 0x57564401 | 0x57564402 |

The change's bench adds a test `error_clear`, run together with the
registers test, since sign-off takes at most twelve bench runs. It checks
clearing writes of any data and strobes, error events that arrive in the
clearing write's access phase (found through `irq`), and a clearing write
as the first access after `presetn` rises. Every arrival in it carries one
event, so a clear that loaded 1 in place of the arriving count would not be
caught.

`make` and `make signoff` in this commit build release 1.1's database as
well, since the flow scripts that make it are those of `5f08d84`; only the
GDS stage now writes no timestamps, which leaves every database as it was.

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
coverage and mutation checks, for release 1.1's bench and for the change's
patched copy, and takes the flow through global placement with the
floorplan check and `signoff --early` on the placed database. The five
steps run side by side. CI also runs the eco rounds' connectivity check and
the change's start-cell check on the placed database, each on a clean copy
and on a copy with planted faults, which it must find (`make
test-connectivity`, `make test-eco-start-check`). A clean-clone rehearsal
of `.ci/run` with an empty HOME took 417 s on commit `b8d80f4`, beside a
deciding run; earlier ones took 246 to 554 s.

## Flow and sign-off

`make signoff` (outside CI, 1 h 51 min on 15 cores in run `deciding_17`)
builds every stage from synthesis to GDS, then runs
`signoff run signoff/emporia_wvd.toml` in both modes and at every corner,
and beside it the project's own checks on the final database: the floorplan
rules and the utilization of the L-shape
(`scripts/check_floorplan.py`), the clock targets at ss, tt and ff
(`scripts/clock_targets.tcl`), the SRAM paths with scaled views
(`scripts/sram_timing.tcl`), a four-state reset simulation and a scan flush
through every chain of the final netlist (Icarus). Each stage saves its
database in `build/flow` and reruns only when the content of its inputs
changes. It then builds the ERROR_COUNT clear change on the final database
(`make eco-gds`, stages in `build/error_clear`) and runs
`signoff run signoff/error_clear.toml` and the same own checks on the
change's database, and fails if either configuration fails.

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
| `eco/` | the ERROR_COUNT clear change: patches and ECO scripts |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
