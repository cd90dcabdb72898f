Release 2.0: the next base, development runs
=============================================

Release 2.0 takes ECO 1 into the RTL and rebuilds every level with spare
cells. This record covers the development runs in the working checkout,
level by level, before any release run: the first on the sources of cf2b6ab,
whose top failed sign-off on three items, and the rebuild of the top after
their causes were found and fixed (section Rebuilt top). The release run,
one ``make -k -j2 signoff`` on a fresh clone, is still to be made. Release 1.1's figures below come from the release run of Release 1.2
(record Release 1.2), which rebuilt the Release 1.1 partitions and top from
the same sources and signed off its partitions.

What changed
------------

- ``STATUS`` bit 1 and the sensor port, now in the RTL. A ``SENSOR_CMD``
  write waits for the quiet time after a reset to end, so the top needs only
  the sensor's upper latency bound of 32 cycles.
- ``partition_rst_n`` is an AND of the pin register and a registered stretch
  flag, so ``rst_n`` reaches no register but the pin register. ECO 1 had made
  ``u_reset.partition_rst_n`` a port register (46.7 ps of port skew at SS).
- Spare cells at every level: 11 clusters in each bank, 14 in the front end
  and 14 at the top, 21 cells each with their own tie cells (plan, Spare
  cells).

The partitions' RTL and floorplans are those of Release 1.1.

Bank global route
-----------------

The bank's first global route stage stopped in its legalisation:

::

  [INFO DPL-0034] Detailed placement failed on the following 1 instances:
  [INFO DPL-0035]  wire4978
  [ERROR DPL-0036] Detailed placement failed.

``repair_design`` had put a BUFx12f for a wire to an SRAM's top pins at
(30.8, 125.0) um, on top of SRAM 1, where the bank has no rows. The nearest
row is in the strip between the two middle channels, 27.7 um east, just
beyond the legaliser's default reach of 500 sites (27 um). The spares had
moved the placement enough to put the buffer there. We let the bank's
legaliser look 1,000 sites and 200 rows each way, in the repair at global
route and in the ECO stage, and the stage then passed with the same cells.

The same run showed that the spare and tie cells had no supply connection,
since ``global_connect`` skips dont_touch cells. The insertion now joins
their supply pins before it sets dont_touch (review row B5), and the spare
check fails on an open supply pin.

Partitions
----------

Both partitions gave SIGNOFF PASS under ``--record`` (bank 28 checks, front
end 27) and under ``--release`` (29 and 28). ``spare-check`` passed on both
final databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank, Release 1.1
     - Bank, Release 2.0
     - Front end, Release 1.1
     - Front end, Release 2.0
   * - Cells at synthesis
     - 18,710
     - 18,710
     - 27,248
     - 27,248
   * - Cells placed (sign-off)
     - 22,399
     - 22,705
     - 29,536
     - 29,835
   * - Spare cells (and ties)
     - 0
     - 231 (22)
     - 0
     - 294 (28)
   * - Cell area
     - 3,059.8 um2
     - 3,095.2 um2
     - 4,147.8 um2
     - 4,187.5 um2
   * - Utilization (sign-off)
     - 59.0%
     - 59.2%
     - 54.0%
     - 54.5%
   * - Power
     - 31.46 mW
     - 31.51 mW
     - 16.27 mW
     - 16.36 mW
   * - Setup at SS, hold at FF
     - +4.8 ps, +12.2 ps
     - +13.8 ps, +13.0 ps
     - +3.0 ps, +10.1 ps
     - +3.8 ps, +9.7 ps
   * - Port skew at SS, TT, FF
     - 18.3, 14.4, 16.5 ps
     - 12.0, 14.6, 16.8 ps
     - 7.1, 8.0, 9.3 ps
     - 10.8, 9.4, 9.3 ps
   * - IR drop, VDD and VSS
     - 0.257%, 0.238%
     - 0.259%, 0.148%
     - 0.165%, 0.158%
     - 0.164%, 0.181%
   * - Detailed route
     - 62 min
     - 60 min
     - 29 min
     - 30 min
   * - Spare reach (limit)
     -
     - 28.3 um (35 um)
     -
     - 18.2 um (23 um)

