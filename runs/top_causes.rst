Top causes: port registers, capture detours, the timing model and shift-mode clocks
===================================================================================

Release 1.0 left the top open on ``clocks`` and ``electrical``, and the
liberty check of its timing model failed. This record reads the cause of each
miss on one rebuild of the top (partitions built again from the same commit,
identical sign-off figures), fixes it there, and notes what is still open.
Run A is commit 4da2806 with the scan-chain and port-skew changes of aebc95d
and the old route stage. Run B is aebc95d, in a working copy of its own. Both
used the views of the same partition build, and every sign-off figure below
is from ``signoff run --only timing`` on the database named.

Port registers off the mean
---------------------------

Sign-off counts a register as a port register when it lies on a path from a
data input or to an output in ``func``. At the release, the worst of them was
``u_control.occ_delta_pin[8]``, 160 um west of the east edge tree's root::

  fail port_skew/func/SS/clk: 0.058396 ns (at most 0.0476), u_control.occ_delta_pin[8]$_SDFF_PN0_/CLK at 0.5294, mean 0.471
  fail port_skew/func/FF/clk: 0.072732 ns (at most 0.0476), u_control.occ_delta_pin[8]$_SDFF_PN0_/CLK at 0.351, mean 0.2783

That flop is not a port register of the function. It was the last flop of
scan chain 6: chains 4 to 7 carry the top's flops in slabs from west to east,
and each chain ended at the east end of its slab, inside the die. The last
flop drives ``scan_out`` through a buffer, and ``scan_out`` has an output
delay in ``func`` like every port, so the clock stage put the flop on the
east edge tree, 160 um from its root, where it came late. Each of chains 4
to 7 now ends on the east-edge flop nearest its ``scan_out`` port, which is
a port register already.

The flow did not see the miss because it measured the spread of all the top's
registers. ``report_port_skew`` now takes the same registers as sign-off
(1,193 after the change; sign-off names the same count and the same worst
register on the same database) and their midway arrival against the mean at
SS and FF, after the tree, the global route, the extraction and the ECO:

.. list-table::
   :header-rows: 1

   * - Database
     - SS
     - TT
     - FF
   * - release 1.0 final, sign-off
     - 58.4 ps
     - 69.0 ps
     - 72.7 ps
   * - run B, clock stage (placement estimate)
     - 23.9 ps
     -
     - 31.5 ps
   * - run B, global route
     - 13.5 ps
     -
     - 21.2 ps
   * - run B, extracted route, flow
     - 36.4 ps
     -
     - 29.1 ps
   * - run B, extracted route, sign-off
     - 36.4 ps
     - 26.0 ps
     - 29.1 ps
   * - run B, final database (after the ECO), sign-off
     - 33.8 ps
     - 24.1 ps
     - 26.8 ps

