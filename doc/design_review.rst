Design review
=============

The plan was reviewed before any design work by reading the requirements and
the plan and working concrete cases through them. Each fault below came with a
failing case, and the plan and this specification carry the fix. The last
column names the test or run that shows the fix, and says whether it exists
yet.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Valid/ready between partitions, registered at both ends, lets the sender
       see ready a cycle late. Steady traffic into one bank loses or repeats
       requests, and a stop-and-wait cure gives 0.25 descriptors per cycle.
     - high
     - ``req``, ``evx`` and ``cfg`` carry credits. Each receiver has a
       four-entry FIFO and returns one pulse per freed entry. Senders start
       at zero.
     - Bench runs ``backpressure`` (one-bank traffic against a stalled export
       link, each record once) and ``workload``
       (``bank_desc_per_cycle``). Rumur model of the bank pipeline.
   * - R2
     - The forwarding loop (tag compare, way select, 40-bit add) was timed
       inside one cycle, about 1,115 ps at SS against 866 ps.
     - high
     - Tag compare, victim choice and the forward mux run on the SRAM output
       and are registered. The next cycle holds only the update.
     - Placed timing of ``fst_bank`` at SS, and the bank's sign-off run
       (setup +5.6 ps at SS, with one forward select register per way). Bench
       run ``table`` with back-to-back descriptors to one set.
   * - R3
     - A 128-bit record cannot hold a 54-bit tag, the sampling hash, two full
       timestamps and counts. The export word had no kind and no set or bank.
     - high
     - Fixed record and export layouts. Counts export on saturation and
       restart. Timestamps keep bits 31:20. The export word carries the whole
       flow hash and a kind.
     - Bench run ``table`` (saturation on packets and bytes, equal tags in two
       sets). Reference model cases.
   * - R4
     - With the export link held off, eight configuration reads overrun a
       two-entry status path, and answers and reports are lost.
     - high
     - ``cfg`` carries credits. A read is taken only with a status entry for
       its answer, and one entry is kept for threshold reports.
     - Bench run ``backpressure`` (reads and a raise behind 1,000 stalled
       cycles, every answer checked).
   * - R5
     - ``scan_en`` registered at partition pins shifts the partitions a cycle
       late, and the pin register corrupts the enable during shift.
     - high
     - ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are not registered
       at partition pins.
     - Scan shift simulation through every chain of the top netlist
       (``scan-check`` at the top, on its clock-tree netlist with the
       partitions' signed-off netlists).
   * - R6
     - Purge done as a level lets one crossing raise the threshold two or three
       times.
     - high
     - Done is a single pulse after the last step, with the same register depth
       as the occupancy change. The top clears busy after four pulses.
     - Rumur model of the raise and purge handshake. Bench run ``purge`` (one
       raise per crossing).
   * - R7
     - The SRAM's 266 signal pins are all on its 84 um west edge, so a bank
       drawn with pins on a short edge cannot be built.
     - high
     - Pairs of SRAMs face each other pin to pin (MY and R0) across a 12 um
       channel, read data toward the spine.
     - Bank floorplan script and the floorplan check (macro orientation).
       Bank global route without overflow, reached with the floorplan of I1
       below.
   * - R8
     - A purge forced after 64 waiting slots leaves one loaded bank 0.492
       descriptors per cycle, and the bound ignored export room.
     - medium
     - Force after 128 slots. A forced step holds descriptors until the export
       queue has room. Bound 256 x 129 slots.
     - Bench run ``workload`` (``bank_desc_per_cycle`` with a purge running).
       Bench run ``purge`` (scan bound).
   * - R9
     - A 300 x 250 um die does not close with a 40 um keep-out in the spine,
       and 530 spine nets cannot pass a keep-out that blocks M1 to M7.
     - medium
     - Sensor between the two banks of one row, away from the spine. Die
       about 320 x 265 um. Utilization defined over the core less macros,
       halos and keep-outs.
     - Top floorplan and the floorplan check (keep-out, utilization). The
       top routed with the wider east spine (rows I5, I6), with no marker
       left, in the record Top layout.
   * - R10
     - A top tree that ends at partition clock pins leaves partition registers
       220 to 300 ps late, eating bank-to-merge budgets and needing hold delay.
     - medium
     - The top tree balances to the partitions' registers with each
       partition's model latency as sink delay.
     - The top's clock report after the tree (record Top sign-off). Flat
       timing across both levels on the final top (``flat-timing``), which
       passes at SS and FF in both modes (record Release 1.0).

Second review
-------------

A second reading of the plan gave four more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The top's IR analysis carries only the sensor's 0.4 mW, while the
       partitions draw the SRAMs' 48 mW and most of the cell power through
       the top's mesh.
     - high
     - The top's analysis takes each partition's power from that partition's
       own sign-off run on the workload, spread over its supply pins.
     - Top IR drop in its sign-off run, with each partition at its own run's
       power, and ``ir-split``. Both failed on the first mesh (6.90% and
       7.84%) and pass on the mesh of the plan's Budgets (record Top
       closure).
   * - S2
     - With the export link stalled and three read answers queued, a second
       raise after a quick purge finds the report entry taken and loses its
       report.
     - high
     - A raise waits for a free status entry and fills it at once. Sensor
       readings have their own slot.
     - Bench run ``backpressure``. Rumur model of the raise and purge
       handshake.
   * - S3
     - Random new keys push the threshold up until nearly every descriptor is
       dropped at the front end, so the throughput figures pass with idle
       banks.
     - medium
     - The workload repeats a set of flows whose sampling hashes stay above
       the final threshold, and counts only descriptors that the banks handle.
     - Bench run ``workload``.
   * - S4
     - A one-cycle ``rst_n`` pulse reaches the top and a bank at different
       times, leaving stale occupancy and a fifth credit.
     - high
     - Every reset is stretched to at least 16 cycles and reaches all levels
       through equal register depth.
     - Bench run ``reset`` (one-cycle pulse in mid-traffic). Rumur model of
       the raise and purge handshake.

