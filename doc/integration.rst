Flow-state tracker: integration notes
=====================================

The tracker ``fst_top`` is a hard block that the chip places eight times, once
for each monitored 400GbE port. Each copy holds the front end ``u_front``, four
banks ``u_bank0`` to ``u_bank3`` with their 16 SRAMs, the temperature and
voltage sensor ``u_sensor`` on its own supply, and two register stages of a
neighbour's capture bus. Signals are routed on M1 to M7, the block's power
grid runs on M6 to M9, and its supplies come in on bumps on M9. What the
tracker does at its pins is specified in the Flow-state tracker interface
document. These notes cover what the chip needs to place, supply, clock, test
and time it.

These notes describe Release 2.1, whose design is that of commit 40744b9.
It was signed off by one ``make signoff`` run on a checkout with an empty
build folder (record Release 2.1: the sensor's VSS bar and the kept status
entry). It differs from Release 2.0 (625d244) in the top's M7 straps next to
the sensor's VSS bars, where Release 2.0's GDS breaks the kit's rules, and in
the bench. Every figure that both runs measured is the same, and figures
marked [Release] come from the Release 2.1 run. Release 1.1 (commit 4aa7c92)
and Release 1.2 (a8553c8, ECO 1 on the Release 1.1 top) were signed off by
their own runs. Release 1.0 (commit 14d2762) missed the port skew limit and
the slew limit on 26 capture-bus pins.

Outline and pins
----------------

The die is 348.624 x 284.580 um, about 1.23 times as wide as tall, within the
outline fixed at the RTL freeze (plan, Sizes) [Release]. All 1,591 signal pins are on M4 on
the west and east edges. The north and south edges have none.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West
     - ``desc_valid``, ``desc_ready``, ``desc_data[383:0]``;
       ``cap_in_data[511:0]``, ``cap_in_ctrl[15:0]``; ``clk``, ``rst_n``,
       ``scan_en``, ``scan_in[7:0]``
     - 925
   * - East
     - ``exp_valid``, ``exp_ready``, ``exp_data[127:0]``;
       ``cap_out_data[511:0]``, ``cap_out_ctrl[15:0]``; ``scan_out[7:0]``
     - 666

The descriptor pins sit in the middle of the west edge, in front of the front
end, and the export pins in the middle of the east edge, beside the export
merge. The capture bus spreads over the whole height of both edges, its low
half in the south and its high half in the north. The exact pin shapes are in
the hand-off LEF, which is the reference for pin positions. We have built and
checked the block only in orientation R0.

Supplies and bumps
------------------

The tracker has three supplies. VDD and VSS feed the logic and the SRAMs.
VDDA, at core voltage, feeds only the sensor, which draws 0.4 mW from it. Each
bump is a 16 um pad on an M9 strap. VDD and VSS bumps alternate on a 20 um
lattice, which leaves 4 um between pads and puts bumps of both nets on every
side of the sensor's keep-out [Release]:

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Where
   * - VDD
     - 110
     - on the 20 um lattice, on VDD straps of M9
   * - VSS
     - 116
     - on the 20 um lattice, on VSS straps of M9
   * - VDDA
     - 2
     - (177.648, 246.304) and (197.648, 246.304) um, on the sensor's west and
       east edges inside its keep-out

The feed points of every bump are listed in ``signoff/fst_top_bumps.toml``,
which is generated from the top database. VDDA must be connected only to its
two bumps and must never be joined to VDD, neither on the chip's grid nor in
the package. LVS counts any VDDA shape or label joined to VDD as a short.

The tracker draws 160.5 mW in sign-off's power analysis of the workload run,
141.3 mW of it in the partitions and the sensor [Release]. This is an
estimate, because every SRAM is counted at 3 mW from the kit's typical-only
model. The top's static IR drop is 1.03% on VDD, 0.87% on VSS and 0.03% on
VDDA, within its 1.5% share of the 2% budget, with ideal supplies at the bump
feed points [Release]. The chip's own grid and package drop come on top of
that, so the chip must supply the bumps within what is left of its budget.

Sensor keep-out
---------------

The sensor is a 20 x 20 um black box whose lower-left corner is at
(177.648, 236.304) um, between banks 0 and 1 in the north row. Its keep-out
is the 40 um square from (167.648, 226.304) to (207.648, 266.304) um, 10 um on
every side [Release]. Inside that square there are no standard cells, no
routing on M1 to M7 except the sensor's own nets, and nothing on M8 and M9
except VDDA. The chip must keep the same rules over the square, so that it
draws no wire, strap or fill of its own there, on any layer.