The extracted route sits up to 13 ps further from the mean than the clock
stage's estimate, so the clock stage now stops when the worst port register
is more than 47.6 - 15 ps off the mean. A bad input (the reset's input
register behind four more clock buffers on run B's clock-stage database)
made the gate stop at 88.8 ps.

The latency of the earliest and the latest port registers, split into wire
and cell delay along each clock path (run A, extracted route):

.. list-table::
   :header-rows: 1

   * - Register
     - Off the mean, SS / FF
     - Wire, SS / FF
     - Cells, SS / FF
   * - ``u_capture_west.out_data[331]`` (west tree, north leaf)
     - +35.8 / +17.7 ps
     - 62.3 / 57.0 ps
     - 432.7 / 234.2 ps
   * - ``u_capture_west.out_data[117]`` (west tree, south leaf)
     - +12.8 / +0.3 ps
     - 54.7 / 49.5 ps
     - 417.3 / 224.5 ps
   * - ``u_capture_east.out_data[176]`` (east tree, south leaf)
     - -4.1 / +12.7 ps
     - 103.5 / 98.3 ps
     - 351.3 / 188.1 ps
   * - ``u_merge.exported[3]`` (east tree, 120 um west of its root)
     - +19.8 / +31.2 ps
     - 120.1 / 114.3 ps
     - 358.5 / 190.4 ps

Wire delay hardly changes between the corners, since ASAP7 has one set of
extraction rules, while the cells run 0.54 times as fast at FF. A register
behind 100 um or more of trunk wire therefore moves about 15 ps later against
the mean from SS to FF. That is why the skew grew from SS to FF at the
release. It is now within the limit at every corner, so the edge trees keep
their structure. A tree built with matched wire on every branch was not made
in this run and the shift from SS to FF stays in the list of weaknesses.

Capture nets round the die
--------------------------

The 25 slow capture nets ran from a gap repeater south of the keep-out to a
second-stage flop whose row lies in the keep-out's band, so each must turn
north by 10 to 25 um east of the gap. Their global-route guides (run A,
``capture_repeated_cap_out_data_416_``) went down M7 in the gap to the die's
south margin, east on M4 under the south banks and up M7 by the east edge::

  M7:171.6,0.6-172.1,220.6  M4:171.6,0.6-331.7,1.1  M7:331.2,0.6-331.7,235.4  M6:331.2,234.8-344.9,235.4

Guide usage per 10 um square shows M7 over the four banks unused (0 guides)
while the spine's M7 holds up to 108, and M6 over bank 1 at 25 to 48 guides
in rows of 156 tracks. The turn could be made over bank 1 on M7, or in the
east column, and the global router took neither. Removing bank 1's dense M7
straps and their vias in a trial global route halved six of the twelve
longest detours but left M7 over the bank unused, so the straps are part of
the cost and not all of it. The router's choice was not read further.

The route stage now gives every capture net whose guides run over 1.5 times
its pin distance a planned route: M6 in the repeater's row to the second
stage's column, then M5 or M7 in that column to the flop's row. In run B, 25
nets were planned, and the new gate (no capture net over 1.5 times) passed
with the worst at 1.45. On run A's route database it fails with 25 nets,
worst ``capture_repeated_cap_out_data_407_`` at 578 um for 143 um. Sign-off
on the extracted route:

.. list-table::
   :header-rows: 1

   * - Database
     - Pins over 320 ps at SS
     - Worst
   * - release 1.0 final
     - 26, all capture
     - 873 ps
   * - run A, extracted route
     - 28, all capture
     - 943 ps
   * - run B, extracted route
     - 5, none capture
     - 338 ps at ``u_bank3/req_data[126]``
   * - run B, final database (after the ECO)
     - 0
     - 

The ECO's reroute of slow capture nets is removed, since it left sign-off's
slew unchanged in both runs that used it.

The top's timing model
----------------------

On run A's extracted route the model failed the liberty check as at the
release::

  LIBERTY SS scan_in[6] input setup rise: model -150.1 ps, flat -101.5 ps, -48.5 ps outside the margin
  LIBERTY SS scan_in[6] input hold rise: model 199.3 ps, flat 153.4 ps, +45.9 ps outside the margin
  LIBERTY SS desc_ready clock-to-output rise: model 659.8 ps, flat 630.6 ps, +29.2 ps outside the margin

Setup and hold of ``scan_in[7:4]`` are off by the same 40 ps in opposite
directions, so the data path inside the south banks is slower in flat timing
than the model assumes. The model was written on the partitions' own timing
models, whose setup and hold are single figures taken at an ideal input edge,
and the scan inputs reach ``u_bank2`` from a ``BUFx2`` through 17.2 fF, at
141 ps of slew. The partitions' models agree with their own flat timing
within 0.1 ps at every input, and writing the top's model from sign-off's
parasitics in place of the flow's changed no figure, so neither the partition
models nor the extraction is the cause.

The top's model is now written in a timing session on the netlists and
parasitics of all three levels. On run A's extracted route it passes at both
corners::

  LIBERTY SS input setup: 1822 arcs, model minus flat from -0.0 ps (cap_in_data[53] rise) to +0.0 ps (desc_data[243] rise)
  LIBERTY SS clock-to-output: 1332 arcs, model minus flat from +13.3 ps (exp_data[117] fall) to +17.7 ps (exp_valid rise)
  LIBERTY PASS SS
  LIBERTY PASS FF

Registers without a clock in shift
----------------------------------

Flat timing in ``shift`` gave no least or mean clock arrival for the top's
and the banks' registers. On the bank's final netlist, 2,662 of its 3,432
registers had no rising clock arrival in ``shift``, all of them behind a
clock gate. With ``scan_en`` held at 1 by case analysis, the constant reaches
every gate's test pin, and the timer reports the gate's CLK to GCLK arc as
disabled by the constant. The kit's ``ICGx1`` has its rising arc only in an
unconditional timing group; its conditional groups (``ENA + !ENA * SE`` and
``!ENA * !SE``) hold falling arcs, and the timer drops the unconditional group
once a conditional condition is true. In ``func`` the conditions depend on
``ENA`` and stay undecided, so the rising arc remains.

The case analysis now goes on the scan flops' SE pins, not the port. With it,
every bank and front-end register has an arrival in ``shift``, and sign-off
timing passes on both partitions' final databases (hold 12.2 ps and
10.1 ps). The flat check now fails on any register without a clock arrival,
seen on a new bad case.

