Flow-state tracker interface
============================

The tracker takes one 384-bit descriptor a cycle, hashes its flow key and keeps
one record for each sampled flow in a 4-way set-associative table spread over
four banks. Records leave on a 128-bit export link when a new flow displaces
them, when a purge removes them after the sampling threshold rises, or when one
of their counts would saturate. Configuration and status travel in-band on the
same two links. This document gives everything that can be seen at the ports
of ``fst_top`` and of its two partitions, and is the reference for the
testbench and the reference model.

All ports are synchronous to the rising edge of ``clk``. Widths and field
positions are those of ``fst_pkg``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 952 ps.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low.
   * - ``desc_valid``
     - in
     - 1
     - Descriptor offered.
   * - ``desc_ready``
     - out
     - 1
     - Descriptor accepted when ``desc_valid`` is also high. Driven from a flop.
   * - ``desc_data``
     - in
     - 384
     - Descriptor, see below.
   * - ``exp_valid``
     - out
     - 1
     - Export word offered. Driven from a flop.
   * - ``exp_ready``
     - in
     - 1
     - Export word taken when ``exp_valid`` is also high.
   * - ``exp_data``
     - out
     - 128
     - Export word, see below. Driven from a flop.
   * - ``cap_in_data``, ``cap_in_ctrl``
     - in
     - 512, 16
     - Neighbour's capture bus, west side.
   * - ``cap_out_data``, ``cap_out_ctrl``
     - out
     - 512, 16
     - The same bus, east side, exactly two cycles later.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chains. ``scan_out`` is low in functional operation of the RTL.

Both links use the usual valid/ready rule. A word transfers in each cycle in
which valid and ready are both high, and valid, once raised, stays high with
the same data until the word transfers. The tracker keeps this rule on
``exp_valid`` and relies on it for ``desc_valid``. ``desc_ready`` may fall
while ``desc_valid`` is low.

Reset
-----

There is one clock domain, so a reset always resets the whole block. The top
registers ``rst_n`` and stretches any low pulse, however short, to an internal
reset of at least 16 cycles. The internal reset reaches the top's logic and both
partitions through the same number of register stages, so every level enters and
leaves reset in the same cycle. The pins of the top therefore behave as follows.

- ``desc_ready`` can be high only in the cycle in which ``rst_n`` falls and
  the next one, and is low from then to the end of the reset. Descriptors
  taken in those two cycles are lost with the rest of the block's contents.
- ``exp_valid`` is low from the cycle after the internal reset acts to the
  end of the reset. A word offered on ``exp_data`` before ``exp_valid`` falls
  leaves whole if it is taken.
- Reset clears the table, the queues, the event counters and the status queue,
  and loads the configuration registers with their reset values. Every other
  descriptor, record and status word still inside the block is lost, and none
  leaves after the reset. The capture bus is not affected.
- After the internal reset ends, each bank clears its table, one set per
  two-cycle slot (512 cycles). Descriptors are accepted from the first cycle in
  which ``desc_ready`` is high, and the front end holds them until the banks
  grant credit, so a descriptor offered in the first cycle after reset is
  processed normally, against an empty table.
- The occupancy seen by the top restarts from zero together with the tables,
  so a reset in mid-traffic leaves no stale occupancy or credit behind.
- The sensor has no reset and still answers a command sent just before one.
  The last command that can reach it before a reset is on ``cmd`` in the
  cycle in which ``rst_n`` is first low, since the top holds ``cmd`` at zero
  from the next cycle (see Sensor). The top then keeps a quiet time that
  lasts until the longest sensor latency has passed since that command.
  During the quiet time every reading is dropped, and a write to
  ``SENSOR_CMD`` waits at the head of the configuration link, with the
  packets and descriptors behind it, until the quiet time ends. A command
  outstanding at a reset therefore gets no answer and must be sent again,
  and every reading that leaves after a reset answers a command written
  after it, whatever the sensor's latency within its bound.

At power-up ``cmd`` can carry any value until the first clock edge that
samples ``rst_n`` low, so the sensor may have counted commands before the
first one that the top sends. Their readings fall into the quiet time and are
dropped.

