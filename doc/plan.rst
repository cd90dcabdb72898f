Flow-state tracker: implementation plan
=======================================

The flow-state tracker sits behind the packet parser of one monitored 400GbE
port, and the chip carries eight of them. It takes one 384-bit descriptor a
cycle, hashes the flow key, samples flows by a 16-bit hash against a moving
threshold and keeps one record for each sampled flow in a 4-way
set-associative table spread over four banks. Records leave on a 128-bit export
link when a new flow displaces them, when a purge removes them after the
threshold rises, or when one of their counts would saturate. A neighbour's
capture bus crosses the block with two register stages, and a temperature and
voltage sensor sits among the banks on its own supply.

The block is built in ASAP7 at 1.05 GHz as a top level with two kinds of
hardened partition. The behaviour at every port is given in the Flow-state
tracker interface document, and the review findings in the Design review
document.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 18 20

   * - Level
     - Module
     - Instances
     - Own cells (plan)
     - Cell limit
     - Routing
   * - top
     - ``fst_top``
     - 1
     - 12,000
     - 24,000
     - M1 to M7
   * - front end
     - ``fst_front``
     - ``u_front``
     - 20,000
     - 40,000
     - M1 to M5
   * - bank
     - ``fst_bank``
     - ``u_bank0`` to ``u_bank3``
     - 22,000
     - 44,000
     - M1 to M5

Each limit is twice the planned count, because synthesis settings move the
count by about half. The sensor ``u_sensor`` is a black box at the top. The
SRAM is the kit's ``fakeram_256x128``, used only through ``fst_sram``, and every
clock gate is the kit's ``ICGx1`` behind ``fst_clock_gate`` with its test enable
on ``scan_en``.

Clock, reset and modes
----------------------

There is one clock, ``clk``, and no generated, divided or multicycle clock.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Mode
     - Period
     - ``scan_en``
     - Use
   * - ``func``
     - 952 ps
     - 0
     - Normal operation.
   * - ``shift``
     - 10 ns
     - 1 at the scan flops
     - Scan shift through every chain.

Timing is signed off at SS (0.63 V, 100 C) for setup and at FF (0.77 V, 25 C)
for hold, with 30 ps of setup and 8 ps of hold uncertainty and 5% derates on
cells and nets. The SRAM has only a typical Liberty view, so it carries a 10%
derate, and every SRAM figure is an estimate.

In ``shift``, the case analysis holds the SE pins of the scan flops, not the
``scan_en`` port. From the port the constant also reaches every clock gate's
test pin, and the timer then drops the kit's only rising arc through the gate,
which leaves every gated register without a clock in that mode.

The reset ``rst_n`` is synchronous, because no ASAP7 scan flop has an
asynchronous reset. The top registers it in one pin register and stretches
any low pulse to at least 16 cycles with a counter behind that register. The
partitions' reset ``partition_rst_n`` is a gate on the pin register and the
counter, not a register of its own, so it is low from the first edge that
samples ``rst_n`` low, whatever state the counter powered up in, and the pin
register stays the only register whose data input sees ``rst_n``. Each
partition registers ``partition_rst_n`` at its pin and the top's logic takes
it through one register too. Every level therefore enters and leaves reset in
the same cycle, and the credits and occupancy of the links start together. A
bank then clears its table (256 slots) before it grants its first request
credits.

The sensor has no reset, so the same counter runs on past the stretch to time
the sensor's quiet time. We size it from the sensor's latency bound alone. A
command written in the last cycle before the pin register sees ``rst_n`` low
is on ``cmd`` one cycle later, in the first cycle in which the pin register
is low, and its reading arrives at most 32 cycles after that. The counter
restarts from zero in the next cycle and the port opens when it reaches 32,
which is 33 cycles after that command, so the last possible reading from
before the reset is dropped. A longer ``rst_n`` pulse only moves the opening
later. A ``SENSOR_CMD`` write is taken only while the port is open, so its
command and its reading both come after the opening, and no shortest latency
is needed. For a one-cycle pulse the port opens 15 cycles after the internal
reset ends. The counter runs to the longer of the stretch and the bound, six
bits for the bound of 32, so a change of either figure resizes it.

The partitions' reset is an AND of the pin register and a stretch flag, which
is registered from the count, so the gate has only registers at its inputs.
It is the one functional signal into a partition that does not come straight
from a top register or port, so its path from the pin register across the top
to the farthest bank is timed like any other partition input, in the top's
flow and in flat timing.

The top's clock tree is balanced to the partitions' registers, not to their
clock pins. Each partition's clock pin is a sink whose insertion delay is the
latency that the partition's own timing model gives. The partitions' mean
register arrivals after their trees are about 160 ps (front end) and 280 ps
(bank) at SS. The top's tree must therefore bring its own registers to
about 280 ps after the banks' clock pins, and reach the front end's clock pin
about 120 ps later than the banks' pins.

