ECO 1 on the Release 1.1 top
============================

Release 1.2 changes the function of the signed-off top in two places, both as
new cells on its routed database (``build/fst_top/6_final.odb``), the way a
late change reaches a block that is already in the chip. ``STATUS`` bit 1 now
reads 1 while ``THRESHOLD`` is 0xFFFF. The second change answers a fault that
the bench's new ``sensor`` run found in Release 1.1 (review row I21): the
sensor has no reset, so a command sent a few cycles before a short ``rst_n``
pulse was still answered after the reset, and its reading left as a status
word.

::

   ERROR cycle 1797: sensor reading 6218 of a command sent before the reset left after it

The RTL, the reference model, the bench and the model's cases change only in
the patches under ``eco/fst_top_eco1/``, which make applies to a copy of the
sources. The copy's synthesis is the reference for sign-off's equivalence
check. The stage ``eco/fst_top_eco1.tcl`` runs on the base's final database,
and the partitions do not change.

The stage's figures below come from its development run on the base
databases of the Release 1.1 release run, copied into a build folder of their
own, at the sources of 6231a9f (row eco1-dev of the runs table). The release
run of Release 1.2 (record Release 1.2) rebuilt the base from a fresh clone
of a8553c8 and ran the stage again: its DEF is byte for byte the development
run's, and only the route's time differs (42.5 min). The sign-off figures
come from the release run.

Cells chosen
------------

The stage finds every object by query and stops when the netlist does not have
the structure it expects.

``STATUS`` bit 1. Synthesis merged the raise's compare of ``THRESHOLD`` with
0xFFFF into the raise logic, so no single net holds it. Two AND5 gates that the
raise keeps do cover the sixteen bits between them, each bit once:
``_11807_`` (bits 0 to 6 and 15, from ``_24693_``) and ``_11809_`` (bits 7 to
14, from ``_24695_``). The STATUS decode is ``_18672_``, the AND3 that meets
the purge flag at ``_34417_`` in bit 0's answer. Bit 1's answer is
``_18651_`` on ``_34395_/A2``, the AOI21 that loads the new word's bit into
the four status queue entries and takes the raise's own bit on its other
input. A raise is never taken at 0xFFFF, so the new term cannot meet a raise
report. One AO31x2 gives ``_18651_ | (_11807_ & _11809_ & _18672_)``.

Sensor quiet time. The reset stretch counter ``u_reset.count`` now runs on
from 16 to 31 and holds there, the partitions leave reset on its top bit (as
they did when it held at 16), and the sensor port takes readings only at 31.
Each register keeps its old D logic, with one gate behind it:

.. list-table::
   :header-rows: 1

   * - Register
     - New D
   * - ``count[0]``
     - OR3 of the old D, the old partition D (pin and count 16) and pin and
       count 31
   * - ``count[4:1]``
     - OR2 of the old D and pin and count 31
   * - ``partition_rst_n``
     - AND3 of ``count[4]``, the pin and ``rst_n`` at the pin register, so
       that the partitions stay in reset from the first edge of a reset
       whatever count the counter powered up at (review row I22)
   * - ``reading_valid_pin``
     - AND2 of the old D and count 31

Count 31 comes from a NOR3 of the low three QN outputs and a NOR2 of the top
two, joined by an AND2x6 for the sensor port and an AND3 with the pin for the
counter. The AND2x6 drives about 170 um from the reset logic at the west edge
to the sensor port. With an AND2x2 in its place the first run left 353.9 ps of
slew at the far pin against 320 ps.

Sites
-----

Each new cell takes the place of fillers of exactly its width, in the filler
run nearest to the start cells that it drives (else to every placed cell on
its nets), with a filler left on either side. The fill is almost all
two-site fillers, so NOR3x2 stands in for NOR3x1, which is 11 sites wide.

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Place (um), row orientation
     - Fillers given way
   * - ``eco1_status_bit1``
     - AO31x2
     - 194.940, 148.770, MX
     - 8 in row 543
   * - ``eco1_reset_count_low_full``
     - NOR3x2
     - 47.196, 144.450, MX
     - 10 in row 527
   * - ``eco1_reset_count_high_full``
     - NOR2x1
     - 47.628, 143.370, MX
     - 3 in row 523
   * - ``eco1_sensor_open``
     - AND2x6
     - 47.466, 143.640, R0
     - 6 in row 524
   * - ``eco1_reset_count_hold``
     - AND3x1
     - 47.358, 144.180, R0
     - 3 in row 526
   * - ``eco1_reset_count_next_0`` to ``_2``
     - OR3x1, OR2x2, OR2x2
     - 46.602, 46.170 and 45.738, all at 145.800, R0
     - 9 in row 532
   * - ``eco1_reset_count_next_3``, ``_4``
     - OR2x2
     - 46.386, 142.020 and 47.196, 142.560, R0
     - 3 in row 518, 3 in row 520
   * - ``eco1_reset_partition_next``
     - AND3x1
     - 47.790, 144.180, R0
     - 3 in row 526
   * - ``eco1_sensor_reading_next``
     - AND2x2
     - 217.458, 157.950, MX
     - 3 in row 577

.. image:: fst_top_eco1.png
   :width: 480

The picture shows the final top of the release run, M4 and M5, with the
partitions and the sensor framed under their instance names and the new cells
in red frames: the reset cluster at the west edge, the STATUS gate in the
spine and the sensor port's gate east of it.

