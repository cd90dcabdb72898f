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

![Routed top level](runs/fst_top_route.png)

**The design is not signed off.** Both partitions pass the whole sign-off at
their own level (`fst_bank` and `fst_front`: SIGNOFF PASS, recorded in
`runs/signoff.csv`, and again when rebuilt from a clean clone). The top is
routed on the partitions' signed-off views to a filled final database and
GDS, with no marker left by the detailed router, and its sign-off run is
recorded. It misses setup by up to 397.5 ps, hold by 13.8 ps and its IR drop
share by a factor of five, and its floorplan check fails on a 16 um area
without top logic. The RTL is frozen at commit 8fc868a.

## Targets and results

Partition figures come from the recorded sign-off runs in `runs/signoff.csv`
(commit 137da5d, on the RTL frozen at 8fc868a and the flow of ec850ae). Top
figures come from the top's recorded sign-off run on its final database,
built at commit fc1018b on those partitions' views, and from the project's
own checks on it. The bank's timing and power rest on the kit's typical-only
SRAM model (derated 10%), and the top's sign-off timing on the partitions'
timing models, so those figures are estimates; flat timing reads every level's
own netlist and parasitics.

| Target | Requirement | Result | Run |
|---|---|---|---|
| Descriptors per cycle, flows spread over the banks | at least 0.99 | 1.000 | bench `workload` |
| Descriptors per cycle into one bank, purge running | at least 0.495 | 0.4961 | bench `workload` |
| Cells, whole block | about 120,000 | 123,763 at synthesis (bank 18,710 x 4, front end 27,248, top 21,675), WAYS = 4 | synthesis |
| Setup at SS, hold at FF, `fst_bank` | no negative slack | +5.6 ps, +7.4 ps | bank sign-off (PASS) |
| Setup at SS, hold at FF, `fst_front` | no negative slack | +2.2 ps, +9.9 ps | front-end sign-off (PASS) |
| Setup at SS, hold at FF, `fst_top` | no negative slack | -397.5 ps (85 endpoints, TNS -4.812 ns), -13.8 ps (2 endpoints) | top sign-off (not passed) |
| Flat timing, both levels | no negative slack | setup -605.0 ps at SS (TNS -13.16 ns), hold -14.3 ps at FF in both modes; shift setup met | `flat-timing` |
| Utilization, banks | 52% | 53.6% at the floorplan, 55.0% placed, 63.3% routed | bank closure |
| Utilization, front end | 50% | 50.7% at the floorplan, 51.5% placed, 54.1% routed | front-end closure |
| Plain channels | at most 12 um | bank channels 12 um with the SRAMs' backs at the bank edges; top: a 16 um square without top logic in the south gap (fails) | floorplan checks |
| Top outline | about 1.2 wide to tall | 350.8 x 288.1 um, 1.22 | top floorplan |
| SLVT share | at most 25% | 0% at every level, 0 of 152,075 cells over the final hierarchy | `vt-share` |
| Routing layers | partitions M5, top M7 | partitions M5, top M7, held in sign-off; the top's detailed route left no marker, and sign-off's DRC finds none | sign-off `routing`, `drc` |
| Static IR drop | 0.5% per partition, 1.5% top, 2% in all | bank 0.27%, front end 0.17%; top 6.90% on VDD and 7.84% on VSS (fails) | sign-off `ir`, `ir-split` |
| Sensor keep-out, VDDA apart | clear, clean in LVS | keep-out clear and VDDA joined to no other net on the final top; sign-off's LVS of the top's GDS passes (ASAP7 has no device deck, so nets are traced to pins) | `fst_top-check`, sign-off `lvs` |
| Sensor port timing | closed | `cmd` +279.6 ps setup at SS, +26.5 ps hold at FF; `reading` +493.4 ps, +24.0 ps (met) | top sign-off |
| Bench coverage | 90% lines and branches | 100% and 100% at every level | sign-off `coverage` in CI |
| Mutants | 85% of 30, 70% of 20 in control | bank 30, 20; front end 29, 19; top 27, 18 | sign-off `mutants` in CI |
| Scan | full scan, clock gating | four chains per partition (858 flops a chain in the bank, 1,003 or 1,004 in the front end) shifted intact on the signed-off netlists; top: eight chains of 2,830 and 2,831 flops through the partitions' segments, every one of 22,647 flops on a chain, shifted intact on the top's clock-tree netlist with the partitions' signed-off netlists, and again on the final top netlist | `scan-check` |
| Clock tree | insertion and skew recorded | bank 288.7 / 175.4 ps mean insertion at SS / FF, skew 80.7 / 69.6 ps; front end 163.7 / 98.3 ps, skew 22.6 / 17.0 ps; top registers 497.9 / 305.0 ps, skew 167.8 / 159.3 ps on the final top | `clock-report` |