For example, with ``rst_n`` low in cycles t to t+n-1 (n = 1 for a one-cycle
pulse), ``desc_ready`` can be high only in cycles t and t+1, and ``exp_valid``
only up to cycle t+2. The logic is in reset from cycle t+2 to t+n+17 and runs
from cycle t+n+18, and ``desc_ready`` is high again from cycle t+n+19. It can
fall again soon after, while the front end waits for its configuration credits
and the banks clear their tables. Readings in cycles t+1 to t+n+32 are
dropped, and a held ``SENSOR_CMD`` write is taken in cycle t+n+33 at the
earliest, so its command is on ``cmd`` in cycle t+n+34. For n = 1 the logic
runs from t+19, ``desc_ready`` rises in t+20 and the write is taken in t+34.

Descriptors
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Bits
     - Field
     - Meaning
   * - 383:380
     - type
     - 1 flow descriptor, 2 configuration write, 3 configuration read.
       Any other value is discarded and counted.
   * - 379:368
     - reserved
     - Ignored.
   * - 367:336
     - timestamp
     - Arrival time in the parser's units. The table keeps bits 31:20.
   * - 335:320
     - length
     - Packet length in bytes.
   * - 319:0
     - key
     - Flow key, opaque to the tracker.

A configuration packet uses the same word with these fields.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Bits
     - Field
     - Meaning
   * - 383:380
     - type
     - 2 write, 3 read.
   * - 63:32
     - data
     - Value to write. Ignored for a read.
   * - 31:16
     - tag
     - Returned in the answer to a read.
   * - 7:0
     - address
     - Register address.

Other bits of a configuration packet are ignored.

Hashing and sampling
--------------------

Two GF(2)-linear hashes of the 320-bit key are computed. Bit ``i`` of the flow
hash is the parity of the key ANDed with row ``i`` of ``FLOW_ROWS``, for ``i``
from 0 to 63, and bit ``i`` of the sampling hash is the parity of the key ANDed
with row ``i`` of ``SAMPLE_ROWS``, for ``i`` from 0 to 15. Row ``i`` is bits
``i*320+319`` to ``i*320`` of its vector. The rows are fixed random words from
``tools/gen_hash.py`` (seed given there), which writes them into
``rtl/fst_hash_pkg.sv``. The reference model imports the same generator.

A flow descriptor whose sampling hash is below the current threshold is dropped
at the front end and counted (``CNT_SAMPLE_DROP``). Otherwise it is sent to bank
``flow_hash[1:0]``, counted (``CNT_ACCEPT``), and handled there on set
``flow_hash[9:2]`` with tag ``flow_hash[63:10]``. Equal flow hashes are the same
flow to the tracker.

The table
---------

Each bank holds 256 sets of 4 ways. A record has these fields.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 127
     - valid
     -
   * - 126:73
     - tag
     - Flow hash bits 63:10.
   * - 72:57
     - sampling hash
     -
   * - 56:47
     - packets
     - Packets counted, 1 to 1023.
   * - 46:24
     - bytes
     - Bytes counted, up to 2\ :sup:`23` - 1.
   * - 23:12
     - first seen
     - Timestamp bits 31:20 of the first packet.
   * - 11:0
     - last seen
     - Timestamp bits 31:20 of the latest packet.

A bank handles each descriptor against the current contents of its set, in
the order in which descriptors reach it. The outcome is exactly one of the
following, checked in this order.

1. Drop. The sampling hash is below the bank's own copy of the threshold. The
   table is unchanged and ``CNT_BANK_DROP`` counts it. This catches descriptors
   that passed the front end before a threshold rise.
2. Hit. A valid record has the same tag. Normally packets grows by one, bytes
   by the length, and last seen takes the new timestamp. If packets is already
   1023, or bytes plus length exceeds 2\ :sup:`23` - 1, the old record is
   exported with kind saturated and the record restarts from this descriptor
   (its sampling hash, packets 1, bytes equal to the length, first and last
   seen equal to the new timestamp). ``CNT_HIT`` counts both cases.
3. Insert. No record matches and some way is empty. The lowest-numbered empty
   way takes a new record (packets 1, bytes equal to the length, both
   timestamps equal to the new one). Occupancy grows by one. ``CNT_INSERT``
   counts it.