The tree builder makes one tree for the top's registers and clock gates. The
capture stages and the export register get small trees of their own from the
clock port, because in the single tree they came 75 to 100 ps after the mean.
Every other register on the ungated clock behind a top port joins the tree of
its nearer edge, found through the timing graph (the reset's input stage, the
export counters behind ``exp_ready`` and the last flop of each scan chain),
since five of them sat up to 62 ps off the mean. Leaf clusters hold at most 16
sinks within 30 um, which keeps clock pins under the 60 ps slew limit at TT.
The clock nets that drive no register, the trunks, roots and branches of
every tree, route on M6 and M7. Left to the router on M4 to M7, the east edge
tree's 130 um trunk took M4 in the Release 2.0 development run, and the port
registers behind it came up to 63 ps after the mean at FF. The edge trees'
leaves are balanced at the clock tree stage on placement estimates, which know
no layer and no detour; the route stage therefore retunes them on the global
route. While a leaf's registers lie more than 16 ps from the mean of the top's
registers at SS or FF, it loses the delay buffer in front of it, or gains one,
where that keeps it within 16 ps at both corners. A trial with a limit of
20 ps on the development run's repaired top took out 90 delay buffers, put in
3, and brought the port registers from 67.5 to 19.3 ps (SS) and from 47.7 to
20.0 ps (FF) on the global route's estimates. In the rebuilt top of Release
2.0 it took out 91 and put in 19, and sign-off read 30.5, 33.5 and 36.5 ps
at SS, TT and FF on the extracted route (record Release 2.0).
The partitions hang on a branch of their own, with trunk buffers along the
spine and one buffer for each column of clock pins. Each partition's registers
count as its pin arrival plus its timing model's latency. The register tree
waits for the latest partition, and early partition pins get delay buffers.
The sensor's clock pin hangs at register depth.

Data path
---------

The front end registers each descriptor in a two-entry skid buffer, so
``desc_ready`` comes from a flop. Two H3 hashes of the 320-bit key, a 64-bit
flow hash and a 16-bit sampling hash, are computed over two pipeline stages.
Each output bit is the parity of about half the key bits, which makes the hash
about 12,000 XOR cells, the largest part of the front end. A flow whose sampling
hash is below the threshold is dropped. The rest go to the bank queue selected
by flow hash bits 1:0. Configuration packets go to the top over their own
link.

Each bank keeps 256 sets of 4 ways, one ``fakeram_256x128`` per way, so a set
is one address across the four SRAMs. The single SRAM port alternates between a
read and a write cycle, so one operation enters per two-cycle slot.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - 0 (read)
     - Set address and chip enables from the issue register. Set-index compare
       with the operation one slot ahead.
   * - 1
     - SRAM data, forward mux, tag compare, victim choice and threshold
       checks. The set and the choices are registered.
   * - 2
     - Update: way select, counts, timestamps and write mux. The write data is
       registered.
   * - 3 (write)
     - The changed ways are written, exported records enter the export queue,
       and occupancy changes and events leave the bank.

The next operation reads in cycle 2, before this one writes in cycle 3, so it
would read a stale set. When the set indices match, its cycle 1 takes this
operation's write-data register instead of the SRAM output. The forwarding loop
(set compare, record select, byte-count add) thus spans one slot with a register
in the middle. An operation issues only when the export queue has room for
every record it can export, one for a descriptor and four for a purge step, so
the pipeline never stalls after issue.

The top sums the banks' occupancy changes, raises the threshold at the
high-water mark and runs the purge handshake, merges the four export streams
with its status words by round robin, holds the configuration registers and
event counters, drives the sensor and carries the capture bus.

Floorplan
---------

The top is a rectangle about 1.2 times as wide as tall. Descriptors enter on
the west edge and exports leave on the east edge. The four banks stand in two
rows on a horizontal spine, the south row mirrored (MX) so that every bank's
pins face the spine. The front end is a tall column at the west end of the
spine, with the capture bus's first stage north and south of it and its second
stage and the export merge in a narrow east column. The sensor sits in the
north row between the two banks, off centre and away from the spine, in a
40 um keep-out square: no cells, no routing but its own on M1 to M7, and only
VDDA on M8 and M9. Its signal pins are reached through a corridor on M5 across
the keep-out's south side, and the top's M5 straps under the corridor end 2 um
short of the keep-out, so the corridor's nets can leave M5 below it. Ending at
the keep-out, one strap left an M5 spacing marker beside the via stack of a
sensor command driver that placement had put in the row along the keep-out's
edge (record Release 2.0). The top mesh runs on M6 to M9 with bumps on M9.

::

   west                                                         east
   +-----+------------------+-----------+------------------+------+
   |cap1 |                  | repeaters |                  | cap2 |
   |     |  bank0 (pins S)  |  sensor   |  bank1 (pins S)  |      |
   |     |                  | keep-out  |                  |      |
   |front|----- spine ------|    top    |---- wide spine --| merge|
   |     |                  |           |                  |      |
   |cap1 |  bank2 (MX)      |  top      |  bank3 (MX)      | cap2 |
   +-----+------------------+-----------+------------------+------+