The bank's SS power and timing rest on the SRAM's typical-only model, so
they are estimates. Every spare flop (22 a bank, 28 in the front end) is
clocked from a tree buffer and sits on a scan chain.

.. image:: fst_bank_r2.png

Final bank of the development run, M4 and M5, with its 11 spare clusters
framed in red next to the pipeline control and the purge scan.

Top
---

The top was rebuilt on the partitions' new views in 1 h 44 min: floorplan
2 min, placement 8 min, clock tree 8 min, repair 1 min, global route 1 min, detailed route 44 min, the ECO
stage with its two passes of the detailed router 38 min. The final database
reads setup +10.6 ps at SS and hold +8.0 ps at FF on the flow's extraction,
with 28,770 cells and 294 spares in 14 clusters, and ``spare-check`` passes
on it (reach 60.2 um against 75 um).

Its port skew misses the limit:

::

  6_final: ss port skew 56.1 ps at u_merge.exported\[0\]$_SDFF_PN0_, 1193 port registers from -14.7 to +56.1 ps round the mean of 452.2 ps, 47 over 47.6 ps
  6_final: ff port skew 63.2 ps at u_merge.exported\[3\]$_SDFF_PN0_, 1193 port registers from -29.1 to +63.2 ps round the mean of 274.8 ps, 40 over 47.6 ps

At the clock tree stage the same registers were within 22.5 ps (SS) and 28.6
ps (FF), as in Release 1.1 (23.9 and 31.5 ps). The late registers all hang
on the east edge tree. On the extracted route at FF, its trunk from
``clock_east_trunk_0`` (130 um east of the west edge, in the spine) to
``clock_east_trunk_1`` takes 101.7 ps against 61.0 ps in Release 1.1, and its
middle buffer's wire to the leaf chains 59.7 ps against 49.7 ps. In Release
1.1 the trunk net was routed mostly on M6 and M7 (83 um of M6, 21 um of M7,
46 um of M4). In this run it lies mostly on M4 (127 um of M4, 20 um of M5
and 57 um of M7 in the final DEF, summed by wire segment), and M4's
resistance per um is 1.7 times M6's in the kit's estimates. The
trunk crosses the spine where the control, merge and sensor-port clusters now
stand, and the router took a different layer for it. The delay chains of the
edge trees are tuned at the clock tree stage on placement estimates, so a
trunk that routes slower moves every port register behind it late against
the mean. The fix belongs at the cause: the edge trees' trunk nets must be
routed on M6 and M7 whatever the cells beneath them (a layer range or guides
for those nets, set before global route), and the delay chains then tuned
against that route. That is the next run's first change.

Sign-off of the top (``--record``) gave SIGNOFF FAIL with 27 checks passed
and three failed, now listed in ``signoff/pending``:

::

  FAIL  clocks       port_skew/func/SS/clk 0.056068 ns (at most 0.0476), u_merge.exported[0]$_SDFF_PN0_/CLK at 0.5083, mean 0.4522; 47 of 1193 port registers over
  FAIL  electrical   slew/func/SS 1 pins over; worst u_capture_east.out_data[428]$_DFF_P_/D 0.4245 ns (at most 0.32)
  FAIL  routing      rules/Metal_Spacing/M5 1 in violations.txt: VDD and sensor_cmd[4] at 185.316 229.731 um

The slew miss is on the last wire of capture bit 428: its repeater, a
BUFx6f at (171.4, 223.0) um just west of the sensor's keep-out, drives 184 um
of M5 to M7 to the stage-2 register at (344.3, 240.0) um. Why that repeater
stands so far west, and the cause of the M5 marker between VDD and a sensor
command wire beside the sensor, were not found in this run. Every other
check passed, among them the bench, the gate-level runs from random starts
(24 of 24), coverage, mutants, equivalence, the RTL check, LVS, DRC, IR drop,
slack and the goals. ``--release`` was not run on the top.

The top also added 2,452 hold buffers in its repair stage against 1,721 in
Release 1.1, and 17 in the ECO stage against 104. The register tree came 16
ps earlier at SS (466.2 ps against 482.6 ps, five root delay buffers
against six), because the partitions' registers now arrive a little
earlier, and the paths from the top into the partitions need more hold
delay at FF. The edge trees took 178 (west) and 269 (east) delay buffers
against 179 and 274.

