Release 2.0: make signoff from a clean clone
============================================

Release 2.0 takes ECO 1 of Release 1.2 into the RTL, adds spare cells at
every level and mends the four faults of the record Configuration order.
This record gives its release run: one ``make -k -j2 signoff`` on a fresh
clone of da8d46d with an empty ``build/``, laid where the sign-off command
compares ``lock`` with the specification's limits, with the OpenROAD thread
count pinned at 7 (``OPENROAD="openroad -exit -no_splash -threads 7"``).
Nothing was stopped, restarted, marked or copied during the run.

.. image:: fst_top_r2_release.png
   :alt: Final top of the Release 2.0 run, M4 and M5, spare clusters in red

The picture is the final top of this run, M4 and M5, with the partitions and
the sensor framed under their instance names and the 14 spare clusters in
red. It was drawn by ``flow/lib/picture.py`` (the command of ``make
fst_top-picture``) from a DEF written from this run's final database.

What changed since the development builds
-----------------------------------------

The top rebuilt in the record Configuration order failed sign-off on two
flaws of its power grid, and the bank there missed its spare reach. All
three were mended in the flow before this run (9ca1594).

**A VDD to VSS short on M7 beside the sensor.** The sensor's VSS bars are
carried on M7 out of the keep-out, north and south, to the first M8 VSS strap
beyond it. The core mesh's M7 straps stop at the keep-out, but outside it
one VDD strap (x 187.660 to 188.204 um) ran in line with a VSS bar (x 187.376
to 187.920 um), on both sides. A query of the old floorplan found the two
overlaps, from 222.64 to 225.6 um and from 268.64 to 271.6 um. The power
script now puts an M7 obstruction over each bar's path, 0.2 um wider than
the bar and one M8 pitch plus one M8 width long, for the time that pdngen
runs. The core straps there then end short of the bars, and the same query
finds no VDD and VSS M7 shapes within 0.1 um of each other.

**84 V7 cuts outside their metal at bank 1's halo.** Where a core M7 strap
ends 20 nm inside an M8 strap (at 156.66 um, against the M8 strap's lower
edge at 156.64 um), pdngen still places a row of seven V7 cuts, as a via
whose top enclosure is -12 nm. The power script now removes every via
array of the grid with a negative enclosure, since each strap reaches M8
through its other vias. The floorplan log of this run:

::

   power: 15 via arrays with cuts outside their metal removed

Twelve of them were the VDD arrays at bank 1's south halo, and three were
VSS arrays at y = 251.58 um, x = 14.2 to 36.3 um, in the top's west column,
which the old top's DRC had not flagged.

**The bank's spare reach.** The spare sites were the means of k-means
groups over a group's cells, and a cluster took the free box nearest its
site on a 1 um search grid. The forward registers of ways 1 and 2
(``a_forward[1]``, ``a_forward[2]``) stand by the SRAM read data in the
4.3 um strip between the two middle SRAMs, where the cluster's box (4.0 um
wide) fitted only within a 0.3 um window that the grid stepped over, so the
nearest free box lay 60 um south. The sites now bound the distance of every
register (farthest-point seeds and minimax centres, plan section Spare
cells), and a box is slid sideways into rows narrower than the search step.

.. list-table::
   :header-rows: 1

   * - Item
     - Before (record Configuration order)
     - This run
   * - ``routing`` and ``lvs`` shorts at the top
     - 1 VDD to VSS short at (187.79, 224.12) um
     - 0 shorts
   * - ``drc`` V7.AUX.1 at the top
     - 84 cuts at (263.30, 156.63) um
     - no marker
   * - Bank spare reach, farthest register of the issue group
     - 75.9 um (limit 35 um)
     - 8.8 um
   * - Front end spare reach
     - 17.8 um (limit 23 um)
     - 18.8 um
   * - Top spare reach
     - 60.2 um (limit 75 um)
     - 62.2 um