The spine is 14.31 um tall between the west banks and 31.59 um between the
east banks, which stand 8.64 um farther out (the south banks' pin edge is
1.35 um off the 2.16 um macro grid, which adds to both). Under the east banks
the spine holds the receive FIFOs beside the requests to banks 1 and 3 and the
FIFO outputs on their way to the merge, about 540 nets across a cut. When it
was 14.31 um all along, its cells filled it and the global route overflowed on
M4 and M6 there (record Top layout). The west banks leave a strip of 8.64 um
rows at the north and south edges, which holds taps, rails and passing wires.

The sensor's keep-out stops 16 um short of the core's north edge, so the 264
capture bits of the north half pass it on both sides. Cells can stand only
west of the banks, in the gap between them and east of them, so each bit has
two drivers besides its flops, both placed by the floorplan script and fixed
through global placement:
the inverter behind its stage 1 flop (SDFH has only QN) at the banks' west
edge, and a repeater in the gap. Both stand in the row where the bit crosses
the gap. The crossing rows are shared out in bit order over the gap's free
rows, from the spine to the core's north edge round the keep-out for the north
half, and from the core's south edge to the spine for the south half. So the
bus passes the keep-out on its nearer free side and spreads over the whole gap,
and the south gap holds top logic over its full height. The two long nets of
each bit, about 125 um over a bank each, are kept from repair: a buffer that
repair put at the bend of such a net landed in the nearest row, which for some
bits was the far side of the keep-out (record Top layout). Only the net from
the stage 1 flop to its inverter, which stays west of the banks, is repaired.
No bit crosses within 1.9 um of the middle of a bank's supply pins, where the
grid lays its band of four wide M6 straps (Power grid). In the Release 2.0
development run, bit 428 crossed between two of them: M6 there had no free
track for the whole bank, its wire wove between two tracks on M6 and M7,
and it read 61.8 fF and 424 ps of slew at SS against about 130 ps for its
neighbours in the same lane (record Release 2.0).

Each bank has its four SRAMs in a row under its far edge, each with a plain
12 um channel of its own on its pin edge. From west to east they stand MY,
channel, MY, channel, a 4.3 um strip of rows, channel, R0, channel, R0, so the
outer SRAMs turn their pinless backs to the bank's edges and no plain channel of
a bank meets an empty area of the top. The strip keeps the two middle channels
apart and holds cells of ways 1 and 2. All other logic sits in a band along the
spine edge, because compare, update and export each gather all four ways. An
SRAM's 267 signal nets then use about 60% of its channel's vertical tracks. The
plan's first drawing, two pairs pin to pin across one channel, put 540 nets
through each mouth and overflowed global routing (rows I1 and I2 of the Design
review document).

Sizes
-----

Utilization is standard-cell area, taps included, over the core less macros,
halos, keep-outs and the plain channels, which hold no rows. Each level's core
is sized at the floorplan from its synthesized cell area at the target
utilization. Scan flops and taps add to the figure at the floorplan, and
placement, the clock tree and hold repair add more, so the later figures are
given beside it. The top's outline at the RTL freeze (350.784 x 288.090 um) is
the limit that later builds stay within.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Utilization: floorplan, placed, routed
     - Signal pins by edge
   * - ``fst_bank``
     - 121.392 x 124.740
     - 119.232 x 122.580
     - 53.4%, 55.2%, 63.8% (target 52%)
     - 299 south
   * - ``fst_front``
     - 36.612 x 216.000
     - 34.452 x 213.840
     - 50.7%, 52.1%, 54.9% (target 50%)
     - 386 west, 617 east
   * - ``fst_top``
     - 348.624 x 284.580 (aspect 1.23)
     - 344.304 x 280.260
     - 14.7%, 15.8%, 17.4% of the area that the partitions leave
     - 925 west, 666 east

The figures are from the Release 2.1 run (record Release 2.1: the sensor's
VSS bar and the kept status entry), equal to those of Release 2.0. The outlines follow the synthesized cell area, so they
came out below those of the RTL freeze. The
top's utilization is low because its cells are few beside the partitions, and
the wide east spine adds area that its FIFOs need for routing rather than for
cells. The widest area of the top without top logic must stay within 12 um,
the limit for a plain channel.

Partition links
---------------

Every data and handshake pin of a partition is registered on the partition
side. The request, export and configuration links between levels use credits,
because with registers at both ends a ready signal arrives a cycle late. The
receiver has a four-entry FIFO and returns one credit pulse per freed entry.
``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are not registered at the
pins, and ``scan_en`` is a buffered net to every scan enable and clock gate
test pin.

Scan chains
-----------

The top has eight scan chains. Each partition brings four segments, which its
own placement stitches by location, and the RTL of ``fst_top`` joins them pin
to pin. A partition's ``scan_in`` is therefore driven by a top port or by the
``scan_out`` of the segment before it, the same net in the RTL, the
synthesized netlist and every later database.

