Top route: partition nets in the spine, and the top's clock tree
=================================================================

We took the placed top toward routing on the partition views of the last
session, copied aside as a snapshot: the bank's abstract from its routed
database and the front end's from its column version. Every timing figure
below rests on those abstracts, their ideal-clock latencies and the SRAM's
typical-only model, so all of them are estimates. The top got its clock tree,
but its global route is not closed, so detailed routing, extraction, the ECO
stage and sign-off were not run.

Why the global route overflowed
-------------------------------

Rerunning the old global route (FastRoute, adjustment 0.25, three congestion
iterations) on the old placement gave the same picture as the record Top
floorplan::

  Layer   Resource   Demand   Usage (%)   Total Overflow
  M4        679391   169796     24.99%          13325
  M5        642158    51185      7.97%           1553
  M6       1017236   319027     31.36%           5694
  M7       1548723    39342      2.54%            598
  Total    5482443   859154     15.67%          21220

Every net between two partitions has its pins on M4 (front end) or M5 (banks),
and the global router takes a net's lowest layer from its pins. The route
guides show it: the 528 request bits use M4 to M7 only (6,150, 4,623, 3,208
and 729 guide boxes on M4, M5, M6 and M7), never M2 or M3. FastRoute's first pass is
two-dimensional and counts M2 and M3 as capacity for every net, so the spine
looked only just full there (2D overflow of 1 to 3 per gcell), and layer
assignment then found M4 and M6 far over. That is why a 26 um spine still
overflowed on M4.

We drew the guide usage of each layer into maps (build/fst_top/reports/
congestion/) and counted the nets that cross the spine. At x = 240 um the
12.96 um spine carried 543 nets, 382 of them between top cells. The export
merge's output register sat with the merge in the sensor gap at x = 198 um,
140 um from its pins, and its wires ran east along the spine beside the
FIFO outputs of banks 1 and 3 running west into the merge. M6 over the banks
was nearly empty. A second hot strip lay in the 2 um margin north of the
core: capture bits whose stage 2 flop stood in the keep-out's rows had no
repeater and passed the keep-out on its north side, on M2, M4 and M6.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The export link's output register and its skid entries stand at the
       export pins in the east strip, like capture stage 2.
     - The output bus left the spine, and the exp_ready path no longer
       crosses the die (placement worst slack +29.0 ps in that trial, against
       +2.7 ps before).
   * - Every capture bit gets its repeater in the gap. A bit whose stage 2
       row lies in or north of the keep-out gets it in the nearest free rows
       below the keep-out.
     - Nothing passes north of the keep-out, and stage 2 still fills the
       whole east strip, which the check of the widest empty area needs.
   * - Rows north of the keep-out thinner than 2.16 um are removed.
     - At a taller spine the sensor moved down half a micron, and two rows
       were left there without an M5 strap (PSM-0069).
   * - Global route with CUGR, which routes in three dimensions, and layer
       adjustments of 0.9 (M2), 0.6 (M3), 0.15 (M4, M5) and 0.1 (M6, M7).
     - CUGR moved the request buses onto M6 over the banks. M2 and M3 are
       what the top's dense rows use for pin access.

.. list-table:: Global route overflow, by router and setting
   :header-rows: 1

   * - Placement
     - Router and adjustments
     - Overflow
   * - old (12.96 um spine)
     - FastRoute, 0.25 on M2 to M7
     - 21,220 (M4 13,325, M6 5,694)
   * - old
     - FastRoute, 0.55, 0.35, 0.25, 0.25, 0.15, 0.15
     - 12,483 (M4 6,423, M6 4,630)
   * - old
     - FastRoute, as above and 0.9 on M2 in the spine
     - 9,439 (M4 2,163, M6 6,486)
   * - old
     - CUGR, 0.25 on M2 to M7
     - 23,378
   * - old
     - CUGR, 0.65, 0.4, 0.15 on M4 to M7
     - 552
   * - exports at their pins (12.96 um)
     - CUGR, 0.65, 0.4, 0.15, 0.15, 0.05, 0.05
     - 470
   * - exports at their pins (17.28 um)
     - CUGR, same
     - 208
   * - exports at their pins (21.6 um)
     - CUGR, 0.65, 0.4, 0.15, 0.15, 0.1, 0.1
     - 357
   * - exports at their pins (17.28 um), after the clock tree
     - CUGR, 0.9, 0.6, 0.15, 0.15, 0.1, 0.1
     - 19
   * - same
     - FastRoute, same adjustments
     - 8,210 (M4 1,783, M6 5,722)
   * - all changes, 12.96 um spine (final scripts)
     - CUGR, 0.65, 0.4, 0.15, 0.15, 0.1, 0.1
     - 507
   * - same
     - CUGR, 0.9, 0.6, 0.15, 0.15, 0.1, 0.1
     - 35 (652,809 um of wire)
   * - same
     - FastRoute, same adjustments
     - 10,484 (M2 239, M3 6, M4 1,718, M5 78, M6 8,413, M7 30)