Route
-----

The wires of the 19 start nets that gain or lose a pin are taken out, the 12
new nets have none, and only those 31 nets are routed, with every clock net
written FIXED for the detailed route. The router needed one attempt (0
markers after its second pass), 40.1 min on a machine shared with sign-off
runs, which is the router's two passes over the whole die whatever the
change. The 957 clock nets' wires were compared before and
after and none changed, every start cell is in its place, and filler placement
found no free site. Fill, extraction, the netlist, DEF and GDS follow.

.. list-table::
   :header-rows: 1

   * - Flow figure (extracted parasitics)
     - Start
     - ECO 1
   * - Cells
     - 28,606
     - 28,618
   * - Worst setup slack at SS
     - +39.2 ps
     - +39.1 ps
   * - Worst hold slack at FF
     - +8.6 ps
     - +8.7 ps
   * - Slew misses
     - 0
     - 0
   * - Worst setup through a new net
     -
     - +113.7 ps (read address to ``u_status.entries[2][1]``)
   * - Worst hold through a new net
     -
     - +9.2 ps (``rst_n`` through its hold buffers to ``partition_rst_n``)

Sign-off
--------

``signoff run`` on ``signoff/fst_top_eco1.toml`` in the release run gave
SIGNOFF PASS under ``--record`` (31 checks) and ``--release`` (32). Before is
the base top's run in the same make, after the ECO top's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (Release 1.1 top)
     - ECO 1
   * - Setup at SS, hold at FF (``slack``)
     - +39.2 ps, +8.7 ps
     - +39.1 ps, +8.7 ps
   * - Port skew at SS, TT, FF (``clocks``)
     - 35.7, 25.5, 28.6 ps, 1,193 port registers
     - 46.7, 35.5, 29.3 ps, 1,194 port registers
   * - Worst slew at SS (``electrical``)
     - 302.1 ps
     - 302.1 ps
   * - IR drop VDD, VSS (``ir``)
     - 1.02%, 0.92%
     - 1.03%, 0.93%
   * - ``frozen`` against the base's ``6_final``
     -
     - 0 changes to ports, pins, pin order, outline, placement and clock
       tree; cells added 12, removed 0, resized 0, moved 0; nets rerouted 31
   * - ``goals`` (set before the first run from the stage's plan)
     -
     - cells_added 12 of at most 12, cells_moved 0 of 0, cells_resized 0 of
       0, nets_rerouted 31 of 31
   * - ``equiv`` against the patched RTL's synthesis
     -
     - 658 outputs, 4,950 registers and 1,056 macro inputs proved equal

The port skew at SS rose because the AND3 in front of
``u_reset.partition_rst_n`` brings ``rst_n`` from the pin register's input
to its D, which makes it a port register. Its clock arrives 46.7 ps after
the mean of 457.9 ps, 0.9 ps inside the limit of 47.6 ps. Taking ``rst_n``
from the pin register's output instead would have kept it off the port
registers, at the cost of one cycle more before the partitions enter reset.

How the stage got here
----------------------

The first run carried the STATUS gate alone: one AO31x2, five nets, timing
unchanged. Its review found the new cell and net named
alike, which made the written netlist unreadable (review row E1). The bench's
new ``sensor`` run then failed on Release 1.1, and the sensor part joined the
stage. Its first run left 353.9 ps of slew on the open flag's far pin and
stopped nothing (row S4); the next run, with an AND2x6, had no slew miss. The
front end's gate-level runs beneath the new top then failed from a random
start on a credit assertion in bank 3's receiver at 2 ns, because the
partitions' reset followed the counter's top bit alone (row I22), and the
last run added ``rst_n`` to it. Sign-off's ``frozen`` check failed a trial
run on eight fillers listed under ``except``, reporting that they matched no
change, since it does not count fillers (row S2).

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Nets
     - Route (min)
     - Result
   * - STATUS gate alone
     - 1
     - 5
     - log not kept
     - net named like its cell
   * - with the sensor part, AND2x2
     - 12
     - 30
     - 29.6
     - one slew miss, 353.9 ps against 320 ps
   * - AND2x6
     - 12
     - 30
     - 37.0
     - front end's gate-level runs fail from a random start
   * - ``rst_n`` in the partitions' reset
     - 12
     - 31
     - 40.1
     - the database signed off below

Spare cells
-----------

Release 1.1 has no spare cells, so this ECO changes the base layers: twelve
new cells and their wires, where a metal-only change would have rewired
spares. The next base should carry about 200 spares (1% of the top's 21,313
cells at synthesis, at no cost in area at 16.9% utilization) in ten clusters:
the reset and scan logic at the west edge, the control and status logic in the
spine, the sensor port, the export merge and its output buffer in the east
column, and both capture-bus columns. Each cluster of about 20 cells would hold
four NAND2, four NOR2, two AOI21, two OAI21, two AO31 or AO22, two INVx2, two
BUFx4 and an XOR2 with their inputs tied off, and two scan flops on a chain
with their data inputs tied low. The flops, clocked from the nearest leaf when
the tree is built, are what this ECO would have needed to add state (here the
old counter could run on instead).

What was not checked
--------------------

The sensor's real latency is not known. The quiet time keeps readings before
and after a reset apart for a latency between 12 and 28 cycles (review row
S1); the model's is 20. Sign-off times the new paths on the partitions' and
the sensor's models as the base does.
