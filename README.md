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

![Top floorplan: partitions, sensor keep-out and top cells by group](runs/fst_top_floorplan.png)

**The design is not signed off.** Release 1.0 (commit 374282b, tag `release-1.0`, see
below) was built by one `make signoff` on a fresh clone. The later commits,
whose changes are listed under "What is closed and what is open", have not
had such a run yet. In the release run both partitions pass the whole
sign-off at their own level, also under `signoff run --release` (SIGNOFF
PASS). The top reads SIGNOFF OPEN there: its setup and hold pass (+45.0 ps at
SS, +9.6 ps at FF), as do equivalence, the RTL check, IR drop, DRC and LVS,
while port skew at the top's port registers is 58.4 ps at SS and 72.7 ps at
FF against 47.6 ps, and 26 capture-bus pins reach up to 873 ps of slew
against 320 ps. Under `--release` the top therefore fails, and the check of
the top's timing model against flat timing fails on the scan inputs. The
release record (`runs/release.rst`) gives the run. The causes of those three
misses were found and fixed afterwards (record Top causes), and the fixes
passed on an extracted route but not yet in a release run. The RTL was frozen
at 8fc868a and changed since for two reasons from the top's sign-off: the
merge's select (review rows I13, I14) and the scan chain order.

## Targets and results

Every figure comes from the release run, `make signoff` on a fresh clone of
14d2762 (record Release 1.0), unless a row names another run. The bank's
timing and power rest on the kit's typical-only SRAM model (derated 10%), and
the top's timing on the partitions' timing models, so those figures are
estimates. Flat timing reads every level's own netlist and parasitics.

| Target | Requirement | Result | Run |
|---|---|---|---|
| Descriptors per cycle, flows spread over the banks | at least 0.99 | 1.000 | bench `workload` |
| Descriptors per cycle into one bank, purge running | at least 0.495 | 0.4961 | bench `workload` |
| Cells, whole block | about 120,000 | 123,401 at synthesis (bank 18,710 x 4, front end 27,248, top 21,313), WAYS = 4 | synthesis |
| Setup at SS, hold at FF, `fst_bank` | no negative slack | +4.8 ps, +12.2 ps | bank sign-off (PASS) |
| Setup at SS, hold at FF, `fst_front` | no negative slack | +3.0 ps, +10.1 ps | front-end sign-off (PASS) |
| Setup at SS, hold at FF, `fst_top` | no negative slack | +45.0 ps, +9.6 ps (top of f51c2f9: -50.6 ps, cause and fix in record Release 1.0) | top sign-off `slack` |
| Flat timing, both levels | no negative slack | setup +28.1 ps at SS, hold +9.6 ps at FF in `func`; setup +5,500.8 ps, hold +9.6 ps in `shift` (passes) | `flat-timing` |
| Utilization, banks | 52% | 53.6% at the floorplan, 55.0% placed, 62.9% final (hold cells and clock tree, record Partitions rebuilt) | bank flow |
| Utilization, front end | 50% | 50.7% at the floorplan, 51.5% placed, 54.0% final | front-end flow |
| Plain channels | at most 12 um | bank channels 12 um; top: widest area without top logic 10 um (passes) | floorplan checks |
| Top outline | about 1.2 wide to tall, within the RTL-freeze outline | 350.784 x 288.090 um, 1.22 | top floorplan check |
| SLVT share | at most 25% | 0% at every level (0 of 148,152 cells over the hierarchy) | `vt-share` |
| Routing layers | partitions M5, top M7 | partitions M5, top M7; the top's detailed route left no marker | flow, sign-off `routing` |
| Static IR drop | 0.5% per partition, 1.5% top, 2% in all | bank 0.26% / 0.24%, front end 0.16% / 0.16% (VDD / VSS); top 1.03% VDD, 0.92% VSS, 0.03% VDDA; sums 1.29% and 1.16% | sign-off `ir`, `ir-split` passes |
| Sensor keep-out, VDDA apart | clear, clean in LVS | keep-out clear and VDDA joined to no other net on the placed top | `fst_top-check` |
| Bench coverage | 90% lines and branches | 100% and 100% at every level | sign-off `coverage` in CI |
| Mutants | 85% of 30, 70% of 20 in control | bank 30, 20; front end 29, 19; top 27, 18 | sign-off `mutants` |
| Scan | full scan, clock gating | four chains per partition shifted intact on their netlists; top: eight chains of 2,836 and 2,837 flops (22,692 in all), the partitions' segments chained in the RTL, shifted intact on the final top netlist | `scan-check` |
| Clock tree | insertion and skew recorded | at SS / FF on the final databases: bank 267.2 / 158.0 ps mean insertion, skew 53.5 / 38.5 ps; front end 163.2 / 97.9 ps, 23.2 / 18.5 ps; top 481.8 / 283.5 ps, 104.8 / 107.8 ps | `clock-report` |
| Port skew and clock slew at the top | 47.6 ps, 60 ps at TT | port skew 58.4 ps at SS, 69.0 ps at TT, 72.7 ps at FF (open at the release); 33.8 / 24.1 / 26.8 ps on the final database of a rebuild at aebc95d (passes); clock-pin slew 28.4 ps at TT | top sign-off `clocks` (release; record Top causes) |
| Slew at the top | 320 ps | 26 capture pins up to 873 ps at SS (open at the release); no pin over on the final database of a rebuild at aebc95d (passes) | top sign-off `electrical` (release; record Top causes) |