The hand-off LEF already obstructs every layer from M1 to M9 over the whole
outline, so a chip flow that reads it routes nothing over the tracker. A chip
that routes over the block from a less blocked abstract must still leave the
keep-out square free.

Clock and reset
---------------

There is one clock, ``clk``, at 952 ps (1.05 GHz) in functional operation
and 10 ns in scan shift. It enters on the west edge and drives the tracker's
own tree, which reaches the top's registers at a mean of 442.0 ps at SS and
265.2 ps at FF [Release]. The registers at the tracker's ports sit within
31.6 ps of that mean at SS, 37.0 ps at TT and 40.3 ps at FF, against the
specification's 47.6 ps [Release]. At Release 1.0 they sat within 58.4 and
72.7 ps, because the last flop of four scan chains, which drives
``scan_out``, stood inside the die; every chain now ends beside its port
(record Top causes). The
top's tree is balanced to the partitions' registers, not to their clock pins
(plan, Clock, reset and modes). The timing model gives the insertion as the clock
tree path of ``clk``.

Every port delay of the tracker counts from the mean arrival at its own
registers, not from the ``clk`` pin (see Port budgets below). The chip should
therefore treat ``clk`` as a clock sink whose insertion delay is the model's
clock tree path, and balance the registers that talk to the tracker to it, in
the same way as our top treats its partitions.

``rst_n`` is synchronous and active low, and is timed as a data input. The
tracker registers it, stretches any low pulse to at least 16 cycles and sends
it through the same register depth to its own logic and to every partition, so
the whole block leaves reset in one cycle. What the pins do around a reset,
and when the first descriptor after it is accepted, is given in the
interface document, section Reset. The capture bus is not reset and passes
data throughout.

Scan
----

The block has eight scan chains, from ``scan_in[7:0]`` on the west edge to
``scan_out[7:0]`` on the east edge. Each chain runs through the top's own
flops and the partitions' segments, four segments from each partition, and
holds 2,854 or 2,855 flops, 22,838 flops in all [Release]. The partitions'
segments are chained in the RTL, and the top's own flops are stitched into
the chains by location after placement, so the order is found in the final
netlist. No scan DEF is handed off.

``scan_en`` selects shift when high, and is also the test enable of every
clock gate, so gated registers shift too. Shift runs at 100 MHz, with 4 ns of
every period given to the outside at every port. The constraints hold
``scan_en`` constant in each mode, so no change of ``scan_en`` is timed, and
the tester must change it only while ``clk`` is stopped. In functional
operation ``scan_en`` must be held low.

The sensor has no reset and takes any non-zero byte on ``cmd`` as a command,
so the top holds ``cmd`` at zero in test. It stays zero throughout shift, in
the first seven capture cycles after each shift, and in reset, as the
interface document specifies (section Sensor). A pattern with more than seven
capture cycles can put a command on ``cmd`` from its eighth capture cycle on.
The guard counts its seven cycles in three plain flops
(``u_sensor_port.guard_count``) that the flow leaves off the chains, so that
no pattern can load them. Those three flops are not scan-tested, and the
project's scan checks report them as planned flops without scan.

``rst_n`` must be pulsed after power-up and after scan test. The reset
stretch counter has no reset of its own, and it can power up, or be left by a
shift, at any count. The top's early reset is low from the first edge that
samples ``rst_n`` low, whatever the counter holds, and the logic of every
level is in reset from the next cycle. At power-up ``cmd`` can carry any value
until that edge. After the last pattern, the test program should drive
``rst_n`` low no later than the seventh cycle after ``scan_en`` falls, most
simply before it falls, so that ``cmd`` stays at zero until the reset holds it
there and the sensor receives no command from the state that the patterns left.

Capture bus
-----------