The run
-------

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - What happened
   * - 23:23
     - ``make -k -j2 signoff`` started at da8d46d.
   * - 23:55, 00:24
     - Front end and bank final, their views written (one corner a session).
       The bank's detailed route took 54 min.
   * - 23:55 to 00:36
     - Front end's and bank's sign-off runs, ``--record`` then ``--release``.
   * - 00:24 to 02:05
     - Top: floorplan, placement (00:33), clock tree (00:40), repair and
       global route (00:43), detailed route (01:26), extraction and its ECO
       round (17 cells, 34 nets, route 35.2 min in one attempt), final
       database and GDS.
   * - 02:05 to 02:39
     - Top's sign-off runs, ``--record`` to 02:22, ``--release`` to 02:39.
   * - 02:39 to 03:44
     - Own checks, one at a time, with their bad inputs, then the liberty
       check and ``counter-wrap``.
   * - 03:44
     - ``signoff: levels exit 2, own checks exit 2``; make's exit status 2
       after 4 h 21 min 12 s (peak memory 22.4 GB).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``--record``
     - ``--release``
   * - ``fst_bank``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - ``fst_front``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed
   * - ``fst_top``
     - SIGNOFF FAIL, 28 passed; failed ``routing``, ``drc``, ``lvs``
     - SIGNOFF FAIL, the same three

The top's three failures are the three rows of ``signoff/pending`` that
da8d46d still carried for the short and the V7 cuts. Each check found
nothing under its row and failed on the row alone:

::

   FAIL  lvs          7 of 8 items passed, 560 s
           fail pending/shorts: nothing fails under the pending row fst_top:lvs:shorts: remove the row
   FAIL  routing      5 of 6 items passed, 797 s
           fail pending/shorts: nothing fails under the pending row fst_top:routing:shorts: remove the row
   FAIL  drc          3 of 4 items passed, 1026 s
           fail pending/rule/V7.AUX.1: nothing fails under the pending row fst_top:drc:rule/V7.AUX.1: remove the row

Every other item of those checks passed: 0 shorts and 0 opens of 29,560
signal nets in ``routing``, 0 shorts, 0 opens of 29,563 nets and 0 ports
without a label in ``lvs``, and the deck's 258 rules in ``drc``. The rows
were removed in a44657a, which changes no input of any stage, and the top's
two sign-off runs were made again on the same clone at a44657a, on the
databases of this run, each in a folder of its own
(``build/signoff/fst_top-rerun`` and ``fst_top-rerun-release``):

.. list-table::
   :header-rows: 1

   * - Level
     - ``--record`` at a44657a
     - ``--release`` at a44657a
   * - ``fst_top``
     - SIGNOFF PASS, 30 passed (03:05)
     - SIGNOFF PASS, 31 passed (03:24)

Their figures equal those of the runs at da8d46d, since they read the same
databases, and ``levels`` read the partitions' runs of the release run.

So the release run of da8d46d does not pass as it stands, because of its
stale pending rows, and Release 2.0 is signed off by the top's runs at
a44657a on the same databases.

Figures
-------

From the ``--record`` runs of this release run. The bank's timing and power
rest on the SRAM's typical-only model, and the top's timing on the
partitions' timing models, so those figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fst_bank``
     - ``fst_front``
     - ``fst_top``
   * - Setup at SS, hold at FF
     - +10.2 ps, +9.4 ps
     - +3.6 ps, +11.0 ps
     - +54.0 ps, +3.6 ps
   * - Cells at synthesis (buffers and ties aside at the top), final
     - 17,612, 21,644
     - 24,727, 27,493
     - 21,372 (19,452), 27,762
   * - Utilization at the floorplan, placed, final
     - 53.4%, 55.2%, 63.8%
     - 50.7%, 52.1%, 54.9%
     - 14.7%, 15.8%, 17.4% of the top's own free area
   * - Global route overflow, detailed route markers
     - 0, 0
     - 0, 0
     - 151, 0
   * - Power (``workload`` at TT)
     - 31.35 mW
     - 15.53 mW
     - 160.5 mW
   * - Static IR drop, VDD and VSS (limits 0.5% a partition, 1.5% top)
     - 0.294%, 0.250%
     - 0.171%, 0.182%
     - 1.029%, 0.872%, VDDA 0.032%
   * - Port skew at SS, TT, FF (at most 47.6 ps)
     -
     -
     - 31.6, 37.0, 40.3 ps over 1,193 port registers
   * - Worst slew (at most 320 ps), clock-pin slew at TT (at most 60 ps)
     -
     -
     - 302.3 ps at SS, 24.2 ps
   * - Coverage of lines and branches, mutants caught (all, control)
     - 260 of 260, 114 of 114; 30 of 30, 20 of 20
     - 113 of 113, 56 of 56; 29 of 30, 19 of 20
     - 510 of 510, 204 of 204; 27 of 30, 18 of 20