4. Replace. The set is full and the new sampling hash is strictly greater than
   the lowest sampling hash in the set. The record with the lowest sampling hash
   (the lowest-numbered way among equals) is exported with kind evicted and the
   new record takes its way. ``CNT_INSERT`` counts it. Occupancy is unchanged.
5. Refuse. The set is full and the new sampling hash is not greater than the
   lowest. The table is unchanged and ``CNT_REFUSE`` counts it.

Purge
-----

The top keeps the occupancy, the number of valid records in all banks. When the
occupancy is at or above ``HIGH_WATER``, no purge is running, the threshold is
below 0xFFFF and the status queue has an entry free for a report, the top raises
the threshold by ``RAISE_STEP`` (saturating at 0xFFFF), queues a threshold
report and starts a purge in every bank. The new threshold reaches the front
end and the four banks in the same cycle as the purge start. At 0xFFFF no raise
is taken, because a purge could remove nothing and would only repeat.

Each bank then scans its 256 sets in increasing order. A purge step
invalidates every valid record of the set whose sampling hash is below the
bank's current threshold, exports each of them with kind purged (in increasing
way order), and lowers the occupancy accordingly. A step compares against the
threshold that the bank holds in the step's second cycle, as a descriptor does.
A step runs in a slot that carries no descriptor, or in the next slot after it
has waited 128 slots, and only when its bank's export queue has room for four
words, whether or not the step removes any. A purge can therefore wait for a
stalled export link. While every step finds that room, a purge ends within
256 x 129 slots even under full load. When all four banks
have finished, the top compares occupancy with ``HIGH_WATER`` again, so one
crossing raises the threshold once. If the occupancy is still at or above the
mark after the purge, the next raise follows at once.

Export link
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 127:126
     - kind
     - 0 evicted, 1 purged, 2 saturated, 3 status.
   * - 125:62
     - flow hash
     - Bits 63:0 of the record's flow hash (bits 63:62 of the word are the
       bank number).
   * - 61:57
     - reserved
     - Zero.
   * - 56:0
     - counts
     - Record bits 56:0: packets, bytes, first seen, last seen.

A status word (kind 3) has its own layout.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 127:126
     - kind
     - 3.
   * - 125:122
     - subtype
     - 0 read answer, 1 threshold report, 2 sensor reading.
   * - 121:106
     - tag
     - The read's tag. Zero for other subtypes.
   * - 105:98
     - address
     - The register read. 0x00 for a threshold report, 0x05 for a reading.
   * - 97:32
     - reserved
     - Zero.
   * - 31:0
     - value
     - Read: the register's value. Report: occupancy at the raise in bits 31:16
       and the new threshold in bits 15:0. Reading: the sensor's 16 bits in
       bits 15:0, bits 31:16 zero.

Words from one bank leave in the order in which that bank wrote its table.
The order between banks, and between records and status words, is free within
one bound: while a bank, the status queue or the sensor slot has a word waiting
in the merge, at most seven words of other sources leave on ``exp_data`` before
its next word. Read answers and threshold reports leave in the order in which
they were handled.

Configuration registers
-----------------------

