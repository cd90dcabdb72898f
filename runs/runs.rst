Runs
====

One row for each run that reached a stage worth keeping. Timing is at SS
(setup) and FF (hold) with 5% derates and 30 ps of setup uncertainty, on
placement or global-route parasitics and the SRAM's typical-only model, so
every figure is an estimate. Area is standard-cell area by the plan's
definition of utilization. The top's first runs used partition abstracts
written from the partitions' latest databases (bank after its clock tree,
front end after global route), with ideal-clock timing models, and the rows
marked so use the views of the signed-off partitions.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Utilization
   * - place-1
     - 7fda04b
     - ``fst_front``
     - placement
     - 0 (+26.3)
     - 0
     - +2.8
     - 
     - 
     - 50.8%
   * - route-1
     - 7fda04b
     - ``fst_front``
     - global route
     - 0 (+5.8)
     - 0
     - 0.0
     - 0
     - not run
     - 52.4%
   * - place-1
     - 7fda04b
     - ``fst_bank``
     - placement
     - -19.3
     - -142.1
     - -9.6
     - 
     - 
     - 53.8%
   * - cts-1
     - 7fda04b
     - ``fst_bank``
     - clock tree
     - 0 (+16.5)
     - 0
     - -11.8
     - 
     - 
     - 61.8%
   * - route-1
     - 7fda04b
     - ``fst_bank``
     - global route, stopped
     - 
     - 
     - 
     - 15,267
     - not run
     - 61.8%
   * - place-1
     - 082083e
     - ``fst_top``
     - placement
     - 0 (+25.2)
     - 0
     - -96.4 (ideal clock)
     - 
     - 
     - 10.6%
   * - place-2
     - cf69a3c
     - ``fst_front`` (column)
     - placement
     - 0 (+20.2)
     - 0
     - +2.5
     - 
     - 
     - 51.4%
   * - route-2
     - cf69a3c
     - ``fst_front`` (column)
     - global route
     - 0 (+3.1)
     - 0
     - +0.6
     - 0
     - 
     - 52.8%
   * - final-1
     - cf69a3c
     - ``fst_front`` (column)
     - detailed route, extracted
     - -5.5
     - -11.6
     - -2.9
     - 0
     - 0 router markers in the flow; 9,062 in sign-off
     - 52.8%
   * - place-2
     - cf69a3c
     - ``fst_bank`` (one channel per SRAM)
     - placement
     - -15.2
     - -15.2
     - +2.5
     - 
     - 
     - 54.6%
   * - cts-2
     - cf69a3c
     - ``fst_bank`` (one channel per SRAM)
     - clock tree
     - 0 (+4.4)
     - 0
     - -5.2
     - 
     - 
     - 61.3%
   * - route-2
     - cf69a3c
     - ``fst_bank`` (one channel per SRAM)
     - global route
     - 0 (+0.5)
     - 0
     - -18.4
     - 0
     - 
     - 61.9%
   * - final-1
     - cf69a3c
     - ``fst_bank`` (one channel per SRAM)
     - detailed route, extracted
     - -10.7
     - -28.9
     - -17.5
     - 0
     - 0 router markers in the flow
     - 61.9%

   * - place-2
     - uncommitted
     - ``fst_top`` (spine 12.96 um)
     - placement, global route
     - 0 (+2.7)
     - 0
     - -21.8 (ideal clock)
     - 19,649
     - 
     - 18.9%
   * - place-3
     - ec850ae
     - ``fst_bank`` (strip between the middle channels)
     - placement
     - 0 (+24.0)
     - 0
     - -6.6
     - 
     - 
     - 55.0%
   * - cts-3
     - ec850ae
     - ``fst_bank`` (strip)
     - clock tree
     - -2.3
     - -2.3
     - -21.1
     - 
     - 
     - 62.2%
   * - route-3
     - ec850ae
     - ``fst_bank`` (strip)
     - global route
     - -1.3
     - -1.3
     - -20.8
     - 0
     - 
     - 63.2%
   * - final-2
     - ec850ae
     - ``fst_bank`` (strip)
     - ECO, flow extraction
     - -7.5
     - -29.8
     - -2.1
     - 0
     - 0 router markers
     - 63.3%
   * - final-2
     - ec850ae
     - ``fst_bank`` (strip)
     - sign-off, zero hold budget
     - 0 (+5.6)
     - 0
     - -5.0
     - 0
     - 0 markers
     - 63.3%
   * - place-3
     - ec850ae
     - ``fst_front`` (column)
     - placement
     - 0 (+20.2)
     - 0
     - +2.5
     - 
     - 
     - 51.5%
   * - cts-3
     - ec850ae
     - ``fst_front`` (column)
     - clock tree
     - 0 (+19.4)
     - 0
     - +14.6
     - 
     - 
     - 54.0%
   * - route-3
     - ec850ae
     - ``fst_front`` (column)
     - global route
     - 0 (+13.4)
     - 0
     - +15.0
     - 0
     - 
     - 54.1%
   * - final-2
     - ec850ae
     - ``fst_front`` (column)
     - ECO, flow extraction
     - 0 (+5.4)
     - 0
     - +8.1
     - 0
     - 0 router markers
     - 54.1%
   * - final-2
     - ec850ae
     - ``fst_front`` (column)
     - sign-off
     - 0 (+2.2)
     - 0
     - +9.7
     - 0
     - 0 markers
     - 54.1%
   * - cts-1
     - 1c8f27c
     - ``fst_top`` (previous partition views)
     - clock tree
     - 0 (+21.9)
     - 0
     - +15.0
     - 
     - 
     - 20.3%
   * - route-1
     - 1c8f27c
     - ``fst_top`` (previous partition views)
     - global route, stopped
     - 
     - 
     - 
     - 40 (CUGR, by detours); 10,484 (FastRoute)
     - 
     - 
   * - place-3
     - 1c8f27c
     - ``fst_top`` (signed-off partition views)
     - placement
     - -34.2
     - -87.6
     - +2.6
     - 
     - 
     - 19.7%
   * - cts-3
     - 1c8f27c
     - ``fst_top`` (signed-off partition views)
     - clock tree
     - 0 (+15.6)
     - 0
     - -6.4
     - 
     - 
     - 21.1%
   * - route-3
     - b40ed6e
     - ``fst_top`` (signed-off partition views)
     - global route, stopped
     - -850.7
     - -61,609
     - -142.1
     - 693 (CUGR)
     - 
     - 22.3%
   * - cts-4
     - 730ffe8 (east spine 22.95 um)
     - ``fst_top`` (signed-off partition views)
     - clock tree, global route tried
     - 0 (+15.8); -949.3 on the global-route estimate
     - 0; -45,817 on the estimate
     - +10.2
     - 286 (CUGR)
     - 
     - 18.6%
   * - route-4
     - 730ffe8
     - ``fst_top`` (signed-off partition views)
     - global route, detailed route stopped
     - -500.1
     - -9,694.5
     - -16.5
     - 70 (CUGR)
     - 59 after 5 iterations, all at the sensor's pins
     - 16.6%
   * - place-5
     - 730ffe8 with a blockage north of the keep-out
     - ``fst_top`` (signed-off partition views)
     - legal placement failed (DPL-0036, 30 cells)
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-5
     - fc1018b
     - ``fst_top`` (signed-off partition views)
     - global route
     - -667.0
     - -15,879.0
     - -60.5
     - 51 (CUGR)
     - 
     - 16.7%
   * - final-5
     - fc1018b
     - ``fst_top`` (signed-off partition views)
     - detailed route, ECO, fill (extracted)
     - -397.5
     - -4,746.9
     - -13.8
     - 
     - 0 (router)
     - 17.0%
   * - place-6
     - 43b34c9 (bank 880494a)
     - ``fst_top`` (signed-off partition views)
     - placement
     - 0 (+24.8)
     - 0
     - +3.0
     - 
     - 
     - 15.2%
   * - route-6
     - 43b34c9 (bank 880494a)
     - ``fst_top`` (signed-off partition views)
     - global route, after its repair round
     - -76.1
     - -107.1
     - +14.9
     - 15 (CUGR)
     - 
     - 17.0%
   * - detail-6
     - 43b34c9 (bank 880494a)
     - ``fst_top`` (signed-off partition views)
     - detailed route, extracted
     - 0 (+37.1)
     - 0
     - +3.4
     - 
     - 0 (router)
     - 17.0%
   * - final-6
     - 1138008 (bank 880494a)
     - ``fst_top`` (signed-off partition views)
     - ECO round (three route attempts), filled, extracted, GDS
     - 0 (+33.5)
     - 0
     - +6.3
     - 
     - 
     - 17.0%
   * - route-7
     - ea64b52 (bank 880494a)
     - ``fst_top`` (signed-off partition views)
     - global route, after its repair round
     - 0 (+13.0)
     - 0
     - +15.0
     - 17 (CUGR)
     - 
     - 16.6%
   * - route-8
     - bd85276 (bank 880494a)
     - ``fst_top`` (signed-off partition views)
     - global route, after its repair round
     - 0 (+16.7)
     - 0
     - +15.0
     - 18 (CUGR)
     - 
     - 17.0%
   * - detail-8
     - bd85276 (bank 880494a)
     - ``fst_top`` (signed-off partition views)
     - detailed route, extracted
     - 0 (+23.7)
     - 0
     - -5.2
     - 
     - 0 (router)
     - 17.0%
   * - final-8
     - f51c2f9 (clean clone)
     - ``fst_top`` (signed-off partition views)
     - ECO round (four route attempts), filled, sign-off
     - -50.6
     - -1,442
     - +8.4
     - 
     - 
     - 17.1%
   * - final-9
     - 14d2762 (clean clone, release)
     - ``fst_top`` (signed-off partition views)
     - ECO round on placement estimates (three route attempts), filled, sign-off
     - 0 (+45.0)
     - 0
     - +9.6
     - 
     - 0
     - 17.1%
   * - route-A
     - 4da2806 with the scan-chain change of aebc95d
     - ``fst_top`` (signed-off partition views)
     - detailed route, extracted, sign-off timing
     - 0 (+45.7)
     - 0
     - +7.5 (sign-off)
     - 19
     - 0
     - 16.9%
   * - route-B
     - aebc95d
     - ``fst_top`` (signed-off partition views)
     - detailed route, extracted, sign-off timing
     - 0 (+40.5)
     - 0
     - +6.6 (sign-off)
     - 19
     - 0
     - 16.9%
   * - final-B
     - aebc95d
     - ``fst_top`` (signed-off partition views)
     - ECO (two route attempts, 93 markers left), sign-off timing
     - 0 (+35.6)
     - 0
     - +8.8 (sign-off)
     - 
     - 93
     - 17.0%
   * - release-1.1
     - 4aa7c92 (clean clone, release)
     - ``fst_bank``
     - final, sign-off and release run
     - 0 (+4.8)
     - 0
     - +12.2
     - 0
     - 0
     - 62.9%
   * - release-1.1
     - 4aa7c92 (clean clone, release)
     - ``fst_front``
     - final, sign-off and release run
     - 0 (+3.0)
     - 0
     - +10.1
     - 0
     - 0
     - 54.0%
   * - release-1.1
     - 4aa7c92 (clean clone, release)
     - ``fst_top`` (signed-off partition views)
     - ECO (one route attempt, clock nets kept), filled, sign-off and release run
     - 0 (+39.2)
     - 0
     - +8.7
     - 19
     - 0
     - 16.9%
   * - eco1-dev
     - 6231a9f (Release 1.1's databases, copied)
     - ``fst_top_eco1`` (ECO 1 on Release 1.1's top)
     - ECO (12 cells, 31 nets routed, one attempt), filled, sign-off and release run
     - 0 (+39.1)
     - 0
     - +8.7
     - 
     - 0
     - 16.9%
   * - release-1.2
     - a8553c8 (clean clone, release)
     - ``fst_bank``
     - final, sign-off and release run
     - 0 (+4.8)
     - 0
     - +12.2
     - 0
     - 0
     - 62.9%
   * - release-1.2
     - a8553c8 (clean clone, release)
     - ``fst_front``
     - final, sign-off and release run
     - 0 (+3.0)
     - 0
     - +10.1
     - 0
     - 0
     - 54.0%
   * - release-1.2
     - a8553c8 (clean clone, release)
     - ``fst_top`` (Release 1.1 top)
     - ECO (one route attempt), filled, sign-off OPEN and release run FAIL on the ``sensor`` miss
     - 0 (+39.2)
     - 0
     - +8.7
     - 19
     - 0
     - 16.9%
   * - release-1.2
     - a8553c8 (clean clone, release)
     - ``fst_top_eco1`` (ECO 1)
     - ECO 1 (12 cells, 31 nets, one attempt), filled, sign-off and release run
     - 0 (+39.1)
     - 0
     - +8.7
     - 
     - 0
     - 16.9%
   * - r2-dev
     - cf2b6ab
     - ``fst_bank`` (Release 2.0, spares)
     - final, sign-off and release run
     - 0 (+13.8)
     - 0
     - +13.0
     - 0
     - 0
     - 63.7%
   * - r2-dev
     - cf2b6ab
     - ``fst_front`` (Release 2.0, spares)
     - final, sign-off and release run
     - 0 (+3.8)
     - 0
     - +9.7
     - 0
     - 0
     - 54.5%
   * - r2-dev
     - cf2b6ab
     - ``fst_top`` (Release 2.0, spares)
     - ECO stage, sign-off FAIL on port skew, one slew pin and one M5 marker
     - 0 (+8.2)
     - 0
     - +8.0
     - 19
     - 1
     - 17.1%
   * - r2-dev2
     - 7c9238a
     - ``fst_top`` (Release 2.0, rebuilt)
     - ECO stage, sign-off FAIL on two capture pins' slew
     - 0 (+37.8)
     - 0
     - +8.6
     - 54
     - 0
     - 16.9%

   * - r2-order
     - dd67b89
     - ``fst_bank`` (configuration order)
     - final, sign-off and release run
     - 0 (+4.6)
     - 0
     - +10.6
     - 0
     - 0
     - 63.9%
   * - r2-order
     - dd67b89
     - ``fst_front`` (configuration order)
     - final, sign-off and release run
     - 0 (+5.0)
     - 0
     - +11.1
     - 0
     - 0
     - 54.9%
   * - r2-order
     - f936f54
     - ``fst_top`` (configuration order)
     - global route 193 over the limit of 100, stopped
     - 0 (+15.1)
     - 0
     - +15.0
     - 193
     - 
     - 
   * - r2-order2
     - f936f54
     - ``fst_top`` (configuration order, final partitions)
     - ECO stage, sign-off FAIL on a VDD to VSS short and 84 V7 cuts of the grid
     - 0 (+28.7)
     - 0
     - +3.8
     - 153
     - 0 router markers; 84 V7 in sign-off's DRC
     - 17.4%
   * - r2-release
     - da8d46d
     - ``fst_bank`` (Release 2.0 run)
     - final, sign-off and release run
     - 0 (+10.2)
     - 0
     - +9.4
     - 0
     - 0
     - 63.8%
   * - r2-release
     - da8d46d
     - ``fst_front`` (Release 2.0 run)
     - final, sign-off and release run
     - 0 (+3.6)
     - 0
     - +11.0
     - 0
     - 0
     - 54.9%
   * - r2-release
     - da8d46d
     - ``fst_top`` (Release 2.0 run)
     - final; sign-off FAIL on three stale pending rows, PASS at a44657a on the same databases
     - 0 (+54.0)
     - 0
     - +3.6
     - 151
     - 0 router markers; 0 in sign-off's DRC
     - 17.4%
   * - r2-release2
     - 625d244
     - ``fst_top`` (Release 2.0, scan input swap)
     - final, sign-off and release run; flat timing +16.4 ps
     - 0 (+56.1)
     - 0
     - +3.6
     - 151
     - 0 router markers; 0 in sign-off's DRC
     - 17.4%
   * - r2.1-release
     - 40744b9
     - ``fst_top`` (Release 2.1, core M7 straps clear of the sensor's VSS bars)
     - final, sign-off and release run; ``layout-gaps`` 0 faults on the whole die
     - 0 (+56.1)
     - 0
     - +3.6
     - 151
     - 0 router markers; 0 in sign-off's DRC, default draw and ``--seed 1``
     - 17.4%

Records of the runs that decided something:

- First synthesis and the number of ways.
- Bank floorplan: one plain channel for each SRAM.
- Bank clock tree: gated registers, SRAM clocks and the port registers.
- Top placement.
- Detailed route of the partitions.
- First sign-off run of the front end.
- Final stage order: the database before extraction.
- Top floorplan: tall front end, narrow spine and logic in every gap.
- Closure of the routed partitions.
- Top route: partition nets in the spine, and the top's clock tree.
- Top layout: a wider spine under the east banks, and the first routed top.
- Clean rebuild: make signoff from a fresh clone.
- Partitions rebuilt, and where the bank's cells come from.
- Bank clock balance.
- Top closure: slew limits between partitions, a repeater plan for the capture bus, and a mesh sized from its current.
- Top sign-off: capture crossings clear of the links, and port registers on balanced edge trees.
- Release 1.0: the top's ECO on placement estimates, and make signoff from a clean clone.
- Top causes: port registers, capture detours, the timing model and shift-mode clocks.
- Top ECO: a route of the round's own nets, with the clock nets fixed.
- Release 1.1: make signoff from a clean clone, every level signed off.
- ECO 1: STATUS bit 1 and the sensor's quiet time as new cells on the routed top.
- Release 1.2: make signoff from a clean clone, ECO 1 signed off.
- Release 2.0: the next base with ECO 1 in the RTL and spare cells, development runs and the rebuilt top.
- Configuration order: four faults mended in one new layout, and the partitions' ECO round on threshold-voltage swaps.
- Release 2.0: make signoff from a clean clone, with the top's grid and the bank's spare sites mended.
- Release 2.1: the sensor's VSS bar and the kept status entry.
