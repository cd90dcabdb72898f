Verification
============

The tracker is checked at three levels of abstraction. Two rumur models cover
the raise and purge handshake and the bank pipeline cycle by cycle. A Python
reference model runs the whole block at transaction level and writes the
deterministic cases that the testbench reads. The top-level testbench
``fst_tb`` was written from the interface document, not from the RTL, and
checks every export word, answer, counter and figure with its own scoreboard.
A second bench, ``fst_bank_tb``, drives one bank at its own pins.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - Flows spread over the banks at one descriptor per cycle, then every flow
       in bank 0 with a purge running. The flows repeat, and their sampling
       hashes stay above the final threshold, so the figures count descriptors
       that the banks handle. Prints ``desc_per_cycle`` and
       ``bank_desc_per_cycle`` and gives the power activity. Then the front
       end alone: flows below a threshold of 0xF000 mixed with unknown types,
       which no bank sees, must pass at one descriptor per cycle
       (``front_desc_per_cycle``).
   * - ``reset``
     - Long resets and one-cycle ``rst_n`` pulses in mid-traffic, a pulse during
       the table clear and during a purge, the high-water mark written to zero
       first after reset, and a descriptor, a read and a burst to bank 0 from
       the first cycle of ``desc_ready``. Then descriptors offered in every
       cycle and ``rst_n`` low for one to eight cycles at four phases of the
       stream: ``desc_ready`` must be low from the second cycle after
       ``rst_n`` falls to the end of the reset, and no descriptor may be taken
       there.
   * - ``table``
     - The model's case, eviction of the lowest sampling hash, refusal,
       saturation on packets and bytes, equal tags in two sets, back-to-back
       descriptors to one set and an unchanged set between two writes.
   * - ``purge``
     - The model's case, one raise per crossing, a crossing that the last set
       of the last bank ends, the scan bound under full load, no raise at
       0xFFFF, and a threshold write in the cycles around a raise.
   * - ``backpressure``
     - Sixteen reads around a raise behind 1,000 stalled export cycles, and
       evictions in every bank against a stop-start export link, each record
       seen exactly once. Then streams of evictions from every bank against a
       link ready every other cycle, where no bank that still owes words may
       see ten words of other sources in a row (the merge's bound of seven,
       and two for the words still crossing the evx link).
   * - ``config``
     - The model's case, every register, unknown types, and writes to
       ``THRESHOLD`` and ``HIGH_WATER`` in mid-traffic. Then, after a reset,
       descriptors right behind configuration packets: a flow 0 to 7 idle
       cycles after a write that lowers ``THRESHOLD`` is sampled against the
       new value, and with the export link stalled, flows behind six reads,
       behind a write of ``THRESHOLD`` and behind a read that waits for a full
       status queue wait with the packets, stop the input, and are counted by
       no read ahead of them. Flows behind a read that a raise delays, behind
       two writes of ``HIGH_WATER`` with a raise between them, and behind a
       ``SENSOR_CMD`` write held in the quiet time after a reset are sampled
       at the front end against the threshold in force.
   * - ``sensor``, three times
     - Runs with the sensor model answering after 20 cycles, after the bound
       of 32 (``+sensor_latency=32``) and after one (``+sensor_latency=1``).
       Readings with the link moving and with it stalled, and among traffic
       and reads. Three resets in mid-traffic with commands queued, after
       which every new command is answered exactly once. A one-cycle pulse
       0 to 47 cycles after a command is taken on the descriptor link, one
       cycle further each time, so that the top handles the write from well
       before the pulse to after it. A reset 0 to 30 cycles after a command
       that was itself held, once with the link stalled. No reading of a
       command from before a reset may leave after it, and none may leave
       before a command taken 34 cycles after the last low cycle of
       ``rst_n`` could be answered. Two writes and two reads in the first
       cycles after a reset wait out the quiet time, the read of
       ``SENSOR_CMD`` sees the first write, and each command gets one
       reading, in order, whose count follows on from the commands that the
       sensor saw before the reset. Failed on Release 1.1 (review row I21).
   * - ``capture``
     - The two-cycle delay of the capture bus in every cycle, through resets.
   * - ``purge_traffic``
     - Descriptors that meet records below a new threshold during a purge.
       Three hits to each of 24 records below the new threshold follow the
       crossing descriptor, a new flow goes into each of 24 full sets during
       the scan, and ``THRESHOLD`` is lowered from 0x3000 to 0x1000 at three
       points of a purge. The scoreboard accepts every order that the
       interface document leaves free: a purge word may carry any prefix of
       the hits in flight, the lowest record of a full set may be evicted
       instead of purged, and records between the two thresholds are kept
       from one set index on in each bank. Every record leaves exactly once,
       none below the bank's threshold is left once the purge ends, and the
       counters add up to the export words.
   * - ``status``
     - ``STATUS`` bit 1 from reset and in the first cycle after a reset,
       after a raise that saturates (also one that lands on 0xFFFF), after
       writes of 0xFFFF and below it, with both bits read while a purge runs,
       and a write of ``THRESHOLD`` at 16 offsets around a saturating raise.
       The status entry kept for a report: with the link stalled before a
       raise and eight reads behind it, the second raise's report must leave
       after exactly four answers (``TRRRRTRRRR``).
   * - ``command_guard``
     - ``scan_en`` raised for four cycles in function, with ``SENSOR_CMD``
       writes swept across it. A write whose command would reach ``cmd``
       while ``scan_en`` is high or within seven cycles after it falls sends
       nothing, and the others are answered. Runs on the RTL alone (CI), since
       ``scan_en`` shifts a netlist's chains.