Implementation findings
-----------------------

Work after the review changed the bank floorplan (I1). That change was then
read by a reviewer who had no part in it, from the requirements, the plan and
the change alone, and the review gave rows I2 to I4. The top floorplan's
change (I5, I6) had the same review, which gave rows I7 to I11. The first
reviewer found no fault in the channel tracks (333 M3 and 250 M5 vertical
tracks a mouth for 267 nets), the SRAM pin access, the top's outline or the
read and update paths (about 30 um more wire to the outer ways, some 10 to
15 ps at SS by estimate). The second found the outline (aspect 1.22), the pin
spans, the capture bus's split round the keep-out and its two register
stages, the sensor's position and keep-out, and the partition distances
sound.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The bank's SRAM pairs pin to pin across one 12 um channel overflow
       global routing (24,541 at 12 um, 3,521 at 20 um). Compare, update and
       export each gather all four ways in the band, so about 540 nets of two
       SRAMs pass one channel mouth, against some 430 vertical tracks, and the
       rest cross the SRAMs.
     - high
     - Each SRAM has a plain 12 um channel of its own on its pin edge, the two
       middle SRAMs back to back, all logic in the band. The core grows from
       90.9 x 134.2 um to 114.9 x 128.3 um.
     - Bank global route without overflow and the floorplan check (channels
       within 12 um), recorded in the bank floorplan run record.
   * - I2
     - With I1's order (channel, R0, channel, R0, MY, channel, MY, channel)
       each bank has a 12 um plain channel on its west and east edges. In the
       flat layout the bank's 1.08 um die margin and any empty top area beside
       it add to that, so the strip without cells is at least 13.1 um against
       the 12 um limit, on all eight bank edges.
     - high
     - Order MY, channel, MY, channel, strip, channel, R0, channel, R0: the
       outer SRAMs' pinless backs form the bank edges and a 4.3 um strip of
       rows keeps the middle channels apart. Core 119.2 x 123.9 um.
     - Bank floorplan check (plain channels within 12 um) and the top's check
       of the widest area without logic.
   * - I3
     - The bank's 52% holds at sizing from the synthesized cell area. Placed,
       with scan flops, taps and repair buffers, it reads 54.6%, and the plan
       did not say at which stage the target applies.
     - low
     - The plan states that the target sizes the band from the synthesized
       netlist, and the floorplan check allows placement and taps up to
       8 points over it. The placed figure is recorded beside it.
     - Bank floorplan check.
   * - I4
     - The plan counted 266 signal pins on the SRAM. Its LEF has 267
       (``rd_out`` 128, ``wd_in`` 128, ``addr_in`` 8, ``we_in``, ``ce_in``,
       ``clk``).
     - low
     - The plan now gives 267. The channel's track share is unchanged.
     - The bank's sign-off ``macros`` check, which compares the SRAM's views
       and pins (record Closure of the routed partitions).
   * - I5
     - The spine under the east banks, 14.31 um tall, holds the receive FIFOs
       of banks 1 and 3 and carries the FIFO outputs of banks 0 and 2 and
       the requests to banks 1 and 3, 405 nets at x = 250 um against 444 M4
       and M6 tracks. Global route overflow 973, 345 nets more than 100 um
       out of their way.
     - high
     - The east banks stand 8.64 um farther out, so the spine is 31.59 um
       under them (559 M4 and 413 M6 tracks). M6 and M7 keep their whole
       capacity in the global route.
     - Top global route on the clock-tree database: overflow 64, 69 nets
       more than 100 um out of their way (record Top layout).
   * - I6
     - With the keep-out against the core's north edge, all 264 capture bits
       of the north half pass south of it and climb back in the east column
       or round the die.
     - medium
     - The keep-out stops 16 um short of the edge, and a bit whose second
       stage lies in the keep-out's band passes on the nearer side (195
       south, 69 north).
     - The capture repeater plan (record Top closure) and its crossing rows
       clear of the front end's links (record Top sign-off). The top's
       sign-off ``electrical`` check, open on the release top with 26 pins
       (record Release 1.0).
   * - I7
     - Review of I5 and I6: the FIFOs of banks 1 and 3 would sit at their
       own banks' pins and leave a band of about 17 um in the wide spine
       without top cells.
     - medium
     - None in the spine: the placed top fills it. The FIFOs of banks 0 and
       2 moved into it from the south gap, which now holds a 16 um square
       without top logic (north-east corner at (186.2, 134.2)).
     - Top floorplan check, which passes with the capture repeaters in the
       south gap (widest area without top logic 10 um, record Top
       closure).
   * - I8
     - Review: the M8 and M9 straps start 4 um into the core at a 40 um
       pitch, so the north 38.2 um of the die, with bank 1's four SRAMs, has
       no VDD strap on M8 and no VDD bump (20.9 um before I5).
     - medium
     - M8 VDD and VSS straps alternate every 2 um over the whole core, two
       VDD straps lie in the band north of the keep-out, and the bump lattice
       has a row there.
     - The top's IR drop in sign-off, 1.03% on VDD on the release top
       (record Release 1.0).
   * - I9
     - Review: the top's utilization falls to 14.1% at the floorplan and
       15.1% placed, against the floorplan check's lower bound of 15.0%.
     - low
     - The check reads the placed figure, which passes. The bound guards
       against a die grown round its partitions, and the wide spine is area
       for routing, so the bound is kept and watched.
     - Top floorplan check.
   * - I10
     - Review: the plan gave the spine as 12.96 and 30.24 um, while the
       scripts build 14.31 and 31.59 um, because the south banks' pin edge
       lies 1.35 um below the macro grid.
     - low
     - The plan gives the built heights.
     - The top layout run, which built the spine at 14.31 and 31.59 um
       (record Top layout).
   * - I11
     - Review: the 8.64 um strips north of bank 0 and south of bank 2 hold no
       top logic, so the bank's SRAM channels end in empty rows, exactly
       12 um across.
     - low
     - The plan says what the strips hold. The channels stay within 12 um.
     - Top floorplan check (widest area without top logic).
   * - I12
     - The VSS bump at (166.16, 246.16) has a 16 um pad that reaches 4.35 um
       into the keep-out and overlaps the VDDA bump at (174.81, 249.81).
       Found after the review, from its note on bump pads.
     - high
     - The bump script leaves out any site whose 16 um pad would enter the
       keep-out or meet a VDDA pad. The lattice leaves 4 um between pads, and
       the script stops if either net lacks a bump on a side of the keep-out.
     - The bump script's own stop, and the top's bump map in sign-off.

   * - I13
     - The top's sign-off failed setup by 170.9 ps at SS on the export
       merge's select. The round-robin grant was a binary index decoded in
       the same cycle from the last source served and six requests, and it
       drove the 128-bit six-way word multiplexer and the ready decode,
       spread over about 140 um of the spine.
     - high
     - The frozen merge RTL changes, with that path as its reason. The grant
       is chosen a cycle ahead and registered one-hot, with one copy for the
       ready logic and one for every 16 lanes of the multiplexer, kept by
       synthesis. No select net drives more than 16 bits, and the round robin
       has a cycle of its own. The grant holds while the output buffer stalls
       an offered word, and a bank word in the link's pin register counts as a
       request. The interface document now bounds the wait at seven words of
       other sources.
     - Bench (all runs), coverage 100% of lines and branches, mutants; the
       top's sign-off ``slack`` check, which passes (records Top closure
       and Release 1.0).
   * - I14
     - Independent review of I13, worked through a source with one word left,
       a stalled output buffer, a sensor reading replaced while offered, bank
       words at the pins, reset in mid-traffic, every source busy and the
       bound of seven. No word was lost, repeated or sent with another
       source's data. The lane multiplexer's replication indexed by loop
       variables did not elaborate in Icarus, so the four-state reset check
       no longer compiled. The merge meets the bound of seven exactly.
     - medium
     - The lane masks are built in a generate loop with constant indices,
       behaviour unchanged. A bench check of the bound is added.
     - ``xcheck``; bench; a standalone merge testbench with per-cycle checks
       of the grant copies, order, bank number and the bound (outside the
       repository).
   * - I15
     - The top's sign-off read port skew of 58.4 ps at SS and 72.7 ps at FF
       against 47.6 ps. The worst register, ``u_control.occ_delta_pin[8]``,
       was the last flop of scan chain 6. It drives ``scan_out``, which has
       an output delay in ``func``, so it counts as a port register, and it
       stood 160 um inside the die on the east edge tree.
     - high
     - Chains 4 to 7 end on the east-edge flop nearest their ``scan_out``
       port. The flow measures port skew with sign-off's definition at every
       stage from the clock tree on and stops the clock stage 15 ps short of
       the limit.
     - Sign-off ``clocks`` in the run of Release 1.1: 35.7, 25.5 and
       28.6 ps at SS, TT and FF, the same figures as the flow's (records
       Top causes, Release 1.1).
   * - I16
     - The global router sent 25 capture nets from the gap repeater round the
       die's south edge (626 um for 188 um), up to 873 ps of slew against
       320 ps.
     - high
     - The route stage plans those nets' route (M6 in the repeater's row,
       M5 or M7 in the second stage's column) and stops before detailed
       routing when a capture net runs over 1.5 times its pin distance.
     - Sign-off ``electrical`` in the run of Release 1.1: no pin over,
       worst 302.1 ps at SS (records Top causes, Release 1.1).
   * - I17
     - The top's timing model, written on the partitions' models, read the
       setup of ``scan_in[7:4]`` up to 48 ps early against flat timing,
       because the partitions' models take an ideal input edge and the scan
       inputs reach the south banks at 140 ps of slew.
     - medium
     - The top's model is written from flat timing of all three levels.
     - ``liberty-check`` in the run of Release 1.1, which passes at SS and
       FF (records Top causes, Release 1.1).
   * - I18
     - In ``shift``, 2,662 of a bank's 3,432 registers had no clock arrival
       and went untimed. ``scan_en`` held at 1 reached every clock gate's
       test pin, and the timer then drops the kit ICG's only rising arc.
     - high
     - The case analysis of ``shift`` goes on the scan flops' SE pins, and
       flat timing fails on any register without a clock arrival.
     - Sign-off timing of both partitions with the new constraints, which
       passes; ``flat-timing`` and its bad case (record Top causes).
   * - I19
     - The top's ECO re-ran the detailed router over the whole design, moved
       clock wires (93 spacing markers left, many clock nets against the M2
       rails) and stopped on DRT-1231 at a flop beside its new cells.
     - high
     - The round keeps the clock nets and their drivers untouchable in the
       repair, writes the clock wires FIXED for the route, pads each new
       cell by one site, repairs slew within 5% on extracted parasitics and
       compares every clock net's wires before and after.
     - The release run's round: 112 cells, 224 nets, one attempt, no
       marker, 957 clock nets unchanged; the comparison's bad case (record
       Top ECO).
   * - I20
     - The flow's hold on paths from input ports reads about 6 ps below
       sign-off's at FF, since with two corners in one session the port
       delays' reference register is the one nearest the mean at both.
     - low
     - Not changed in this release. Most of the ECO's 104 hold buffers
       answer that offset; sign-off read +6.6 ps before them.
     - Sign-off timing on the release run's detailed route against the
       flow's extraction, path by path (record Top ECO).