A taller spine halved CUGR's overflow from 12.96 to 17.28 um and did nothing
more at 21.6 um, and at 17.28 um the spine itself left a 14 um square without
top logic, against the specification's 12 um for a plain channel. The spine
is back at 12.96 um, so the plan's floorplan is unchanged.

Where it stands
---------------

The low overflows are not a routable result. CUGR reaches them by long detours
of the merge's nets: on the final placement its wire grows to 653,000 um
against 577,000 um in FastRoute's route, and on the global-route estimate
after the clock tree (17.28 um run) one AO21x1 in the merge drives 139 to 173
fF, a wire of about 1 mm, and the worst setup slack reads -1.7 ns (M2 at 0.65)
and -2.6 ns (M2 at 0.9)::

  place5027/Y (BUFx3_ASAP7_75t_R)    169.5 fF   312.3 slew
  _21513_/Y (AOI211x1_ASAP7_75t_R)   2566.0 ps
             -2631.0   slack (VIOLATED)

On the final scripts' tree (12.96 um spine) it is the same: CUGR leaves an
overflow of 40 with 673,608 um of wire, and the worst setup slack on its
estimate reads -1,168.6 ps, behind a BUFx3 that drives 151.5 fF.

The congestion sits where the spine enters under the east banks (x about
205 um), and it is the merge's traffic: the FIFO outputs of banks 1 and 3
running west into the merge in the sensor gap and its 128-bit result running
east to the export register. The next step is to place the merge's selection
next to the export register and to keep each bank's receive FIFO at that
bank's export pins, so that only the FIFO outputs of banks 0 and 2 cross the
east banks' entry. The route stage stops on any overflow, so detailed
routing was not started.

Clock tree
----------

The tree builder makes one tree for the top's registers and clock gates with
the partitions' and the sensor's clock pins taken off the net. Its single tree
left the capture bus's first stage (west corners) about 100 ps and the east
strip about 75 ps after the mean, and both are port registers. Those flops
now get small trees of their own from the clock port, one buffer for each
half and one leaf for 16 flops, each delayed at its root until its mean meets
the rest. The partitions hang on a branch of their own: two trunk buffers
along the spine and one buffer for each column of clock pins (a north and a
south bank, or the front end). Each partition's registers count as its pin
arrival plus the latency of its own timing model (max_clock_tree_path, 240.4
ps for the bank and 162.7 ps for the front end at SS). The register tree
waits for the latest partition, and early pins get buffers until they are
within half a buffer. The sensor hangs at register depth.

After the tree and hold repair, on placement parasitics (final scripts,
12.96 um spine)::

  4_cts: WNS 0.0 ps, TNS 0.0 ps, worst hold slack 15.0 ps
  4_cts: worst setup slack 21.9 ps
  4_cts: mean register clock arrival 445.8 ps at ss, 278.5 ps at ff

