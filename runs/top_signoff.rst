Top sign-off: capture crossings clear of the links, and port registers on balanced edge trees
==============================================================================================

The top of 1138008 left two sign-off checks open: electrical (14 capture-bus
pins up to 770 ps of slew) and clocks (port skew 69.1 ps at SS against
47.6 ps, clock-pin slew 76.8 ps at TT against 60 ps). We read the routed
database and the sign-off reports for both, changed the floorplan, clock and
ECO scripts of the top, and rebuilt the top from its floorplan on the same
partition views. Timing before extraction rests on placement or global-route
estimates and on the partitions' timing models, so those figures are
estimates.

Capture bus
-----------

Every pin over the limit was the input of a planned repeater, at the end of a
net from the bit's inverter at the banks' west edge::

  fail slew/func/SS: 14 pins over; worst capture_repeater_cap_out_data_265_/A 0.7703 ns (at most 0.32)

In the routed DEF these nets ran up to 3.5 times their pin distance
(``capture_data[268]``: 435 um for 125 um, up to the die's south edge on M3
and M4 and back), and all of them crossed the west banks between 119 and
177 um. The front end's link pins span 112.9 to 176.5 um of its east edge,
and the links run east on M6 over banks 0 and 2 until they reach the spine.
At x = 85 um, each 5 um of that band carried 30 to 47 link wires on M6 and
almost no capture wire, while the rest of the bank carried 10 to 18 capture
wires and nothing else. The bits that the plan put into the band found M6
taken, and the router sent them round the die.

The floorplan now finds the span of the front end's link pins by query and
keeps the capture crossing rows a plain channel's width (4.32 um) clear of it:
the north half crosses between 180.84 and 285.93 um, the south half between
2.16 and 108.62 um. On the next routed top no I->R net ran more than
1.22 times its pin distance.

That top showed a second group, found on its extraction before sign-off: 26
nets from a repeater in the gap to the second stage, for bits whose crossing
row now lies just south of the keep-out and whose second stage lies in the
keep-out's band, ran round the die's south edge too (``capture_repeated_cap_out_data_416_``:
623 um for 188 um, 874 ps at the flop's D pin). Over bank 1 the band that
they cross held no other M6 wire and at most 28 capture wires in 5 um, so the
cause is the route stage's global route, not the room. The top's ECO now
takes every capture net over 320 ps on the extracted design, removes its
wire and routes it again globally on the routed design's own usage, before
the repair round and its detailed route.

Port registers and their clock
------------------------------

The 12 port registers over the skew limit at SS, and the reset's input
register with 90.9 ps of clock slew at SS, all hung on edge-tree leaves far
from them. The edge tree had a branch for the flops north of the clock port's
row and one for those south of it, and its leaf groups were runs of 16 flops
sorted by column, which ran on from one column into the next. So the export
counters at x = 213 um shared a leaf with output registers at x = 310 um, 60
to 100 um from their leaf buffer, whose branch buffer stood at the centroid
of the whole south half, 75 um away. At SS the port registers' arrivals
spread from -24 to +70 ps round their mean.

A first change (commit ea64b52) gave the flops within 20 um of the port's
row a branch of their own and kept each leaf group in one 10 um column and
within 20 um. At its global route the spread was still -29 to +63 ps: the
clock port stands at y = 161.2 um, so the export registers on the spine's
south side (y = 129 um) stayed on the south branch, and leaves far from any
branch buffer (export counters 120 um west of the east root) still came late.

The second change (commit bd85276) takes the spine, between the bank rows,
as the middle branch, and delays every leaf of an edge tree until it is
within about one buffer of the tree's latest leaf (522 delay buffers on both
trees) before the trees are aligned with the register tree.

.. list-table::
   :header-rows: 1

   * - Port registers round their mean
     - SS
     - FF
     - Parasitics
   * - Top of 1138008, final
     - -24 to +70 ps
     - up to +68 ps
     - flow's extraction (sign-off read +69.1 and +74.2 ps)
   * - ea64b52, global route
     - -29 to +63 ps
     - -32 to +70 ps
     - placement estimate
   * - bd85276, clock stage
     - -9 to +7 ps
     - -17 to +23 ps
     - placement estimate
   * - bd85276, detailed route
     - -25 to +29 ps
     - -32 to +44 ps
     - flow's extraction

The worst clock-pin slew on the extracted top of bd85276 is 34.8 ps at SS.
The extracted figures sit closer to the limit at FF than the placed ones,
because the alignment is made at SS on placement estimates, and the long
trunk wires of the east tree scale less between the corners than its
buffers do.

