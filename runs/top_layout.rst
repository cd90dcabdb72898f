Top layout: a wider spine under the east banks, and the first routed top
=======================================================================

We took the top from synthesis to a routed, filled database on the views of
the signed-off partitions (bank and front end, each corner written in a
session of its own, without a driving cell). Every timing figure before
extraction rests on global-route estimates, and every figure at all on the
partitions' timing models and the SRAM's typical-only model, so all of them
are estimates until flat timing confirms them.

Where the global route lost its way
-----------------------------------

The previous attempt stopped at a global-route overflow of 693 with setup at
-850.7 ps on the estimate. We routed its clock-tree database again and
measured every net's route against its bounding box. 345 nets ran more than
100 um out of their way, some by 900 um: a net from (205, 121) to (328, 134)
went west to the die's edge and round the south banks through the 2 um core
margin. The guides, drawn layer by layer, showed M4 and M6 over capacity
along the whole spine east of x = 120 um, and M6 and M7 over the banks little
used.

Counting the nets that cross the spine at x = 250 um and tracing each back to
named registers gave the cause::

  cut at x = 250 um, 14.3 um spine:  405 nets
    FIFO outputs of banks 0 and 2 to the merge    about 250
    requests to banks 1 and 3                       58
    status queue to the merge                       about 60

The receive FIFOs of banks 1 and 3 (about 2,350 cells each) filled the spine
under the east banks, and the FIFO outputs of banks 0 and 2 and the status
words crossed it to the merge beside the export pins. There is no shorter
topology for them, since all four banks' words meet in one 128-bit register
at the east edge.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The east banks stand 8.64 um farther from the spine (spine 31.59 um
       under them, 14.31 um under the west banks).
     - Capacity where the cut is: 559 M4 and 413 M6 tracks for about 540
       nets, against 444 before.
   * - The sensor's keep-out stops 16 um short of the core's north edge, and
       each capture bit whose second-stage row lies in the keep-out's band
       gets its repeater on the nearer side.
     - All 264 bits of the capture bus's north half had passed south of the
       keep-out and climbed back in the east column or round the die.
   * - M6 and M7 keep their whole capacity in the global route (adjustment 0
       in place of 0.1).
     - CUGR left M7 over the banks almost unused (4 guides over bank 1) and
       took the channels and core margins instead. On the placed top the
       overflow fell from 163 to 57 and the detoured nets from 132 to 71.
   * - The sensor's M6 obstruction stops short of its pin strip.
     - Detailed routing stopped in pin access on ``u_sensor/cmd[0]``
       (DRT-0073). A session with the sensor alone reproduces it with the
       old view, and the new view gives every pin an access point.
   * - The banks' reserved ``evx_data[61:57]`` are held at zero by case
       analysis in the top's SDC.
     - They come from tie cells, so the banks' timing models have no arc to
       them and 20 merge receive registers had no arrival.

.. list-table:: Global route on each clock-tree database (CUGR)
   :header-rows: 1

   * - Floorplan
     - Overflow
     - Wire (um)
     - Nets over 100 um out of their way
     - Worst setup on the estimate
   * - spine 14.31 um, keep-out at the edge (previous)
     - 973
     - 676,114
     - 345
     - -2,148 ps
   * - east spine 22.95 um
     - 286
     - 624,067
     - 228
     - -949 ps
   * - east spine 31.59 um, keep-out 16 um below the edge, M6 and M7 whole
     - 64
     - 573,203
     - 69
     - -628 ps

A run with the east spine at 31.59 um and the keep-out still at the edge
placed with setup at +35.1 ps but left hold at -85.4 ps after its clock tree,
and was not taken further.

The routed top
--------------

With these changes the top routed. The first detailed route kept 59 spacing
markers through its fifth iteration, two at each sensor pin, where the
sensor's view put M5 obstructions 0.024 um from the pin stubs. With M5 and M6
open over the sensor's pin strip, the run from the floorplan on reached no
markers in the eighth iteration (56 minutes on eight threads).