.. list-table:: Clock arrival after the tree (sign-off's mean, midway between early and late)
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - Top registers, mean
     - 445.8 ps
     - 278.5 ps
   * - Top registers, spread (late at SS, early at FF)
     - 454 to 531 ps (77 ps)
     - 235 to 295 ps (60 ps)
   * - Bank registers (pin + model latency), from the mean
     - -3 ps (banks 0, 2), -24 ps (banks 1, 3)
     - +9 ps, +10 ps
   * - Front-end registers (pin + model latency)
     - -6 ps
     - -9 ps
   * - Sensor clock pin
     - +38 ps
     - +41 ps

.. list-table:: Worst slack by interface after the tree (placement parasitics, estimates)
   :header-rows: 1

   * - Paths
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Into the sensor (cmd, 150 ps setup)
     - +469.8
     - +15.6
   * - Out of the sensor (reading, valid 350 ps after the clock)
     - +397.4
     - +38.7
   * - Into the banks
     - +202.8
     - +72.5
   * - Out of the banks
     - +156.5
     - +15.0
   * - Into and out of the front end
     - +139.0
     - +15.1
   * - exp_ready into the export register
     - +21.9
     - +40.9

Hold repair inserted 2,178 buffers.

Scan
----

The top's eight chains are stitched by location after global placement. The
chain lengths now come from the partitions' own stitching (their placement
logs), and the top's 4,905 flops bring every chain to within one flop of the
mean: 2,829 and 2,830 flops on the snapshot's views. A flop that samples a
top input port directly is never a chain's last element. The order and
lengths go to build/fst_top/reports/scan_chains.txt, one line for each chain
(chain K LENGTH) and one for each element in shift order (K POSITION flop
INSTANCE, or K POSITION segment INSTANCE SEGMENT LENGTH). scan_en stays an
unregistered, buffered net.

Not run or not checked
----------------------

- Detailed routing, antenna check, extraction, the ECO stage and fill: the
  stages exist (make fst_top-detail, fst_top-extract, fst_top-eco) but have
  not run, since the global route is not closed.
- The sign-off run of placement, macros, grid, routing, antenna, slack,
  clocks and electrical: it needs the final database.
- The flow was run on the snapshot of the partition views, not on the views
  that the partitions are rebuilding.
- The floorplan check (make fst_top-floorplan-check) and the sensor check
  pass on the final scripts' placement: widest empty area 12 um, aspect
  1.22, eight chains of 2,829 and 2,830 flops, keep-out clear. At 17.28 um
  the floorplan check failed on a 14 um empty square in the spine.

On the partitions' signed-off views
-----------------------------------

The top was then rebuilt from synthesis on the views of the partitions that
pass sign-off (the bank now 121.4 x 126.1 um with its SRAMs turned, review row
I2), copied aside as a second snapshot. The die became 350.8 x 270.8 um
(aspect 1.30), and the floorplan and sensor checks pass on it.

.. list-table::
   :header-rows: 1

   * - Stage (commits 1c8f27c to b40ed6e)
     - Setup at SS
     - Hold at FF
     - Overflow
     - Mean register clock arrival SS / FF
   * - Placement
     - -34.2 ps
     - +2.6 ps
     -
     -
   * - Clock tree
     - 0 (+15.6 ps)
     - -6.4 ps
     -
     - 516.6 / 319.5 ps
   * - Repair at global route (CUGR, 0.65 and 0.4 on M2 and M3)
     - -850.7 ps
     - -142.1 ps
     - 973
     - 641.9 / 422.2 ps
   * - Global route of the repaired database
     -
     -
     - 693
     -

After the tree the bank registers sat 14 to 31 ps before the top's mean at
SS and 15 to 19 ps after it at FF, the front end's within 5 ps, and the
sensor's clock pin 24 ps after. On the global route the same detours as
before appear: the worst setup path runs into the merge's output register
(``u_merge.u_output.out_data[86]``), and hold misses at the merge's receive
registers from the banks' ``evx`` pins, where the detoured clock trunk now
reaches the top's registers later than the partitions' (mean arrival up by
125 ps at SS between placement and global-route estimates).

Setup repair at global route made no pass in ten minutes on 735 endpoints,
and hold repair none in fifteen on 1,369, so both now run only while setup is
within -100 ps (the ECO's floor). The route stage stopped at an overflow of
693 against its limit of 600, so detailed routing, extraction, the ECO, the
top's GDS and its sign-off run were not reached in this session.

What limits the top is the merge's traffic where the spine enters under the
east banks. The next attempt places the merge's selection at the export
register and each bank's receive FIFO at that bank's ``evx`` pins, so that
only the FIFO outputs of banks 0 and 2 cross the east banks' entry, and
counts the spine's demand by layer before routing.
