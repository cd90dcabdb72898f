Release 1.1: make signoff from a clean clone, every level signed off
====================================================================

Release 1.1 closes the top's open checks of Release 1.0 (port skew and
capture-bus slew) and the liberty check of its timing model at their causes
(record Top causes), and the ECO's run time, stops and clock-wire moves
(record Top ECO). This record gives the run that signs it off.

.. image:: fst_top_release_1_1.png
   :alt: Routed top of the Release 1.1 run

The run
-------

``make -k signoff`` ran on a fresh clone with an empty ``build/``, made by
make alone: no stage was marked, copied or started by hand. It was stopped
and started again twice, each time at a new commit of main, and make's
content stamps decided what ran again:

.. list-table::
   :header-rows: 1

   * - Time
     - Commit
     - What happened
   * - 22:38
     - a267110
     - ``make -k -j2 signoff`` started. Both partitions were built to GDS
       and views (synthesis 22:38, both views by 23:33). Their sign-off runs
       stopped at once with ``SIGNOFF ERROR: CI and releases compare figures
       with the record; write it in a run of your own``, since the make rule
       gave ``--release`` and ``--record`` to one run. The top ran from
       synthesis to its global route (23:43) and started its detailed route.
   * - 23:48
     - 93fb9d0
     - Stopped in the top's detailed route. This commit runs each level's
       sign-off twice (``--record``, then ``--release`` into a folder of its
       own) and holds the new top ECO. Restarted at once with ``-j3``, so that
       the top's detailed route would not wait for both partitions' sign-off
       runs. No stage of either partition ran again; the top's detailed
       route ran again from its start.
   * - 00:41
     - 4aa7c92
     - Stopped when the top's detailed route had finished (00:40) and its
       extraction had started. This commit sets the clock nets and their
       drivers untouchable by odb in the ECO. Restarted with ``-j3``. Only
       the top's extraction (stopped) and ECO ran again among the stages;
       the partitions' sign-off runs, which make runs on every call, ran
       again with the same verdicts and figures.
   * - 02:25
     - 4aa7c92
     - ``make signoff exit 0 after 6238 s``; ``signoff: levels exit 0, own
       checks exit 0``.

Every stage of every level therefore ran on the files of 4aa7c92: the
stages that ran before a move have the same inputs there, which is what
make's stamps compared. From the first start to the last verdict took
3 h 47 min, with the machine shared by the trials of record Top ECO and a
diagnostic sign-off run on the top's detailed route. The top's detailed
route took 51 min, its ECO 40 min (a 38 min route in one attempt), its
sign-off run 14 min and its release run 13 min; the own checks took 35 min.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``--record``
     - ``--release``
     - Figures
   * - ``fst_bank``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed
     - setup +4.8 ps, hold +12.2 ps, 32.52 mW, IR 0.26% on VDD
   * - ``fst_front``
     - SIGNOFF PASS, 26 passed
     - SIGNOFF PASS, 27 passed
     - setup +3.0 ps, hold +10.1 ps, 15.88 mW, IR 0.16% on VDD
   * - ``fst_top``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - setup +39.2 ps at SS, hold +8.7 ps at FF, 165.40 mW, IR 1.02% on VDD

Not applicable in every run: ``lock`` (the clone lay where the command finds
no specification to compare; ``signoff lock`` passes in the working
checkout), ``frozen``, ``antenna`` (the kit has no antenna rules) and
``faults``. The partitions' ``levels``, ``macros`` (front end) and
``rebuilt`` had nothing to judge.

The top's checks that were open at Release 1.0::

  pass port_skew/func/SS/clk: 0.03574 ns (at most 0.0476), u_capture_west.out_data[331]$_DFF_P_/CLK at 0.4937, mean 0.4579; 0 of 1193 port registers over
  pass port_skew/func/TT/clk: 0.025526 ns (at most 0.0476), u_capture_west.out_data[331]$_DFF_P_/CLK at 0.3647, mean 0.3392; 0 of 1193 port registers over
  pass port_skew/func/FF/clk: 0.028556 ns (at most 0.0476), u_merge.exported[3]$_SDFF_PN0_/CLK at 0.3016, mean 0.273; 0 of 1193 port registers over
  pass slew/func/SS: 0 pins over; worst place2927/A 0.3021 ns (at most 0.32)

The flow's own port-skew figures on the final database, 35.7 ps at SS and
28.6 ps at FF, equal sign-off's. The worst capture net now runs 1.45 times
its pin distance (the route stage's gate allows 1.5).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``xcheck``
     - pass
   * - ``scan-check`` at each level
     - pass; the top's eight chains of 2,836 and 2,837 flops shifted 2,901
       bits through intact
   * - ``flat-timing``
     - pass; setup +22.6 ps at SS and hold +8.7 ps at FF in ``func``,
       +2,718.1 ps and +8.7 ps in ``shift``; every register has a clock
       arrival
   * - ``vt-share``
     - pass; 0 of 147,738 cells SLVT
   * - ``clock-report``
     - done; top registers 468.9 ps mean insertion at SS, skew 97.7 ps
   * - ``ir-split``
     - pass; sums 1.275% on VDD and 1.159% on VSS against 2%
   * - ``liberty-check``
     - pass at SS and FF; inputs within 0.0 ps of flat timing,
       clock-to-output +13.3 to +17.7 ps at SS and +6.3 to +7.6 ps at FF
       (margin -8 to +25 ps)
   * - bad inputs of every check
     - each failed as expected

``make handoff`` then ran on the same clone and wrote 38 files with their
manifest in 107 s, the top's views already built by the liberty check.

Before the round
----------------

A sign-off run of the top's detailed route (``--only timing``, outside the
release) read hold +6.6 ps at FF, setup +40.5 ps at SS and five pins over
the slew limit, worst ``u_bank3/req_data[126]`` at 338.5 ps, the same as
run B of record Top causes. The ECO's round then added 8 slew buffers and
104 hold buffers (record Top ECO).

What was not checked
--------------------

- The run was not one uninterrupted invocation at one commit; the table
  above gives each stop, and make decided what ran again.
- ``signoff lock`` was not run by the clone's sign-off runs, which read it
  as not applicable; it passed in the working checkout at 4aa7c92.
- The matched-wire clock tree of the plan's open item was not built, and
  the top's ECO still adds hold buffers that sign-off does not need (record
  Top ECO).