The neighbour's capture bus (512 data and 16 control bits) enters on the west
edge and leaves on the east edge exactly two cycles later, as the interface
document specifies (section Capture bus). Its first register stage is placed
at the west edge, north and south of the front end, and its second along the
east side of the block. Between them each bit has an inverter at the banks'
west edge and a repeater in the gap between the banks, both placed by the
floorplan, and the north half passes the keep-out on its nearer free side
(plan, Floorplan). The bus
owner fixes the latency, so the chip may neither add a stage inside the
tracker's budget nor remove one. Both ends get 475 ps of the period at the
tracker's pins. The bus meets setup and hold, and no pin of the tracker
exceeds 320 ps of slew (worst 302.3 ps at SS) [Release]. At Release 1.0, 26
nets from a repeater in the gap to the second stage, for bits 400 to 455
north of the spine, ran round the die's south edge and reached up to 873 ps;
the route stage now plans the route of such nets in the second stage's
column and stops before detailed routing when a capture net runs over 1.5
times its pin distance (record Top causes).

Port budgets
------------

The tracker's own ports follow the specification's budgets, given in the
plan (section Budgets), with a ``BUFx4_ASAP7_75t_R`` driving every input and
5 fF on every output. The resolved constraints in the hand-off
(``sdc/fst_top_func.sdc`` and ``sdc/fst_top_shift.sdc``) state each delay
with a ``-reference_pin``, the register clock pin nearest the mean arrival at
SS. A descriptor input of 430 ps, for example, means that the data may arrive
at the pin up to 430 ps after the clock edge reaches that register, which is
about 442 ps after it reaches the ``clk`` pin at SS [Release].

Inside the tracker every partition port has 70% of the period outside it and
30% inside, counted from the partition's own mean register arrival, as the
Partition port budgets document explains. ``budgets/partition_budgets.csv``
lists the input or output delay of every partition port in each mode, read
from the partitions' resolved SDCs, and those SDCs (``sdc/fst_bank_*.sdc``,
``sdc/fst_front_*.sdc``) carry the budgets themselves.

Changes in Release 2.0
----------------------

Release 2.0 is a new base. It takes ECO 1 of Release 1.2 into the RTL and
rebuilds every level, so the hand-off holds one top (``fst_top``) again. What
changes at the pins:

- ``STATUS`` bit 1 reads 1 while ``THRESHOLD`` is 0xFFFF, as in Release 1.2.
- The sensor must answer a command within 32 cycles (interface document,
  Sensor). The top needs no shortest latency. After a reset it drops sensor
  readings for a quiet time derived from that bound, and holds a
  ``SENSOR_CMD`` write until the quiet time ends, so a reading from before a
  reset never leaves after it. A command outstanding at a reset gets no
  answer, and software must send it again. The sensor's owners must confirm
  the bound.
- The internal reset acts one cycle sooner than in Release 1.1, in the
  second cycle after ``rst_n`` falls, at every level alike, and
  ``desc_ready`` is low from that cycle to the end of the reset.
- A descriptor waits in the front end until the top has handled every
  configuration packet ahead of it (interface document, Configuration
  registers), so each packet, or run of packets, costs the descriptors behind
  it five cycles or more.
- ``cmd`` is held at zero in scan test and in reset, and three guard flops in
  the top are left off the scan chains (see Scan).

Every level also carries spare cells in clusters near the logic most likely
to change, for a later metal-only change (plan, Spare cells).

Views and corners
-----------------

``make handoff`` collects every view of the final databases in
``build/handoff``, with ``manifest.csv`` giving each file's sha256, its
source, the database it came from and the commit it was built at (marked
dirty when the working tree differs from that commit).

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
     - Made from
   * - ``gds/``
     - ``fst_top.gds``, the top with the partitions and the sensor placed
     - ``make fst_top-gds`` on the final top
   * - ``lef/``
     - ``fst_top.lef``, ``fst_bank.lef``, ``fst_front.lef``
     - each level's final database
   * - ``lib/``
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib`` for the three
       levels
     - each level's final database, one session a corner
   * - ``netlist/``
     - ``fst_top.v``, ``fst_bank.v``, ``fst_front.v``
     - each level's final database
   * - ``spef/``
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the level's sign-off run on the same final database
   * - ``sdc/``
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, with every variable resolved
     - the level's SDC in ``constraints/``, read on the final database
   * - ``budgets/``
     - ``partition_budgets.csv``
     - the partitions' resolved SDCs
   * - ``sensor/``
     - ``fst_sensor.lef``, ``fst_sensor_ss/tt/ff.lib``, ``fst_sensor.gds``,
       ``fst_sensor_model.sv``
     - the committed sensor views and the simulation model