The bench sees ``cmd`` only through the sensor's answers, since it reaches
nothing inside the design. The scan shift simulation of the top checks
``cmd`` itself, in shift and in a capture of two cycles.

The bank bench adds five runs: exact credit balance on both links with the
request FIFO full behind a stalled export link (``credits``), no request
credit before the 512-cycle clear and a purge start held at every offset
around it (``reset``), random traffic against the model with both count limits
in every way (``table``), purge steps and evictions against a stalled export
link (``room``), and a purge under full load within 256 x 129 slots
(``purge``).

Each review row with a bench test, and each counterexample of the rumur
models, has its run in the Design review document and in the Protocol models
document.

Sign-off's ``faults`` check plants ``tests/cases/faults/read_limit_four.patch``
in a copy of the project, which lets a read take the status entry kept for a
threshold report, and the top's bench must then fail. The ``status`` run
fails on it, with the second report after five answers (``TRRRRRTRRR``). The
check runs in CI and in every whole run of the top.

Coverage and mutants
--------------------

Figures from sign-off (``--only lock,design,bench,mutants,coverage``) in CI at
commit 4a45fed for the partitions, which the release did not change, and for
the top from a development run of sign-off (``--only coverage,mutants``) on
the RTL of 8769160 with the bench of 0b9b0d7, twelve runs. The survivors are
the same five as before, and no mutant of the reset, the sensor port or the
configuration control survived.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught
     - In control logic
     - Lines
     - Branches
   * - ``fst_bank``
     - 30 of 30
     - 20 of 20
     - 100%
     - 100%
   * - ``fst_front``
     - 29 of 30
     - 19 of 20
     - 100%
     - 100%
   * - ``fst_top``
     - 27 of 30
     - 18 of 20
     - 100% of 496
     - 100% of 195

One branch is excluded from coverage, the receiver's ``pop && !send_credit``
in ``fst_link_rx``, because no entry can be freed while the link is closed.

Survivors
---------

