Release 2.1: the sensor's VSS bar and the kept status entry
============================================================

Release 2.1 mends two faults of Release 2.0 that no check of the project
showed. The top's GDS broke three of the kit's rules where a core M7 strap
met the sensor's middle VSS bar north of the keep-out, and a read limit of
four at the top's control passed every bench run. This record gives the
causes, the fixes, the checks added for each, and the release run: one
``make -k -j3 signoff`` at 40744b9 on a new checkout, with an empty
``build/`` and the OpenROAD thread count pinned at 7.

The sensor's VSS bar
--------------------

The sensor's three VSS bars leave the keep-out on M7, north and south, to the
first M8 VSS strap beyond it. The power script puts an M7 obstruction over
each bar's path while pdngen runs, so that no core M7 strap runs in line with
a bar. That obstruction reached one M8 pitch and one strap width (4.96 um)
past the keep-out. North of the keep-out (edge at y = 266.304 um) pdngen
leaves out the M8 VSS strap at 266.640 um, which passes too close to the
keep-out, and the bar runs on to the next one, from 270.640 to 271.600 um,
5.296 um out. The core VSS strap at x = 186.988 um then started at
271.336 um, just past the obstruction, on the same M8 strap, and overlapped
the bar (x = 187.376 to 187.920 um) by 156 nm. A query of a top floorplan
built with the old grid shows the two shapes and their via arrays:

::

   VSS M7 187.376 222.640 187.920 271.600       (the bar)
   VSS M7 186.988 271.336 187.532 279.600       (the core strap)
   VSS via via7_8_544_264_3_7_78_78 186.988 271.336 187.532 271.600
   VSS via VIA78 187.387 271.366 187.441 271.420 ... (the bar's 7 x 12 array)

Merged, the two M7 shapes bend and are 932 nm wide (M7.AUX.3, M7.W.2), and
the cuts of the two V7 arrays overlap or lie 43 to 44 nm apart (V7.S.1-2-3,
45 nm). The earlier check of this grid looked only for VDD against VSS
shapes, and this overlap is VSS on VSS.

Sign-off's ``drc`` passed, because it reads 203 of the top's 1,015 windows of
10 um and that window was not drawn with the default seed. The flow's deck
also merges the cuts of a layer before it measures, so two overlapping cuts
read as one shape and give no spacing marker.

The obstruction now reaches two M8 pitches and a strap (8.96 um) past the
keep-out, and ``sensor_supply.tcl`` stops the floorplan stage when any VDD or
VSS M7 strap comes within 0.2 um of a bar. With the old reach the guard stops
the floorplan:

::

   Error: floorplan.tcl, 274 sensor supply: the M7 VSS bar at x 187.376 um comes within 0.2 um of a VSS strap at (186.988, 271.336)

With the new reach the core strap starts at 275.336 um, and the south side
keeps its gap (the strap ends at 215.600 um, the bar starts at 222.640 um).

**layout-gaps.** The own check ``layout-gaps`` measures every pair of
distinct cuts on V1 to V8 corner to corner against the kit's spacing (18 nm
on V1 to V3, the shortest of their bounds), and holds every merged M4 to M7
shape to a rectangle no wider across its direction than the layer allows.
It reads the whole die.

.. list-table::
   :header-rows: 1

   * - GDS
     - ``layout-gaps``
   * - Top floorplan, grid of 05b05ae (partition views from routed
       databases, empty partition cells)
     - FAIL: 21 V7 pairs at 0 to 44 nm round (187.4, 271.4) um, and the bent
       M7 shape at (186.988, 222.640) um
   * - The same floorplan with the new grid
     - PASS (2.5 million V1 cuts, 60 s)
   * - Final GDS of this run, ``fst_bank``, ``fst_front``, ``fst_top``
     - PASS at every level: bank 606,266 V1 cuts, front end 898,630, top
       5,968,423 V1 and 883,778 V7 cuts and 3,041 M7 shapes (3 min)
   * - ``tests/cases/checks/layout_gaps_case.py`` (``layout-gaps-bad``)
     - FAIL on the overlapping cuts, the 40 nm corner gap and the bend, and
       nothing on the legal pair

