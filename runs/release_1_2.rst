Release 1.2: make signoff from a clean clone, ECO 1 signed off
==============================================================

Release 1.2 is ECO 1 on the Release 1.1 top (record ECO 1). This record gives
the run that signs it off: one ``make -k -j2 signoff`` on a fresh clone of
a8553c8 with an empty ``build/``, laid where the sign-off command compares
``lock`` with the specification's limits. Nothing was stopped, restarted,
marked, copied or started by hand during the run.

.. image:: fst_top_eco1.png
   :alt: Final ECO 1 top of the Release 1.2 run, ECO cells in red frames

The picture is the final top of this run's ECO stage, M4 and M5, with the
partitions and the sensor framed under their instance names and ECO 1's
twelve cells in red frames. It was drawn by ``flow/lib/picture.py`` of
018a46c (the command of ``make fst_top_eco1-picture``) from this run's DEF.

The run
-------

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - What happened
   * - 15:12
     - ``make -k -j2 signoff`` started at a8553c8.
   * - 16:06, 16:22
     - Front end and bank final, their views written (one corner a session).
   * - 16:06 to 16:34
     - Front end's and bank's sign-off runs, ``--record`` then ``--release``.
   * - 16:25 to 17:55
     - Top: floorplan, placement (16:30), clock tree (16:36), global route
       (16:39), detailed route (17:19), extraction and its own ECO round
       (route 32.4 min, one attempt), final database and GDS.
   * - 17:55 to 18:33
     - Base top's sign-off runs (``fst_top``), beside the ECO stage.
   * - 17:56 to 18:40
     - ECO 1 stage on the base's final database (route 42.5 min, one
       attempt), fill, extraction, netlist, DEF and GDS.
   * - 18:41 to 19:12
     - ECO top's sign-off runs (``fst_top_eco1``): ``--record`` to 18:56,
       ``--release`` to 19:12.
   * - 19:12 to 20:29
     - Own checks, one at a time: the base's with their bad inputs, the
       liberty check, ``counter-wrap`` and, from 19:55, the ECO's.
   * - 20:29
     - ``signoff: levels exit 2, own checks exit 0``; make's exit status 2
       after 5 h 16 min 52 s (peak memory 24.8 GB).

The ECO stage's DEF is byte for byte the development run's (record ECO 1):
the base top rebuilt from the sources gave the same netlist, so the stage's
queries found the same nets and placed the same cells in the same sites.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``--record``
     - ``--release``
     - Figures
   * - ``fst_bank``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - setup +4.8 ps at SS, hold +12.2 ps at FF, 31.46 mW, IR 0.26% on VDD
   * - ``fst_front``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed
     - setup +3.0 ps, hold +10.1 ps, 16.27 mW, IR 0.165% on VDD
   * - ``fst_top`` (Release 1.1 top)
     - SIGNOFF OPEN, 26 passed; open: bench, coverage, mutants, gatesim
     - SIGNOFF FAIL: the same four checks fail
     - setup +39.2 ps, hold +8.7 ps, 161.52 mW
   * - ``fst_top_eco1`` (ECO 1 top)
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 32 passed
     - setup +39.1 ps, hold +8.7 ps, 161.52 mW, IR 1.03% on VDD

Every run judged ``lock`` and passed it (2 of 2 items). The partitions were
tested beneath the ECO top, whose copy of the sources make writes first.

The base top is not signed off. Its bench's ``sensor`` run fails on the
Release 1.1 RTL, as listed in ``signoff/pending``::

   ERROR cycle 1797: sensor reading 6218 of a command sent before the reset left after it

and so do that run on the synthesized and final netlists (reading 0x6219,
from every start state), and coverage and mutants, which need every run to
pass. Under ``--release`` a pending row is a failure. ECO 1 fixes the fault
(review row I21), and the ECO top's runs pass. The power figures differ
from Release 1.1's (32.52, 15.88 and 165.40 mW) because the bench's new runs
change the switching activity that sign-off reads.

ECO 1's sign-off
----------------

Figures from the ``--record`` run of ``fst_top_eco1``, against the base
top's run in the same make (``fst_top``) where they compare:

.. list-table::
   :header-rows: 1

   * - Check
     - Base top
     - ECO 1 top
   * - ``slack``: setup at SS, hold at FF
     - +39.2 ps, +8.7 ps
     - +39.1 ps, +8.7 ps
   * - ``frozen`` against the base's ``6_final``
     -
     - ports, pins, pin order, outline, placement and clock tree: 0 changes
       each; 12 cells added, 0 removed, 0 resized, 0 moved, 31 nets rerouted
   * - ``goals``
     -
     - cells added 12 (at most 12), moved 0 (at most 0), resized 0 (at most
       0), nets rerouted 31 (at most 31), and the bench and area goals
   * - ``equiv`` against the patched RTL's synthesis
     -
     - 658 outputs, 4,950 registers' next states, clocks and resets, 1,056
       macro inputs proved equal (scan_en = 0)
   * - ``rtl`` against the patched RTL
     -
     - 658 outputs and 4,966 registers proved equal (scan_en = 0)
   * - ``bench`` and ``gatesim`` (patched bench, ten runs with ``status``)
     - 11 of 12, 16 of 18 (``sensor`` fails)
     - 13 of 13, 20 of 20 (every run from four start states on the
       synthesized and the final netlist)
   * - ``coverage``, ``mutants``
     - not measured (a run fails)
     - lines 497 of 497, branches 195 of 195; 27 of 30 mutants caught, 18 of
       20 in control
   * - ``clocks``: port skew at SS, TT, FF
     - 35.7, 25.5, 28.6 ps over 1,193 port registers
     - 46.7, 35.5, 29.3 ps over 1,194 (at most 47.6)
   * - ``electrical``: worst slew at SS
     - 302.1 ps
     - 302.1 ps, no pin over 320 ps
   * - ``ir``: VDD, VSS, VDDA
     - 1.02%, 0.92%, 0.03%
     - 1.03%, 0.93%, 0.03%
   * - ``drc``, ``lvs``, ``routing``
     - pass
     - pass: 0 shorts, 0 of 30,679 nets open, no routing rule broken
   * - ``levels``
     - the partitions' release runs say PASS
     - the same

The port skew rose by 11 ps at SS because ECO 1 made one more register a
port register: ``u_reset.partition_rst_n`` now takes ``rst_n`` from the pin
register's input side (review row I22), and its clock arrives 46.7 ps after
the mean of 457.9 ps. It passes with 0.9 ps to spare; the base never timed it
as a port register. A later base should place that register on the reset
logic's balanced leaf or take ``rst_n`` from the pin register's output.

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
   * - ``counter-wrap``
     - pass; after the wrap ``CNT_ACCEPT`` reads 4, ``CNT_DISCARD`` 2,
       ``CNT_HIT`` 4 and ``CNT_INSERT`` 3
   * - bad inputs of every check
     - each failed as expected, ``liberty-check`` on a setup 40.0 ps low and
       a clock-to-output 46.2 ps high, ``counter-wrap`` on counters that
       saturate (``CNT_ACCEPT`` reads ffffffff)
   * - ``eco-checks``: ``flat-timing``
     - pass; setup +24.8 ps at SS and hold +8.7 ps at FF in ``func``,
       +2,720.2 ps and +8.7 ps in ``shift``; every register has a clock
       arrival
   * - ``eco-checks``: ``scan-check``
     - pass; the same eight chains shifted 2,901 bits intact on the ECO
       top's final netlist
   * - ``eco-checks``: ``vt-share``
     - pass; 0 of 147,750 cells SLVT (28,618 at the top)
   * - ``eco-checks``: ``ir-split``
     - pass; sums 1.285% on VDD and 1.165% on VSS against 2%, VDDA 0.032%
   * - ``eco-checks``: timing model and ``liberty-check``
     - pass at SS and FF with the base's figures: inputs within 0.0 ps,
       clock-to-output +13.3 to +17.7 ps at SS, +6.3 to +7.6 ps at FF

The ECO top's flat setup is 2.2 ps better than the base's on the same data
path (``scan_in[6]`` to a scan input in ``u_bank2``): the input's external
delay follows a register's clock arrival, and that reference register reads
2.1 ps earlier in the ECO top's session. Every base figure equals Release
1.1's.

Hand-off
--------

``make handoff`` then ran on the same clone in 2 min 57 s and wrote 49
files with their manifest, among them the ECO top's eleven views beside the
base's (``fst_top_eco1.*``: GDS, netlist, LEF, Liberty and SPEF at SS, TT and
FF, SDC in both modes), each named in the manifest's design column. The manifest marks the
tree dirty: the only change in the clone was ``runs/signoff.csv``, which the
``--record`` runs write, and which this commit carries.

What was not checked
--------------------

- The base top ``fst_top`` is not signed off (above), so ``make signoff``
  exits 2.
- The sensor's latency is known only from its behavioural model (review row
  S1).
- The matched-wire clock tree of the plan's open item was not built.