Addresses are 8 bits. A read of an unlisted address answers zero, and a write
to a read-only or unlisted address is ignored. A write keeps the register's
width from the low data bits and ignores the rest, and a read returns the value
zero-extended. Writes take no status entry and get no answer.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``THRESHOLD``
     - RW
     - 0x0000
     - Sampling threshold, 16 bits. A write starts no purge and sends no
       report. Which descriptors it applies to is given below the table.
   * - 0x01
     - ``HIGH_WATER``
     - RW
     - 3072
     - Occupancy mark for a raise, 16 bits.
   * - 0x02
     - ``RAISE_STEP``
     - RW
     - 0x1000
     - Threshold increment on a raise, 16 bits.
   * - 0x03
     - ``OCCUPANCY``
     - RO
     - 0
     - Valid records in all banks.
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - Bit 0 purge running. Bit 1 ``THRESHOLD`` is 0xFFFF. Bits 31:2 read
       zero.
   * - 0x05
     - ``SENSOR_CMD``
     - RW
     - 0x00
     - A write of a non-zero byte (data bits 7:0) sends it to the sensor as a
       command for one cycle, the cycle after the write is taken, unless the
       test guard holds ``cmd`` at zero (see Sensor). After a reset the write
       waits for the sensor's quiet time to end (see Reset). A read returns
       the last byte written, zero included.
   * - 0x06
     - ``CAPACITY``
     - RO
     - 4096
     - Records the table can hold (ways x 1024).
   * - 0x10
     - ``CNT_ACCEPT``
     - RO
     - 0
     - Flow descriptors sent to a bank.
   * - 0x11
     - ``CNT_SAMPLE_DROP``
     - RO
     - 0
     - Flow descriptors dropped at the front end.
   * - 0x12
     - ``CNT_DISCARD``
     - RO
     - 0
     - Descriptors of unknown type.
   * - 0x13
     - ``CNT_BANK_DROP``
     - RO
     - 0
     - Descriptors dropped in a bank by its threshold.
   * - 0x14
     - ``CNT_HIT``
     - RO
     - 0
     - Hits, including saturating hits.
   * - 0x15
     - ``CNT_INSERT``
     - RO
     - 0
     - Inserts and replacements.
   * - 0x16
     - ``CNT_REFUSE``
     - RO
     - 0
     - Refused new flows.
   * - 0x17
     - ``CNT_EVICTED``
     - RO
     - 0
     - Export words of kind evicted.
   * - 0x18
     - ``CNT_PURGED``
     - RO
     - 0
     - Export words of kind purged.
   * - 0x19
     - ``CNT_SATURATED``
     - RO
     - 0
     - Export words of kind saturated.
   * - 0x1A
     - ``CNT_STATUS``
     - RO
     - 0
     - Status words sent.
   * - 0x1B
     - ``CNT_RAISE``
     - RO
     - 0
     - Threshold raises.

Counters are 32 bits and wrap. Export counters count words as they leave on
``exp_data``. A read is a snapshot taken when the top handles the read. It
includes the front end's count (``CNT_ACCEPT``, ``CNT_SAMPLE_DROP`` or
``CNT_DISCARD``) of every descriptor ahead of the read, and no event of a
descriptor behind it. Other events still inside the pipelines (at most 40
cycles of them) may be missing from it, and so may the bank outcomes of
descriptors that still wait for their bank (during the table clear after a
reset, or while the bank waits for export room).

``STATUS`` bit 1 tells software that no further raise will be taken, since a
raise is never taken at 0xFFFF. It follows ``THRESHOLD`` alone, so it reads 1
after a raise that saturated and after a write of 0xFFFF, and 0 again after a
write below it. Release 1.1 reads bit 1 as zero.

The top handles configuration packets one at a time, in arrival order, and
Throughput gives their rate. A descriptor of any other type waits in the front
end until the top has handled every packet ahead of it, and is then sampled
against the threshold in force. A descriptor therefore sees every write to
``THRESHOLD`` ahead of it, and no read ahead of it counts it. A packet goes to
the top without waiting for the packets ahead of it to be handled.

A raise and a packet are never handled in the same cycle. The raise goes
first and the packet follows in the next cycle. A write to ``THRESHOLD`` in
that cycle therefore replaces the raised value, the report keeps the raised
value, and the purge that has started runs on against the written one.

A read needs a status entry for its answer. It is handled only while at least
two of the four entries are free, whatever they hold, so one entry is always
left for a threshold report. A raise itself waits until an entry is free, so a
report is never lost. For example, with the link stalled just before a raise,
the two-entry output buffer behind the merge takes the report and the first
answer, and the queue takes three more answers. The fifth read then waits, and
the next raise takes the last entry, so its report leaves after exactly four
answers. While the export link
is stalled, a read can therefore wait at the top for an entry. Every packet
and descriptor behind it waits in order, so the descriptor input stops. No
answer is lost.

The sensor reading has its own one-word slot, and a newer reading replaces one
that the merge has not taken yet. Even with the link free, a reading can be
replaced by one that arrives in the next cycle. The two-entry output buffer
behind the merge can hold two earlier readings, so a stall of the link lets
through the newest reading and at most two older ones.

Sensor
------