Sign-off's ``drc`` with ``--seed 1`` was run on this run's top GDS as a
review (``build/signoff/review-drc-seed1``, 1,729 s). Its 203 windows include
the one round the old fault (its V7 cuts span x = 180.598 to 187.898 um,
y = 270.675 to 271.565 um), which the default draw of the sign-off run does
not:

::

   PASS  drc          3 of 3 items passed, 1729 s
           note: the deck ran on 203 of the die's 1015 windows; --seed draws others
           note: 230057 markers lie in 16 rules that stock blocks break too, and are not judged

The kept status entry
---------------------

The top's control handles a read only while the status queue holds fewer
than three words, so that one of its four entries is always free for a
threshold report. With the limit at four, reads can fill the queue and a
raise waits until the link drains. Every bench run passed with that limit,
since the bench matched answers and reports by tag and by their own order,
never against each other.

The ``status`` run now stalls the export link on an empty table, writes
``HIGH_WATER`` to zero with ``THRESHOLD`` at 0xE000, and posts eight reads.
The output buffer takes the first report and the first answer, the queue
three more answers, and the second raise (at the end of the first purge)
takes the last entry, so the second report must leave after exactly four
answers. The interface document states the rule and this example. The
patch ``tests/cases/faults/read_limit_four.patch`` is a ``[[fault]]`` of the
top's sign-off configuration. In this run's ``faults`` check:

::

   read_limit_four: caught by bench:run/test=status: BENCH FAIL (1 errors), after: ERROR cycle 4332: status words left as TRRRRRTRRR on a stalled link, expected TRRRRTRRRR

The run
-------

The partitions were built first with ``make -k -j2 fst_bank-gds
fst_bank-abstract fst_front-gds fst_front-abstract`` (21:55 to 22:50), while
the commits above landed. They change no input of a partition stage. Then
``make -k -j3 signoff`` ran at 40744b9 (from 22:50): the partitions' sign-off
runs, the top's build from synthesis to GDS, the top's sign-off runs and the
own checks.

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - What happened
   * - 22:50 to 23:05
     - Bank and front end sign-off runs, ``--record`` then ``--release``.
   * - 22:50 to 00:25
     - Top: synthesis to detailed route (23:30), extraction and its ECO
       round (17 cells, 34 nets), final database and GDS.
   * - 00:25 to 00:56
     - Top's sign-off runs, ``--record`` then ``--release``.
   * - 00:56 to 01:48
     - Own checks with their bad inputs, the liberty check and
       ``counter-wrap``, ending with ``signoff: levels exit 0, own checks
       exit 0``.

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
     - SIGNOFF PASS, 31 passed (``faults`` among them)
     - SIGNOFF PASS, 32 passed

Every figure that sign-off records equals Release 2.0's, so
``runs/signoff.csv`` is unchanged. The top's ECO added the same 17 cells on
34 nets, and its setup and hold (+56.1 ps, +3.6 ps), IR drop (1.029% VDD,
0.872% VSS, 0.032% VDDA), clock and port skew (170.2 ps, 31.6 / 37.0 /
40.3 ps) and mutants (27 of 30, 18 of 20) are those of Release 2.0. Only the
top's M7 straps in line with the middle bar are shorter.

Every own check passes (``scan-check`` at every level, ``xcheck``,
``flat-timing`` at +16.4 ps setup at SS and +3.6 ps hold at FF, ``vt-share``,
``clock-report``, ``ir-split`` with sums of 1.323% and 1.122%,
``spare-check`` at every level, ``input-budget``, ``layout-gaps`` at every
level, ``liberty-check`` and ``counter-wrap``), and each fails on its bad
input.

What was not run
----------------

No fresh clone was made for the run: it used a new checkout, laid
down anew, with an empty ``build/``. ``make handoff`` then wrote the 38
hand-off views and their manifest from this run's databases. CI ran on a
fresh clone of 40744b9 beside the own checks and passed 15 of 15 checks.