.. list-table::
   :header-rows: 1

   * - Top figure
     - Release 1.1
     - Release 2.0, development run
   * - Cells at synthesis
     - 21,313
     - 21,374
   * - Cells placed (sign-off)
     - 28,606
     - 28,798
   * - Spare cells (and ties)
     - 0
     - 294 (28)
   * - Cell area
     - 3,952.0 um2
     - 3,989.5 um2
   * - Utilization (sign-off)
     - 75.4%
     - 75.5%
   * - Power
     - 161.5 mW
     - 162.0 mW
   * - Setup at SS, hold at FF
     - +39.2 ps, +8.7 ps
     - +8.2 ps, +8.0 ps
   * - Port skew at SS, TT, FF
     - 35.7, 25.5, 28.6 ps
     - 56.1, 61.4, 63.2 ps (limit 47.6 ps)
   * - IR drop, VDD, VSS, VDDA
     - 1.03%, 0.93%, 0.03%
     - 1.12%, 0.89%, 0.03%
   * - Detailed route, ECO stage
     - 40 min, 35 min
     - 44 min, 38 min

.. image:: fst_top_r2.png

Final top of the development run, M4 and M5, with the partitions and the
sensor framed in grey and its 14 spare clusters in red.

Causes of the top's three misses
--------------------------------

Each cause was read from the development run's databases and sign-off files
(6_final.odb and .spef, 5_detail.odb, 5_repair.odb, ``timing/func/SS`` and
``routing/violations.txt``), and its fix went into the flow at 40f0f58 and
65311f2.

**Capture bit 428 (slew).** Over the east banks the grid lays a band of four
wide M6 straps across the middle of each bank's supply pins (plan, Power
grid). Over bank 1 its two VDD straps stand at 222.28 to 222.82 um and
223.62 to 224.17 um, and bit 428's repeater row (223.0 um) lies in the 0.8 um
between them. The detailed route of its last net found no free M6 track
there for the whole bank: it wove between two M6 tracks, 3.5 um apart, about
every 8 um, with a short M7 jog at each change. The net read 61.8 fF and
424.5 ps of slew at SS (``report_net`` and ``report_checks`` on the flow's
extraction), where the 132 bits in the same lane averaged 132 ps and the
next worst read 224 ps; bits 424 to 429, which crossed in the same band,
read 195 to 281 ps. The floorplan now keeps every crossing row 1.9 um or
more from the middle of each bank's supply pins, which excludes the four
bands (212.30 to 216.19, 220.94 to 224.83, 71.90 to 75.79 and 63.26 to 67.15
um in the rebuilt top).

**M5 spacing beside the sensor.** The sensor's signal pins are reached through
an M5 corridor across the keep-out's south side (184.2 to 195.0 um). The
top's M5 straps under the corridor ended at the keep-out's edge (229.79 um).
Placement put the driver of ``sensor_cmd[4]`` in the row along that edge, at
(185.3, 229.7) um, and its via stack reached M5 24 nm from the end of the VDD
strap at 185.33 um, which the detailed router reported as its one remaining
violation. The M5 straps under the corridor now end 2 um short of the
keep-out (227.63 um for VDD in the rebuilt floorplan), so the corridor's nets
leave M5 where no strap ends.

**Port skew.** The development run routed the clock nets that drive no
register on M4 to M7. Repeating that global route on the development run's
repaired top gave the east edge trunk 130 um of M4 guides again, and the
port registers 50.9 ps (SS) and 47.9 ps (FF) on its estimates. With those nets on M6
and M7 alone, the trunk went to M6, but the west edge root's net, which
reaches a branch 93 um east across the front end, went round the front end's
north end (361 um of M7 for a 341 um span), and ``u_reset.pin``'s leaf came
67.5 ps after the mean at SS. With M5 to M7 the roots took other detours and
the worst register read 137.5 ps. The route of these long nets shifts with
every change of layers or placement, while the edge trees' delay chains are
tuned at the clock tree stage, on placement estimates. The route stage
therefore now routes those nets on M6 and M7 and then retunes the edge
trees' leaf delay chains on the global route (plan, Clock, reset and modes):
on the development run's repaired top, a retune to 16 ps took out 115
delay buffers and put in 17.

