Configuration order, reset ready and the sensor's test guard
============================================================

Four faults were found at the top's pins and in the constraints of the
Release 2.0 sources (bca59e6), and every level was built again with their
mends in one new layout, in the working checkout on a machine whose build
folder had been emptied. This record gives the faults, the runs that built
the layout, what stopped them, and the results.

Faults and mends
----------------

Descriptors overtook configuration packets. The front end sent a flow to its
bank queue as soon as the packet ahead of it had left for the top, and
sampled it against the threshold at its pin register while it passed the
hash. A flow one to five cycles behind a write that lowers ``THRESHOLD`` was
dropped against the old value, flows went into the banks while the reads
ahead of them waited for a stalled export link, and reads counted
descriptors that arrived after them. ``fst_link_tx`` now reports when every
credit is back (``drained``), the front end holds any descriptor that is not
a packet at dispatch until the configuration link has drained, and the
hash's second stage compares the sampling hash again in every cycle in which
it waits. Packets still go four in five cycles back to back, and a flow right
behind a packet reaches its bank's link five cycles later than behind
another descriptor.

``desc_ready`` stayed high in the second cycle after ``rst_n`` fell, when
the front end is already in reset, so a descriptor was taken and lost. The
skid buffer's ready flop now also reads the partition's reset pin, one cycle
ahead of the reset itself.

The sensor's ``cmd`` flops were on the scan chains and drove its pins in
shift and capture. ``cmd`` is now forced to zero while ``scan_en`` is high or
the top's early reset (``partition_rst_n``) is low, and for seven cycles
after both clear. The count is kept in three plain flops,
``u_sensor_port.guard_count``, which the top's floorplan returns to their
plain masters after the scan swap.

The partitions gave every input a minimum input delay of 19.04 ps, while
``desc_valid``, ``desc_data`` and ``scan_in`` of the front end and bank 2's
``scan_in`` come straight from top ports. Those inputs now have a minimum of
0 in the SDCs and in the sign-off configurations.

The bench's new runs fail on bca59e6 and pass on the mended RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - bca59e6
     - Mended RTL
   * - ``config_order``
     - FAIL, flows with g = 0 to 4 dropped (``i for inserted: .....iii``), then the watchdog at cycle 150,001
     - PASS, ``iiiiiiii`` and every figure of the stalled-link, raise and reset cases
   * - ``reset_ready``
     - FAIL, a descriptor taken in cycle t+2 in 32 of 32 resets
     - PASS, 0 of 32
   * - ``command_guard``
     - FAIL, 23 errors: ``cmd`` non-zero with ``scan_en`` high, every command answered
     - PASS, ``sss...........ssss`` as expected

The twelve earlier runs pass on the mended RTL with the ``cmd`` check added to
every run (``desc_per_cycle`` 1.0000, ``bank_desc_per_cycle`` 0.4961). The
scan shift simulation's ``cmd`` check fails on a small netlist whose chain
drives ``cmd`` (``SCAN sensor cmd not zero in 91 cycles of shift and
capture``).

Partitions
----------

The bank's first synthesis in this checkout, before ``drained`` was added,
gave 18,710 cells, as in Release 1.2. With the new output left open in the
bank's ``fst_link_tx`` it gave 17,612. The logic is the same, and why ABC's
mapping moved was not examined. The front end synthesised to 24,727 cells.

The front end was built twice, because an exception list added to the flow
library's scan swap changed an input of every partition stage while the
bank was already placed without it. The list moved into the top's
floorplan, the front end was built again from the same sources, and its
final DEF, LEF and Liberty came out identical to the first build's.

The bank's extracted route missed setup:

::

  5_extract: WNS -25.0 ps, TNS -81.2 ps, worst hold slack 12.2 ps

The worst path starts at ``b_saturate``, runs through three buffers that
drive 26, 18 and 23 loads, and ends at ``w_data[373]`` with 53 ps of clock
skew against it. The global route's estimate had been +10.0 ps. The ECO
stage failed six times before it passed:

- ``repair_design`` judged every net on wire-load models, since the stage
  estimates no parasitics (EST-0027), and inserted 38 buffers in 35 nets that
  the extracted route passes with no slew miss. 86 nets were routed again.