.. list-table:: The top from floorplan to final database (commit fc1018b)
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Overflow or markers
   * - Placement
     - +4.5
     - 0
     - +3.0
     -
   * - Clock tree
     - +23.2
     - 0
     - +14.9
     -
   * - Repair on the global route
     - -594.2
     - -11,666.9
     - -66.1
     - overflow 69
   * - Global route of the repaired top
     - -667.0
     - -15,879.0
     - -60.5
     - overflow 51
   * - Detailed route, extracted
     - -469.5
     - -8,156.3
     - -48.6
     - 0 markers
   * - ECO round, filled, extracted
     - -397.5
     - -4,746.9
     - -13.8
     - 0 markers

The ECO round found its setup below the floor of -100 ps, so it repaired slew
(184 nets, 123 buffers, 68 cells resized) and hold (770 buffers, 8 delay cells)
only, and routed 1,959 nets again. The worst paths after it::

  u_capture_west.out_data[407] -> u_capture_east.out_data[407]   -397.5 ps
  u_front/req1_data[99]        -> u_bank1                        -223.8 ps
  u_front/req1_data[104]       -> u_bank1                        -194.7 ps
  _35874_ (merge round robin)  -> u_merge.u_output.skid_data[121] -170.9 ps

The capture bit's path runs through a buffer that placement left north of the
keep-out, into a wire of 71.5 fF to an inverter south of it (540 ps). The
front end's request outputs to the east banks drive about 200 um of top wire
with no repeater (83 fF, 659 ps of slew at the bank's pin). The ECO's repair
left these nets between two partition pins unbuffered, and we have not yet
found why. The merge's round-robin select fans out to 128 multiplexers spread
over the east spine.

Sign-off of the routed top
--------------------------

The whole sign-off ran on the final database in 21 minutes. Placement, macros,
grid, routing, antenna, power, DRC (no violation beyond the kit's stock
markers), LVS, parasitics, corners, SDC, constraints, exceptions, structure,
crossings, bench, gate-level simulation, coverage and mutants pass. What fails::

  slack       setup -397.5 ps at SS (85 endpoints), hold -13.8 ps at FF (2)
  electrical  slew over 320 ps at 19 pins, worst 1.173 ns (capture bit 407)
  clocks      port skew 62.0 ps against 47.6 ps (5 of 1194 port registers)
              clock-pin slew 75.5 ps at TT against 60 ps (8 of 4905 pins)
  ir          VDD 6.90%, VSS 7.84% against the top's 1.5%
  equiv, rtl  the partitions' scan_in pins, rewired by the top's stitching
  rtl         642 registers not matched: 12 registers lost their names

Flat timing of both levels on every level's own netlist and parasitics reads
setup at -605.0 ps, on the front end's request bit 99 to bank 1 over its
unbuffered wire, where the bank's timing model read -223.8 ps, and hold at
-14.3 ps at FF.

The IR drop is the largest miss. The top's mesh was drawn before the top
carried 160 mW, 142 mW of it for the partitions, and the keep-out cuts M6 to
M9 over a 40 um square. VDD drops most just south of the keep-out, VSS in the
west spine by bank 0's pins.

What is left
------------

The remaining detours are of two kinds. Placement's repair put a buffer in the
rows north of the keep-out for a capture bit whose repeater stands south of
it, and the global routers then took the channels round the south banks
rather than M7 over bank 0 or bank 1 (a net from (196, 270) to (202, 209)
routed 529 um for a bounding box of 67 um). And capture bits whose repeater
stands just south of the keep-out climb back north in the east column by way
of the die's south edge. A trial with a placement blockage over the rows north
of the keep-out, leaving the repeaters fixed there, stopped in legalisation:
global placement had put 30 cells under the blockage (DPL-0036).

The wide east spine drew the FIFOs of banks 0 and 2 out of the south gap, so
the top's floorplan check now fails on a 16 um square without top logic
there (north-east corner at (186.2, 134.2)).