Rebuilt top
-----------

The top was rebuilt in the working checkout on the same partition views,
with the fixes above. Its floorplan, placement, clock tree and repair stages
ran on the sources of 65311f2, its route, detailed route, extraction and ECO
stages on those of 7c9238a, but for a corrected comment in the top's ECO
script and the partitions' ECO padding, which the top does not use (both
below). Two of its stages failed on the way, and both causes
are now fixed in the flow:

- The first route stage stopped in the repair after the retune with EST-0104
  (inconsistent parasitics state). The retune edits the database outside the
  resizer, and the estimator then kept a list of changed nets that only an
  estimate from placement empties; the route stage now makes one after the
  retune (65311f2).
- The first ECO stage, 40 min in, failed the placement check after fill
  (DPL-0033): ``clock_west_north_9_A_delay_6``, a delay buffer of the west
  edge tree, abutted ``spare_capture_west_1_0`` inside the spare's padding
  of two sites. The top's route stage, which legalises after the retune and
  after its repair, was the one stage of the top that did not pad the
  spares. It now does. Before that cause was found, the ECO round's new cells
  were given at least the spares' padding (b6e4952, whose commit message
  names a hold buffer as the intruder, which the debug session then showed
  to be wrong); that stays, since the legaliser keeps only a moving cell's
  own padding clear of its locked neighbours, and the partitions' ECO round
  now does the same (7c9238a). The check after fill has found no ECO cell
  inside a spare's padding in any run so far. The partitions' change was
  tried on the front end's development database, whose ECO round adds cells:
  the check after fill passed and the flow read setup +4.6 ps and hold
  +9.7 ps; the bank's round adds none. The top's ECO script got a corrected
  comment after the rebuilt top's ECO stage ran.

A release run was started twice on a fresh clone during this work and
stopped by hand both times, so neither counts as a release run: at 40f0f58
after two minutes, when the development build's route stage met EST-0104,
and at 65311f2 at 05:07 UTC, in its top's detailed route, after the
development build's ECO stage had failed the check after fill, which the
release run would have met in the same way. Its partitions had been built
and the front end signed off (SIGNOFF PASS under ``--record`` and
``--release``) by then.