.. list-table::
   :header-rows: 1

   * - Chain
     - Segments in shift order
     - Flops in all
   * - k = 0 to 3
     - Segment k of ``u_front``, ``u_bank0`` and ``u_bank1``
     - about 2,836
   * - k + 4
     - Segment k of ``u_bank2`` and ``u_bank3``
     - about 2,836

The flow stitches the top's own flops after global placement. Each chain's
share goes between its last segment's ``scan_out`` and the chain's
``scan_out`` port, with a buffer at the port, and the shares bring every chain
to within one flop of the mean length. That is possible because the longest
set of segments (2,720 flops in chains 1 and 3) is shorter than the mean.
Segment lengths are read from the partitions' placement logs: 858 flops in
every bank segment, and 1,003 or 1,004 in the front end.

Chains 4 to 7 take the top's flops in four slabs from west to east, and chains
0 to 3 share the eastmost flops (the capture bus's second stage and the export
register) in bands from north to south. Every chain enters its piece from an
east bank's pin on the spine and leaves it at the east edge, so the piece is
walked westward along one half and back eastward along the other, in columns
of 2 um. Chains 4 to 7 then end on the east-edge flop nearest their
``scan_out`` port. The last flop of a chain drives ``scan_out``, so it is a
port register in ``func``, and at the east end of a slab it stood up to 160 um
inside the die and came 58 to 73 ps off the registers' mean. A flop that
samples a top input port directly never ends a chain.

Spare cells
-----------

Every level carries spare cells, so that a late change to the base release can
be made in metal alone. The spares stand in clusters of 21 next to the logic
that is most likely to change, with their inputs tied and their outputs open,
and they are in every database from placement on. A metal-only ECO then
rewires spares and leaves every cell of the base where it is.

Counts
~~~~~~

Each level carries about 1% of its final cell count, in clusters of 21
spares. At that share an ECO of the size of ECO 1 (twelve gates) fits in one or
two clusters, with its AND and OR terms built from the NAND2, NOR2 and
inverters, and its long wires driven by the BUFx4. A cluster with its tie
cells takes 2.7 um2, which adds about 1% to each level's cell area and 0.6
points to the bank's utilization, within the floorplan check's margin.

.. list-table::
   :header-rows: 1

   * - Level
     - Final cells (own)
     - Clusters
     - Spares
     - Tie cells
     - Share
   * - ``fst_bank`` (each of four)
     - 22,400
     - 11
     - 231
     - 22
     - 1.03%
   * - ``fst_front``
     - 29,500
     - 14
     - 294
     - 28
     - 1.00%
   * - ``fst_top``
     - 28,600
     - 14
     - 294
     - 28
     - 1.03%

With four banks, one tracker carries 1,512 spares.

The top's 28,600 is its own final count, with the clock tree, the repair
buffers and the taps. The specification's limit of 24,000 cells for the top
applies to the synthesized count (``synth_cells`` in sign-off), not to this
figure.

Mix
~~~

Every cluster has the same cells, all of the RVT flavour at x1 or x2 drive
where the kit has it. SLVT is never used, so the spares leave the SLVT share
alone.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs tied to
   * - ``NAND2x1_ASAP7_75t_R``
     - 4
     - low
   * - ``NOR2x1_ASAP7_75t_R``
     - 4
     - low
   * - ``AOI21x1_ASAP7_75t_R``
     - 2
     - high
   * - ``OAI21x1_ASAP7_75t_R``
     - 2
     - high
   * - ``AO22x1_ASAP7_75t_R``
     - 2
     - high
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - low
   * - ``BUFx4_ASAP7_75t_R``
     - 2
     - low
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - low
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - D low, SE on ``scan_en``, SI on the chain

Each cluster has one ``TIELOx1_ASAP7_75t_R`` and one ``TIEHIx1_ASAP7_75t_R``,
placed with it. The low tie drives 24 pins and the high tie 20, so both
constants stand in every cluster for an ECO that needs one. Every combinational
spare and both tie cells and their nets are dont_touch, so that
``repair_design``, ``repair_timing`` and resizing leave them alone.
``global_connect`` skips dont_touch cells, so the insertion joins the VDD and
VSS pins of every spare and tie cell itself, before it sets dont_touch.

The spare scan flops are not dont_touch, because the tree builder stops on a
dont_touch sink (ODB-0370). Their CLK is on the clock net before the tree is
built, so each becomes a sink of a nearby leaf, and they join the scan chains
through the normal stitching by location. Their QN therefore drives the next
SI of a chain, which is the one spare output that is not open. A spare flop can
be resized by the repair steps, so the check accepts any SDFH drive of the RVT
or LVT flavour.

Clusters
~~~~~~~~

The place stage (``flow/lib/spares.tcl``) inserts the spares after global
placement and before scan stitching. Each level lists its groups in
``flow/blocks/LEVEL/spares.tcl``: a group name, a regular expression on
instance names and a number of clusters. Synthesis leaves the gates
anonymous, so the patterns match the registers of the logic. The sites of a
group's n clusters are chosen to keep every register of the group close to a
cluster, since that is what the reach check measures. The first site is the
register nearest the group's mean, and each further one the register farthest
from the sites so far. Each site then moves to the point of least Manhattan
distance to the farthest register of those nearest it, in up to 20 rounds,
which never lengthens the longest distance. The cluster takes the free box
nearest its site that lies on rows, outside macros and their halos, hard
placement blockages (the sensor keep-out at the top) and the clusters placed
before it. A box is slid sideways into rows narrower than the search step, as
in the bank's 4.3 um strip between its middle SRAMs, where the forward
registers of ways 1 and 2 stand. Legal placement follows in the same stage.

