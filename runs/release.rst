Release 1.0: the top's ECO on placement estimates, and make signoff from a clean clone
=======================================================================================

The clean sign-off of f51c2f9 left the top with setup -50.6 ps at SS, on a
path that had passed at +23.7 ps on the extracted detailed route. We read
the path, found the cause in the ECO's hold repair, fixed it in the top's
ECO script, and ran ``make signoff`` on a fresh clone for the release.

Setup lost in the ECO
---------------------

Sign-off's worst path ran from ``exp_ready`` through two hold buffers into
the enable of the export output register::

  0.0570    1.0456 ^ hold8697/Y (BUFx2_ASAP7_75t_R)
  0.1612    1.2068 ^ hold9286/Y (HB2xp67_ASAP7_75t_R)
  0.0977    1.3045 ^ place2588/Y (BUFx6f_ASAP7_75t_R)
  ...
                             -0.0506   slack (VIOLATED)

``hold9286`` came from the ECO's hold repair, which fixed -5.2 ps of hold at
the export skid register (``u_merge.u_output.skid_data[15]``) by putting a
delay cell into the shared ready net, in front of 51 output registers. The
repair keeps 60 ps of setup on any path it delays, but its log shows why that
margin did not hold::

  [WARNING EST-0027] no estimated parasitics. Using wire load models.
  [INFO RSZ-0032] Inserted 147 hold buffers.

The ECO reads the extracted parasitics and sets no source of estimates, so
every net that the repair makes is timed with no wire at all. The new cell
drives 8.7 fF once routed and its output slew reached 206 ps, so the stage
cost about 110 ps more than the repair had counted.

The top's ECO now estimates every net from placement before the repair round
reads the extracted parasitics, which then replace the estimates wherever a
net keeps its wires. A trial on the same database gave the same extracted
slack with and without the estimates underneath (setup +23.7 ps, hold
-5.2 ps), so the extraction still decides for every unchanged net. The first
version put the estimate before the capture nets' reroute, and the repair
stopped at once::

  [ERROR EST-0104] inconsistent parasitics state

The reroute reconnects pins of the capture nets, which marks their
estimates invalid outside a repair command. The estimate now follows the
reroute. The partitions' ECO is unchanged: both passed sign-off with it, and
changing the shared ECO file would rebuild them.

.. list-table::
   :header-rows: 1

   * - ECO round of the top
     - f51c2f9
     - 14d2762
   * - Slew buffers
     - 59 in 58 nets
     - 60 in 58 nets
   * - Hold buffers
     - 147
     - 36
   * - Nets routed again
     - 412
     - 409

The release run
---------------

.. image:: fst_top_final.png
   :alt: Routed top of the release run


``make -k -j2 signoff`` ran on a fresh clone with an empty ``build/``,
started at commit 76d1b3a, which held the first version of the fix. When the
trial above showed EST-0104, the clone's checkout was moved to 14d2762 at
39 min, while the partitions were still being built and before any top stage
that reads the ECO script. Every stage of every level therefore ran on the
files of 14d2762. The partitions took 76 min to their sign-off verdicts, two
at a time, and the top's sign-off verdict came 4 h 1 min after the start.
The top's ECO needed three route attempts (DRT-1231 on ``net7861``, then on
``_04943_``), about 25 min each.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict in the run
     - Figures
   * - ``fst_bank``
     - SIGNOFF PASS
     - setup +4.8 ps, hold +12.2 ps, 32.52 mW, as recorded
   * - ``fst_front``
     - SIGNOFF PASS
     - setup +3.0 ps, hold +10.1 ps, 15.88 mW, as recorded
   * - ``fst_top``
     - SIGNOFF FAIL
     - setup +45.0 ps at SS, hold +9.6 ps at FF, 165.72 mW, IR 1.03% on
       VDD; clocks and electrical open