Port skew through the rebuild, worst port register off the mean of the top's
registers (the flow's own figures at SS and FF; TT only at sign-off):

.. list-table::
   :header-rows: 1

   * - Stage
     - SS
     - FF
   * - Clock tree, placement estimates
     - 22.6 ps
     - 26.1 ps
   * - Global route, before the retune
     - 87.0 ps (``u_reset.pin``)
     - 64.0 ps
   * - Global route, after the retune (91 delay buffers out, 19 in)
     - 16.7 ps
     - 15.5 ps
   * - Extracted detailed route
     - 30.6 ps
     - 36.5 ps
   * - Sign-off (``--record``)
     - 30.5 ps
     - 36.5 ps (TT 33.5 ps)

The extracted route read 14 ps (SS) and 21 ps (FF) further from the mean than
the global route's estimates, as Release 1.1's did (13.5 to 36.4 ps at SS).
The retune's limit of 16 ps leaves that much room under the target of 37.6
ps, and sign-off's worst, 36.5 ps at FF, lies 11.1 ps inside the limit.

Sign-off of the rebuilt top (``--record``) gave SIGNOFF FAIL with 29 checks
passed and one failed, ``electrical``:

::

  fail slew/func/SS: 2 pins over; worst u_capture_east.out_data[464]$_DFF_P_/D 0.4053 ns (at most 0.32), u_capture_east.out_data[452]$_DFF_P_/D 0.3506 ns (at most 0.32)

``clocks`` (port skew), ``routing`` and ``drc`` pass: the port skew, the
M5 marker and bit 428's slew are gone. Under ``--release`` it gave SIGNOFF FAIL with 30 passed, among them ``record``, and the same ``electrical`` miss. The two pins now over
are bits 452 and 464 of the north half, whose repeaters stand in lane 0 of
the gap at (171.4, 271.4) and (171.4, 273.8) um, north of the sensor's
keep-out, and whose stage 2 registers lie in the keep-out's band, at 250.3
and 255.7 um. In the final DEF their last nets run 172.7 and 172.4 um on M4
over bank 1 (the rest M5, and M3 and M7), where their neighbours run on M6
(bit 463: 129.3 um of M6 and 18.6 um of M7). M4's resistance per um is 1.7
times M6's. Both nets were within 1.5 times their pin distance, so the route
stage gave them no planned route. The next fix at this cause: planned guides
on M6 for every capture net that the global router puts on M4 or below over
a bank, not only for those that it sends out of their way. The two misses
stand in ``signoff/pending``. This is the second attempt at the top's slew;
the first fixed the supply band that held bit 428.

.. list-table::
   :header-rows: 1

   * - Top figure
     - Release 1.1
     - First build
     - Rebuilt top
   * - Cells at synthesis
     - 21,313
     - 21,374
     - 21,374
   * - Cells placed (sign-off)
     - 28,606
     - 28,798
     - 28,189
   * - Spare cells (and ties)
     - 0
     - 294 (28)
     - 294 (28)
   * - Cell area
     - 3,952.0 um2
     - 3,989.5 um2
     - 3,942.7 um2
   * - Utilization (sign-off)
     - 75.4%
     - 75.5%
     - 75.4%
   * - Power
     - 161.5 mW
     - 162.0 mW
     - 161.9 mW
   * - Setup at SS, hold at FF
     - +39.2 ps, +8.7 ps
     - +8.2 ps, +8.0 ps
     - +37.8 ps, +8.6 ps
   * - Port skew at SS, TT, FF
     - 35.7, 25.5, 28.6 ps
     - 56.1, 61.4, 63.2 ps
     - 30.5, 33.5, 36.5 ps
   * - IR drop, VDD, VSS, VDDA
     - 1.03%, 0.93%, 0.03%
     - 1.12%, 0.89%, 0.03%
     - 1.22%, 0.96%, 0.03%
   * - Edge trees' leaf delay buffers, west and east (clock tree stage)
     - 179, 274
     - 178, 269
     - 178, 270; the route stage took out 91 and put in 19
   * - Cells named ``hold*`` in the final database
     - 3,555
     -
     - 2,785
   * - Top register skew at SS (``clock-report``)
     - 97.7 ps
     -
     - 167.6 ps
   * - Detailed route, ECO stage
     - 40 min, 35 min
     - 44 min, 38 min
     - 35 min, 28 min (ECO route 26.4 min)

The rebuilt top's sum of IR drop with the bank is 1.483% on VDD and with the
front end 1.144% on VSS, under the 2% budget (``ir-split``). Its register
skew at SS rose to 167.6 ps, the latest register at 602.0 ps against a mean
of 465.4 ps; which register that is, and why, was not examined. The count of
``hold*`` cells was not taken on the first build's final database, which the
rebuild overwrote. Own checks on the development builds, all passing:
``xcheck``, the scan shift through every chain of all three levels (eight
top chains of 2,854 or 2,855 flops), the spare check at all three (top reach
60.2 um against 75 um), flat timing (setup +26.7 ps at SS, hold +7.7 ps at
FF in ``func``; +2,745.5 ps and +7.7 ps in ``shift``), the Vt share (0% SLVT
of 148,844 cells), the clock report and the IR split. ``script-checks-bad``
passed: each of those checks failed on its bad input.

.. image:: fst_top_r2b.png

The rebuilt top's final database, M4 and M5, with the partitions and the
sensor framed in grey and its 14 spare clusters in red, drawn by
``make fst_top-picture``.

Not checked yet
---------------

No release run has been made, so the targets table and the interface
document's [Release] figures are still those of Release 1.1 and 1.2. The
partitions' ECO padding (7c9238a) ran only on the front end's development
database, outside the flow's own build. The liberty check of the rebuilt
top, its hand-off views and ``make handoff`` were not run. The partitions
were not rebuilt after the first development run; their sign-off ran again
beside the rebuilt top with the same verdicts. The register behind the top's
register skew of 167.6 ps at SS was not found.
