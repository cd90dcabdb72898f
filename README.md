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

![Final top of the Release 1.2 release run (ECO 1 on the Release 1.1 top), M4 and M5, the partitions and the sensor framed, the ECO's twelve cells in red frames](runs/fst_top_eco1.png)

**Release 1.2 is ECO 1 on the Release 1.1 top** (section Release 1.2, records
ECO 1 and Release 1.2). `STATUS` bit 1 now reads 1 while `THRESHOLD` is
0xFFFF, and the top drops sensor readings for a short quiet time after a
reset, which answers a fault that the bench's new `sensor` run found in
Release 1.1: the reading of a command sent just before a short reset left
after it. The change is a patch to a copy of the sources and twelve new cells
in filler sites of the routed top, with pins, outline, placement and clock
tree unchanged. In the release run of Release 1.2, one `make -k -j2 signoff`
on a fresh clone at a8553c8, `fst_bank`, `fst_front` and the ECO top
`fst_top_eco1` gave SIGNOFF PASS under `--record` and `--release`, and
every own check passed, the ECO top's among them. The Release 1.1 top `fst_top` is not signed off: its `sensor`
run is the listed miss that ECO 1 fixes, so that level gave SIGNOFF OPEN and,
under `--release`, SIGNOFF FAIL, and `make signoff` exits non-zero.

Release 1.1 (tag `release-1.1`) was signed off at every level by its release
run, with the bench of its time. The RTL was frozen at 8fc868a and changed
since for two reasons from the top's sign-off: the merge's select (review
rows I13, I14) and the scan chain order.

## Targets and results

Every figure comes from the release run of Release 1.2, `make -k -j2 signoff`
on a fresh clone at a8553c8 (record Release 1.2), unless a row names another
run. The top's figures are those of the ECO top `fst_top_eco1`, with the base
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

Closed, each shown by the release run of Release 1.2 unless named otherwise:

- ECO 1 (Release 1.2): `STATUS` bit 1 and the sensor's quiet time after a
  reset, as patches in `eco/fst_top_eco1/` applied to a copy of the sources
  and a scripted stage (`eco/fst_top_eco1.tcl`) on the Release 1.1 top that
  finds its nets by query, adds twelve cells in filler sites, routes only the
  31 nets it changes, and checks that no start cell and no clock wire moved.
  Its own sign-off configuration (`signoff/fst_top_eco1.toml`) holds ports,
  pins, pin order, outline, placement and clock tree to the base database,
  with goals on cells added, moved and resized and on nets rerouted: SIGNOFF
  PASS under `--record` and `--release`, with 0 changes in every frozen item.
  Two independent reviews (rows E1 to E6 and S1 to S4) and their fixes.
- The bench's listed gaps: descriptors meeting a purge (`purge_traffic`),
  the front end's throughput alone, sensor readings across a reset, and a
  counter's wrap at 2^32 (`counter-wrap`, an Icarus run with a preload, and
  its bad case).
- The project's own checks on the ECO top (`eco-checks`): flat timing, scan
  shift, Vt share, IR split, timing model and liberty check.

- The specification ([doc/interface.rst](doc/interface.rst)), the plan with
  its sizes, mesh budget and scan chains ([doc/plan.rst](doc/plan.rst)), the
  integration notes ([doc/integration.rst](doc/integration.rst)) and the
  review table ([doc/design_review.rst](doc/design_review.rst)), including the
  independent review of the merge's new select (rows I13, I14).
- Rumur models of the raise and purge handshake and of the bank pipeline
  ([model/murphi/findings.rst](model/murphi/findings.rst)).
- The RTL of every level, a reference model and a testbench whose runs pass
  in sign-off at the partitions and the ECO top (ten runs there, `status`
  among them), with coverage and mutants; on the base top the `sensor` run
  fails (Open). The four-state reset run (`xcheck`) passes.
- The partitions and the ECO top: SIGNOFF PASS, in the run that records
  their figures in `runs/signoff.csv` and under `signoff run --release`. At
  the top that includes port skew at every corner, slew, setup and hold,
  equivalence, the RTL check, the frozen check, IR drop, DRC and LVS.