These mutants survive, and no test at the pins can reach them. Each is listed
as a weakness of the benches, not of the design.

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Why no test reaches it
   * - ``fst_link_rx.sv`` line 94, bank 0's request receiver
     - Bit 2 of the owed-credit increment stuck at 0.
     - The increment runs only in the excluded branch, which a legal sender
       cannot enter.
   * - ``fst_link_tx.sv`` line 44, the front end's sender to bank 3
     - Bit 2 of the credit count stuck at 0 in the increment.
     - That bit is set only with all four credits held, and then no further
       pulse can arrive.
   * - ``fst_bank.sv`` line 419, bank 1
     - Request credits open at the first clear step instead of the last.
     - The bank still issues nothing until the clear ends, so only buffering
       during the clear changes at the top's pins. The bank bench catches it.
   * - ``fst_bank_issue.sv`` line 50
     - Bit 1 of the reservation count stuck at 1.
     - It only makes the reservation more cautious by one slot, and the
       specification gives no export-queue depth to test against.
   * - ``fst_link_tx.sv`` line 61, bank 1's evx sender
     - The data register loads in every cycle.
     - It changes data only while valid is low, which the receiver ignores.
   * - ``fst_front_hash.sv`` line 43 and ``fst_skid.sv`` line 24
     - The front end holds one descriptor fewer while dispatch stalls.
     - No loss and the same throughput. The specification gives no front-end
       buffer depth.

Clock-gate test enables are set aside by sign-off, because ``scan_en`` is held
at 0 there. Only the scan shift simulation of a netlist exercises them.

Sign-off also runs the bench on each level's final netlist. At the top it
passes on the routed top's netlist (16 items), with the partitions simulated
from their RTL beneath it. The partitions' own runs simulate their netlists.

Own checks
----------

