# Emporia-WVD

Emporia-WVD is the wavelet raw-video playback decoder of a cinema-camera
monitor chip. It takes a compressed stream on a 64-bit AXI4-Stream port,
decodes it with four band decoders, a dequantizer, a three-level 2/6 inverse
wavelet and a temporal Haar step, and sends rebuilt 12-bit rows as 2x2 sample
blocks on a second AXI4-Stream port. An APB4 register file sets the format
and reports status. The block is one level, `emporia_wvd`, in sky130hd at
81 MHz (`clk_core`), with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros on
an L-shaped outline.

![Release 1.3 build, run deciding_19: cell density, macros and the 71 spare groups (magenta boxes)](runs/spare_cells.png)

## Status

Release 1.3 (commit `041aa9f`, run `deciding_21`) is the declared release: a
new base layout in which the `ERROR_COUNT` clear of release 1.2 is part of
the RTL, and 71 groups of spare cells are placed and fixed before global
placement, so that a later change can be made in metal alone. Run
`deciding_21` ran `make signoff` on `041aa9f` in a fresh checkout with an
empty build folder. It built every stage to GDS in 1 h 30 min, sign-off gave
SIGNOFF PASS with 29 groups, `record` among them, and every own check
passed. Its final database is equal by MD5 to that of run `deciding_19`
(commit `e722da9`, whose RTL, bench, constraints and flow are the same), so
the figures below, measured on `deciding_19`, are those of the release.
`make views` on `deciding_21`'s build folder passed its 28 checks, and
`signoff run --release` on `041aa9f` with a copy of it (run `release_21`)
gave SIGNOFF PASS with the release bars.
`signoff/pending` is empty.
The head holds RTL repairs of five faults of release 1.3 and a repair of
the antenna rule in the eco rounds. Its layout, run `deciding_29`, is
described under Repairs after release 1.3 and Antennas on the GDS; `signoff
run --release` has not been run on it, so it is not a declared release. The
earlier layout of the repairs, run `deciding_26`, passed sign-off, but its
GDS was not held to the antenna rule by the project's own check, and the
same scripts left groups over that rule which `check_antennas` did not show
(see Antennas on the GDS).
Release 1.3's commit `041aa9f` still builds release 1.3's layout.
Releases 1.0 (commit `bfda012`, run `deciding_6`), 1.1 (commit `5f08d84`,
run `deciding_14`) and 1.2 (commit `b8d80f4`, run `deciding_17`) stay as
they were declared, and each is built by `make signoff` on its own commit.

Synthesis keeps every RTL register apart and named, so release 1.3's
netlist has 51,391 cells (51,579 with the repairs, run `deciding_22`). The
outline, fixed at 46% starting utilization, is:

| figure | value |
|---|---|
| die | 3,243.00 x 2,317.44 um |
| notch (upper right, cut from the die) | from x = 2,107.95 um and y = 1,274.59 um to the die corner |
| L-shaped core, 10 um inside the die | 6.24 mm2 (6,237,532 um2) |

Table 1 gives the targets against the measured results of the release 1.3
build, run `deciding_19` (see `runs/runs.rst`), and of the head's layout,
run `deciding_29` (flow of `93b5a41`, sign-off on the same checkout). Run
`deciding_21` on release 1.3's commit rebuilt the same final database as
`deciding_19` and gave the same sign-off and own-check figures, but for the
RTL simulation's run time. Figures that rest on the typical-only SRAM
views, power and IR drop among them, are estimates.