## What is closed and what is open

Closed, each shown by the release run of 14d2762 unless named otherwise:

- The specification ([doc/interface.rst](doc/interface.rst)), the plan with
  its sizes, mesh budget and scan chains ([doc/plan.rst](doc/plan.rst)), the
  integration notes ([doc/integration.rst](doc/integration.rst)) and the
  review table ([doc/design_review.rst](doc/design_review.rst)), including the
  independent review of the merge's new select (rows I13, I14).
- Rumur models of the raise and purge handshake and of the bank pipeline
  ([model/murphi/findings.rst](model/murphi/findings.rst)).
- The RTL of every level, a reference model and a testbench whose eight runs
  pass in sign-off at every level, with coverage and mutants in CI; the
  four-state reset run (`xcheck`) passes.
- Both partitions: SIGNOFF PASS at their own level, also under
  `signoff run --release`, with the figures recorded in `runs/signoff.csv`.
- The top: setup, hold, equivalence, the RTL check, IR drop, DRC, LVS, the
  clock-pin slew and every other sign-off check but two pass. Flat timing
  across both levels passes (setup +28.1 ps at SS, hold +9.6 ps at FF, in
  `func` and `shift`), and so do the scan shift through all eight chains, the
  Vt share, the IR split and the clock report.
- The hand-off views (`make handoff`, 38 files with a manifest) built on the
  release clone.

Open:

- The top is not signed off at any commit after Release 1.0. Commits aebc95d,
  6e4cd47 and eb4678e fix the causes of its two open checks and of the
  liberty check's failure (record Top causes), but no `make signoff` from a
  clean clone has been made of them. On a rebuild of the top at aebc95d,
  sign-off timing on the final database passed `slack` (+35.6 ps at SS,
  +8.8 ps at FF), `clocks` (port skew 33.8, 24.1 and 26.8 ps at SS, TT and
  FF) and `electrical`, and flat timing (all four runs, no register without a
  clock) and the liberty check passed on it.
  The rows for those checks are therefore off
  [signoff/pending](signoff/pending), and the release run of these commits
  decides them.
- That rebuild's ECO left 93 routing markers, many of them clock wires
  against the supply on M2, after its detailed route stopped once on
  DRT-1231 (a pin without an access point) and ran again. The ECO re-runs the
  detailed router over the whole design (19 min for its first pass with 312
  changed nets, 2 h 26 min of processor time). Its run time, its stops and
  its markers are not yet fixed at their cause, and the top's `routing` and
  `drc` checks would fail on that database.
- The edge clock trees keep long trunk wires, so port registers behind them
  move about 15 ps later against the mean from SS to FF. A tree with matched
  wire on every branch was not built.
- Mutant survivors that no test at the pins reaches, listed in
  [doc/verification.rst](doc/verification.rst).

## Release 1.0

Release 1.0 is commit 374282b, tagged `release-1.0`. Its design, constraints and flow are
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
| `make script-checks` | The project's own checks: four-state reset run, scan shift at every level, flat timing, Vt share, clock report and the IR split between levels. `make script-checks-bad` shows each failing on its bad input. |
| `make signoff` | Every level from a clean checkout to GDS and views, the sign-off command on each level (the top last), then the project's own checks, whatever the levels' verdicts. On a fresh clone `make -k -j2 signoff` took 4 h 32 min: the partitions 76 min to their sign-off verdicts, the top's verdict at 4 h 1 min, most of the top's time in its detailed route and three ECO route attempts (record Release 1.0). |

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