The ECO of run B
----------------

Run B's ECO read 40.5 ps of setup, 0.7 ps of hold and 5 slew misses on the
flow's extraction. Its repair inserted 52 buffers on 51 nets for slew and 104
hold buffers, most of them at the capture bus's first stage, and placed the
157 new cells, which left 312 nets to route again::

  eco: routed setup slack 40.5 ps, hold slack 0.7 ps, 5 slew misses
  [INFO RSZ-0032] Inserted 104 hold buffers.
  eco: 312 nets to route again

The detailed router then worked over the whole design: its first pass took
19 min (2 h 26 min of processor time) and ended with 1,628 violations, the
second with 96. In the third it stopped on a pin without an access point::

  [ERROR DRT-1231] Pin u_control.u_receive.u_fifo.entries\[0\]\[7\]$_DFFE_PP_/SE does not have access point
  eco: DRT-1231 on net789, routing again

``net789`` is a 21-pin branch of the ``scan_en`` tree. The second attempt
kept 93 violations through all its passes, and the ECO wrote its final
database with them. They are metal spacing markers, many between clock nets
and the supply on M2 (``clknet_0_clk_regs`` against ``VDD``), so the ECO's
route also moved clock wires. Sign-off timing on that final database (its
own run, with the pending rows of this commit) passes ``slack`` (+35.6 ps
at SS, +8.8 ps at FF), ``clocks`` and ``electrical``; ``routing`` and
``drc`` were not run on it and would read the 93 markers. Sign-off on run B's extracted route
read hold at +6.6 ps, so much of that repair answers the flow's view of hold
(0.7 ps against the ECO's 8 ps margin), not sign-off's.

On the same final database, with the constraints of 6e4cd47, flat timing
across both levels and the liberty check of a model written by the new
commands passed::

  FLAT func SS setup: worst slack 21.7 ps, total negative slack 0.0 ps
  FLAT func FF hold: worst slack 8.8 ps, total negative slack 0.0 ps
  FLAT shift SS setup: worst slack 2715.8 ps, total negative slack 0.0 ps
  FLAT shift FF hold: worst slack 8.8 ps, total negative slack 0.0 ps
  LIBERTY SS clock-to-output: 1332 arcs, model minus flat from +13.3 ps (exp_data[117] fall) to +17.7 ps (exp_valid rise)
  LIBERTY PASS SS
  LIBERTY PASS FF

No register lacked a clock arrival in either mode. Shift setup reads
2,715.8 ps where the release read 5,500.8 ps, because the gated registers
are now timed in ``shift``.

Run B's final database, routing layers from M2 to M7:

.. image:: fst_top_rebuild_b.png
   :width: 480

What was not run or is still open
---------------------------------

- The results above rest on routes of this session, not on one ``make
  signoff`` from a clean clone. The release run of these changes is still to
  be made. Run B's final database passed sign-off timing but holds 93
  routing markers from its ECO, so it is no candidate for a release.
- The ECO's run time, its stops on pins without an access point and the
  markers that it leaves are not fixed, and it moves clock wires, which it
  must not.
- The new make rule of the top's timing model was not run as a whole; its
  commands were run one by one on run A's extracted route, and the liberty
  check passed on what they wrote.
- The scan shift, the Vt share, the IR split and the clock report were not
  run on the top of run A or run B.
- No clock tree with matched wire on every branch was built, and its review
  was not made. Registers behind long trunk wire still move about 15 ps
  later against the mean from SS to FF.
- Why the global router leaves M7 over the banks unused was not found; the
  capture nets get planned guides instead.
