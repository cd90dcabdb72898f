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

![Final top of Release 2.1, M4 and M5, the partitions and the sensor framed in grey, the 14 spare clusters in red](runs/fst_top_r2_release.png)

**Release 2.1 (40744b9) is signed off: every level gives SIGNOFF PASS under
`--record` and `--release`, and every own check passes** (record Release
2.1: the sensor's VSS bar and the kept status entry). Its run was one
`make -k -j3 signoff` on a new checkout with an empty `build/`,
after the partitions had been built by their own make targets from the same
inputs. The picture above is the final top of the Release 2.0 run; this
run's picture of M4 and M5 is the same file byte for byte.

Release 2.1 mends two faults of Release 2.0. Its top GDS broke the kit's
rules where a core M7 strap met the sensor's middle VSS bar north of the
keep-out (a bent M7 shape and overlapping V7 cuts), which sign-off's `drc`
did not show, since it reads a fifth of the top's windows and its deck merges
overlapping cuts. The core's M7 straps now stop two M8 pitches and a strap
beyond the keep-out in line with a bar, the floorplan stage stops if a strap
comes within 0.2 um of a bar, and the own check `layout-gaps` reads every
cut and every M4 to M7 wire of each level's whole die. A read limit of four
at the top's control, which lets reads fill the status entry kept for a
threshold report, passed every bench run. The bench's `status` run now
checks the order of answers and reports on a stalled link, and sign-off's
`faults` check plants that limit and sees the bench fail.

Release 2.0 (625d244) took ECO 1 of Release 1.2 into the RTL (`STATUS` bit 1
reads 1 while `THRESHOLD` is 0xFFFF, a `SENSOR_CMD` write waits for the
sensor's quiet time after a reset, and the partitions' reset is a gate on the
pin register), put spare cells at every level for a later metal-only change,
and mended four faults found at the pins and in the constraints (record
Configuration order). Its top GDS carries the bar fault above, so it stands
as signed off by the command but not as clean layout.

Releases are named by commit, since a clone need not carry the tags.

| Release | Commit | Release run | Verdict |
|---|---|---|---|
| 2.1 | 40744b9 | partitions by their make targets, then `make -k -j3 signoff` on the same checkout, empty `build/` | every level SIGNOFF PASS, every own check passes |
| 2.0 | 625d244 | `make -k -j2 signoff` on a fresh clone of da8d46d (4 h 21 min), then `make -k -j3 signoff` at 625d244 on the same clone | every level SIGNOFF PASS, every own check of that time passes; the top's GDS breaks M7.AUX.3, M7.W.2 and V7.S.1-2-3 at the sensor's north bar |
| 1.2 | a8553c8 | `make -k -j2 signoff`, 5 h 17 min | partitions and the ECO 1 top pass; the base top fails its `sensor` run, which ECO 1 mends |
| 1.1 | 4aa7c92 | `make -k signoff`, restarted twice as main moved | every level passes |
| 1.0 | 14d2762 | `make -k -j2 signoff`, 4 h 32 min | partitions pass; the top failed on clocks and electrical |

Release 1.2 is ECO 1 as a patch and a stage on the Release 1.1 top. Its
patches in `eco/`, its stage and its sign-off configuration can be built
with `make signoff` at a8553c8 and left main with Release 2.0. The RTL was
frozen at 8fc868a, and a later RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

Every figure comes from the Release 2.1 run (record Release 2.1: the
sensor's VSS bar and the kept status entry), whose sign-off figures equal
those of the Release 2.0 runs, unless a row names another run. The bank's
timing and power rest on the kit's typical-only SRAM model (derated 10%),
and the top's timing on the partitions' timing models, so those figures are
estimates. Flat timing reads every level's own netlist and parasitics.

| Target | Requirement | Result | Run |
|---|---|---|---|
| Descriptors per cycle, flows spread over the banks | at least 0.99 | 1.000 | bench `workload` |
| Descriptors per cycle into one bank, purge running | at least 0.495 | 0.4961 | bench `workload` |
| Cells, whole block | about 120,000 | 116,547 at synthesis (bank 17,612 x 4, front end 24,727, top 21,372), 141,831 final, WAYS = 4 | synthesis, final databases |
| Setup at SS, hold at FF, `fst_bank` | no negative slack | +10.2 ps, +9.4 ps | bank sign-off (PASS) |
| Setup at SS, hold at FF, `fst_front` | no negative slack | +3.6 ps, +11.0 ps | front-end sign-off (PASS) |
| Setup at SS, hold at FF, top | no negative slack | +56.1 ps, +3.6 ps | top sign-off `slack` (PASS) |
| Flat timing, both levels | no negative slack | func: setup +16.4 ps at SS, hold +3.6 ps at FF; shift: +3,127.1 ps, +3.6 ps; every register has a clock arrival | `flat-timing` |
| Utilization, banks | 52% | 53.4% at the floorplan, 55.2% placed, 63.8% final (hold cells and clock tree) | bank flow |
| Utilization, front end | 50% | 50.7% at the floorplan, 52.1% placed, 54.9% final | front-end flow |
| Plain channels | at most 12 um | bank channels 12 um; top: widest area without top logic 12 um (passes) | floorplan checks |
| Top outline | about 1.2 wide to tall, within the RTL-freeze outline | 348.624 x 284.580 um, 1.23, within the RTL freeze's 350.784 x 288.090 um | top floorplan check |
| SLVT share | at most 25% | 0% at every level (0 of 141,981 cells over the hierarchy) | `vt-share` |
| Layout rules | the kit's rules, no class of error beyond a stock block's | sign-off `drc`: 0 markers beyond the stock classes in 203 of the top's 1,015 windows, and in the draw of `--seed 1` (a review run, which covers the window of Release 2.0's fault); `layout-gaps`: no cut pair under the spacing and no bent or over-wide M4 to M7 wire, whole die, every level | sign-off `drc` (PASS), `layout-gaps` |
| Routing layers | partitions M5, top M7 | partitions M5, top M7; no marker after any level's detailed route or ECO route | flow, sign-off `routing` |
| Static IR drop | 0.5% per partition, 1.5% top, 2% in all | bank 0.294% / 0.250%, front end 0.171% / 0.182% (VDD / VSS); top 1.029%, 0.872%, VDDA 0.032%; sums 1.323% on VDD and 1.122% on VSS | sign-off `ir`, `ir-split` |
| Sensor keep-out, VDDA apart | clear, clean in LVS | keep-out clear (no cell centre and no net inside) and VDDA joined to no other net on the placed top; top `lvs` finds 0 shorts | `fst_top-check`, sign-off `lvs` |
| Bench coverage | 90% lines and branches | 100% and 100% at every level (top 510 lines, 204 branches) | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | bank 30, 20; front end 29, 19; top 27, 18 | sign-off `mutants` |
| Scan | full scan, clock gating | four chains per partition shifted intact on their final netlists (bank 863 and 864 flops, front end 1,010 and 1,011); top: eight chains of 2,854 and 2,855 flops (22,838), the partitions' segments chained in the RTL, shifted intact on the final netlists with the sensor's `cmd` held at zero through shift and capture | `scan-check` |
| Clock tree | insertion and skew recorded | mean insertion at SS / FF: bank 257.0 / 150.5 ps, front end 164.5 / 99.0 ps, top 451.9 / 269.9 ps; register skew 41.4 / 36.6, 23.8 / 21.6 and 174.7 / 112.5 ps (the top's from eight spare flops, see Open) | `clock-report` |
| Port skew and clock slew at the top | 47.6 ps, 60 ps at TT | port skew 31.6, 37.0 and 40.3 ps at SS, TT and FF over 1,193 port registers; clock-pin slew 24.2 ps at TT | sign-off `clocks` (PASS) |
| Slew at the top | 320 ps | no pin over, worst 302.3 ps at SS on a capture register's input | sign-off `electrical` (PASS) |
| Spare cells | every register of a group within the level's reach | bank 8.8 um (limit 35 um), front end 18.8 um (23 um), top 62.2 um (75 um) | `spare-check` |

## What is closed and what is open

Closed in Release 2.1:

- Every level signed off, as above. The core's M7 straps keep clear of the
  sensor's VSS bars outside the keep-out, on both nets, and the floorplan
  stage stops if one comes within 0.2 um of a bar. The grid drops via arrays
  whose cuts lie outside their metal. `layout-gaps` finds no cut pair under
  the kit's spacing and no bent or over-wide M4 to M7 wire on any level's
  whole die.
- The status entry kept for a threshold report is tested at the pins (bench
  `status`), and sign-off's `faults` check sees the bench fail on a read
  limit of four, in CI and in every whole run of the top.
- The four mends of the record Configuration order, each with a test that
  fails on bca59e6 and passes here: the configuration-order cases in the
  bench's `config` run, the `desc_ready` sweep in its `reset` run, the
  `command_guard` run (RTL only, in CI, since `scan_en` shifts a netlist's
  chains), the `cmd` check of the top's scan shift simulation, and the own
  check `input-budget`.
- ECO 1 in the RTL, with two independent reviews of the change and of the
  spare-cell plan (review rows B1 to B10) and their fixes.
- Flat timing across both levels on the scan inputs into bank 2, by the LVT
  swap of the top's scan input buffers (+26.2 ps on `scan_in[4]`).
- The hand-off views of Release 2.1: `make handoff` after the run wrote 38
  files (GDS, netlists, LEF, Liberty and SPEF at SS, TT and FF, SDC by mode,
  port budgets and the sensor's views) with a manifest of their checksums.
- CI on a fresh clone of 40744b9: 15 of 15 checks pass, `faults` and
  `layout-gaps-bad` among them.

Open:

- Sign-off's `drc` reads 203 of the top's 1,015 windows of 10 um (36 or a
  fifth of any large die), and the flow's deck merges overlapping cuts before
  it measures their spacing. This is a limit of the command (tool), and it
  is not a pending row, since `drc` passes on what it reads. `layout-gaps`
  stands in for cut spacing on V1 to V8 (with 18 nm, the shortest of the
  bounds, on V1 to V3) and for straight M4 to M7 wires over the whole die.
  Every other rule is judged on the drawn windows only, and on this run's top
  also on the draw of `--seed 1`.
- Release 2.1 ran on a new checkout with an empty `build/`, not on
  a fresh clone.
- The top's flow and sign-off time the paths into the partitions through
  their timing models, which read the scan inputs into bank 2 56 ps better
  than flat timing did. Only the own flat timing check judges such paths
  in full.
- The top's global route overflow is 151, with its bottleneck
  in the south-west corner, where three delay chains of the west edge tree,
  held to M6 and M7 like every clock net that drives no register, meet the
  hold buffers of the capture inputs. The route stage lets up to 250 through
  to detailed routing, above the flow's limit of 100, and the detailed route
  converged to no marker. The short links of a delay chain were not moved
  off M6 and M7.
- The top's register clock skew reads 170.2 ps at SS (sign-off `clocks`).
  It comes from the eight spare flops of the capture clusters in the die's
  corners, at the ends of the edge trees: at SS with nominal delays they are
  clocked at 504 to 585 ps, and every other top register at 410.8 to 479.4
  ps. An ECO that uses one of them must time it on its own clock arrival.
- The bank's incremental detailed route stopped on DRT-1231 at a scan-enable
  pin that no change touched in every ECO round of the previous bank. A
  probe round on this release's bank (hold margin raised to 25 ps, 3,587
  nets) routed without it, but the cause was not found.
- Sign-off's `sdc` check passed the front end's old SDC, with a 19.04 ps
  minimum on the port-fed inputs, under port entries that ask for 0 there;
  the own check `input-budget` stands in for that rule.
- The three guard flops of the sensor's `cmd` (`u_sensor_port.guard_count`)
  are left off the scan chains and are not scan-tested. A pattern of more
  than seven capture cycles can put a command on `cmd` from its eighth.
- The sensor's latency bound of 32 cycles is an assumption that its owners
  must confirm (interface document, Sensor).
- The metal-only ECO route that holds every wire but the changed nets is
  planned (plan, Spare cells) and is built with the next change.
- The edge clock trees keep long trunk and root wires, and their leaves'
  delay chains are tuned twice, at the clock tree stage and on the global
  route. A tree with matched wire on every branch was not built.
- The flow's hold on paths from input ports reads about 6 ps below
  sign-off's at FF, so the top's ECO adds hold buffers that sign-off does
  not need (review row I20, record Top ECO); it added 17 cells in the Release 2.1 run.
- Each round of the top's timing ECO costs two passes of the detailed router
  over the whole die, however few nets it changes (32.6 min in the Release 2.1 run).
- Mutant survivors that no test at the pins reaches, listed in
  [doc/verification.rst](doc/verification.rst), and the bench's listed gaps
  there (Not checked yet).

## Building

The tools are the `signoff` command (the project's sign-off), Yosys, OpenROAD,
Verilator, Icarus Verilog and KLayout as installed on the chip machine, the
ASAP7 kit of the flow at `$FLOW_HOME` (`/opt/orfs/flow`), and rumur from
Debian's packages for `make model`.

| Command | What it does |
|---|---|
| `make ci` | What every landing runs (about 21 min on a fresh clone of 40744b9 with 4 threads beside the release run's own checks): generated files, sign-off `lock,design,bench,mutants,coverage,faults` on every level, `layout-gaps-bad`, the bank's flow through placement with its stage gate and floorplan check, and `signoff --early` on every level. `.ci/run` installs what it needs and calls it. |
| `make LEVEL-STAGE` | One flow stage of a partition (`synth`, `floorplan`, `place`, `cts`, `route`, `detail`, `extract`, `eco`, `gds`, `abstract`, `picture`), restarting from the stage whose inputs changed. |
| `make fst_top-STAGE` | The top's stages (`synth` to `eco` as above, with `repair` before `route`), `fst_top-gds` with the partitions' and the sensor's GDS, and `fst_top-bumps`, which writes the bump map that the top's sign-off reads. |
| `make handoff` | The top's LEF and SS, TT, FF Liberty, then every view of the final databases in `build/handoff` with a manifest. Needs each level's sign-off run on its final database. |
| `make liberty-check` | The top's timing model against flat timing at its ports at SS and FF; `make liberty-check-bad` shows it failing on a wrong model. |
| `make LEVEL-floorplan-picture` | A picture of the level's latest database with macros named, keep-outs hatched and cells coloured by group. |
| `make model` | The rumur models, outside CI. |
| `make bench` | The testbench with Verilator, every run. |
| `make script-checks` | The project's own checks: four-state reset run, scan shift at every level, flat timing, Vt share, clock report, the IR split between levels, the spare check of every level, the input budget of the partition pins that top ports drive, and `layout-gaps` (cut spacing and straight M4 to M7 wires over each level's whole die). `make script-checks-bad` shows each failing on its bad input. |
| `make spare-check LEVEL=NAME` | The level's final database against its spare-cell plan; `make spare-check-bad` shows it failing on a bad bank. |
| `make counter-wrap` | The counters' wrap at 2^32 in Icarus with a preload; `make counter-wrap-bad` shows it failing on saturating counters. |
| `make signoff` | Every level from a clean checkout to GDS and views, the sign-off command on each level (the top last) twice, first with `--record` and then with `--release`, then the project's own checks, whatever the levels' verdicts. The Release 2.1 run took 2 h 58 min with three jobs at a time and 7 OpenROAD threads a stage, after the partitions' 55 min build (record Release 2.1: the sensor's VSS bar and the kept status entry). |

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