Runs
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Top of 1138008
     - ea64b52
     - bd85276
   * - Global route overflow (CUGR)
     - 15
     - 17
     - 18
   * - Route stage, setup / hold
     - -76.1 / +14.9 ps
     - +13.0 / +15.0 ps
     - +16.7 / +15.0 ps
   * - Detailed route, markers
     - 0
     - stopped for the clock change
     - 0
   * - Extracted, setup / hold (flow's report)
     - +37.1 / +3.4 ps
     -
     - +23.7 / -5.2 ps

Sign-off from a clean clone
---------------------------

``make -k signoff`` ran on a fresh clone of this repository with an empty
``build/``, in three invocations on the same clone as the top's scripts
changed during the session: the partitions at ea64b52 (61 min for both, with
their sign-off runs, two at a time), the top to its global route at bd85276
(11 min after its synthesis), and ``make -k signoff`` at f51c2f9 (2 h 34 min,
most of it the top's ECO). Each invocation started only the stages whose
inputs had changed, and the partitions' scripts did not change between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``fst_bank``
     - SIGNOFF PASS
     - setup +4.8 ps, hold +12.2 ps, 32.52 mW, the same as its recorded run
   * - ``fst_front``
     - SIGNOFF PASS
     - setup +3.0 ps, hold +10.1 ps, 15.88 mW, the same as its recorded run
   * - ``fst_top``
     - SIGNOFF FAIL
     - slack, electrical, clocks (below) and ``record``; equiv, rtl, IR,
       DRC, LVS, bench, gatesim, mutants, levels, goals and rebuilt pass

The top's failures::

  fail slew/func/SS: 26 pins over; worst u_capture_east.out_data[416]$_DFF_P_/D 0.873 ns (at most 0.32)
  fail setup/func/SS: -0.050577 ns (at least 0), exp_ready to u_merge.u_output.out_data[12]$_DFFE_PP_/D; 51 of 10819 endpoints miss
  fail port_skew/func/SS/clk: 0.059704 ns (at most 0.0476), u_control.occ_delta_pin[8]$_SDFF_PN0_/CLK at 0.5323, mean 0.4726; 170 of 1195 port registers over
  fail port_skew/func/FF/clk: 0.073952 ns (at most 0.0476), u_control.occ_delta_pin[8]$_SDFF_PN0_/CLK at 0.3531, mean 0.2792; 486 of 1195 port registers over

The clock-pin slew item now passes (76.8 ps at TT before). The ``record``
check failed because ``runs/signoff.csv`` held the figures of the top of
1138008. With the three misses in the pending list, ``signoff run
signoff/fst_top.toml --record`` on the same database gave ``SIGNOFF OPEN
fst_top (not signed off): 26 passed; open: slack, clocks, electrical`` in
12 min, and its figures replace those of 1138008 in ``runs/signoff.csv``.
CI on a fresh clone of dd58f9f passed (13 passed, 0 failed, 12 min). Because the top failed, make did not start the project's own checks
in this run.

The ECO's slew reroute found its 26 nets (``eco: 26 capture nets over 320 ps
of slew routed again``) but sign-off read the same slew at the same pins, so
the new global route of those nets did not reach the detailed route. Its
detailed route stopped on DRT-1231 three times (``net7861``, then
``_04943_`` and ``evx_data[285]``, then ``evx_data[301]``) and routed on the
fourth attempt, about 25 minutes each. Between the extracted detailed route
and the final database the flow's setup slack fell from +23.7 to -32.6 ps
and the registers' mean clock arrival rose from 467.6 to 472.6 ps at SS,
and sign-off's port skew (59.7 ps at SS) is twice what the flow read on the
extracted detailed route (+28.5 ps). The rerouting of the ECO's attempts is
the likely cause of both, but the clock nets of the two databases have not
been compared yet.

What failed and what was not checked
------------------------------------

- The top is not signed off. Its best sign-off stays the run of 1138008
  (slack passed), with electrical and clocks open.
- The capture fix removed the detours of the I->R nets that it aimed at, and
  moved the problem to 26 R->S2 nets. The ECO's reroute of them had no
  effect.
- Port skew at sign-off is over the limit at every corner, on a far port
  register and on the export registers.
- Not run on the top of f51c2f9: flat timing, the scan shift, the IR split,
  the Vt share, the clock report, the liberty check and the hand-off.