| target | limit | release 1.3 | head (`deciding_29`) |
|---|---|---|---|
| section cycles (`bench_section_cycles`) | 1,018 or less | 985 | 985 |
| setup, func, ss, extracted | 0 or better | +0.474 ns (+0.678 ns in shift) | +0.424 ns (+0.779 ns in shift) |
| hold, func and shift, ff | 0 or better | +0.128 ns | +0.150 ns |
| slew limit | none over | none (worst 0.7191 ns at ss) | none (worst 0.5868 ns at ss) |
| capacitance limits | none over | none | none |
| clock-pin slew, tt | 150 ps or less | 129.1 ps | 121.3 ps |
| `clk_core` insertion delay, ss / tt / ff | 3.5 ns or less | 3.373 / 1.897 / 1.248 ns | 3.328 / 1.906 / 1.260 ns |
| skew within a scheduled group, ss | 0.6 ns or less | core 0.495 ns, SRAM 0.281 ns | core 0.398 ns, SRAM 0.340 ns |
| SRAM group offset, ss / tt / ff | plan +-0.15 ns (-1.00 / -0.57 / -0.39) | -0.953 / -0.522 / -0.346 ns | -0.896 / -0.503 / -0.339 ns |
| hold buffers | under 8% of cell area | 1.2% | 1.0% |
| SRAM paths at scaled views (estimate) | met | setup +2.504 ns into the macros at ss, hold +0.499 ns into them at ff | setup +2.998 ns into the macros at ss, hold +0.448 ns into them at ff |
| power (estimate) | - | 103.0 mW | 103.3 mW |
| static IR drop per rail (estimate) | 3% or less | 0.77% VPWR, 0.74% VGND | 0.79% VPWR, 0.74% VGND |
| DRC (KLayout deck) | no marker | clean | clean |
| LVS (SRAMs as black boxes) | clean | clean | clean |
| equivalence with the synthesis (`equiv`) | proved | proved | proved |
| RTL against the final netlist (`rtl`) | no difference | none; 125 points rest on random cycles | none; 123 points rest on random cycles |
| coverage, lines and branches | 90% or more | 98.8% and 98.6% | 98.8% and 98.6% |
| mutants caught, all and control | 85% and 70% | 29 of 30 and 17 of 20 | 29 of 30 and 17 of 20 |
| utilization of the L-shaped core | 46% at the floorplan | 47.93% routed | 47.98% routed |
| spare cells (`make spare-report`) | every input tied, no output loaded | 12 of 12 checks on every stage database | 12 of 12 checks on the final database |
| scan flush, every chain | no bit lost | 6,900 bits on 8 chains | 6,885 bits on 8 chains |
| four-state reset simulation | no control output unknown | none unknown | none unknown |
| antenna rule on the GDS (`make antenna-gds`) | no group over | not run | no group over |
| hand-off views (`make views`) | every check, LEF as release 1.2's | 28 of 28, LEF equal | 28 of 28; LEF not compared with release 1.3's |

## Repairs after release 1.3

The head repairs five faults of release 1.3's RTL. The repaired RTL needs
a new layout from synthesis on, with the outline, pins, floorplan, spare
groups, clock plan and constraints of release 1.3. Run `deciding_26` built
it and signed it off. `runs/rtl_repairs.rst` records the faults, the repairs,
their bench tests and the layout runs.

- The front end passes every beat to the parser at once. Only the prefix
  flags of the last two bytes of a beat wait for the next beat, and only
  while those bytes could start a prefix, so an end code in bytes 1 to 6 of
  the final beat, with the rest sent with `s_axis_tkeep` low, releases the
  last section. Before, such a stream hung with `BUSY` set.
- The core copies an image of `FORMAT` and `GEOMETRY` that has no reset and
  is frozen only while `ENABLE` or its four-cycle history is set, and the
  write that sets `ENABLE` loads it. `presetn` at a pair start gives no pair
  or a pair on the written configuration, never one on the reset values, and
  after `presetn` in mid-pair an `ENABLE` written while that pair runs starts
  the next pair on the configuration that the registers show.
- The `BUSY` synchronizer and the `ENABLE` history have no reset, so through
  `presetn` a running pair keeps `FORMAT` and `GEOMETRY` locked and
  `STATUS.BUSY` at 1.
- The core side of the event handshake is reset by `presetn` alone, through
  `u_event_reset_sync`, at the same time as the `pclk` side. A core reset no
  longer changes a count that `pclk` is adding, and events counted before
  it are still reported. An assertion in the register file checks this in
  every simulation.