Spares are named ``spare_GROUP_K_N`` (for example ``spare_issue_2_14``), and
tie cells ``spare_GROUP_K_tie_low`` and ``spare_GROUP_K_tie_high``.

In the bank the groups follow the read-modify-write pipeline's control and
the purge scan. The SRAM address and enable registers stand at the SRAM pins
and are left out of the issue group.

.. list-table::
   :header-rows: 1

   * - Bank group
     - Registers matched
     - Clusters
     - Centres (um)
   * - ``issue``
     - ``u_issue`` hold and clear state, ``a_descriptor``, ``a_purge``,
       ``a_clear``, ``a_forward``, ``a_set``, ``write_phase``, ``table_ready``
       (27)
     - 4
     - (33.8, 21.2), (60.3, 101.2), (87.2, 35.0), (32.2, 8.2)
   * - ``update``
     - compare and update control ``b_*`` flags and ``b_set``, ``x_set``,
       ``x_kind``, ``sts_*`` (43)
     - 4
     - (41.6, 6.3), (57.8, 2.8), (33.7, 15.0), (39.3, 17.0)
   * - ``purge``
     - ``u_issue.purge*``, ``purging``, ``purge_start``, ``threshold`` (34)
     - 3
     - (31.6, 5.7), (21.6, 13.5), (22.3, 1.9)

In the front end the groups follow the steering into each bank's queue and
sender, and the configuration decode.

.. list-table::
   :header-rows: 1

   * - Front-end group
     - Registers matched
     - Clusters
     - Centres (um)
   * - ``steer_bank0``
     - ``g_bank[0].u_queue`` count and pointers, ``g_bank[0].u_send`` credits,
       valid and credit pin (12)
     - 2
     - (27.3, 134.5), (23.2, 118.9)
   * - ``steer_bank1``
     - the same for bank 1 (12)
     - 2
     - (27.4, 142.0), (25.5, 172.3)
   * - ``steer_bank2``
     - the same for bank 2 (12)
     - 2
     - (27.4, 87.7), (23.4, 138.1)
   * - ``steer_bank3``
     - the same for bank 3 (12)
     - 2
     - (25.1, 144.0), (29.5, 62.8)
   * - ``config``
     - ``u_config``, ``u_hash.out_side``, ``out_valid``, ``out_below``,
       ``threshold``, ``sts_*`` (190)
     - 6
     - (15.7, 153.0), (32.5, 107.0), (16.9, 178.1), (27.2, 164.8),
       (31.8, 141.7), (22.8, 110.0)

At the top the groups follow control and status, reset, the sensor port, the
export merge with its output buffer in the east column, and both capture-bus
columns.

.. list-table::
   :header-rows: 1

   * - Top group
     - Registers matched
     - Clusters
     - Centres (um)
   * - ``control``
     - ``u_control`` (953)
     - 5
     - (178.4, 140.3), (54.1, 139.8), (91.7, 143.5), (203.8, 145.7),
       (187.2, 164.3)
   * - ``reset``
     - ``u_reset`` (9)
     - 1
     - (157.2, 145.0)
   * - ``sensor_port``
     - ``u_sensor_port`` (45)
     - 1
     - (197.9, 150.2), south of the keep-out
   * - ``merge``
     - ``u_merge`` grant, lane grant, arrival and export state, and each
       receive FIFO's count, pointers and credit (100)
     - 2
     - (236.1, 142.1), (188.0, 147.1)
   * - ``merge_output``
     - ``u_merge.u_output`` (259)
     - 1
     - (295.0, 142.6)
   * - ``capture_west``
     - ``u_capture_west``, stage 1 (528)
     - 2
     - (20.6, 264.9), (20.6, 16.5)
   * - ``capture_east``
     - ``u_capture_east``, stage 2 (528)
     - 2
     - (339.2, 60.8), (339.2, 220.4)

Reach
~~~~~

A spare is only useful if the wire from it to the logic it replaces is short.
We measure that wire as the Manhattan distance between cell centres, the
length of a two-bend route, and the check uses the same distance for the
spread of a cluster. The reach of a level is the largest such distance from
any register of its groups to the nearest cluster. The check also holds each
cluster to the same limit from the nearest register of its own group.

A route cannot cross the top's sensor keep-out, so the measure goes round
every hard placement blockage. When a blockage stands across every shortest
path between a register and a cluster, the distance grows by twice the
shorter way round its side. Each blockage is taken alone, which is exact for
the top's single keep-out. Macros and their halos are not routed round, so a
wire over an SRAM is measured as if the SRAM were not there.