The corners are those of the kit's Liberty: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, FF at 0.77 V and 0 C. Setup is signed off at SS and hold at
FF. The constraints in ``constraints/`` read their mode from a variable and
measure the mean clock arrival with a Tcl file of the sign-off command, which
the chip does not have, so the hand-off carries resolved copies written by the
timer instead.

What the views leave out
------------------------

The timing models are written by ``write_timing_model`` without a driving
cell, with no source latency, no derate and no uncertainty, since the chip
applies its own. Each partition's model comes from its final database and the
flow's own extraction. The top's model comes from flat timing of all three
levels, each on its own final netlist and parasitics, because the partitions'
models take setup and hold at an ideal input edge: written on them, the top's
model read the setup of ``scan_in[7:4]``, which reaches the south banks at
140 ps of slew, up to 48 ps early. Setup and hold constraints are single
figures that do not vary with the input slew. Each output carries one
clock-to-output figure, the late one, so the earliest change at an output can
come well before it, and ``make liberty-check`` reports the largest such gap.
Hold at the chip's registers that capture tracker outputs must not rest on
the model's figure alone. The partitions' models carry no slew or capacitance
limit on their pins.

The bank's figures, and with them the top's, rest on the kit's typical-only
SRAM model, so every timing and power figure of those levels is an estimate.
Sign-off applies a 10% derate to the SRAM, and the bank's resolved SDCs keep
it, but the timing models hold nominal delays.

``make liberty-check`` holds the top's model to flat timing at its ports at
SS and FF, on the netlists and parasitics of every level. The model may read
at most 8 ps below flat timing and 25 ps above it, for input setup and hold
and for clock-to-output (plan, Hand-off views). The model written on the
partitions' models failed on the top of Release 1.0, by up to 48 ps on
``scan_in[7:0]`` and 29.2 ps on ``desc_ready``. The model from
flat timing passes: inputs within 0.0 ps, outputs 13.2 to 17.4 ps above
flat timing at SS and 6.3 to 7.5 ps at FF [Release]. The same comparison of each partition's own model with its final
database (partition build of commit 6005eb3) agreed within 0.1 ps at every
input. At the outputs the models read 9.2 to 16.8 ps above flat timing at SS
and 4.4 to 7.2 ps at FF for the front end, and 6.3 to 17.3 ps and 3.1 to
7.4 ps for the bank.

The other views rest on the following:

- LEF: every layer from M1 to M9 is obstructed over the whole outline, and
  the pins and the VDD, VSS and VDDA bump straps are given as shapes on top
  of the obstruction.
- GDS: the SRAMs are empty cells, because the kit's ``fakeram_256x128`` has
  no layout, and the sensor is its black-box view (outline, pins and supply
  bars).
- Netlists: ``fakeram_256x128`` and ``fst_sensor`` are black boxes, and the
  physical-only cells of the final database appear as instances.
- SPEF: ASAP7 has one set of extraction rules, so the three corners' files
  are the same extraction under different names. Sign-off's extraction
  includes via resistance, which the flow's own extraction used for the
  timing models leaves out.
- Sensor: its LEF, Liberty and GDS are written by
  ``views/fst_sensor_views.py`` from the requirements' figures (150 ps setup
  on ``cmd``, 350 ps clock-to-output at SS and TT), not from a layout. The
  Liberty carries no power, since sign-off adds the 0.4 mW as macro power.
  The model answers every non-zero command 20 cycles later, as the interface
  document describes.

Rebuilding
----------

Everything is built from the checkout and the installed tools:

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make signoff``
     - every level from RTL to GDS and views, and the sign-off command on
       each, which also writes the per-corner parasitics that the hand-off
       takes
   * - ``make handoff``
     - the top's LEF and Liberty, then the hand-off folder and its manifest
   * - ``make liberty-check``
     - the top's timing model against flat timing at SS and FF
   * - ``make liberty-check-bad``
     - the same check on a deliberately wrong model, which must fail
   * - ``make rebuilt-views``
     - the committed generated files written again by their generators, for
       sign-off's rebuilt check

``make handoff`` stops when any input is missing, and also when a level's
sign-off parasitics come from a run on another database than its final one,
since every sign-off run empties its folder first. On a fresh clone the
Release 1.1 run took 3 h 47 min from its start to its last verdict, own
checks included, and ``make handoff`` then took 107 s (record Release 1.1).
