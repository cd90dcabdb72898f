# Renown-FST flow-state tracker

The flow-state tracker watches one 400GbE port of a router monitor chip. It
takes one 384-bit descriptor a cycle, hashes the flow key, samples flows
against a moving 16-bit threshold and keeps a record of each sampled flow in a
4-way set-associative table of 16 SRAMs spread over four bank partitions.
Records leave on a 128-bit export link when a new flow displaces them, when a
purge removes them after a threshold rise, or when a count would saturate. A
neighbour's 528-bit capture bus crosses the block with two register stages,
and a temperature and voltage sensor sits among the banks on its own supply.
It is built in ASAP7 at 1.05 GHz as a top level (`fst_top`) with a front-end
partition (`fst_front`) and four instances of a bank partition (`fst_bank`).

![Final top rebuilt with the four mends of this checkout, M4 and M5, the partitions and the sensor framed in grey, the 14 spare clusters in red](runs/fst_top_r2c.png)

**Release 2.0 is the next base, and its release run is still to be made.**
It takes ECO 1 of Release 1.2 into the RTL and rebuilds every level: `STATUS`
bit 1 reads 1 while `THRESHOLD` is 0xFFFF, a `SENSOR_CMD` write waits for the
sensor's quiet time after a reset to end, so that the top needs only an upper
bound on the sensor's latency (32 cycles, for the sensor's owners to
confirm), and the partitions' reset is a gate on the pin register, so `rst_n`
reaches no other register and the port skew of Release 1.1 comes back. Every
level now carries spare cells in clusters near the logic most likely to change
(plan, Spare cells), for a later metal-only change. It also mends four faults
found at the pins and in the constraints (record Configuration order): a
descriptor waits in the front end until the top has handled every
configuration packet ahead of it, `desc_ready` is low from the second cycle
after `rst_n` falls, the sensor's `cmd` is held at zero in scan test, and the
partition inputs that top ports drive have a minimum input delay of 0. Both
partitions are signed off on these sources. The top rebuilt on them passes
27 sign-off checks, timing, slew and port skew among them, and fails on two
flaws of its power grid beside the sensor and bank 1. Section Release 2.0
gives what has been run.

Releases are named by commit, since a clone need not carry the tags: Release
1.2 is a8553c8 (ECO 1 on the Release 1.1 top, whose patch, stage and sign-off
configuration stay buildable there), Release 1.1 is 4aa7c92, Release 1.0 is
14d2762, and the RTL freeze before Release 2.0 was 8fc868a.

## Targets and results

This table is still that of Release 1.2 and is brought up to Release 2.0 by
its release run. Every figure comes from the release run of Release 1.2,
`make -k -j2 signoff` on a fresh clone at a8553c8 (record Release 1.2), unless
a row names another run. The top's figures are those of the ECO top `fst_top_eco1`, with the base
top's beside them where they differ. The bank's
timing and power rest on the kit's typical-only SRAM model (derated 10%), and
the top's timing on the partitions' timing models, so those figures are
estimates. Flat timing reads every level's own netlist and parasitics.

