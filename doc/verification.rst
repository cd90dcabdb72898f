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
       ``bank_desc_per_cycle`` and gives the power activity.
   * - ``reset``
     - Long resets and one-cycle ``rst_n`` pulses in mid-traffic, a pulse during
       the table clear and during a purge, the high-water mark written to zero
       first after reset, and a descriptor, a read and a burst to bank 0 from
       the first cycle of ``desc_ready``.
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
       ``THRESHOLD`` and ``HIGH_WATER`` in mid-traffic.
   * - ``sensor``
     - Readings with the link moving and with it stalled.
   * - ``capture``
     - The two-cycle delay of the capture bus in every cycle, through resets.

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

Coverage and mutants
--------------------

Figures from sign-off (``--only lock,design,bench,mutants,coverage``) in CI at
commit 4a45fed, on a fresh clone. The top's were measured again after the
merge's grant changed (review row I13) and the fairness check joined the
``backpressure`` run, with the same counts and the same survivors; before that
check, two mutants of the grant's hold condition survived.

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
     - 100%
     - 100%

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

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Status
   * - ``xcheck``
     - Four-state Icarus run from unknown state: no control output of the top
       or at the partition pins is unknown after reset.
     - Passes on the RTL, 1,500 cycles. Fails on a sender without reset.
   * - ``scan-check``
     - Shifts a pattern through every chain of a level's netlist.
     - Passes on both signed-off partition netlists (four chains each, every
       flop on a chain). At the top, the eight chains of 2,830 and 2,831 flops
       run through the partitions' segments as the RTL joins them, then
       through the top's own flops. They shift intact on the top's placed
       netlist with provisional partition netlists (about 20 minutes in
       Icarus). The final top netlist is checked by ``make signoff``.
   * - ``flat-timing``
     - Both levels' final netlists and SPEF in one STA session, SS and FF,
       both modes.
     - Runs on the sign-off outputs of all three levels. Fails: setup
       -605.0 ps at SS in ``func`` (the front end's request wires to the east
       banks), hold -14.3 ps at FF in both modes; ``shift`` setup passes.
       Fails as expected on its bad case (an unannotated net).
   * - ``vt-share``
     - SLVT share of cells at most 25%.
     - 0% on both signed-off partitions and over the final top's hierarchy
       (0 of 152,075 cells).
   * - ``clock-report``
     - Insertion delay and skew of each level.
     - Reported on both signed-off partitions: bank 288.7 / 175.4 ps mean
       insertion at SS / FF, skew 80.7 / 69.6 ps; front end 163.7 / 98.3 ps,
       skew 22.6 / 17.0 ps. On the final top its registers read 497.9 /
       305.0 ps mean insertion and 167.8 / 159.3 ps skew.
   * - ``ir-split``
     - Each level's static IR drop within its share (0.5% per partition, 1.5%
       at the top) and their sum within 2%, on VDD, VSS and VDDA, and the
       bump map equal to the top database's bumps.
     - Fails: the top's drop is 6.90% on VDD and 7.84% on VSS against its
       1.5%; the partitions are within their 0.5%, and the bump map equals the
       final top's bumps. Fails as expected on its bad cases (a share
       exceeded, a figure missing, a sum over 2%, a moved bump).
   * - Stage gate (``flow/stage_gate.tcl``)
     - Unmatched constraint queries, check_timing findings, illegal macros,
       open supplies.
     - Passes on the placed bank. Fails on an SDC with a misnamed port.
   * - Floorplan check (``make LEVEL-check``)
     - Utilization, pin sides, macro orientation, chains, routing layers.
     - Passes on both partitions. Fails on a bad DEF.
   * - Sensor check (``make fst_top-check``)
     - Keep-out free of cells and foreign wiring, VDDA apart from VDD.
     - Passes on the final top. Fails on a bad DEF.

Not checked yet
---------------

Counter wrap at 2\ :sup:`32`, sensor readings across a reset, and the throughput of
the front end alone. The bench scoreboard purges atomically at
the raise, so the runs avoid descriptors that meet records below the new
threshold during a purge. Counter reads taken during traffic are checked as a
range.