The sensor ``fst_sensor`` takes a command byte on ``cmd`` and answers each
non-zero command with ``reading_valid`` high for one cycle and a 16-bit
``reading``. The top registers both outputs and turns each reading into a
status word of subtype 2. The command is held at zero except in the cycle
after a write to ``SENSOR_CMD`` is taken.

Because the sensor has no reset and would take scan data on ``cmd`` for
commands, a test guard in the top also forces ``cmd`` to zero. It does so in
every cycle in which ``scan_en`` is high or the top's early reset is on, and
in the seven cycles after the last such cycle. The early reset is on one cycle
ahead of the logic's reset, in cycles t+1 to t+n+16 of the example under
Reset. The guard counts its seven cycles in three flops that are left off the
scan chains, so no pattern can load them. This has the following results.

- A write to ``SENSOR_CMD`` taken in the cycle in which ``rst_n`` falls, or in
  the next one, sends no command.
- In scan test ``cmd`` is zero throughout shift and in the first seven capture
  cycles after each shift.
- After a reset the guard opens in cycle t+n+24, well before a held write can
  be taken.

The top relies on one figure of the sensor's interface, which the sensor's
owners must confirm: a command on ``cmd`` in cycle c is answered in a cycle
from c+1 to c+32, and never later. No shortest latency is assumed. The quiet
time after a reset (see Reset) is derived from this bound alone.

The behavioural model used in simulation answers every non-zero command a
fixed L cycles later with ``reading = {cmd, count}``, where ``count`` is the
number of commands that the model has received before this one, modulo 256. L
is 20 unless the run sets it, from 1 to the bound of 32.

Capture bus
-----------

``cap_out_data`` and ``cap_out_ctrl`` equal ``cap_in_data`` and ``cap_in_ctrl``
of exactly two cycles earlier. The two register stages have no reset and no
enable, so the bus is passed through during a reset too.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two descriptors to one set, back to back
     - The second sees the first's result, exactly as if the first had
       finished before the second arrived. The same holds for any number of
       descriptors to one set.
   * - A purge step and a descriptor on one set
     - They are handled one after the other, each against the other's result.
       Which goes first is free: descriptors go first unless the purge has
       waited 128 slots.
   * - Threshold raise with descriptors queued
     - Descriptors that passed the front end under the old threshold are checked
       again in their bank and dropped there if below the new one. At most eight
       of one bank's descriptors can be sampled under the old threshold and
       checked under the new one, in the front end's bank queue, on the link,
       in the bank's FIFO and in its pipeline. Every
       later descriptor of that bank is sampled under the new one. After the
       purge, no bank holds a record below the raised threshold unless a later
       write lowered it.
   * - Write to ``THRESHOLD`` in mid-traffic
     - Every descriptor behind the write is sampled against the new value. A
       descriptor ahead of it was sampled against the old value, and its bank
       checks it against the value that the bank holds when it gets there,
       with the same bound of eight per bank as for a raise. Records already in
       the table stay. No purge starts.
   * - Read of a counter in mid-traffic
     - The answer counts every descriptor ahead of the read at the front end,
       and no event of a descriptor behind it. Bank outcomes can lag, see
       Configuration registers.
   * - Write to ``HIGH_WATER`` in mid-traffic
     - The next comparison uses the new mark. A mark at or below the occupancy
       raises the threshold as soon as no purge is running.
   * - Export link stalled with reads pending
     - At most three answers wait in the status queue. A further read waits at
       the top, every packet and descriptor behind it waits in order, and the
       descriptor input stops. Every answer and every threshold report leaves
       once the link moves again.
   * - Several sensor readings with the link stalled
     - The newest reading is exported. Of the older ones, only those already
       in the two-entry output buffer, at most two, are exported too.
   * - Packet or byte count at its limit
     - The record is exported with kind saturated and restarts, see the table
       rules. Event counters wrap at 2\ :sup:`32`.
   * - Reset in mid-traffic
     - Everything inside is lost except an export word taken before
       ``exp_valid`` falls, see Reset. Export words are never cut or repeated,
       and no word from before the reset leaves after it.
   * - A descriptor offered in the first cycle of ``desc_ready`` after reset
     - Accepted and processed against the empty table.

Throughput
----------