| Target | Requirement | Result | Run |
|---|---|---|---|
| Descriptors per cycle, flows spread over the banks | at least 0.99 | 1.000 | bench `workload` |
| Descriptors per cycle into one bank, purge running | at least 0.495 | 0.4961 | bench `workload` |
| Cells, whole block | about 120,000 | 123,401 at synthesis (bank 18,710 x 4, front end 27,248, top 21,313), WAYS = 4; ECO 1 adds 12 cells to the routed top | synthesis, ECO stage |
| Setup at SS, hold at FF, `fst_bank` | no negative slack | +4.8 ps, +12.2 ps | bank sign-off (PASS) |
| Setup at SS, hold at FF, `fst_front` | no negative slack | +3.0 ps, +10.1 ps | front-end sign-off (PASS) |
| Setup at SS, hold at FF, top | no negative slack | ECO top +39.1 ps, +8.7 ps (base +39.2 ps, +8.7 ps) | ECO top's sign-off `slack` (PASS) |
| Flat timing, both levels | no negative slack | ECO top: setup +24.8 ps at SS, hold +8.7 ps at FF in `func`, +2,720.2 ps and +8.7 ps in `shift`; base: +22.6 ps, +8.7 ps in `func`, +2,718.1 ps, +8.7 ps in `shift`; every register has a clock arrival in both modes (passes) | `flat-timing`, `eco-checks` |
| Utilization, banks | 52% | 53.6% at the floorplan, 55.0% placed, 62.9% final (hold cells and clock tree, record Partitions rebuilt) | bank flow |
| Utilization, front end | 50% | 50.7% at the floorplan, 51.5% placed, 54.0% final | front-end flow |
| Plain channels | at most 12 um | bank channels 12 um; top: widest area without top logic 10 um (passes) | floorplan checks |
| Top outline | about 1.2 wide to tall, within the RTL-freeze outline | 350.784 x 288.090 um, 1.22 | top floorplan check |
| SLVT share | at most 25% | 0% at every level (0 of 147,750 cells over the hierarchy with the ECO top) | `vt-share`, `eco-checks` |
| Routing layers | partitions M5, top M7 | partitions M5, top M7; no marker after the top's detailed route, its ECO or ECO 1's route | flow, sign-off `routing` |
| Static IR drop | 0.5% per partition, 1.5% top, 2% in all | bank 0.26% / 0.24%, front end 0.165% / 0.158% (VDD / VSS); ECO top 1.03% VDD, 0.93% VSS, 0.03% VDDA (base 1.02%, 0.92%); sums with the ECO top 1.285% and 1.165% (base 1.275%, 1.159%) | sign-off `ir`, `ir-split` and `eco-checks` pass |
| Sensor keep-out, VDDA apart | clear, clean in LVS | keep-out clear and VDDA joined to no other net on the placed top | `fst_top-check` |
| Bench coverage | 90% lines and branches | 100% and 100% at the partitions and the ECO top (497 lines, 195 branches); not measured on the base top, whose `sensor` run fails | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | bank 30, 20; front end 29, 19; ECO top 27, 18; not measured on the base top | sign-off `mutants` |
| Scan | full scan, clock gating | four chains per partition shifted intact on their netlists; top: eight chains of 2,836 and 2,837 flops (22,692 in all), the partitions' segments chained in the RTL, shifted intact on the final netlists of the base and the ECO top | `scan-check`, `eco-checks` |
| Clock tree | insertion and skew recorded | at SS / FF on the final databases: bank 267.2 / 158.0 ps mean insertion, skew 53.5 / 38.5 ps; front end 163.2 / 97.9 ps, 23.2 / 18.5 ps; top 468.9 / 278.4 ps, 97.7 / 68.4 ps | `clock-report` |
| Port skew and clock slew at the top | 47.6 ps, 60 ps at TT | ECO top: port skew 46.7 ps at SS, 35.5 ps at TT, 29.3 ps at FF over 1,194 port registers, the worst on `u_reset.partition_rst_n`, which ECO 1 made a port register (record Release 1.2); base 35.7, 25.5, 28.6 ps over 1,193; clock-pin slew 26.2 ps at TT | sign-off `clocks` (PASS) |
| Slew at the top | 320 ps | no pin over, worst 302.1 ps at SS in both tops (Release 1.0: 26 capture pins up to 873 ps, cause in record Top causes) | sign-off `electrical` (PASS) |

## What is closed and what is open

Closed on the sources of this checkout (Release 2.0):

- `STATUS` bit 1, the sensor port that needs only an upper latency bound, and
  the partitions' reset as a gate on the pin register, in the RTL, with two
  independent reviews of the change and of the spare-cell plan (review rows
  B1 to B10) and their fixes.