Review of ECO 1
---------------

ECO 1 brings Release 1.2: ``STATUS`` bit 1 and the sensor's quiet time after a
reset, both as new cells on the Release 1.1 top. The sensor fault was found by
the bench's new ``sensor`` run and is row I21. Each part was then reviewed by
a reviewer who had no part in it and got only the interface document, the RTL
patch and the ECO stage (its script, make rules and sign-off configuration),
with read access to the start database: rows E1 to E6 for the STATUS change,
rows S1 to S4 for the sensor's quiet time. Both reviewers checked the stage's
gates against the patched RTL by evaluating the traced cones over every input
value, with no mismatch.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I21
     - A sensor command written 4 or 6 cycles before a one-cycle ``rst_n``
       pulse is answered after the internal reset ends, and the reading
       leaves as a status word (bench ``sensor``, cycle 1797, reading
       0x6218). The sensor has no reset and answers 20 cycles later, longer
       than the 16-cycle internal reset.
     - high
     - The reset stretch counter runs on to all ones, the partitions leave
       reset on its top bit as before, and the sensor port drops readings
       until the count is full, 15 cycles after the internal reset ends.
       This holds while the sensor answers within about 29 cycles, which the
       sensor's own specification must confirm.
     - Bench ``sensor`` on ECO 1's sources and netlists; it fails on Release
       1.1 and is listed there as a miss.
   * - I22
     - With the counter running on to 31, the partitions' reset ended on its
       top bit alone, so a counter that powered up at 16 or more let them run
       from random state in the first cycle, before the first reset had
       acted. The front end's gate-level runs from random starts failed on a
       credit assertion in bank 3's request receiver at 2 ns (seed 2). The
       same window existed in Release 1.1 at a count of exactly 16.
     - medium
     - The partitions' reset also takes ``rst_n`` as the pin register sees
       it, so they stay in reset from the first edge of a reset. The reset
       now reaches the partitions and the top's logic one cycle sooner, within
       the interface document's four cycles.
     - Sign-off ``gatesim`` of ``fst_front`` beneath ECO 1's top.
   * - E1
     - The stage named the new cell and its output net alike
       (``eco1_status_bit1``). The written netlist then declares a wire and
       an instance of one name, which Yosys, Icarus and Verilator refuse,
       and 46 SPEF nodes of that net went unannotated (STA-1652).
     - high
     - New nets take the prefix ``eco1_net_``, and the stage stops on a
       name that is already taken.
     - ECO 1's run: no STA-1652 on the final SPEF, and sign-off ``equiv``
       and ``gatesim`` read the netlist.
   * - E2
     - The timing section of the ECO report was lost: the report channel was
       still buffered when ``report_checks`` appended to the same file, and
       closing the channel wrote over it.
     - medium
     - The channel is closed before the paths are appended.
     - ``reports/6_final.eco1.rpt`` of ECO 1's run holds the paths.
   * - E3
     - The interface document did not fix the order of a threshold report
       and a read answer, so a read of ``STATUS`` around a saturating raise
       could not be checked (bit 1 at 1 ahead of the report, or 0 after
       it).
     - low
     - The document now says that read answers and threshold reports leave
       in the order in which they were handled (one status queue).
     - Bench ``status``, a write of ``THRESHOLD`` at 16 offsets around a
       saturating raise.
   * - E4
     - The RTL comment called bit 1 a sign that the threshold will not move
       again, while a write below 0xFFFF still moves it.
     - low
     - Comment reworded.
     - Reading only.
   * - E5
     - A start cell changed to another master in its place, or a new gate
       wired to the wrong net, would pass the ``[frozen]`` table and the
       goals. The stage did not stop on negative slack.
     - low
     - A goal ``cells_resized`` of 0, and the stage stops on negative setup
       or hold slack. A wrong connection is left to sign-off ``equiv``,
       which proves the final netlist against the patched RTL's synthesis.
     - Sign-off ``goals`` and ``equiv`` of ECO 1.
   * - E6
     - Changing the RTL patch re-ran the patched synthesis but not the ECO
       stage.
     - low
     - The RTL patch is an input of the stage's content stamp.
     - ``eco/fst_top_eco1.mk``.
   * - S1
     - The quiet time keeps readings before and after a reset apart only for
       a sensor latency between 12 and 28 cycles (29 for a one-cycle pulse).
       With 30 cycles, a command written in the cycle after ``rst_n`` falls
       is answered when the port has opened again, and the reading leaves.
       Neither the requirements nor the sensor's views give a latency; only
       the behavioural model's 20 cycles is known.
     - high
     - Closed in Release 2.0. A ``SENSOR_CMD`` write is held until the quiet
       time ends, so no shortest latency is needed, and the quiet time is
       sized from an upper bound of 32 cycles, which the interface document
       gives as the one figure of the sensor's interface that its owners must
       confirm (review of Release 2.0).
     - Bench ``sensor`` runs at the model's shortest latency (1) and at the
       bound (32).
   * - S2
     - The ``[frozen]`` table listed eight fillers under ``except`` that the
       stage no longer removed, and none of the 40 that the sensor's gates
       took.
     - medium
     - Sign-off's placement check counts no filler (it failed on the listed
       names as matching no change), so ``except`` is empty. The stage lists
       the fillers it gives way in its report and stops if any other start
       cell moves, changes or goes.
     - Sign-off ``frozen`` of ECO 1.
   * - S3
     - The interface document and the RTL comment gave the quiet time as 15
       cycles after the internal reset ends. It is 13 (for a one-cycle pulse
       the top leaves reset in cycle 20 and takes readings from cycle 33).
     - low
     - Both say 13 cycles, with the bounds on the sensor's latency, and that
       a command outstanding at a reset gets no answer.
     - Reading only.
   * - S4
     - The open flag crosses about 170 um from the reset logic to the sensor
       port. Driven by an AND2x2 it reached 353.9 ps of slew against 320 ps,
       and the stage did not stop on it.
     - low
     - AND2x6 drives it, and the stage stops when the final database has
       more slew misses than the start.
     - ECO 1's run and sign-off ``electrical``.