With flow hashes spread over the banks the block accepts one descriptor per
cycle. A bank handles one descriptor per two-cycle slot, so traffic that goes to
one bank alone runs at one descriptor per two cycles, and at 0.496 with a purge
running.

Configuration packets go at most four in any five cycles, which is their rate
back to back, because the front end holds four credits for them and a credit
comes back five cycles after its packet left. The descriptors behind a packet,
or behind a run of packets, wait until the top has handled the last of them.
When the top handles the last packet at once, this costs them five cycles. For
example, a flow descriptor right behind a write to ``THRESHOLD`` reaches its
bank's request link five cycles later than it would behind another
descriptor. A read that waits for a status entry, a
``SENSOR_CMD`` write held in the quiet time after a reset, or a raise in the
packet's cycle adds its wait to this.

Partition ports
---------------

Every data and handshake pin of a partition is registered inside the
partition. ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are not. The
three links between levels (``req``, ``evx`` and ``cfg``) use credits. The
receiver has a four-entry FIFO and returns a one-cycle credit pulse for each
entry that it frees. The sender starts from zero credits and sends only while
it holds one. The receiver keeps a count of credits owed. The end of its
reset (for a bank, the end of its table clear) adds four, every freed entry
adds one, and one pulse leaves in every cycle in which the count is not zero,
so an initial credit and a returned one never fall into one pulse.

The front end dispatches a descriptor that is not a configuration packet no
sooner than two cycles after the pulse on ``cfg_credit`` that returns the last
outstanding credit, and samples it against ``ctl_threshold`` as it was two
cycles before the dispatch. The top returns a packet's credit in the cycle in
which a value written by that packet appears on ``ctl_threshold``, so the
descriptor sees the value that the packets ahead of it left.

``fst_front`` (instance ``u_front``):

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Width
     - Function
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - 1, 1, 384
     - Descriptor link, straight from the top's ports.
   * - ``req0_valid`` .. ``req3_valid``
     - out
     - 1
     - Request to bank k.
   * - ``req0_data`` .. ``req3_data``
     - out
     - 130
     - {op 4, flow hash 63:2, sampling hash 16, length 16, timestamp 32}, op 1.
   * - ``req0_credit`` .. ``req3_credit``
     - in
     - 1
     - Credit pulse from bank k.
   * - ``cfg_valid``, ``cfg_data``, ``cfg_credit``
     - out, out, in
     - 1, 57, 1
     - Configuration to the top: {read 1, tag 16, address 8, data 32}.
   * - ``ctl_threshold``
     - in
     - 16
     - Current threshold.
   * - ``sts_accept``, ``sts_drop``, ``sts_discard``
     - out
     - 1 each
     - Event pulses for ``CNT_ACCEPT``, ``CNT_SAMPLE_DROP`` and ``CNT_DISCARD``.
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     -
     - 1, 1, 1, 4, 4
     - Clock, reset and scan.

``fst_bank`` (instances ``u_bank0`` to ``u_bank3``):

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Width
     - Function
   * - ``req_valid``, ``req_data``, ``req_credit``
     - in, in, out
     - 1, 130, 1
     - Requests from the front end.
   * - ``evx_valid``, ``evx_data``, ``evx_credit``
     - out, out, in
     - 1, 128, 1
     - Export words to the top, with flow hash bits 1:0 zero.
   * - ``ctl_threshold``
     - in
     - 16
     - Current threshold.
   * - ``ctl_purge_start``
     - in
     - 1
     - One-cycle pulse that starts a purge scan.
   * - ``sts_occ_delta``
     - out
     - 4
     - Signed change of the bank's occupancy, -4 to +1 per cycle.
   * - ``sts_purge_done``
     - out
     - 1
     - One pulse after the last purge step, in the same cycle as that step's
       occupancy change.
   * - ``sts_hit``, ``sts_insert``, ``sts_refuse``, ``sts_drop``
     - out
     - 1 each
     - Event pulses for the counters of those names.
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     -
     - 1, 1, 1, 4, 4
     - Clock, reset and scan.

A ``ctl_purge_start`` that arrives while a bank clears its table, the cycle of
the last clear step included, is held, and the scan starts when the clear
ends. The top never starts a purge while one is
running.