## What is closed and what is open

Closed at this commit:

- The specification ([doc/interface.rst](doc/interface.rst)), the plan with
  its sizes and outlines ([doc/plan.rst](doc/plan.rst)) and the review table
  ([doc/design_review.rst](doc/design_review.rst)), including the independent
  review of the bank floorplan change (rows I1 to I4).
- Rumur models of the raise and purge handshake and of the bank pipeline
  ([model/murphi/findings.rst](model/murphi/findings.rst)).
- The RTL of every level, frozen at commit 8fc868a, a reference model and a
  testbench whose eight runs pass in sign-off at every level, with coverage
  and mutants in CI.
- Both partitions: routed, filled, GDS and views, and SIGNOFF PASS at their
  own level, also when rebuilt from a clean clone. Their scan chains shift
  intact, and their Vt share and clock figures are measured by the project's
  scripts.
- The top: floorplan, scan, clock tree, routing with no marker left, fill,
  ECO round, GDS with the partitions and the sensor, and a recorded sign-off
  run, in which placement, grid, routing, DRC, LVS, power, constraints,
  bench, gate-level simulation, coverage and mutants pass.
- The four-state reset run (`xcheck`) passes on the RTL.

Open, each listed in [signoff/pending](signoff/pending) with its figure:

- The top's sign-off run ends SIGNOFF OPEN with six checks open: slack
  (setup -397.5 ps at SS from a capture bit routed round the sensor's
  keep-out, the front end's unbuffered request wires to the east banks and
  the export merge's round-robin select; hold -13.8 ps at FF), electrical
  (slew up to 1.173 ns at 19 pins), clocks (port skew 62.0 ps against
  47.6 ps, clock-pin slew 75.5 ps against 60 ps at TT), ir (6.90% on VDD and
  7.84% on VSS against the top's 1.5%), and equiv and rtl (the partitions'
  scan inputs, rewired by the top's stitching, and 642 registers that the rtl
  check could not match after 12 lost their names in synthesis). Flat timing
  across the levels fails with setup -605.0 ps and hold -14.3 ps (records Top
  layout and the pending list).
- The top's floorplan check fails on a 16 um square without top logic in the
  south gap, since the wide east spine drew the FIFOs of banks 0 and 2 out of
  it. The review of the new floorplan left two more findings open: the north
  38 um of the die has no VDD strap on M8 (row I8), and the VSS bump at
  (166.16, 246.16) has a pad reaching into the keep-out (row I12).
- Mutant survivors that no test at the pins reaches, listed in
  [doc/verification.rst](doc/verification.rst).
- Hand-off views (partition LEF and Liberty, sensor views) are built by make
  but not held to their sources by sign-off's `rebuilt` check yet.
- `make signoff` from a clean clone of 07c25e0 rebuilt both partitions to
  SIGNOFF PASS and stopped at the top's old floorplan, after 3 h 25 min
  (record Clean rebuild). It has not yet run through the top.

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
| `make model` | The rumur models, outside CI. |
| `make bench` | The testbench with Verilator, every run. |
| `make script-checks` | The project's own checks: four-state reset run, scan shift at every level, flat timing, Vt share, clock report and the IR split between levels. `make script-checks-bad` shows each failing on its bad input. |
| `make signoff` | Every level from a clean checkout to GDS and views, the sign-off command on each level (the top last), then the project's own checks. On a fresh clone of 07c25e0 the partitions took 3 h 25 min with their sign-off runs, and the top stopped at that commit's global route; the top's route, ECO and sign-off take about 2 h 40 min more (record Clean rebuild). `make -k signoff` goes on past a failing level. |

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