Figures from the run of Release 2.1 (record Release 2.1: the sensor's VSS
bar and the kept status entry), unless a row names another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Status
   * - ``xcheck``
     - Four-state Icarus run from unknown state: no control output of the top
       or at the partition pins is unknown after reset.
     - Passes on the RTL. Fails on a sender without reset.
   * - ``scan-check``
     - Shifts a pattern through every chain of a level's netlist.
     - Passes at every level on the final netlists. The top's eight chains of
       2,854 and 2,855 flops run through the partitions' segments and shift
       2,919 bits intact. At the top it also holds the sensor's ``cmd`` at
       zero through shift and a capture of two cycles. Fails on a tied scan
       enable, on an open link and on a chain flop driving ``cmd``.
   * - ``flat-timing``
     - Both levels' final netlists and SPEF in one STA session, SS and FF,
       both modes.
     - Passes at 625d244: setup +16.4 ps at SS and hold +3.6 ps at FF in
       ``func``, +3,127.1 ps and +3.6 ps in ``shift``, every register with a
       clock arrival. At da8d46d it failed by 1.7 ps at SS on ``scan_in[4]``
       and ``scan_in[7]`` into bank 2. Fails on an unannotated net and on a
       gated clock.
   * - ``vt-share``
     - SLVT share of cells at most 25%.
     - Passes: 0 of 141,981 cells over the hierarchy. Fails on a netlist of
       half SLVT cells.
   * - ``clock-report``
     - Insertion delay and skew of each level.
     - Bank 257.0 / 150.5 ps mean insertion at SS / FF, skew 41.4 /
       36.6 ps; front end 164.5 / 99.0 ps, 23.8 / 21.6 ps; top 451.9 /
       269.9 ps, 174.7 / 112.5 ps, set by eight spare flops at the die's
       corners. Fails on a clock pin without arrival.
   * - ``ir-split``
     - Each level's static IR drop within its share (0.5% per partition, 1.5%
       at the top) and their sum within 2%, on VDD, VSS and VDDA, and the
       bump map equal to the top database's bumps.
     - Passes: top 1.03% VDD, 0.87% VSS, 0.03% VDDA; sums 1.323% and
       1.122%. Fails on a share exceeded, a figure missing, a sum over 2%
       and a moved bump.
   * - ``input-budget``
     - Every partition pin that a top port drives with no register between
       (in the top's synthesized netlist) has a minimum input delay of 0 in
       its partition's SDC, in ``func`` and ``shift``.
     - Passes on this checkout: 389 pins of the front end and 4 of bank 2.
       Fails on the SDCs of bca59e6 (786 pins at 19.04 ps) and on an SDC
       that gives every input 19.04 ps. Sign-off's ``sdc`` check passed the
       old front-end SDC under the port entries that ask for 0.
   * - ``liberty-check``
     - The top's timing model against flat timing at its ports, SS and FF,
       within 8 ps below and 25 ps above.
     - Passes; inputs within 0.0 ps, clock-to-output +13.2 to +17.4 ps at SS
       and +6.3 to +7.5 ps at FF. Fails on a model with a setup 40 ps low and
       a clock-to-output 40 ps high.
   * - ``counter-wrap``
     - Icarus run of the top's RTL with four event counters preloaded near
       2\ :sup:`32` by hierarchical assignment, the only run that reaches
       inside the top. Events then come through the pins and the counters
       are read through configuration reads.
     - Passes on the RTL: after
       the wrap ``CNT_ACCEPT`` reads 4, ``CNT_DISCARD`` 2, ``CNT_HIT`` 4 and
       ``CNT_INSERT`` 3. Fails on counters that saturate.
   * - ``spare-check`` (each level)
     - The final database against the level's spare plan: clusters and their
       mix, tie cells, inputs tied and outputs open, spare flops clocked and
       on a chain, dont_touch, and the reach from the groups' registers to
       the nearest cluster.
     - Passes on the final databases: farthest register 8.8 um (bank), 18.8
       um (front end) and 62.2 um (top) from a cluster. Fails on a bad bank
       DEF and database with each of their planted faults.
   * - ``layout-gaps`` (each level)
     - Every pair of distinct cuts on V1 to V8 against the kit's spacing,
       corner to corner, with overlapping cuts at 0 nm (18 nm on V1 to V3,
       the shortest of their bounds), and every merged M4 to M7 shape a
       rectangle within the layer's largest width across its direction, over
       the whole die of the final GDS.
     - Passes at every level, with 5,968,423 V1 and 883,778 V7 cuts in the
       top's GDS. Fails on the case of
       ``tests/cases/checks/layout_gaps_case.py`` (overlapping cuts, a 40 nm
       corner gap and a bend), and on a top floorplan with the grid of
       Release 2.0, with 21 V7 pairs at 0 to 44 nm and the bent M7 bar.
   * - Stage gate (``flow/stage_gate.tcl``)
     - Unmatched constraint queries, check_timing findings, illegal macros,
       open supplies.
     - Passes on the placed bank (CI). Fails on an SDC with a misnamed port,
       and the bad run passes only on that fault's message: before, any
       error passed it, and a run without ``FLOW_HOME`` did.
   * - Floorplan check (``make LEVEL-check``)
     - Utilization, pin sides, macro orientation, chains, routing layers.
     - Passes on both partitions and the top. Fails on a bad DEF.
   * - Sensor check (``make fst_top-check``)
     - Keep-out free of cells and foreign wiring, VDDA apart from VDD.
     - Passes on the placed top. Fails on a bad DEF.

Misses
------

No run fails on the current sources. Flat timing failed on the build of
da8d46d by 1.7 ps and passes since the scan input swap of 625d244. The
``sensor`` run failed on Release 1.1 (review row I21), whose top is no
longer built from this checkout.

Not checked yet
---------------

A write of 0xFFFF in the cycle of a raise that does not saturate, hits on a
record whose purge a lowering write leaves open, a count that saturates during
a purge, and the sensor's count wrapping at 256. The sensor run checks the
timing of a reading after a reset against the earliest cycle in which a held
command could be answered, with two cycles for the top's registers, while
the top takes four. A quiet time one or two cycles short is therefore caught
only by the leaked reading in the run at the bound of 32, at one offset of
its sweep. Counter reads taken during
traffic are checked as a range. The acceptance rules of ``purge_traffic`` were
each seen in use by a passing run, but no mutant has been aimed at them.
