Partitions rebuilt, and where the bank's cells come from
========================================================

Both partitions were rebuilt from synthesis to GDS and timing views on a new
machine, from the scripts of 4a45fed, with ``make fst_bank-gds fst_front-gds
fst_bank-abstract fst_front-abstract`` at four threads a tool. The front end
took about 50 minutes and the bank about 1 h 25 min. Sign-off was run on
each. The bank was then rebuilt once more with its clock tree balanced at both
corners (record Bank clock balance, commit of that name), and that bank is the
one recorded in ``runs/signoff.csv`` and used by the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Flow's final report
     - Sign-off
   * - ``fst_bank`` (scripts of 4a45fed)
     - setup -4.6 ps, hold +10.5 ps, 23,750 cells, 64.0%
     - SIGNOFF PASS, setup +6.0 ps, hold +9.8 ps, 31.5 mW
   * - ``fst_bank``, balanced tree (recorded)
     - setup +13.4 ps, hold +12.2 ps, 22,398 cells, 62.9%
     - SIGNOFF PASS, setup +4.8 ps, hold +12.2 ps, 32.5 mW
   * - ``fst_front``
     - setup +5.0 ps, hold +10.1 ps, 29,534 cells, 54.0%
     - SIGNOFF PASS, setup +3.0 ps, hold +10.1 ps, 15.9 mW

The first pair equals the figures recorded before the machine was replaced,
so the build repeats exactly at a pinned thread count.

Bank utilization from placement to the final database
-----------------------------------------------------

The bank's utilization grows from 55.0% placed to 64.0% final. We counted
its standard cells by kind in each stage database (taps left out): hold cells
are the ``HB`` delay cells and the buffers named by hold repair, the clock
tree is every buffer on a clock net, and repair is every buffer that
``repair_design`` and ``repair_timing`` named.

.. list-table::
   :header-rows: 1

   * - Stage
     - Logic (um2)
     - Clock tree
     - Hold cells
     - Repair buffers
     - Utilization
   * - placement
     - 2,519.7
     - 0
     - 0
     - 1,538 (147.8 um2)
     - 55.0%
   * - clock tree
     - 2,520.8
     - 621 (139.0 um2)
     - 2,964 (214.2 um2)
     - 1,538 (147.8 um2)
     - 62.2%
   * - global route
     - 2,521.5
     - 621 (139.0 um2)
     - 4,073 (295.0 um2)
     - 1,601 (155.5 um2)
     - 64.0%
   * - final
     - 2,522.0
     - 621 (139.0 um2)
     - 4,078 (295.3 um2)
     - 1,617 (157.0 um2)
     - 64.0%

Of the 446 um2 added after placement, hold cells are two thirds (295 um2)
and the clock tree one third (139 um2). Most hold cells sat on the request
link's input registers, whose clock came late at FF because the ungated
branch of the tree was balanced against the clock-gate branches at SS only.
With the tree balanced at both corners (record Bank clock balance) the same
count reads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Logic (um2)
     - Clock tree
     - Hold cells
     - Repair buffers
     - Utilization
   * - clock tree
     - 2,520.1
     - 778 (195.9 um2)
     - 2,425 (176.8 um2)
     - 1,538 (147.8 um2)
     - 62.5%
   * - final
     - 2,520.8
     - 778 (195.9 um2)
     - 2,611 (189.8 um2)
     - 1,581 (153.4 um2)
     - 62.9%

The balanced tree costs 57 um2 more clock buffers and saves 1,467 hold cells
(106 um2), so the final bank holds 1,352 cells fewer. Its power rises from
31.5 to 32.5 mW, the clock tree's share.