The bench gained the tests `stream_close`, `reset_pair_start`,
`reset_writes`, `reset_event` and `reset_next_pair` and the case
`short_last_unit`, each of which fails on the RTL before its repair or on a
mutant that survived the first mutation run. The layout run also exposed a fault of the clock tree stage, which now
finds the leaf buffers of a generated clock whose name holds escaped
brackets. No ECO script is used: the ECO of release 1.2 stays in
`eco/error_clear` and runs at commit `b8d80f4`.

Run `deciding_22` ran `make signoff` on `b960b21` in a fresh checkout with
an empty build folder. It routed the block with no router violation, but
the detailed route of its first eco round, which kept the other wires and
routed only the changed nets, stalled at 2,207 to 4,088 violations. Trials
showed that lifting guides to met3 and met4 is not the cause: with no guide
lifted the route stalled at 1,295. The eco round now lifts a guide only
where the upper layer has room and routes the whole block again from its
guides (`59356cc`), and stops on any router violation left.

Run `deciding_23` (commits `7359400` and `59356cc`) routed both eco
rounds to no violation and passed 26 sign-off groups, `drc` and `lvs`
among them, but failed `crossings` on a stale name (removed in `6c7e011`),
`electrical` on `u_ob1.u_sram/dout1[6]` at 67.13 fF against 27.56 fF, whose
route detoured round the macro, and `record`. Each eco round now buffers a
`dout1` pin that the extraction finds over a limit, whatever the distance
to its loads (`cfa8c7a`). A trial of that round on `deciding_23`'s
database left the pin at 0.01 pF with no slew or capacitance miss.

Run `deciding_25` built the head's RTL (`b262a35`) from an empty build
folder in a fresh checkout to GDS in 3 h 39 min, and ran the own checks,
`make views` and `signoff run --record` on `1f7fce5`, which changes only
documents and the bench. Detailed routing and both eco rounds ended with no
router violation. The flow's own report on the final database gives setup
+0.425 ns at ss and hold +0.148 ns at ff, and one slew miss:
`u_bb3.u_sram/addr0[4]` at 0.75 ns against its 0.75 ns limit at ss. That
net runs about 860 um from a `buf_16`, and the eco rounds of that run
placed no second repeater on such a net; they now do (`b4e40ef`). Every
own check passed (utilization 47.87%, SRAM offset -0.906 ns at ss, scan
flush of 6,885 bits), `make views` passed its 28 checks and `make
test-views-check` found its 8 planted faults. The sign-off run
passed 27 groups (`drc`, `lvs`, `gatesim`, `ir`, `clocks` and `mutants`
among them) and failed `electrical` alone, on that pin, at 0.7541 ns at ss
in both modes.

Each eco round now puts a `buf_16` repeater half-way on each SRAM input net
whose pin lies more than 400 um from its driver or above 0.6 ns at ss, and
leaves a pin that such a repeater already drives (`b4e40ef`, `7045b34`).
Run `deciding_26` ran `make gds` on `b4e40ef` in a fresh checkout with a
copy of `deciding_25`'s build folder, so only the eco rounds, the finish
stage and the GDS ran again (2 h 31 min). The first round placed 204
repeaters, and its extraction had no slew or capacitance miss. Both rounds
routed to no router violation and the second left no antenna violation.
The flow's report on the final database gives setup +0.429 ns at ss, hold
+0.148 ns at ff and no slew or capacitance miss. Every own check passed,
`make views` passed its 28 checks and `make test-views-check` found its 8
planted faults. `signoff run --record -j 8` on the same checkout gave
SIGNOFF PASS with 28 groups in 1 h 31 min (worst slew 0.5501 ns at ss), and
its figures are committed in `runs/signoff.csv` (`13feac5`). Table 1 gives
the figures. Commit `7045b34` changes only that step's test for an
existing repeater and its comment; the pins that it selects are the same,
and run `deciding_27`, `make eco` on `7045b34`, built a first-round
database equal by MD5 to `deciding_26`'s. Its second round, from that
database, built an `eco.odb` equal by MD5 to `deciding_26`'s as well, and
`make gds` on it then gave a final database and a GDS equal by MD5 to
`deciding_26`'s.