Review of Release 2.0
---------------------

Release 2.0 takes ECO 1 into the RTL and changes the reset and the sensor port
at their cause. A ``SENSOR_CMD`` write waits for the quiet time to end, so the
quiet time needs only the sensor's upper latency bound, and the partitions'
reset is a gate on the pin register, so ``rst_n`` reaches no register but
that one. A reviewer who had no part in the change got only the
requirements, the interface document, the plan and the RTL diff, and worked
resets of one and several cycles, resets inside the quiet time, random
power-up states and both latency ends through small simulations of the
changed modules (rows B1 to B4). A second reviewer got the requirements, the
plan with its section on spare cells and the diff of the flow scripts that
place and check them, and tried their insertion and checks on a small ASAP7
design of its own (rows B5 to B10).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The interface document timed the end of the quiet time from the first
       low cycle of ``rst_n``. The RTL counts from the last one, so with
       ``rst_n`` low for two cycles the held write is taken in cycle t+35,
       not t+34 as the document said, and a bench written from it fails.
     - medium
     - The document times every figure of the example from a pulse of n
       cycles (reset from t+2 to t+n+17, readings dropped to t+n+32, a held
       write taken at t+n+33 at the earliest).
     - Bench ``sensor`` runs with pulses of one and several cycles.
   * - B2
     - The counter was sized from the sensor's bound alone, while it also
       times the reset stretch. A bound below 16 cut the internal reset to
       one cycle, and a stretch above the bound kept the block in reset.
     - low
     - The counter runs to the longer of the two figures, and the port opens
       at a count of the bound or more.
     - Reading only. Both figures keep their values in this release.
   * - B3
     - ``partition_rst_n`` became a gate on the pin register and a compare of
       the count, so a combinational path from the ``rst_n`` edge tree crossed
       the top to five partition pins, and the top's own header still said
       that every partition input comes from a register or a port.
     - low
     - The compare is registered as a stretch flag, so the gate is one AND
       of two registers. The header and the plan name this one exception,
       and the path is timed like every other partition input.
     - The top's sign-off ``slack`` and ``flat-timing``.
   * - B4
     - The interface document still gave the reset's depth as four cycles.
       With one register fewer, the internal reset acts in the second cycle
       after ``rst_n`` falls.
     - low
     - ``desc_ready`` and ``exp_valid`` fall at most three cycles after
       ``rst_n`` falls.
     - Every reset of every bench run checks both pins from the third cycle
       to the end of the internal reset. One register more in the reset's
       distribution fails the ``reset`` run there.
   * - B5
     - Spare and tie cells were created without supply connections, and
       ``global_connect`` skips dont_touch cells, so every combinational
       spare and tie cell kept open VDD and VSS pins (462 a bank).
     - high
     - The insertion joins each cell's supply pins before it sets
       dont_touch, and the spare check fails on an open or wrong supply pin.
     - The spare check on every level's final database and its bad input,
       and sign-off ``lvs`` and ``ir``.
   * - B6
     - The plan's metal-only ECO cleared dont_touch on the spares it takes,
       but the tie nets are dont_touch too, and moving a spare's input off
       its tie net then fails (ODB-0372).
     - high
     - The plan clears dont_touch on the tie nets that the change touches as
       well, rewires and sets it again.
     - The next ECO's stage, which is built with it.
   * - B7
     - A DEF does not carry dont_touch, so the spare check failed every
       combinational spare of a good DEF, and its bad input failed whatever
       it planted. A DEF read back after the ECO route would also lose
       dont_touch on the unused spares.
     - medium
     - On a DEF the check says that it did not judge dont_touch, and the
       dont_touch fault is planted in a database. The plan sets dont_touch
       again after the ECO reads its routed DEF back.
     - ``spare-check-bad``.
   * - B8
     - The check passed a spare flop clocked from a tie net, a scan input
       tied low, a spare input on the other tie and a whole cluster moved
       14 um.
     - medium
     - The check follows each flop's clock to a tree buffer, each SI to a
       flop or ``scan_in``, each input to its own cluster's tie of the
       planned polarity, and holds each cluster within reach of its group.
     - ``spare-check-bad``, with each fault planted.
   * - B9
     - The reach was a straight line between cell centres, about 70% of the
       wire it stands for, and it crossed the sensor's keep-out.
     - low
     - The reach is the Manhattan distance, and the plan says how the
       keep-out is treated.
     - The spare check.
   * - B10
     - The plan gave the top about 28,600 cells against a cell limit of
       24,000.
     - low
     - The limit holds the synthesized count (21,354 for the top), and the
       plan says so.
     - Sign-off ``design`` figures.

