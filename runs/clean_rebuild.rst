Clean rebuild: make signoff from a fresh clone
=============================================

We ran ``make -k signoff`` on a fresh clone of commit 07c25e0, with an empty
``build/`` and no views from earlier runs, on this machine beside other runs
(four threads a tool, as the flow sets them). It rebuilt both partitions from
their RTL to GDS and views, ran the sign-off command on each, and rebuilt the
top until its global route.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - ``fst_bank``, synthesis to GDS and views
     - final database setup -4.6 ps and hold +10.5 ps on the flow's own
       report
     - about 1 h 45 min (detailed route 1 h)
   * - ``fst_front``, synthesis to GDS and views
     - final database setup 0.0 ps (met), hold +10.1 ps
     - about 50 min
   * - ``fst_top``, synthesis to global route
     - stopped: global route overflow 615 over the limit of 600
     - about 25 min
   * - sign-off of ``fst_bank``
     - SIGNOFF PASS, setup +6.0 ps, hold +9.8 ps, 31.5 mW
     - 8 min
   * - sign-off of ``fst_front``
     - SIGNOFF PASS, setup +3.0 ps, hold +10.1 ps, 15.9 mW
     - 9 min
   * - the whole make
     - exit 2 (the top), 12,333 s
     - 3 h 25 min

Both partitions pass sign-off when rebuilt from the committed files, with
figures close to the recorded runs (bank +5.6 and +7.4 ps, front end +2.2 and
+9.9 ps). The sign-off command's setup figure for the bank is 10 ps better
than the flow's own last report, which times a single corner set with the
flow's margins. The lock check reads as not applicable in a clone outside the
project's folder.

The top's part of this run used the floorplan of 07c25e0, which the record
Top layout replaced. The project's own checks did not run, since make stops
before them when a level fails. The whole ``make signoff`` therefore still has
to pass once from a clean clone, and its time with a routed top is about 3 h
25 min plus the top's floorplan to sign-off (about 2 h 40 min on this machine,
record Top layout).