- The incremental detailed route stopped on DRT-1231 at
  ``u_request_link.u_fifo.entries[2][123]/SE``, a scan-enable pin that no
  change touched, with only the code as its message, so the retry found no
  net to take out.
- With the pin read from the router's output, the retry routed the scan
  enable net again and stayed at 851 violations for 60 iterations. It was
  stopped by hand, and so was a second retry that also took out the round's
  own nets (2,355 violations after the first iteration, as before).
- Without the buffers, the round was four threshold-voltage swaps and one
  hold buffer resized to a ``BUFx2`` and moved 5.5 um, whose two nets
  stopped the route on the same pin.
- With threshold-voltage swaps kept in place and the hold buffer back in its
  own footprint, the round routed nothing, but the global router's
  incremental end had taken out the wires of the swapped cells' nets: sign-off
  found ten open nets in each partition (``hold3451/A on M1 ... does not
  reach port req_data[120]``).
- Routing those ten nets stopped on the same pin again, though the nearest
  change was 15 um away.

A swap by ``swapMaster`` alone keeps the net's wire whole (the same total
capacitance in a fresh extraction of the bank with ``place1164`` swapped).
The ECO stage now runs the design repair only on slew misses of the
extracted route, keeps a swap to a threshold-voltage twin in place (the
kit's LEF gives the twins the same pins and metal), tries a resize into
another cell family as the old cell and then as its twin first, and ends the
global router's incremental mode only when there are nets to route, in
which case the swapped cells' nets are routed too. The bank's round was then
four swaps in place and the front end's one, with no route. An ECO round of
the bank that must route will still stop on that pin; its cause in the
router was not found.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed setup, hold
     - Extracted setup
     - Final setup, hold
     - Utilization, final
   * - ``fst_bank``
     - +12.5 ps, -7.2 ps
     - -25.0 ps
     - +5.8 ps, +12.2 ps
     - 63.9%
   * - ``fst_front``
     - +9.3 ps, +5.9 ps
     - +1.7 ps
     - +4.1 ps, +11.1 ps
     - 54.9%

These are the flow's figures at SS and FF on the kit's rules for extraction,
and the bank's rest on the SRAM's typical-only model, so they are estimates.

Both partitions then gave SIGNOFF PASS under ``--record`` (bank 28 checks,
front end 27) and ``--release`` (29 and 28) on the final databases of the
flow of dd67b89: setup +4.6 ps at SS and hold +10.6 ps at FF in the bank,
+5.0 ps and +11.1 ps in the front end, 100% of lines and branches covered,
and under ``--release`` 93% and 100% of the mutants caught in the bank, 97%
and 95% in the front end. The sign-off runs of the two rounds before gave
SIGNOFF FAIL on ``routing``, ``lvs`` and ``parasitics`` with the ten and two
open nets, and the first on ``design`` as well: the bench had 14 runs where
12 are allowed, and one of its checks read ``dut.u_sensor.cmd`` inside the
design. The order and reset-ready cases moved into the ``config`` and
``reset`` runs, and ``command_guard`` judges commands by the sensor's answers.

Top
---

The top's first build on the partitions of the round with open nets stopped
at its route stage:

::

  5_route: global route overflow 193
  Error: route.tcl, 27 route: global route overflow 193 over the limit of 100

The bottleneck is the gcell at (14.8, 25.1) um, south of the front end,
where the delay chains of the west edge tree's leaves 27, 28 and 29 (each net
held to M6 and M7, like every clock net that drives no register) sit among 93
hold buffers and 30 port flops of the capture inputs. The previous build had
54. The route stage now lets up to 250 through, and the detailed route was
started on that global route in a scratch copy (6,600 violations after its
first iteration, 27 min). The top was then built again from its floorplan on
the final partitions' views (114 min): global route overflow 153, detailed
route converged to no violation, extracted setup +28.7 ps and hold -1.0 ps,
port skew 26.7 ps at SS and 27.1 ps at FF, and an ECO round of 18 cells and
36 nets in one route attempt of 36.9 min. The capture planning gave M6 and M7
guides to five nets, three of them for their runs of 135 to 183 um on M4 and
below.