The top's worst setup path is ``scan_in[4]`` into bank 2's scan input, and
its worst hold path at FF ends on the scan input of the spare flop
``spare_capture_west_0_19``. The top's register clock skew reads 170.2 ps
in ``clocks``. It comes from the eight spare flops of the capture clusters
in the die's corners, which hang at the ends of the edge trees. A query of
every top register's clock arrival on this run's final database and SPEF
(SS, nominal delays) gave:

::

   top registers but the spare flops   4,974   410.8 to 479.4 ps
   spare_capture_east_0_19, _20            2   504.0, 504.2 ps
   spare_capture_east_1_19, _20            2   531.1, 531.1 ps
   spare_capture_west_0_19, _20            2   571.5, 571.5 ps
   spare_capture_west_1_19, _20            2   585.4, 585.4 ps

The previous build's top showed the same pattern (spare flops at 517 to
602 ps, every other register at 439 to 506 ps). An ECO that uses one of
those flops must time it on its own arrival.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``xcheck``
     - pass: 0 unknown samples in 1,500 cycles after reset
   * - ``scan-check``
     - pass at every level: bank chains of 863 and 864 flops, front end 1,010
       and 1,011, top eight chains of 2,854 and 2,855 flops with 2,919 bits
       shifted through each intact, and the sensor's ``cmd`` held at zero
       through shift and a 2-cycle capture
   * - ``flat-timing``
     - FAIL: func setup at SS -1.7 ps; func hold at FF +3.6 ps; shift +3,127.1
       ps and +3.6 ps
   * - ``vt-share``
     - pass: 0 SLVT cells of 141,981
   * - ``clock-report``
     - pass: mean insertion and register skew at SS, bank 257.0 and 41.4 ps,
       front end 164.5 and 23.8 ps, top 451.9 and 174.7 ps
   * - ``ir-split``
     - pass: the bump map equals the final top's; sums 1.323% on VDD, 1.122%
       on VSS, 0.032% on VDDA
   * - ``spare-check``
     - pass: farthest register 8.8 um (bank), 18.8 um (front end) and 62.2 um
       (top) from a cluster
   * - ``input-budget``
     - pass: 389 front-end pins and 4 of bank 2 at 0 in both modes
   * - ``liberty-check``
     - pass: the top's model against flat timing, inputs within 0.0 ps,
       clock-to-output +13.2 to +17.4 ps at SS and +6.3 to +7.5 ps at FF
   * - ``counter-wrap``
     - pass
   * - bad inputs
     - every check failed on its bad input for the expected reason, but for
       two: ``xcheck-bad``, whose bad link sender lacked the ``drained``
       output that the RTL gained in the record Configuration order and did
       not compile, and ``ir-split-bad``, whose bad bump map was made from the
       map before the rebuilt top and so differed everywhere, not at the
       moved bump. Both inputs were remade from the current sources in
       625d244.

Flat timing reads every level's own final netlist and parasitics. Its
worst paths at SS run from ``scan_in[4]`` and ``scan_in[7]`` through the
top's input buffer and bank 2's hold buffers on its port-fed scan inputs to
the first scan flops of the bank's segments:

::

   476.0  932.1 ^ input external delay
    86.0 1020.4 ^ input4576/Y (BUFx2_ASAP7_75t_R)
   140.2 1160.6 ^ u_bank2/hold2310/Y (HB2xp67_ASAP7_75t_R)
    54.4 1215.0 ^ u_bank2/input2049/Y (BUFx2_ASAP7_75t_L)
    62.4 1277.5 ^ u_bank2/hold_delay_2/Y (HB1xp67_ASAP7_75t_R)
          1275.8   data required time
            -1.7   slack (VIOLATED)

The top's ``slack`` check reads the same pair of ports +54.0 ps through the
bank's timing model, and so does the top's flow, which therefore left the
paths alone. With the bank's scan inputs at a minimum input delay of 0 (the
fourth mend of the record Configuration order), the bank's hold repair put
about 200 ps of delay cells on them, which the SS path cannot afford behind
the func mode's 476 ps input budget. On a scratch copy of this run's final
netlists, with the eight scan input buffers of the top swapped to their LVT
twins (same footprint and pins, so the SPEF stands), flat timing read +16.4
ps at SS in func and +3.6 ps of hold at FF in both modes. That swap is now a
step of the top's ECO stage (625d244), and the next section gives the run
with it.

The scan input swap
-------------------