`signoff run --release` has not been run on the head, so the head is not a
declared release. `runs/rtl_repairs.rst` gives the figures and a picture
of the layout.

## Antennas on the GDS

`check_antennas`, and with it `signoff`'s `antenna` group, judges the routed
wires with each pin's antenna values from the LEF. The kit's LEF gives the
diode cell's pin a gate area of 0.4347 um2, but the cell's layout has no
gate, so each diode that the repair added also lowered the ratio that the
check judged. The project's own check, `make antenna-gds`
(`scripts/antenna_gds.py`), extracts the GDS once for each routing layer
with the connections that exist when that layer is etched, through the
cells and the SRAMs, and holds each group's side area over its gate area to
the technology LEF's rule at the group's diffusion area. On the head's
scripts before this repair (`d99444e`) it found 11 groups over the rule
after detailed routing, up to 7,342 against 5,582 on met4, where
`check_antennas` found none.

The eco rounds now remove the diode's gate area from its model before they
check or repair antennas, and make up to five repairs with jumpers and
diodes. An SRAM input repeater whose half-way point falls inside the pin's
own macro now stands outside the edge that holds the pin, so that the long
route round the macro ends at the repeater's input and not at the SRAM pin.
Run `deciding_29` built the head's layout so. `runs/antenna.rst` records
the check, the cause, runs `deciding_28` and `deciding_29` and what is
still open; the layouts of the releases were not checked on their GDS.