- The four mends of the record Configuration order, in the RTL of the front
  end and the top, the partitions' constraints and the flow, each with a test
  that fails on bca59e6 and passes here: the configuration-order cases in the
  bench's `config` run, the `desc_ready` sweep in its `reset` run, the
  `command_guard` run (RTL only, in CI, since `scan_en` shifts a netlist's
  chains), the `cmd` check of the top's scan shift simulation (seen failing on
  its bad netlist, since no top netlist of bca59e6 was built, and passing on
  the rebuilt top), and the
  own check `input-budget` (786 pins wrong on bca59e6's SDCs, none here).
- Both partitions rebuilt on these sources (flow of dd67b89): SIGNOFF PASS
  under `--record` (bank 28 checks, front end 27) and `--release` (29, 28),
  bank setup +4.6 ps at SS and hold +10.6 ps at FF, front end +5.0 ps and
  +11.1 ps. The partitions' ECO round now keeps threshold-voltage swaps in
  place with their wires and routes nothing when that is all it changes.
- The bench's runs, among them the `sensor` run at the model's 20
  cycles, at the bound of 32 and at the shortest latency of one, with resets
  swept cycle by cycle across a command, resets in mid-traffic and commands
  in the first cycle after a reset, and a check of the reset's depth on
  every reset. Sign-off `lock`, `design`, `bench`, `coverage` (496 of 496
  lines, 195 of 195 branches at the top) and `mutants` (27 of 30, 18 of 20)
  pass in CI and a development run; `xcheck` passes. A quiet time one cycle
  short, unheld writes and one more reset register each fail the bench.
- Spare cells at every level, placed by query after global placement, with
  their flops on the clock tree and the scan chains, and a check of each
  level's final database against the plan that fails on its bad input.
- CI on a fresh clone of 22e9e65: 13 of 13 checks pass (8 min with 8 threads).
  On a fresh clone of 7aefe9b, 13 of 14 pass (22 min with 4 threads beside
  the top's build), among them the new `command_guard` run; the bank's
  floorplan check fails on its spare reach (below).
- The causes of the first development top's three sign-off misses (the east
  edge trunk on M4, a capture bit between two wide M6 straps, an M5 strap
  ending beside a sensor driver's via stack), fixed in the flow, and the
  top rebuilt with them: port skew 30.5, 33.5 and 36.5 ps at SS, TT
  and FF, at least 11.1 ps inside the 47.6 ps limit (target met), no routing
  or DRC marker, and every sign-off check but `electrical` passing under
  `--record` (section Release 2.0). Own checks on the development builds
  pass: `xcheck`, the scan shift at all three levels, the spare check at
  all three, flat timing, the Vt share, the clock report and the IR split.

Open:

- Release 2.0 has no release run yet, and the targets table above is that of
  Release 1.2. Two runs were started on a fresh clone during this work and
  stopped by hand, when the development build met a flow error that the run
  would have met too (record Release 2.0); neither counts as a release run.
- The top rebuilt on these sources fails sign-off (`--record`: SIGNOFF FAIL,
  27 passed), so `make signoff` does not pass on this commit. Its power grid
  has a VDD to VSS short on M7 at (187.79, 224.12) um, where the sensor's VSS
  bar leaves the keep-out and meets a core VDD M7 strap (`routing` and
  `lvs`), and 84 V7 cuts at (263.3, 156.6) um where a VDD M7 strap ends 20 nm
  inside the M8 strap at bank 1's south halo (`drc`). Both came with the
  smaller bank's new position against the top's strap pitch, both are
  floorplan fixes that need the top built again, and the three items stand
  in `signoff/pending` (record Configuration order). The route stage's new
  M6 and M7 guides for capture nets that the global router puts on M4 fixed
  the previous build's two slew misses: `electrical` passes.
- The rebuilt top's first global route reached an overflow of 193 (54 in the
  previous build), with its bottleneck in the south-west corner where three
  delay chains of the west edge tree, held to M6 and M7 like every clock net
  that drives no register, meet 93 hold buffers of the capture inputs. The
  route stage now lets up to 250 through to detailed routing, above the flow's
  limit of 100; the short links of a delay chain were not moved off M6 and M7.
- An ECO round of the bank that must route cannot: every incremental detailed
  route of the bank stopped on DRT-1231 at a scan-enable pin that no change
  touched, and the retry that routes that net again did not converge. This
  release's round needed only threshold-voltage swaps, which now route
  nothing. The router's cause was not found.
- Sign-off's `sdc` check passed the front end's old SDC, with a 19.04 ps
  minimum on the port-fed inputs, under port entries that ask for 0 there;
  the own check `input-budget` stands in for that rule.
- The bank of this layout misses its spare reach: the forward register
  `a_forward[2]` lies 75.9 um from the nearest cluster of the issue group,
  over the plan's 35 um (`spare-check`, record Configuration order). CI's
  floorplan check of the placed bank fails on it too (75.8 um), so CI does
  not pass on this commit. The clusters are placed at the place stage, so the
  fix needs the bank's layout again from there.
- The three guard flops of the sensor's `cmd` (`u_sensor_port.guard_count`)
  are left off the scan chains and are not scan-tested. A pattern of more
  than seven capture cycles can put a command on `cmd` from its eighth.
- The top's register clock skew at SS rose from 97.7 ps in Release 1.1 to
  167.6 ps in the rebuilt top (`clock-report`, latest register at 602.0 ps
  against a mean of 465.4 ps); the register concerned and the cause were not
  examined. Port skew and slack pass.
- The sensor's latency bound of 32 cycles is an assumption that its owners
  must confirm (interface document, Sensor).
- The metal-only ECO route that holds every wire but the changed nets is
  planned (plan, Spare cells) and is built with the next change.
- The edge clock trees keep long trunk and root wires, and their leaves'
  delay chains are tuned twice, at the clock tree stage on placement
  estimates and at the route stage on the global route. The extracted route
  still moves the worst port register 14 ps (SS) to 21 ps (FF) further from
  the mean than the global route's estimates, which the retune's limit of 16
  ps must leave room for. A tree with matched wire on every branch was not
  built, and the edge trees and the hold buffers below stay as they are in
  this release.
- The flow's hold on paths from input ports reads about 6 ps below sign-off's
  at FF, so the top's ECO added 104 hold buffers in Release 1.1 that
  sign-off does not need (review row I20, record Top ECO); it added 13 cells
  in the rebuilt top.
- Each round of the top's timing ECO costs two passes of the detailed router
  over the whole die, however few nets it changes.
- Mutant survivors that no test at the pins reaches, listed in
  [doc/verification.rst](doc/verification.rst), and the bench's listed gaps
  there (Not checked yet).

## Release 2.0

Nothing of Release 2.0 has been signed off by a release run yet. Its figures
come from development builds in the working checkout.

### The layout with the four mends

Every level was built again from an empty build folder on the sources of
this checkout, with the mends of the record Configuration order. The
partitions' rows come from their sign-off runs on the final databases of the
flow of dd67b89, the top's from its sign-off run on the build that followed
(flow of f936f54 for its stages, on the partitions above). The top's port
skew is 27.1 ps against 47.6 ps, its IR drop 1.08%, and its bench coverage
100% of lines and branches with 90% of the mutants caught.

| Level | `signoff run --record` | `signoff run --release` | Setup at SS, hold at FF | Cells at synthesis, final | Power |
|---|---|---|---|---|---|
| `fst_bank` | SIGNOFF PASS (28 checks) | SIGNOFF PASS (29) | +4.6 ps, +10.6 ps | 17,612, 21,715 | 31.4 mW |
| `fst_front` | SIGNOFF PASS (27) | SIGNOFF PASS (28) | +5.0 ps, +11.1 ps | 24,727, 27,569 | 15.5 mW |
| `fst_top` | SIGNOFF FAIL (27 passed; `routing`, `lvs`, `drc` failed on the power grid) | not run | +28.7 ps, +3.8 ps | 21,372, 27,917 | 160.8 mW |

Coverage is 100% of lines and branches at both partitions, and the mutant
scores are 93% and 100% (bank) and 97% and 95% (front end) under
`--release`. The bank's timing and power rest on the SRAM's typical-only
model and are estimates. The bank's cell count at synthesis fell from 18,710
with the same logic (record Configuration order), so the whole block now
synthesises to 116,547 cells against about 120,000. Own checks run on these
sources: `xcheck`, `input-budget`, the scan shift at all three levels (at
the top with the sensor's `cmd` held at zero through shift and capture), the
spare check of the front end and the top and the Vt share (0 SLVT cells of
142,346) pass, and the bank's spare check fails on one register 75.9 um from
its group's clusters (limit 35 um). Flat timing, the clock report, the IR
split and the liberty check were not run on this layout.

### Previous development builds

These builds came before the four mends (record Release 2.0). The first, on
the sources of cf2b6ab, signed off both partitions; its
top failed sign-off on port skew (56.1, 61.4 and 63.2 ps at SS, TT and FF
against 47.6 ps), one capture pin's slew (424.5 ps against 320 ps) and one M5
spacing marker beside the sensor. Their causes were found and fixed in the
flow, and the top was rebuilt on the same partition views: its floorplan to
repair stages on the sources of 65311f2, its route to ECO stages on those of
7c9238a, but for a comment in the top's ECO script and the partitions' ECO
padding, which the top does not use. The fixes:

- The clock nets that drive no register route on M6 and M7, and the route
  stage retunes the edge trees' leaf delay chains on the global route to 16
  ps of the mean at SS and FF (plan, Clock, reset and modes). The east edge
  trunk had taken M4 in the first build.
- Capture bits cross the gap clear of the bands of wide M6 supply straps over
  the middle of each bank; bit 428 had woven between two of them.
- The top's M5 straps under the sensor's signal corridor end 2 um short of
  the keep-out, so its nets leave M5 where no strap ends.
- The route stage pads the spares like every other stage that legalises, and
  the ECO rounds give their new cells at least the spares' padding: a delay
  buffer had abutted a spare and failed the check after fill.

The top's row below comes from the rebuilt top, the partitions' rows from
the first build.

| Level | `signoff run --record` | `signoff run --release` | Setup at SS, hold at FF | Port skew SS, TT, FF | Spares (clusters) | Spare reach |
|---|---|---|---|---|---|---|
| `fst_bank` | SIGNOFF PASS (28 checks) | SIGNOFF PASS (29) | +13.8 ps, +13.0 ps | 12.0, 14.6, 16.8 ps | 231 (11) | 28.3 um, limit 35 um |
| `fst_front` | SIGNOFF PASS (27) | SIGNOFF PASS (28) | +3.8 ps, +9.7 ps | 10.8, 9.4, 9.3 ps | 294 (14) | 18.2 um, limit 23 um |
| `fst_top`, rebuilt | SIGNOFF FAIL (29 passed; `electrical` failed: two capture pins' slew) | SIGNOFF FAIL (30 passed; the same `electrical` miss) | +37.8 ps, +8.6 ps | 30.5, 33.5, 36.5 ps | 294 (14) | 60.2 um, limit 75 um |

The partitions' figures are those of the first build, whose sign-off ran
again beside the rebuilt top with the same verdicts. The rebuilt top's port
skew is at least 11.1 ps inside the limit at every corner, which meets the
target of 10 ps; the first build's top read 56.1, 61.4 and 63.2 ps. The
bank's timing and power rest on the SRAM's typical-only model and are
estimates. Own checks on the development builds:
`xcheck`, the scan shift through every chain at all three levels (eight top
chains of 2,854 or 2,855 flops), the spare check at all three, flat timing
(setup +26.7 ps at SS, hold +7.7 ps at FF in `func`), the Vt share (0% SLVT
of 148,844 cells), the clock report and the IR split (sums under the 2%
budget) pass. The liberty check and the hand-off views were not run on the
rebuilt top. Every own check failed on its bad input in `script-checks-bad`.

## Release 1.2

Release 1.2 is ECO 1 on the Release 1.1 top (records ECO 1 and Release 1.2),
commit a8553c8, where ECO 1's patches in `eco/`, its stage and its sign-off
configuration can still be built with `make signoff`; they left main with
Release 2.0. Its figures come from its release run: one `make -k -j2 signoff` on a fresh
clone at a8553c8 with an empty `build/`, uninterrupted, laid where the
sign-off command judges `lock`. It took 5 h 17 min from its start to its last
verdict and ended with `signoff: levels exit 2, own checks exit 0`:
the levels' part fails on the base top alone. The commits after a8553c8
change the CI's stage-gate case, the layout picture's script and the records.

| Level | `signoff run --record` | `signoff run --release` |
|---|---|---|
| `fst_bank` | SIGNOFF PASS (28 checks) | SIGNOFF PASS (29) |
| `fst_front` | SIGNOFF PASS (27) | SIGNOFF PASS (28) |
| `fst_top` (Release 1.1 top) | SIGNOFF OPEN (26 passed; bench, coverage, mutants, gatesim open: the `sensor` miss) | SIGNOFF FAIL (the same four) |
| `fst_top_eco1` (ECO 1 top) | SIGNOFF PASS (31, among them equiv, rtl, frozen, goals, drc, lvs, ir and slack) | SIGNOFF PASS (32) |

The partitions are tested beneath the ECO top: their design files are written
from ECO 1's copy of the sources, so their benches run the patched top and
its ten runs. The ECO stage rebuilt on the fresh clone gave a DEF byte for
byte equal to the development run's. Its sign-off: setup +39.1 ps at SS and
hold +8.7 ps at FF (base +39.2 and +8.7 ps), 12 cells added, 0 moved,
removed or resized, 31 nets rerouted, and 0 changes to ports, pins, pin
order, outline, placement and clock tree. Every own check passed, on the
base top and, in `eco-checks`, on the ECO top: flat timing (setup +24.8 ps
at SS, hold +8.7 ps at FF), the scan shift through all eight chains, the Vt
share, the IR split (sums 1.285% and 1.165%), the timing model and the
liberty check. `make handoff` then wrote 49 files on the same clone, the ECO
top's views as `fst_top_eco1.*` beside the base's (record Release 1.2).

## Release 1.1

Release 1.1 is commit 4aa7c92, on which its release run was made. Its design,
constraints and flow are those of 4aa7c92, on which the release run was made; the commits after it
change only records and documents. The run, `make -k signoff` on a fresh
clone, was stopped and restarted twice as main moved (a267110, 93fb9d0, then
4aa7c92, before any stage whose inputs those commits change), took 3 h 47 min
from its start to its last verdict and ended with `make signoff exit 0`
(record Release 1.1).

| Level | `signoff run --record` | `signoff run --release` |
|---|---|---|
| `fst_bank` | SIGNOFF PASS | SIGNOFF PASS |
| `fst_front` | SIGNOFF PASS | SIGNOFF PASS |
| `fst_top` | SIGNOFF PASS | SIGNOFF PASS |

Every own check passed in the run: `xcheck`, the scan shift at every level,
flat timing, the Vt share, the clock report, the IR split and the liberty
check of the top's timing model, and each one, with the bump map's
comparison, failed on its bad input. The committed bump map equalled the one
written from the final top in sign-off's `rebuilt` check. The signoff command read `lock` as not applicable in the clone, which
lay where it finds no specification to compare; `signoff lock` passes in the
working checkout. `make handoff` then built the hand-off views on the same
clone.

## Release 1.0

Release 1.0 is commit 374282b. Its design, constraints and flow are
those of 14d2762, on which the release run was made. The commits after
14d2762 change only the order of the own checks in `make signoff`, the
pending list, the documents and the records. The run, `make -k -j2 signoff` on a fresh
clone, took 4 h 32 min, and `signoff run --release` then ran on every level
on its databases.

| Level | `make signoff` | `--release` |
|---|---|---|
| `fst_bank` | SIGNOFF PASS | SIGNOFF PASS |
| `fst_front` | SIGNOFF PASS | SIGNOFF PASS |
| `fst_top` | SIGNOFF FAIL (open: clocks, electrical; failed: a stale pending row and the recorded figures, both then updated) | SIGNOFF FAIL (failed: clocks, electrical) |

With the pending list and `runs/signoff.csv` brought up to date, the top's
run reads SIGNOFF OPEN with clocks and electrical open. Of the own checks, the
scan shift at every level, flat timing, the Vt share, the clock report and the
IR split passed in the run. `xcheck` failed there because its bad-input run
wrote into the same folder at the same time, and passed when run alone on the
same clone. The liberty check was stopped in the run and failed when run
alone (above). The record Release 1.0 (`runs/release.rst`) gives the details.

## RTL freeze

The RTL is frozen at commit 8fc868a. Its last changes were one forward-select
register per bank way (setup at SS missed by 10.7 ps on a single register
driving 512 mux inputs) and assertions that wait for the first reset
(gate-level runs from random starts failed before reset). A later RTL change
needs a reason from a report, a review or a failing test. The outlines in the
plan's Sizes section are fixed as targets from here on.

## Building

The tools are the `signoff` command (the project's sign-off), Yosys, OpenROAD,
Verilator, Icarus Verilog and KLayout as installed on the chip machine, the
ASAP7 kit of the flow at `$FLOW_HOME` (`/opt/orfs/flow`), and rumur from
Debian's packages for `make model`.

| Command | What it does |
|---|---|
| `make ci` | What every landing runs (10 min on a fresh clone of 14d2762 with 6 threads beside other runs): generated files, sign-off `lock,design,bench,mutants,coverage` on every level, the bank's flow through placement with its stage gate and floorplan check, and `signoff --early` on every level. `.ci/run` installs what it needs and calls it. |
| `make LEVEL-STAGE` | One flow stage of a partition (`synth`, `floorplan`, `place`, `cts`, `route`, `detail`, `extract`, `eco`, `gds`, `abstract`, `picture`), restarting from the stage whose inputs changed. |
| `make fst_top-STAGE` | The top's stages (`synth` to `eco` as above, with `repair` before `route`), `fst_top-gds` with the partitions' and the sensor's GDS, and `fst_top-bumps`, which writes the bump map that the top's sign-off reads. |
| `make handoff` | The top's LEF and SS, TT, FF Liberty, then every view of the final databases in `build/handoff` with a manifest. Needs each level's sign-off run on its final database. |
| `make liberty-check` | The top's timing model against flat timing at its ports at SS and FF; `make liberty-check-bad` shows it failing on a wrong model. |
| `make LEVEL-floorplan-picture` | A picture of the level's latest database with macros named, keep-outs hatched and cells coloured by group. |
| `make model` | The rumur models, outside CI. |
| `make bench` | The testbench with Verilator, every run. |
| `make script-checks` | The project's own checks: four-state reset run, scan shift at every level, flat timing, Vt share, clock report, the IR split between levels, the spare check of every level and the input budget of the partition pins that top ports drive. `make script-checks-bad` shows each failing on its bad input. |
| `make spare-check LEVEL=NAME` | The level's final database against its spare-cell plan; `make spare-check-bad` shows it failing on a bad bank. |
| `make counter-wrap` | The counters' wrap at 2^32 in Icarus with a preload; `make counter-wrap-bad` shows it failing on saturating counters. |
| `make signoff` | Every level from a clean checkout to GDS and views, the sign-off command on each level (the top last) twice, first with `--record` and then with `--release`, then the project's own checks, whatever the levels' verdicts. The release run of Release 1.2, with ECO 1 beside the base, took 5 h 17 min on a fresh clone (record Release 1.2). |

`build/` holds every database, netlist and log. It is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file. `fst_hash_pkg.sv` is generated by `tools/gen_hash.py`. |
| `tb/` | The top-level testbench and the simulation models of the SRAM and the sensor. |
| `model/` | The reference model and the rumur models. |
| `constraints/` | One SDC per level, with `func` and `shift` by case analysis on `scan_en`. |
| `flow/` | The Tcl flow library and the setup, floorplan, power, place, clock, route and ECO files of each level. |
| `views/` | The sensor's LEF, Liberty and black-box GDS, generated by `views/fst_sensor_views.py`. |
| `signoff/` | The sign-off configuration of each level, the specification's limits, the top's bump map and the pending list. |
| `scripts/` | The project's own checks of what sign-off does not measure. |
| `runs/` | The table of runs, run records and layout pictures. |
| `tests/cases/` | Test inputs the project writes, bad inputs of its own checks among them. |
