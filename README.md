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

**The design is not signed off.** Both partitions pass the whole sign-off at
their own level, and did so again when rebuilt from a clean clone (SIGNOFF
PASS, the same figures as recorded in `runs/signoff.csv`). The top does not.
Its best sign-off run is that of commit 1138008 (record Top closure): slack,
IR, equivalence, the RTL check, DRC and LVS pass, electrical (14 capture-bus
pins up to 770 ps of slew) and clocks (port skew 69.1 ps against 47.6 ps,
clock-pin slew 76.8 ps against 60 ps) are open. The scripts at the current
commit moved the capture bus's crossing rows clear of the front end's links
and rebuilt the top's edge clock trees, and a clean `make signoff` of commit
f51c2f9 gave the top SIGNOFF FAIL: setup -50.6 ps on a path from `exp_ready`,
26 capture pins up to 873 ps of slew and port skew 59.7 ps at SS and 74.0 ps
at FF, while clock-pin slew now passes (record Top sign-off). Recorded with
those misses listed as pending, the same database reads SIGNOFF OPEN, and its
figures are the top's rows in `runs/signoff.csv`. Every miss stands in
[signoff/pending](signoff/pending) with its figure. The RTL was
frozen at 8fc868a and changed since for two reasons from the top's sign-off:
the merge's select (review rows I13, I14) and the scan chain order.

## Targets and results

Partition figures come from their recorded sign-off runs in `runs/signoff.csv`
(commit 5e47b91), which the clean clone of f51c2f9 repeated. Top figures come
from the top of commit 1138008 (record Top closure) unless a row names the
top of f51c2f9 (record Top sign-off). The bank's timing and power rest on
the kit's typical-only SRAM model (derated 10%), and the top's timing on the
partitions' timing models, so those figures are estimates; flat timing reads
every level's own netlist and parasitics.

| Target | Requirement | Result | Run |
|---|---|---|---|
| Descriptors per cycle, flows spread over the banks | at least 0.99 | 1.000 | bench `workload` |
| Descriptors per cycle into one bank, purge running | at least 0.495 | 0.4961 | bench `workload` |
| Cells, whole block | about 120,000 | 123,401 at synthesis (bank 18,710 x 4, front end 27,248, top 21,313), WAYS = 4 | synthesis |
| Setup at SS, hold at FF, `fst_bank` | no negative slack | +4.8 ps, +12.2 ps | bank sign-off (PASS) |
| Setup at SS, hold at FF, `fst_front` | no negative slack | +3.0 ps, +10.1 ps | front-end sign-off (PASS) |
| Setup at SS, hold at FF, `fst_top` | no negative slack | +28.3 ps, +6.3 ps; top of f51c2f9: -50.6 ps, +8.4 ps (fails) | top sign-off `slack` |
| Flat timing, both levels | no negative slack | passes: setup +33.5 ps at SS, hold +5.3 ps at FF in func and shift (previous top: -605.0 ps, -14.3 ps) | `flat-timing` on the final top |
| Utilization, banks | 52% | 53.6% at the floorplan, 55.0% placed, 62.9% final (hold cells and clock tree, record Partitions rebuilt) | bank flow |
| Utilization, front end | 50% | 50.7% at the floorplan, 51.5% placed, 54.0% final | front-end flow |
| Plain channels | at most 12 um | bank channels 12 um; top: widest area without top logic 10 um (passes) | floorplan checks |
| Top outline | about 1.2 wide to tall, within the RTL-freeze outline | 350.784 x 288.090 um, 1.22 | top floorplan check |
| SLVT share | at most 25% | 0% at every level (previous top: 0 of 152,075 cells) | `vt-share` |
| Routing layers | partitions M5, top M7 | partitions M5, top M7; the top's detailed route left no marker | flow, sign-off `routing` |
| Static IR drop | 0.5% per partition, 1.5% top, 2% in all | bank 0.26% / 0.24%, front end 0.16% / 0.16% (VDD / VSS); top 1.07% VDD, 0.86% VSS, 0.03% VDDA (previous: 6.90%, 7.84%); sums 1.33% and 1.10% | sign-off `ir`, `ir-split` passes |
| Sensor keep-out, VDDA apart | clear, clean in LVS | keep-out clear and VDDA joined to no other net on the placed top | `fst_top-check` |
| Bench coverage | 90% lines and branches | 100% and 100% at every level | sign-off `coverage` in CI |
| Mutants | 85% of 30, 70% of 20 in control | bank 30, 20; front end 29, 19; top 27, 18 | sign-off `mutants` |
| Scan | full scan, clock gating | four chains per partition shifted intact on the signed-off netlists; top: eight chains of 2,836 and 2,837 flops, the partitions' segments chained in the RTL, shifted intact on the final top netlist | `scan-check` |
| Clock tree | insertion and skew recorded | bank skew at global route 54.9 / 36.6 ps at SS / FF (was 84.1 / 75.0); top registers at the tree stage 492.2 / 296.4 ps mean insertion, skew 129.4 / 93.3 ps | record Bank clock balance, top `4_cts` report |
| Port skew and clock slew at the top | 47.6 ps, 60 ps at TT | 69.1 ps, 76.8 ps (open); top of f51c2f9: 59.7 ps at SS, 74.0 ps at FF (open), slew passes | top sign-off `clocks` |
| Slew at the top | 320 ps | 14 capture pins up to 770 ps (open); top of f51c2f9: 26 pins up to 873 ps (open) | top sign-off `electrical` |