The top failed on two items of bookkeeping besides its open checks::

  fail pending/*: nothing fails under the pending row fst_top:slack: remove the row
  fail setup_slack_ns: 0.045026, recorded as -0.050577 (within 0.019)

The slack row went from the pending list, and the two open rows now carry
this run's figures::

  fail port_skew/func/SS/clk: 0.058396 ns (at most 0.0476), u_control.occ_delta_pin[8]$_SDFF_PN0_/CLK at 0.5294, mean 0.471; 136 of 1195 port registers over
  fail port_skew/func/FF/clk: 0.072732 ns (at most 0.0476), u_control.occ_delta_pin[8]$_SDFF_PN0_/CLK at 0.351, mean 0.2783; 401 of 1195 port registers over
  fail slew/func/SS: 26 pins over; worst u_capture_east.out_data[416]$_DFF_P_/D 0.873 ns (at most 0.32)

With that pending list, ``signoff run signoff/fst_top.toml --record`` on
the same databases gave ``SIGNOFF OPEN fst_top (not signed off): 27 passed;
open: clocks, electrical``, and its figures replace those of f51c2f9 in
``runs/signoff.csv``.

``signoff run --release`` then ran on every level on the release clone's
databases. ``fst_bank`` and ``fst_front`` gave SIGNOFF PASS. The top, run
first with the pending list of 14d2762, gave ``SIGNOFF FAIL fst_top (not
signed off): 26 passed; failed: slack, clocks, electrical, record``, where
slack and record failed on the stale row and figures above. Run again with
the new pending list and record, it gave ``SIGNOFF FAIL fst_top (not
signed off): 28 passed; failed: clocks, electrical``.

The capture nets read the same slew as on f51c2f9, so the ECO's reroute of
them still does not reach the detailed route. Port skew moved little (58.4
against 59.7 ps at SS).

Own checks and hand-off
-----------------------

After the levels, the run went on to the project's own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-check`` at each level
     - pass; the top's eight chains of 2,836 and 2,837 flops (22,692 in
       all) shifted 2,901 bits through intact
   * - ``flat-timing``
     - pass; setup +28.1 ps at SS and hold +9.6 ps at FF in ``func``,
       +5,500.8 ps and +9.6 ps in ``shift``
   * - ``vt-share``
     - pass; 0 of 148,152 cells SLVT
   * - ``clock-report``
     - done; top registers 481.8 ps mean insertion at SS, skew 104.8 ps
   * - ``ir-split``
     - pass; sums 1.286% on VDD and 1.157% on VSS against 2%
   * - ``xcheck``
     - failed in the run, passed alone (below)
   * - bad inputs of every check
     - each failed as expected
   * - ``liberty-check``
     - stopped in the run, failed alone (below)

``xcheck`` failed because ``make -j2`` ran it beside ``xcheck-bad``, which
runs the same check on the unchanged RTL into the same folder, and Icarus
read a half-written file::

  build/checks/xcheck/xcheck.vvp:4560: syntax error

Run alone on the same clone it passed (``XCHECK 0 unknown samples``,
``XCHECK PASS``). ``make signoff`` now runs the own checks one at a time.

The liberty check needs the top's timing model, and asking make for it
started the top's ECO again: with ``-j2``, make had written the ECO's input
list at the start of the run, before the checkout moved, so the list changed
when it was read again. We stopped that ECO within a minute, before it wrote
any file but its log, and marked the final database as current, since it had
been built from the files that the list now names. The ECO's own log was
overwritten by the stopped run, so its figures above come from the build
output (``6_final: worst setup slack 27.2 ps``, hold 4.5 ps, mean clock
471.0 ps at SS). ``make handoff`` then wrote 38 files with their manifest
(commit 14d2762), and the liberty check ran alone::

  LIBERTY SS scan_in[7] input setup rise: model -199.3 ps, flat -152.3 ps, -47.0 ps outside the margin
  LIBERTY SS desc_ready clock-to-output rise: model 661.9 ps, flat 632.7 ps, +29.2 ps outside the margin
  LIBERTY FAIL SS: 25 findings
  LIBERTY FAIL FF: 8 findings

Every other clock-to-output arc lies 13.2 to 29.2 ps above flat timing at
SS, and the findings at the inputs are all on ``scan_in[7:0]``. The model
was written from the flow's own extraction and flat timing reads sign-off's,
which may explain part of the gap, but the cause has not been read. The
check stands in the pending list.

What failed and what was not checked
------------------------------------

- The top is not signed off: clocks and electrical stay open after three
  attempts each, and ``--release`` on the top fails on exactly those two.
- The liberty check fails on the release top, cause not read.
- The run was not one uninterrupted invocation at one commit: the checkout
  moved once before the top's stages, and ``xcheck`` and the liberty check
  were run again by hand on the same clone.
- In ``shift`` mode the flat check's summary gives no least and mean clock
  arrival (``-inf``) for the top's and the banks' registers, so some
  registers there have no arrival in that mode. The check passed, and the
  registers concerned have not been listed.