- The project's own checks: flat timing across both levels (`func` and
  `shift`, no register without a clock), the scan shift through every chain
  of every level, the Vt share, the clock report, the IR split, the liberty
  check of the top's timing model, and each one's bad input.
- The top's ECO routes only the nets that it changes, leaves every clock net
  as the route made it (957 compared) and routed clean in one attempt
  (record Top ECO).
- The hand-off views (`make handoff`) built on the release clone.
- The limits in `signoff/` equal the specification's: every sign-off run of
  the release judged `lock` and passed it.

Open:

- Release 1.1's top (`fst_top`) is not signed off: the new `sensor` run
  fails on it (a reading of a command sent 4 or 6 cycles before a one-cycle
  `rst_n` pulse leaves after the reset), and its bench, gate-level runs,
  coverage and mutants stand open in `signoff/pending`. Its `--record` run
  gives SIGNOFF OPEN, its `--release` run SIGNOFF FAIL, so `make signoff`
  exits non-zero. ECO 1 fixes the fault, and the ECO top is signed off.
- ECO 1 made `u_reset.partition_rst_n` a port register (it now takes `rst_n`
  beside the pin register), and its clock arrives 46.7 ps after the mean at
  SS, 0.9 ps inside the port-skew limit of 47.6 ps (record Release 1.2).
- The sensor's quiet time holds for a sensor latency between 12 and 28
  cycles. Only the model's 20 cycles is known, and the sensor's owners must
  confirm a figure (review row S1).
- Release 1.1 has no spare cells, so ECO 1 changes the base layers (twelve
  new cells and their wires) and a metal-only change was not possible. The
  record ECO 1 gives the spare-cell plan for the next base: about 200 cells
  in ten clusters, with scan flops among them.

- The edge clock trees keep long trunk wires and delay buffers tuned at one
  corner, so port registers behind them move about 15 ps later against the
  mean from SS to FF (record Top causes). Port skew passes with 11.9 ps to
  spare at SS on the base top (0.9 ps on the ECO top, above), but a tree with matched wire on every branch, derived in the
  plan and reviewed independently, was not built.
- The flow's hold on paths from input ports reads about 6 ps below sign-off's
  at FF, so the top's ECO adds about a hundred hold buffers that sign-off
  does not need (review row I20, record Top ECO).
- Each round of the top's ECO costs two passes of the detailed router over
  the whole die (34 min in the release run, on a loaded machine), however few
  nets it changes; the five slew misses that it repairs are not found before
  the detailed route.
- Mutant survivors that no test at the pins reaches, listed in
  [doc/verification.rst](doc/verification.rst).

## Release 1.2

Release 1.2 is ECO 1 on the Release 1.1 top (records ECO 1 and Release 1.2).
Its figures come from its release run: one `make -k -j2 signoff` on a fresh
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

Release 1.1 is tagged `release-1.1`. Its design, constraints and flow are
those of 4aa7c92, on which the release run was made; the commits after it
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
| `make fst_top_eco1-STAGE` | ECO 1: `sources` (the patched copy under `build/fst_top_eco1/src` and the design files), `synth` (the reference for equivalence), `eco` (the stage on the base's final database), `gds` and `picture`. |
| `make eco-checks` | The own checks on the ECO top: flat timing, scan shift, Vt share, IR split, its timing model and the liberty check. |
| `make counter-wrap` | The counters' wrap at 2^32 in Icarus with a preload; `make counter-wrap-bad` shows it failing on saturating counters. |
| `make signoff` | Every level from a clean checkout to GDS and views, the sign-off command on each level (the top last) twice, first with `--record` and then with `--release`, then ECO 1's top the same way, then the project's own checks (the ECO's among them), whatever the levels' verdicts. On a fresh clone (record Release 1.2) the partitions reached their views in 54 and 70 min, the top reached its final database 2 h 42 min after the start, ECO 1's stage took 44 min beside the base top's sign-off, and the last verdict came 5 h 17 min after the start, 77 min of it the own checks. Exits 2 while the base top's `sensor` miss stands. |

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