## What is closed and what is open

Closed at this commit:

- The specification ([doc/interface.rst](doc/interface.rst)), the plan with
  its sizes, mesh budget and scan chains ([doc/plan.rst](doc/plan.rst)), the
  integration notes ([doc/integration.rst](doc/integration.rst)) and the
  review table ([doc/design_review.rst](doc/design_review.rst)), including the
  independent review of the merge's new select (rows I13, I14) and the bump
  findings I8 and I12, now fixed.
- Rumur models of the raise and purge handshake and of the bank pipeline
  ([model/murphi/findings.rst](model/murphi/findings.rst)).
- The RTL of every level, a reference model and a testbench whose eight runs
  pass in sign-off at every level, with coverage and mutants in CI; the
  four-state reset run (`xcheck`) passes.
- Both partitions: routed, filled, GDS and views, SIGNOFF PASS at their own
  level, also when rebuilt by `make signoff` from a clean clone; their scan
  chains shift intact.
- The top of 1138008: floorplan check passes, routed with no marker, ECO
  round, fill and GDS with the partitions and the sensor; flat timing
  (+33.5 ps setup at SS, +5.3 ps hold at FF), the IR split and the scan shift
  through all eight chains pass on it. The top of f51c2f9 was built from a
  clean clone through GDS and sign-off; equivalence, the RTL check, IR, DRC,
  LVS and the clock-pin slew pass on it.
- Floorplan pictures of every level (`make LEVEL-floorplan-picture`), the
  hand-off target (`make handoff`) and the check of the top's timing model
  against flat timing (`make liberty-check`), which passes on both
  partitions and fails on its bad model.

Open, each listed in [signoff/pending](signoff/pending) with its figure:

- The top's sign-off: electrical and clocks, on both tops above, and slack on
  the top of f51c2f9. The clock report, the hand-off and the liberty check
  have not run on a final top of this session, and the project's own checks
  did not run in the clean `make signoff` of f51c2f9, which stopped at the
  top's failing sign-off.
- Mutant survivors that no test at the pins reaches, listed in
  [doc/verification.rst](doc/verification.rst).
- Release 1.0: not made, since the top is not signed off.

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
| `make ci` | What every landing runs (11 min on a fresh clone with 4 threads beside other runs): generated files, sign-off `lock,design,bench,mutants,coverage` on every level, the bank's flow through placement with its stage gate and floorplan check, and `signoff --early` on every level. `.ci/run` installs what it needs and calls it. |
| `make LEVEL-STAGE` | One flow stage of a partition (`synth`, `floorplan`, `place`, `cts`, `route`, `detail`, `extract`, `eco`, `gds`, `abstract`, `picture`), restarting from the stage whose inputs changed. |
| `make fst_top-STAGE` | The top's stages (`synth` to `eco` as above, with `repair` before `route`), `fst_top-gds` with the partitions' and the sensor's GDS, and `fst_top-bumps`, which writes the bump map that the top's sign-off reads. |
| `make handoff` | The top's LEF and SS, TT, FF Liberty, then every view of the final databases in `build/handoff` with a manifest. Needs each level's sign-off run on its final database. |
| `make liberty-check` | The top's timing model against flat timing at its ports at SS and FF; `make liberty-check-bad` shows it failing on a wrong model. |
| `make LEVEL-floorplan-picture` | A picture of the level's latest database with macros named, keep-outs hatched and cells coloured by group. |
| `make model` | The rumur models, outside CI. |
| `make bench` | The testbench with Verilator, every run. |
| `make script-checks` | The project's own checks: four-state reset run, scan shift at every level, flat timing, Vt share, clock report and the IR split between levels. `make script-checks-bad` shows each failing on its bad input. |
| `make signoff` | Every level from a clean checkout to GDS and views, the sign-off command on each level (the top last), then the project's own checks. On a fresh clone the partitions took 61 min with their sign-off runs (two at a time, 4 threads each), and the top's synthesis to global route 11 min, then its detailed route, ECO, GDS and sign-off 2 h 34 min, most of it in four ECO route attempts (record Top sign-off). `make -k signoff` goes on past a failing level. |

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