Each level's limit is set in ``flow/blocks/LEVEL/spare_limits.tcl``, about 25%
over the figure first measured on the clock tree database (``4_cts.odb``).
The figures below, like the centres above, come from the final databases of
the Release 2.0 run.

.. list-table::
   :header-rows: 1

   * - Level
     - Reach
     - Farthest register
     - Limit
   * - ``fst_bank``
     - 8.8 um
     - ``a_forward[0]``
     - 35 um
   * - ``fst_front``
     - 18.8 um
     - ``g_bank[3].u_queue.read_ptr[0]``
     - 23 um
   * - ``fst_top``
     - 62.2 um
     - ``u_merge.u_output.out_valid``
     - 75 um

The export merge's output buffer and the capture columns set the top's
figure: one cluster serves the output buffer's 259 registers along the east
column, and two serve each capture column the height of the die.

Routing room
~~~~~~~~~~~~

Every spare and tie cell gets a placement padding of two sites (0.108 um) on
each side. The fill later takes those sites, and they keep the spare's M1 pins
clear of its neighbours' pins, so that the ECO route can reach them on M2.
Padding is not stored in the database, so each stage that legalises
(placement, clock tree, the repair at global route and the ECO stage) pads
the spares again. Without it at the clock tree stage, 114 of the bank's 253
spare and tie cells lost a gap to new buffers and legalisation. With it, every
spare and tie cell of the bank, the front end and the top kept two free sites
on each side at ``4_cts.odb``.

A partial placement blockage round each cluster was not chosen. The cluster
sites are known only after global placement, and the detailed placer does not
read partial blockages, so a blockage would have needed a second global
placement for a small gain in local density.

Checks
~~~~~~

The floorplan and scan check of each level (``make LEVEL-check`` for the
partitions, ``make fst_top-floorplan-check`` for the top) holds the placed
database to the plan, and ``make spare-check LEVEL=...`` does the same on the
final database (``6_final.odb``) as one of the project's own checks in
``make signoff``. Both check, for every planned cluster:

* the mix and the two tie cells, and no cluster outside the plan;
* every spare placed, and within 12 um of its cluster's centre;
* the VDD pin of every spare and tie cell on ``VDD`` and its VSS pin on
  ``VSS``;
* every input of a combinational spare and every flop's D driven straight by
  the cluster's own tie cell of the planned level (high for AOI21, OAI21 and
  AO22, low for the rest), and every combinational output open;
* each flop's CLK on the ``clk`` port's net, or on a buffer or inverter of the
  tree that leads back to it, SE driven from ``scan_en`` through buffers, SI
  driven through buffers at most by a flop's QN, a ``scan_in`` port or a
  partition's ``scan_out`` pin, and QN reaching the next scan flop or
  ``scan_out``;
* dont_touch on every combinational spare, both tie cells and both tie nets,
  and not on a flop;
* every register of the level's groups within the reach limit of a cluster,
  and every cluster within the reach limit of a register of its own group.

A DEF does not store dont_touch. On a DEF input the check leaves that item
out, prints ``spares: dont_touch NOT CHECKED`` and ends its pass line with
``dont_touch not checked``.

``spare-check-bad`` runs the check on
``tests/cases/checks/fst_bank_bad_spares.def`` and expects it to fail with
each planted fault, to print the line above and to judge no dont_touch. It
then writes the same DEF as a database with
``tests/cases/checks/fst_bank_bad_spares_db.tcl``, which sets dont_touch as the
insertion does and then clears it on one spare and one tie net and sets it on
one spare flop, and expects the check to find exactly those three as well as
the DEF's faults. The scan shift simulation counts and shifts the spare flops
with the others.

The check cannot know where a cluster was placed, because the sites come from
global placement. A cluster moved within the reach of its group's registers,
or a spare moved within 12 um of its cluster's centre, passes. The check does
not look at the routing of a spare's pins or at the padding round it.

Metal-only ECO
~~~~~~~~~~~~~~

A change made with spares keeps every cell of the base in its place, and its
route must keep every wire that the change does not touch. The route of ECO 1
ran the detailed router twice over the whole die and took 42.5 min for 31
nets. The next ECO will route only its changed nets:

#. The ECO stage reads the base's ``6_final.odb`` and clears dont_touch on the
   spares it takes and on the tie nets that they leave, since the database
   refuses a connection change on a dont_touch cell or net (ODB-0372). It
   moves the spares' inputs from the tie nets to the new logic, connects their
   outputs, and sets dont_touch again on the tie nets. No cell is added, moved
   or removed, fill included.
#. The changed nets are those with a new or removed pin: the new nets, the
   nets that the spares now drive or load, and the tie nets that lost a load.
   The stage writes the patched DEF and the list of changed nets.
#. A scratch session reads that DEF (read from the ``.odb``, such a session
   crashes), makes every other net special with its shapes as special wires,
   strips the changed nets' wires, and runs global and detailed routing on
   them alone.