Sign-off of that top under ``--record`` gave SIGNOFF FAIL with 27 checks
passed, among them ``electrical`` (no slew miss, so the capture fix holds),
``slack`` (setup +28.7 ps at SS, hold +3.8 ps at FF), ``clocks`` (port skew
27.1 ps against 47.6 ps), ``ir``, ``bench``, ``coverage`` and ``gatesim``.
It failed on three items of the power grid:

::

  fail shorts: 1 shorts: VDD to VSS on M7 at 187.790 224.120 um
  fail rule/V7.AUX.1: 84 of 'V7 must be inside M7 and M8' at (263.30, 156.63) in fst_top ...

The short is between the sensor's VSS bar (M7, x 187.376 to 187.920 um),
which runs south out of the keep-out to the first M8 VSS strap at 222.64 um,
and a core VDD M7 strap (x 187.660 to 188.204 um) that ends at 225.6 um, short
of the keep-out. The V7 cuts join a VDD M7 strap that ends at 156.66 um, at
bank 1's south halo, to the VDD M8 strap that starts at 156.64 um, an overlap
of 20 nm, so the cuts lie outside both enclosures. Neither showed in the
previous builds. The smaller bank of this synthesis moved the banks and the
sensor against the top's strap pitch, and the grid scripts neither keep the
core's M7 straps clear of the sensor's VSS bars outside the keep-out nor
drop a V7 row whose M7 and M8 shapes overlap by less than a cut. Both are
floorplan fixes that need the top built again. The run under ``--release``
was not made on this top. The fixes and the next build are in the record
Release 2.0: make signoff from a clean clone.


Own checks
----------

``xcheck`` passes on the RTL (0 unknown samples in 1,500 cycles after reset).
``input-budget`` passes (389 front-end pins and 4 of bank 2 at 0 in both
modes) and fails on bca59e6's SDCs with all 786 at 19.04 ps. The scan shift
passes on both partitions' final netlists (bank chains of 863 and 864 flops,
front-end chains of 1,011), and ``scan-check-bad`` fails on all three bad
netlists, the new one with ``cmd`` on a chain among them. The spare check
passes on the front end (farthest register 17.8 um from a cluster, limit 23
um) and fails on the bank:

::

  spares: issue, 27 registers, farthest 75.9 um from a cluster (a_forward\[2\]$_DFFE_PN_)
  SPARES FAIL register a_forward\[2\]$_DFFE_PN_ of issue lies 75.9 um from the nearest cluster, over 35.0 um

The issue group's four clusters lie between 25.3 and 68.9 um east and 7.9 and
36.8 um north, at the means of the group's cells. Placement of this
synthesis put ``a_forward[1]`` and ``a_forward[2]`` at (59.3, 98.0) and
(59.3, 103.7) um, among the forward multiplexers whose selects they drive,
while the group's other registers stay by the issue logic in the south. A
cluster site at a mean of cells does not bound its farthest register. The
forward registers can leave the issue group as the SRAM address registers
did, or the sites can be chosen to cover the farthest register, but either
way the clusters are placed at the place stage, so the fix needs the bank's
layout again from there. Farthest-point seeds for the sites, tried on a
scratch placement of the bank, still left ``a_forward[2]`` 66.5 um from the
nearest cluster. The same 66.5 um came back later with a site among the
forward registers themselves, because the search for a free box stepped
over the narrow strip of rows where they stand. The record Release 2.0:
make signoff from a clean clone gives the fix. The other own checks were not run on these builds.

On the rebuilt top, the scan shift passes through all eight chains (2,854 or
2,855 flops each, 2,919 bits shifted intact) with the three guard flops
reported as planned flops without scan, and ``SCAN sensor cmd held at zero
through shift and a 2-cycle capture``: the test of the sensor guard on a
real netlist. The top's spare check passes (farthest register 60.2 um from a
cluster, limit 75 um), and the Vt share is 0 SLVT cells of 142,346. Flat
timing, the clock report, the IR split and the liberty check were not run.
