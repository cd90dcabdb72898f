Top closure: slew limits between partitions, a repeater plan for the capture bus, and a mesh sized from its current
==================================================================================================================

We rebuilt the top from synthesis on the views of the signed-off partitions
(the balanced-tree bank and the front end), with every change below, and took
it through detailed routing, extraction, the ECO round and GDS to a sign-off
run. All timing before extraction rests on global-route estimates, and all of
it on the partitions' timing models and the SRAM's typical-only model, so the
figures are estimates until flat timing confirms them.

Causes found and what changed
-----------------------------

.. list-table::
   :header-rows: 1

   * - Cause
     - Change
   * - The partitions' timing models carry no slew or capacitance limit on
       their pins, so a net from the front end's output to a bank's input had
       no limit at all. Repair left 200 um of request wire unbuffered, with
       659 ps of slew at the bank's pin (-605.0 ps flat). Placement read
       +4.5 ps because its estimate had the wire straight and short; the
       global route found the detour.
     - The top's SDC sets the cells' 320 ps limit on the whole design
       (``set_max_transition``), so repair buffers every partition-to-partition
       wire.
   * - ``repair_design`` at placement ran on stale parasitics: it saw one slew
       violation where the placed top held about forty (scan wires and the
       capture bus's first stage at up to 670 ps).
     - Parasitics are estimated after scan stitching and port buffering.
   * - Repair buffers on the capture bus's long nets landed at bends next to
       the keep-out and were legalised to its far side (bit 407 at 1.173 ns).
     - A repeater plan by query: each bit's inverter at the banks' west edge
       and a repeater in the gap, fixed through global placement in the row
       where the bit crosses the gap, with the crossing rows spread in bit
       order over the gap's free rows. Both long nets are kept from repair.
   * - The merge's select fanned out to 128 bits over 140 um (-170.9 ps).
     - A registered one-hot grant, one copy per 16 lanes (review rows I13,
       I14).
   * - The timing repair of the repair stage and the ECO was switched off by
       a floor of -100 ps.
     - The floors are gone, and the route stage repairs once more on the
       route that detailed routing follows, since the fresh route took other
       ways for a few request wires (-345.4 ps before that round in a trial).
   * - The register tree's root wire from the clock port, 170 um unbuffered,
       detoured round the south edge at global route and came 415 ps late
       (-307 ps hold at the merge's receive registers in a trial).
     - ``repair_clock_nets`` buffers every wire from the port to a tree's
       root before the trees are aligned (8 buffers in 6 wires).
   * - Five port registers sat up to 62 ps off the mean; eight clock pins
       reached 75.5 ps of slew at TT.
     - Every register behind a top port joins an edge tree, found through
       the timing graph; leaf clusters of 16 sinks within 30 um.
   * - The top's stitching rewired the partitions' ``scan_in`` pins, so
       ``equiv`` and ``rtl`` found 20 changed partition inputs.
     - The RTL chains the partitions' segments; the flow adds the top's flops
       after the last segment.
   * - The top mesh was sized before the top drew 160 mW through it.
     - The mesh of the plan's Budgets: dense M8 and M9, a band of wide M6
       straps and dense M7 over each partition, bumps on a 20 um lattice on
       every side of the keep-out (rows I8, I12).
   * - With the merge off its select paths, the spine's east end and the
       south gap held no top logic (16 and 20 um squares).
     - The capture repeaters fill the south gap over its full height, and the
       export registers reach 48 um into the spine's east end.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Previous top (fc1018b)
     - This top
   * - Placement, setup / hold
     - +4.5 ps / +3.0 ps
     - +24.8 ps / +3.0 ps
   * - Floorplan check, widest area without top logic
     - 16 um (fails)
     - 10 um (passes)
   * - Clock tree, top registers' skew at SS / FF
     - 167.8 / 159.3 ps (final)
     - 129.4 / 93.3 ps
   * - Repair stage on global route, setup / hold, overflow
     - -594.2 ps / -66.1 ps (no timing repair), 69
     - +16.8 ps / -8.3 ps, 24
   * - Route stage after its repair round, setup / hold, overflow
     - -667.0 ps / -60.5 ps, 51
     - -76.1 ps / +14.9 ps, 15
   * - Wire length at global route
     - 573,203 um
     - 530,948 um
   * - Detailed route, markers, time on 8 threads
     - 0, 56 min
     - 0, 37 min
   * - Detailed route, extracted, setup / hold (flow's report)
     - -469.5 ps / -48.6 ps
     - +37.1 ps / +3.4 ps

ECO round
---------

On the extracted top the round found 16 slew misses and hold below its 8 ps
margin, and repaired them with 46 buffers, 2 resized cells and 35 hold
buffers; 168 nets were routed again. The incremental detailed route then
stopped in every attempt on one pin::

  [ERROR DRT-1231] Pin u_control.u_receive.u_fifo.entries\[1\]\[2\]$_DFFE_PP_/SE does not have access point

The library's retry found no net in the error, which carries only its code,
so the top's ECO now reads the pins from the router's output, clears their
nets' wires and routes again. The first retry (``eco: DRT-1231 on net734,
routing again``) stopped on another pin
(``u_control.u_counters.g_counter\[10\].count\[7\]$_SDFF_PN0_/SI``,
``net7237``), and the third attempt routed clean. Each attempt took about
13 minutes, the round 75 minutes in all.

The final database reads +33.5 ps setup and +6.3 ps hold on the flow's own
extraction (28,966 cells, 17.0%), and the GDS with the partitions and the
sensor is built.

Sign-off (``--record``, commit 1379bbf on this database)::

  SIGNOFF FAIL fst_top (not signed off): 24 passed; failed: equiv, rtl, ir, slack; open: clocks, electrical
  fail pending/*: nothing fails under the pending row fst_top:slack: remove the row
  fail slew/func/SS: 14 pins over; worst capture_repeater_cap_out_data_265_/A 0.7703 ns (at most 0.32)
  fail port_skew/func/SS/clk: 0.069112 ns (at most 0.0476), u_merge.exported[3]$_SDFF_PN0_/CLK
  fail slew/func/TT: 76.842 ps (at most 60), u_reset.pin$_DFF_P_/CLK; 9 of 4950 pins over

equiv, rtl, ir and slack failed only because their pending rows were met:
setup +28.3 ps, hold +6.3 ps, IR 1.07% (7.5 mV), 164.5 mW, equivalence and
the RTL check with the partitions' scan inputs as in the RTL. The rows are
removed. Open are the slew of about 20 capture-bus nets that the global
router sent round the south edge, which the plan keeps from repair (they need
their own route or a repeater where they bend), and the port skew of the
export counters and the reset's input register, whose edge-tree leaves came
up to 74 ps off the mean.

Flat timing over every level's final netlist and sign-off parasitics passes:
setup +33.5 ps at SS and hold +5.3 ps at FF in ``func``, and +5,465.9 ps and
+5.3 ps in ``shift`` (previous top: -605.0 ps and -14.3 ps). The Vt share
passes (0 of 148,098 cells SLVT). The IR split passes (sums 1.33% on VDD and
1.10% on VSS). The scan shift simulation passes
through all eight chains of the final netlist. Not run on this top: the
clock report and the hand-off.