#. The changed nets' wiring from the scratch session is spliced into the
   patched DEF, which the stage reads back and writes as the ECO's final
   database. The stage stops if any held net's wiring differs from the
   start DEF. A DEF does not carry dont_touch, so the stage sets it again on
   every unused combinational spare, the tie cells and the tie nets before it
   writes the database.
#. The ECO's spare check is given the list of spares used, and it holds only
   the unused ones to the tie and open-output rules.

At the figures known for this method (20 spare gates in 17,000 cells routed in
22 s, with the upper layers unchanged), the route should take minutes rather
than the 42.5 min of ECO 1.

The ECO's own sign-off configuration holds the base with a ``[frozen]`` table
on the base's ``6_final.odb`` that keeps ``base_layers`` (the same cells in the
same places, fill too), ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree``. A used spare flop keeps its leaf and its place in the chain,
so the clock tree and the scan chains stay as they are.

Budgets
-------

Top ports follow the specification's limits: descriptors 430 ps in and
475 ps on ``desc_ready``, exports 380 ps out and 380 ps on ``exp_ready``, the
capture bus 475 ps each way, and 476 ps (half the period) on the other ports,
all from a ``BUFx4_ASAP7_75t_R`` driver into 5 fF. In ``shift`` every port has
4 ns, 40% of the period.

Each partition port has an input or output delay of 70% of the period (666 ps)
at both ends, so 30% (286 ps) lies inside each partition and 40% (381 ps) on the
top's wire, counted from the registers' mean clock arrival. For hold, an input
that comes straight from a register of the sending level gets a minimum delay
of 2% of the period (19 ps), since that register's clock-to-output at FF is at
least 25 ps (SDFHx1, derated). The inputs that top ports drive with no register
between get a minimum of 0: the front end's ``desc_valid``, ``desc_data`` and
``scan_in``, and the bank's ``scan_in``, because bank 2's chains start at top
ports and the four banks share one layout. Flat timing across both levels
judges the sum, and hold on top-to-partition pins is fixed at FF in the top,
which times them against the partitions' own timing models.

The IR-drop limit of 2% is shared out as 0.5% inside each partition and 1.5%
in the top, on VDD, VSS and VDDA, with 3 mW for each SRAM and 0.4 mW for the
sensor on VDDA. The top's analysis takes each partition's power from that
partition's own workload run, since the drops of the two levels add.

Power grid
~~~~~~~~~~

The top's mesh is sized at the corner of the sign-off analysis, typical at
0.70 V, where the top's 1.5% is 10.5 mV on each net. The top drew 160 mW in
its last sign-off run, so 229 mA flows on VDD and on VSS, and most of it
enters the partitions through their M5 supply pins.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current
     - Supply pins
   * - bank (each of four)
     - 31.5 mW
     - 45.0 mA
     - 40 VDD and 40 VSS straps on M5, 0.12 um wide, every 2.976 um
   * - front end
     - 15.9 mW
     - 22.7 mA
     - 12 VDD and 12 VSS straps of the same kind
   * - top cells
     - 17.7 mW
     - 25.3 mA
     - rails on M1 and M2
   * - sensor
     - 0.4 mW
     - 0.57 mA
     - VDDA bars on M8, VSS bars on M7

The kit's technology LEF gives no resistance, so the analysis takes the kit's
RC settings, the resistance per micron of each layer at its minimum width. Per
square that is 0.463 ohm on M5, 0.380 on M6 and 0.401 on M7, and per cut
11.8 ohm on V5, 8.2 on V6 and V7 and 6.3 on V8. The kit has no figure for M8
and M9, and the analysis takes M7's. A bar cut counts as the cuts of its class,
so the V5 bar under a 0.544 um M6 strap is 16 cuts (0.74 ohm).

The analysis draws a partition's whole current at the middle of each of its
supply pins, 1.13 mA a pin in a bank and 1.89 mA in the front end. With the
first grid, M6 every 10.8 um, the banks read about 30 mV, 23 mV of it along
the pins between the M6 crossings and their middle. So each partition gets a band
of four 0.544 um M6 straps across the middle of its pins, two of each net at
0.34 and 1.01 um from it, and M7 every 3.6 um per net over it. The regular
M6 pairs stay every 10.8 um over the rest of the pin length.

.. list-table::
   :header-rows: 1

   * - Step
     - Sizing
     - Bank
     - Front end
   * - pin middle to band
     - 1.30 and 3.89 ohm of pin to the two straps, each with a 0.74 ohm V5:
       1.42 ohm a pin
     - 1.6 mV
     - 2.7 mV
   * - band to M7
     - at most 1.8 um of 0.544 um M6 (0.70 ohm/um) to the next M7 strap of
       its net, and a 49-cut V6 (0.17 ohm)
     - 0.3 mV
     - 0.5 mV
   * - M7 to M8
     - M8 straps of one net every 4 um, so at most 2 um of M7 each way
       (0.74 ohm), 1.34 mA a strap in a bank and 2.12 mA in the front end
     - 1.0 mV
     - 1.6 mV
   * - M8 and M9 to the bumps
     - see below
     - 0.5 mV
     - 2.0 mV
   * - total
     -
     - 3.4 mV
     - 6.8 mV