625d244 adds the swap to the top's ECO stage, after the repair round and
before fill, and mends the two stale bad inputs. On the same clone, pulled
to 625d244, one ``make -k -j3 signoff`` with the same thread count then
rebuilt what those changes reach and ran every sign-off and own check
again. Make found the content of the top ECO stage's inputs changed and
nothing else, so the partitions and the top's stages up to extraction are
those of the run at da8d46d. A start with ``-j2`` at 03:44 was stopped
after a minute, before any stage ended, because the top's ECO stage would
have waited behind both partitions' sign-off runs, and was started again
with ``-j3``.

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - What happened
   * - 03:45
     - ``make -k -j3 signoff`` started at 625d244.
   * - 03:45 to 04:12
     - Bank's and front end's sign-off runs again on their final databases.
   * - 03:45 to 04:40
     - Top ECO stage: the same repair round as at da8d46d (17 cells, 34
       nets, route 51.2 min in one attempt beside the sign-off runs), then
       ``eco: 8 scan input buffers swapped to their LVT twins``, fill,
       extraction and GDS.
   * - 04:40 to 05:10
     - Top's sign-off runs, ``--record`` to 04:54, then ``--release``.
   * - 05:10 to 06:09
     - Own checks with their bad inputs, the liberty check and
       ``counter-wrap``.
   * - 06:09
     - ``signoff: levels exit 0, own checks exit 0``; make's exit status 0
       after 2 h 24 min.

.. list-table::
   :header-rows: 1

   * - Level
     - ``--record``
     - ``--release``
   * - ``fst_bank``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - ``fst_front``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed
   * - ``fst_top``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed

The partitions' figures are those above. The top's setup at SS is now +56.1
ps, on a path inside the export merge, and every other figure of its
sign-off equals the run at da8d46d: hold +3.6 ps at FF, 160.5 mW, IR drop
1.029%, port skew 31.6, 37.0 and 40.3 ps, worst slew 302.3 ps. Flat timing
of this build:

::

   FLAT func SS setup: worst slack 16.4 ps, total negative slack 0.0 ps
   FLAT func FF hold: worst slack 3.6 ps, total negative slack 0.0 ps
   FLAT shift SS setup: worst slack 3127.1 ps, total negative slack 0.0 ps
   FLAT shift FF hold: worst slack 3.6 ps, total negative slack 0.0 ps

The path from ``scan_in[4]`` now has +26.2 ps (its port buffer 64.6 ps in
place of 86.0 ps), and the worst setup path at SS runs inside bank 3, from
``a_forward[2]`` to ``b_saturate``. Every other own check passed with the
figures of the run at da8d46d, and every own check failed on each of its
bad inputs for the expected reason, ``xcheck-bad`` and ``ir-split-bad``
among them:

::

   xcheck-bad: caught as expected, XCHECK cycle 33: desc_ready is unknown
   bump-map BUMP_MAP=tests/cases/checks/ir_split_bumps_moved.toml BUMP_OUT=build/checks/bad/bumps failed on its bad input as expected: >   ["M9", 147.648, 240.304],

This run of ``make signoff`` at 625d244 reused the clone's build of
da8d46d. It is not a run from a fresh clone at 625d244, which was not made.

Other runs on these sources
---------------------------

A probe of the bank's ECO routing, in a scratch folder on this run's routed
bank (``5_detail.odb`` and its extraction), ran the bank's ECO stage with
its hold margin raised from 8 to 25 ps, to force a round that routes: 20
delay cells, 3,587 nets to route again, and the detailed route finished
without DRT-1231 (exit 0). Every incremental route of the previous bank
had stopped on DRT-1231 at a scan-enable pin that no change touched. The
router's cause on that bank was not found, and this probe is one round on
one layout.

CI on a fresh clone of da8d46d (``.ci/run`` with an empty HOME and 4
threads): 14 of 14 checks pass, among them the bank's floorplan check
(farthest register 8.8 um from a spare cluster).

Outside make signoff
--------------------

``make handoff`` ran on the same clone after the run at 625d244 (06:14 to
06:18) and wrote 38 files to ``build/handoff`` with their manifest: the
top's GDS, the three netlists, LEF, Liberty and SPEF of each level at SS, TT
and FF, SDC by mode, the port budgets and the sensor's views. The top's
floorplan check and sensor check are not part of ``make signoff``; they were
run by hand on this run's placed top and passed (die 348.624 x 284.580 um,
aspect 1.23, widest area without top logic 12 um, eight chains, keep-out
clear, VDDA joined to no other net). The CI checks ran on a separate clone.