Run `deciding_29` ran `make gds` on `93b5a41` in a fresh checkout with a
copy of the build folder of run `antenna_probe` (synthesis to detailed
route of `d99444e`'s scripts, which `93b5a41` leaves unchanged), so the eco
rounds, the finish stage and the GDS ran (1 h 11 min). Both eco rounds
ended with no router violation and no antenna violation, with 3,492 diodes
in the final database, and the flow's report gives no slew or capacitance
miss. On the same checkout every own check passed, the GDS antenna check
among them (no group over the rule), `make views` passed its 28 checks,
`make test-views-check` found its 8 planted faults, and `signoff run
--record -j 8` gave SIGNOFF PASS with 28 groups in 42 min (worst slew
0.5868 ns at ss); its figures are committed in `runs/signoff.csv`. Table 1
gives the figures. Run `deciding_28`, the same without the facing
repeaters, passed the GDS check but left three SRAM data pins of `u_lb1`
at 0.81 to 0.97 ns at ss, whose nets the repair had given 55 to 66 diodes.

## Release 1.3

Release 1.3 of Emporia-WVD is commit `041aa9f`. Run `deciding_21` ran `make
signoff` on that commit in a fresh checkout with an empty build folder, and
the verdict was SIGNOFF PASS, with every own check passing. Its final
database is equal by MD5 to that of the first build from an empty folder,
run `deciding_19` on `e722da9`, which differs from `041aa9f` only in
`runs/signoff.csv`, the documents and one unused script that was removed.
`make views` built the hand-off views from `deciding_21`'s build folder and
passed its 28 checks, and `make test-views-check` found each of its seven
planted faults and passed the clean copy. Every view but the dated SPEF and
the SDC headers that name the run is byte-equal to `deciding_19`'s, and the
LEF equals release 1.2's byte for byte, so the pins and the outline are
unchanged. `signoff run --release` on `041aa9f` with a copy of the same
build folder (run `release_21`) gave SIGNOFF PASS with the release bars, 29
groups. `runs/release_1_3.rst`
records the builds and `runs/spare_cells.rst` the spare cells.

The register file is the one that release 1.2 patched in, so `ID` reads
0x57564402 and a write to `ERROR_COUNT` clears it. The bench takes release
1.2's test of the clear and now also meets clearing writes with a header
and a decode error that cross to `pclk` together, which fails a clear that
loads 1 in place of the arriving count (`runs/error_clear_crossing.rst`).
The spare cells stand in 71 groups of 17, on a 300 um grid over the
L-shaped core and in 15 extra groups in the register file, the section
sequencer and the control of the stream front end and the output packer.
Each group has its own `conb_1` tie cell, and every input is tied to it
through a routed wire. The floorplan section of the specification gives
the mix and its reasons. `make spare-report` checks the spare cells and
`make spare-query` finds the nearest free spares of each kind to a set of
cells. Release 1.2's 27 gates, mapped onto 41 spare cells, find every kind
that they need within 200 um of the register file. Table 2 compares the
build with release 1.2.

| figure | release 1.2 (`deciding_17`) | release 1.3 (`deciding_19`) |
|---|---|---|
| spare inverters (`inv_2`) | - | 142, 533.0 um2 |
| spare NAND2 / NOR2 (`nand2_2`, `nor2_2`) | - | 142 and 142, 888.4 um2 each |
| spare NAND3 (`nand3_2`) | - | 71, 710.7 um2 |
| spare AND2B / OR2B (`and2b_2`, `or2b_2`) | - | 71 and 71, 621.8 um2 each |
| spare AOI21 / OAI21 (`a21oi_2`, `o21ai_2`) | - | 71 and 71, 621.8 um2 each |
| spare buffers (`buf_4`) | - | 71, 533.0 um2 |
| spare MUX2 (`mux2_2`) | - | 71, 799.5 um2 |
| spare XOR2 (`xor2_2`) | - | 71, 1,154.9 um2 |
| spare flops (`sdfrtp_2`) | - | 142, 4,619.4 um2 |
| spare tie cells (`conb_1`) | - | 71, 266.5 um2 |
| spare cells in all | - | 1,207 cells, 12,881.1 um2 (2.0% of cell area) |
| cell area | 635,452 um2 | 651,053 um2 |
| utilization of the L-shaped core, routed | 47.68% | 47.93% |
| setup slack, ss, func / shift | +0.413 / +0.374 ns | +0.474 / +0.678 ns |
| hold slack, ff, func / shift | +0.132 / +0.097 ns | +0.128 / +0.128 ns |
| `clk_core` insertion delay, ss / tt / ff | 3.351 / 1.907 / 1.246 ns | 3.373 / 1.897 / 1.248 ns |
| group skew, ss, core / SRAM | 0.321 / 0.309 ns | 0.495 / 0.281 ns |
| power (estimate) | 103.03 mW | 102.98 mW |
| IR drop, VPWR / VGND (estimate) | 0.77% / 0.73% | 0.77% / 0.74% |
| wire length, met1 / met2 / met3 / met4 | 873 / 894 / 808 / 123 mm | 870 / 898 / 831 / 128 mm |
| wire length in all | 2,698 mm | 2,727 mm |

Release 1.2's cell area includes its 27 change cells, and its utilization
is release 1.1's. The spare cells take 2.0% of the cell area, and the logic
around them came out 2,720 um2 (0.4%) larger than release 1.2's. The core
group's skew at ss rose to 0.495 ns, within the 0.6 ns target.

## Release 1.2

Release 1.2 of Emporia-WVD is commit `b8d80f4`. Run `deciding_17` ran
`make signoff` on that commit in a fresh checkout with an empty build
folder. It built release 1.1's database, and on it the `ERROR_COUNT` clear
as an ECO on all layers, whose patches and scripts are in
`eco/error_clear` at that commit. Both configurations,
`signoff/emporia_wvd.toml` (release 1.1's database) and
`signoff/error_clear.toml` (the change), gave SIGNOFF PASS, with every own
check passing on both databases. The change's views passed their 28
checks, its LEF equals release 1.1's byte for byte, and
`signoff run signoff/error_clear.toml --release` (run `release_17`) gave
SIGNOFF PASS with the release bars. The change added 27 cells on former
fill sites, moved, resized or removed none, and routed 129 nets again
(`runs/error_clear.rst`). A checkout of `b8d80f4` builds it with
`make signoff`.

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
with the floorplan check and `signoff --early` on the placed database, and
runs the GDS antenna check on four small drawn layouts, three of which must
fail (`make test-antenna-gds`). The five steps run side by side. CI also
runs the eco rounds' connectivity check, the start-cell check of a
gate-level change and the spare report on the placed database, each on a
clean copy and on copies with planted faults, which it must find (`make
test-connectivity`, `make test-eco-start-check`, `make
test-spare-report`). A clean-clone rehearsal
of `.ci/run` with an empty HOME took 1,762 s on commit `2a0d716`, beside
the eco rounds of a layout run, and 1,221 s on commit `44e1b8f`, beside
a layout run, with the longer bench of the repairs; it took 441 s on commit
`2ca5a94`, 449 s on
`7627e55`, beside a deciding run, and 585 s on `e722da9`; earlier ones took
246 to 554 s.

## Flow and sign-off

`make signoff` (outside CI, 1 h 30 min on 15 cores in run `deciding_21`)
builds every stage from synthesis to GDS, then runs
`signoff run signoff/emporia_wvd.toml` in both modes and at every corner,
and beside it the project's own checks on the final database: the floorplan
rules and the utilization of the L-shape (`scripts/check_floorplan.py`),
the clock targets at ss, tt and ff (`scripts/clock_targets.tcl`), the SRAM
paths with scaled views (`scripts/sram_timing.tcl`), a four-state reset
simulation and a scan flush through every chain of the final netlist
(Icarus), the spare report (`scripts/spare_report.tcl`), and the antenna
rule on the GDS with the cells' and SRAMs' own metal, gates and diffusion
(`scripts/antenna_gds.py`, `make antenna-gds`), which `signoff`'s
`antenna` group, a run of `check_antennas` on the routed wires, does not
measure. Each stage
saves its database in `build/flow` and reruns only when the content of its
inputs changes.

The spares stage (`flow/spares.tcl`) places the spare groups after the scan
flops are swapped in and before global placement, FIRM, and marks every
spare cell but the flops and every tie net dont_touch, so that repair, the
tree and the eco rounds pass over them. The stitch stage leaves the spare
flops out of the chains. Antenna repair may give a tie net a diode, so the
tie nets are released around it, and every spare is checked in its place
and fixed again after it (`flow/spare_nets.tcl`).

Every wire estimate of the flow takes the layer RC fitted to the extraction
(`flow/layer_rc.tcl`, measured by `scripts/rc_correlation.tcl`), since the
tech LEF's values carry about half the extracted capacitance. After detailed
routing, the eco stage runs two repair rounds, each on a fresh extraction at
ss, tt and ff. A round swaps clock buffers for `buf_16` on the latest core
flop's clock path while that makes it earlier, trims the SRAM group's clock
offset, splits slow clock leaves, buffers long SRAM read-data nets at the
pin, puts a `buf_16` repeater half-way on each SRAM input net whose pin
lies more than 400 um from its driver or above 0.6 ns at ss, repairs
design (the first round only), makes the driver of a pin
within 10% of the slew limit or over it one size larger, repairs setup and
hold, and judges the nets that it made on their global routes. It moves
the guides of the nets of those slew pins and of long changed nets to met3
and met4, one global-route cell at a time and only where those layers keep
30% of their tracks free (`flow/guide_room.tcl`), then removes every wire
and routes the whole block again from its guides. After that route it
makes up to five antenna repairs, each with jumpers and diodes and a
detailed route. Before it checks or repairs antennas, a round removes the
gate area that the kit's LEF gives the diode cell's pin, whose layout has no
gate, and keeps the pin's diffusion area, so that each diode raises the
limit without lowering the judged ratio (`runs/antenna.rst`). The global
and detailed route stages still repair with the kit's diode model. A round
saves its database only if the router leaves no violation and every signal
input is driven by exactly one driver, and it does not stop on an antenna
violation that its repairs leave. A round with nothing to repair, antennas
included, keeps the database as it is.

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
| `eco/` | query and check procedures for gate-level changes; `eco/error_clear` holds release 1.2's ECO, which runs at `b8d80f4` |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