M8 and M9 carry no top signal, so they are mostly supply: 0.96 um straps
every 4 um per net on M8 and 2.0 um straps every 8 um per net on M9, or 1.67
and 1.60 ohm per square for each net. Bumps are 16 um pads on a 20 um
lattice, so 4 um lies between pads. VDD and VSS alternate along its rows and
columns, and every second row moves by half the M9 pitch, so each bump sits on
an M9 strap of its own net. That gives one bump per 800 um\ :sup:`2` per net,
110 VDD and 116 VSS bumps on the present floorplan, and 2 mA a bump. A bump
over a bank (2.35 mA) then sees a spreading drop of
:math:`\frac{IR}{2\pi}(\ln\frac{16}{4} - \frac{1}{2})` = 0.5 mV, with 16 um
the radius of its 800 um\ :sup:`2`, 4 um the reach of its three feed points
and R = 1.63 ohm. The front end's band
draws its 22.7 mA from a strip 38 um long, and we allow 2 mV for it.

The lattice's first row lies in the middle of the 16.1 um band between the
keep-out and the core's north edge, and its first site is VSS on the sensor's
west edge. Sites whose pads would leave the core, enter the keep-out or meet a
VDDA pad are left out, and both nets keep a bump on each side of the keep-out
within two sites of it. VDDA has its two bumps on M9 straps on the sensor's
west and east edges, with M8 over the sensor's three VDDA bars, and its
0.57 mA drops 0.2 mV. The sensor's VSS bars run on M7 north and south out of
the keep-out to the first M8 VSS strap, since VSS may not use M8 inside it.
That strap can lie almost two M8 pitches out, because pdngen leaves out a strap
that passes close to the keep-out. The core's M7 straps in line with a bar
therefore stop 8.96 um (two pitches and a strap) beyond the keep-out, and the
floorplan stage stops with an error if any core M7 strap comes within 0.2 um of
a bar. A strap that met a bar would bend the M7 shape and put two via arrays
onto one M8 strap closer than the V7 spacing.

.. list-table::
   :header-rows: 1

   * - Layer
     - Where
     - Width (um)
     - Pitch per net (um)
     - Share of the layer
     - Vias
   * - M1, M2
     - rows
     - 0.018
     - 0.54
     - rails
     - along the rails
   * - M5
     - top rows
     - 0.12
     - 2.976
     - 8%
     - V2 to V4 at every rail
   * - M6
     - top rows and channels
     - 0.288
     - 10.8
     - 5%
     - V6 at 0.078 um cut pitch
   * - M6
     - partitions
     - 0.288, and a band of four 0.544 straps
     - 10.8
     - 7%
     - V5 onto every pin crossing, V6 at 0.078 um
   * - M7
     - top rows and channels
     - 0.544
     - 10.8
     - 10%
     - V7 arrays at 0.078 um
   * - M7
     - partitions
     - 0.544
     - 3.6
     - 30%
     - V7 arrays at 0.078 um
   * - M8
     - core
     - 0.96
     - 4.0
     - 48%
     - V8 at 0.114 um cut pitch
   * - M9
     - core
     - 2.0
     - 8.0
     - 50%
     - bump pins

Over the banks, M6 and M7 also carry the capture bus and the partition links.
Across one row of banks the worst case is the 264 capture bits of its half and
the 299 signal pins of each of its two banks, 862 nets. The mesh leaves them
room on both layers, counted at the 0.064 um track pitch with the 0.072 um
spacing to wide metal.

.. list-table::
   :header-rows: 1

   * - Over one bank
     - M6, east to west
     - M7, north to south
   * - tracks
     - 1,970 across 126.09 um
     - 1,897 across 121.39 um
   * - taken by the mesh
     - 211 (12 pairs and the band)
     - 758 (67 straps)
   * - left
     - 1,759
     - 1,139
   * - needed at most
     - 862
     - 862, if each of those nets turned once over the bank

The first routed top's global route used M7 over the banks hardly at all.
The capture bits whose second stage lies in the keep-out's band must turn by
10 to 25 um east of the gap, and the global router took 25 of them round the
die's south edge instead. The route stage gives such a net a planned route,
M6 in its repeater's row and M5 or M7 in the second stage's column, and no
capture net may run over 1.5 times its pin distance when detailed routing
starts.

On a placed top, OpenROAD's analyze_power_grid, set up as the sign-off
analysis with its resistances, feed points and powers, read 0.65% on VDD and
0.86% on VSS (6.0 mV, in the front end) with this grid, against 5.8% and 5.4%
with the first grid. Sign-off's own check needs the routed and extracted top
and has not run on this grid yet.

Verification
------------

The bank pipeline and the raise and purge handshake were model-checked with
rumur before the bank's RTL was written. The reference model in ``model/`` runs
the tracker at transaction level. The top-level testbench in ``tb/`` was written
from the interface document, not from the RTL, and checks every export word,
answer and counter with its own scoreboard.
