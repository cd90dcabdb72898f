Top ECO: a route of the round's own nets, with the clock nets fixed
===================================================================

The top's ECO of run B (record Top causes) ran the detailed router over the
whole design for 19 min in its first pass, stopped on DRT-1231 at a scan
flop's SE pin in its third, and left 93 spacing markers after a second
attempt, many of them clock wires against the supply on M2. This record reads
where that time and those markers come from, changes the top's ECO at those
causes, and gives its trials and its run in the release.

Where the time goes
-------------------

Once some nets of a database have wires, the detailed router keeps them
(OpenROAD's detailed router, its worker set-up: a net with initial routing
is skipped in the first three passes, which rip up in the incremental mode),
and routes only the nets without wires. Each of those passes still sets up
every routing tile of the die and checks its rules. Two trials of the top's
new round on the front end's routed database (same commit, same build) show
that those sweeps, not the number of nets, set the time:

.. list-table::
   :header-rows: 1

   * - Trial on the front end
     - Hold margin forced to 20 ps
     - Hold margin forced to 12 ps
   * - Cells added, resized
     - 1,639, 4
     - 4, 4
   * - Nets routed again
     - 3,288
     - 18
   * - Pin access
     - 2.1 min
     - 2.4 min
   * - Pass 0 (markers after it)
     - 5.1 min (2,041)
     - 5.3 min (43)
   * - Pass 1 (markers after it)
     - 4.9 min (109)
     - 5.6 min (4)
   * - Later passes
     - 2.0 min (67, 1, 1, 0 markers)
     - 0.1 min (1, 0 markers)
   * - Detailed route in all
     - 14.4 min, one attempt
     - 13.8 min, one attempt
   * - Clock nets changed
     - 0 of 185
     - 0 of 185

Both trials ran on four threads beside the release run. The top has about
seven times the front end's core area (98,316 against 14,776 um2), so its round costs two sweeps of the
top whatever it changes. A round that needs no repair (setup,
hold and slew within the ECO's margins on the extracted route) adds no cell
and routes nothing.

Why clock wires moved
---------------------

From its fourth pass on, the router rips up any net near a marker, and it
did so to clock nets around the 157 new cells of run B. Their non-default
rule (double spacing) then met the M2 rails in the markers that stayed. The
router treats a net whose wire is of type FIXED as fixed and never rips it
up (OpenROAD's detailed router, its database reader). The round now:

- sets the clock nets and the cells that drive them untouchable in the
  database during the repair (the timer's name lookup missed 82 of the 956
  escaped driver names of the top, so the flags are set by odb), and stops
  if any changed cell sits on a clock net;
- writes every clock net's wire again as FIXED before the detailed route and
  as ROUTED after it, comparing each wire operation by operation with the one
  read before (``flow/blocks/fst_top/eco_route.tcl``). Every net of the front
  end's routed database (29,800) was written FIXED and back with identical
  geometry;
- compares the clock nets' wires after the round with those before it and
  stops on any difference. On a database where one clock net lost its last
  path (``tests/cases/checks/eco_clock_wires/bad.tcl``) the comparison
  failed as it should::

    eco: 185 clock nets compared before and after the round, none changed
    expected failure: eco: clock nets changed by the round: clk

Pins without access
-------------------

The SE pin of run B's DRT-1231 belonged to a flop that the round did not
change, next to which new cells had been legalised. The round now keeps one
free site on each side of every new or resized cell
(``set_placement_padding -instances``), so that no new cell takes the pin
access of a neighbour. The stop on DRT-1231 with a second attempt stays, and
refuses a clock net.

Slew margin of the round
------------------------

Run B's round repaired 51 nets for five slew misses, since it used the route
stage's 20% margin, which stands for the estimate of a global route. The
round works on extracted parasitics, so it now repairs within 5% of the
limit.

The round in the release run
----------------------------

In the release run (record Release 1.1) the top's extracted route read the
same figures as run B, and the round ran once::

  eco: routed setup slack 40.5 ps, hold slack 0.7 ps, 5 slew misses (margins: setup 4 ps, hold 8 ps)
  eco: 112 cells added, 0 resized, 224 nets to route again
  eco: detailed route in 1 attempt(s), 38.0 min
  eco: 957 clock nets compared before and after the round, none changed
  eco: mean register clock arrival at ss ff: 457.9 273.0 ps on the final database

against 457.2 and 272.5 ps on the extracted route. The 112 cells are 8 slew
buffers (5 pins over the limit, against 52 buffers in run B) and 104 hold
buffers. The router's passes:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Markers after it
   * - Pin access and track assignment
     - 3.1 min
     - 
   * - Pass 0 (whole die)
     - 20.2 min
     - 252
   * - Pass 1 (whole die)
     - 13.9 min
     - 6
   * - Passes 2 and 3
     - 0.7 min
     - 2, then 0

It ran on eight threads beside both partitions' sign-off runs (load up to
30 on 15 cores), so its times are high. Run B's round took 19 min for its
first pass with 1,628 markers after it, 96 after the second, then stopped on
DRT-1231 and ended with 93 markers on its second attempt. The final
database of the release has no marker, and the flow's final figures are
setup +39.2 ps at SS, hold +8.6 ps at FF and port skew 35.7 ps at SS and
28.6 ps at FF.

Why the flow's hold is 6 ps below sign-off's
--------------------------------------------

Sign-off's timing on the top's detailed route (its own run,
``--only timing``) read hold +6.6 ps at FF where the flow's extraction read
+0.7 ps, on the same endpoint (``u_capture_west.out_data[256]``, from
``cap_in_data[256]``) and the next ones down the list, each about 5.9 ps
apart. Both paths are identical but for the input delay's reference: port
delays count from the register nearest the mean clock arrival, and the flow,
with SS and FF loaded in one session, takes the register nearest the mean at
both corners (``u_merge.g_bank[0].u_receive.u_fifo.entries[2][111]``, early
arrival 246.9 ps at FF), while sign-off, one corner at a time, takes the
nearest at FF (``u_merge.g_bank[0].u_receive.pin_data[49]``, 252.7 ps). The
flow's hold on every path from an input port is therefore about 6 ps short
of sign-off's at FF, and the ECO's 8 ps margin on the flow's view asks for
about 14 ps at sign-off. Of the 104 hold buffers, most answer that offset:
sign-off's hold on the route before the round was +6.6 ps, a pass. The
margin was left as it is in this release; a flow view with one corner in
each session, or a margin for port paths that counts the offset, would
spare those cells.

What is not done
----------------

- Each round costs two passes of the router over the whole die (34 min in
  the release run), however few nets it changes. No way to bound the
  router's passes to a region was found.
- The slew misses that the round repairs (five pins at a bank's request
  input, up to 338.5 ps) are not found before the detailed route, where
  the route stage repairs with 20% margin on global-route estimates. Their
  cause was not read.
