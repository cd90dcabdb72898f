"""Transaction-level reference model of the flow-state tracker."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools"))

import gen_hash  # noqa: E402

WAYS = 4
SETS = 256
BANKS = 4

TYPE_FLOW = 1
TYPE_CFG_WRITE = 2
TYPE_CFG_READ = 3

KIND_EVICTED = 0
KIND_PURGED = 1
KIND_SATURATED = 2
KIND_STATUS = 3

STATUS_READ = 0
STATUS_RAISE = 1
STATUS_SENSOR = 2

PACKETS_MAX = 1023
BYTES_MAX = (1 << 23) - 1

# register addresses
THRESHOLD = 0x00
HIGH_WATER = 0x01
RAISE_STEP = 0x02
OCCUPANCY = 0x03
STATUS = 0x04
SENSOR_CMD = 0x05
CAPACITY = 0x06
CNT_ACCEPT = 0x10
CNT_SAMPLE_DROP = 0x11
CNT_DISCARD = 0x12
CNT_BANK_DROP = 0x13
CNT_HIT = 0x14
CNT_INSERT = 0x15
CNT_REFUSE = 0x16
CNT_EVICTED = 0x17
CNT_PURGED = 0x18
CNT_SATURATED = 0x19
CNT_STATUS = 0x1A
CNT_RAISE = 0x1B

COUNTERS = list(range(CNT_ACCEPT, CNT_RAISE + 1))
REGISTERS = [THRESHOLD, HIGH_WATER, RAISE_STEP, OCCUPANCY, STATUS, SENSOR_CMD, CAPACITY] + COUNTERS

EXPORT_COUNTER = {KIND_EVICTED: CNT_EVICTED, KIND_PURGED: CNT_PURGED,
                  KIND_SATURATED: CNT_SATURATED, KIND_STATUS: CNT_STATUS}


class ModelError(Exception):
    pass


# descriptor and word encoding

def flow_descriptor(key, length, timestamp, reserved=0):
    return (TYPE_FLOW << 380) | ((reserved & 0xFFF) << 368) | ((timestamp & 0xFFFFFFFF) << 336) \
        | ((length & 0xFFFF) << 320) | (key & ((1 << 320) - 1))


def config_descriptor(kind, address, data=0, tag=0, noise=0):
    # bits outside the configuration fields carry noise, which the tracker must ignore
    fields = (0xFFFFFFFF << 32) | (0xFFFF << 16) | 0xFF
    word = noise & ((1 << 380) - 1) & ~fields
    return word | (kind << 380) | ((data & 0xFFFFFFFF) << 32) | ((tag & 0xFFFF) << 16) | (address & 0xFF)


def other_descriptor(kind, body):
    return (kind << 380) | (body & ((1 << 380) - 1))


def record_word(tag, shash, packets, byte_count, first, last):
    return (1 << 127) | (tag << 73) | (shash << 57) | (packets << 47) | (byte_count << 24) | (first << 12) | last


def export_word(kind, flow_hash, record):
    return (kind << 126) | (flow_hash << 62) | (record & ((1 << 57) - 1))


def status_word(subtype, tag, address, value):
    return (KIND_STATUS << 126) | (subtype << 122) | ((tag & 0xFFFF) << 106) | ((address & 0xFF) << 98) \
        | (value & 0xFFFFFFFF)


class KeyMaker:
    """Builds keys with chosen hashes by solving the GF(2) system of the hash rows."""

    def __init__(self, flow_rows, sample_rows):
        rows = list(flow_rows) + list(sample_rows)
        count = len(rows)
        transform = [1 << index for index in range(count)]
        pivots = []
        rank = 0
        for column in range(320):
            pivot = next((index for index in range(rank, count) if rows[index] >> column & 1), None)
            if pivot is None:
                continue
            rows[rank], rows[pivot] = rows[pivot], rows[rank]
            transform[rank], transform[pivot] = transform[pivot], transform[rank]
            for index in range(count):
                if index != rank and rows[index] >> column & 1:
                    rows[index] ^= rows[rank]
                    transform[index] ^= transform[rank]
            pivots.append(column)
            rank += 1
            if rank == count:
                break
        if rank != count:
            raise ModelError("hash rows are not independent")
        self.flow_rows = flow_rows
        self.sample_rows = sample_rows
        self.basis = []
        for bit in range(count):
            key = 0
            for index in range(count):
                if transform[index] >> bit & 1:
                    key |= 1 << pivots[index]
            self.basis.append(key)

    def hashes(self, key):
        return gen_hash.hash_key(key, self.flow_rows), gen_hash.hash_key(key, self.sample_rows)

    def key(self, flow_hash, shash, noise=0):
        # start from any key and cancel the difference bit by bit
        key = noise & ((1 << 320) - 1)
        have_flow, have_sample = self.hashes(key)
        difference = (have_flow ^ flow_hash) | ((have_sample ^ shash) << 64)
        for bit in range(80):
            if difference >> bit & 1:
                key ^= self.basis[bit]
        if self.hashes(key) != (flow_hash, shash):
            raise ModelError("key construction failed")
        return key


class Tracker:
    """The tracker as the interface specification describes it, one transaction at a time.

    A purge is done as one atomic scan at the raise. In the hardware it runs in free
    slots, so the model is exact only where the specification leaves that order free:
    no descriptor may meet a record below the new threshold while the purge runs.
    Words leave the export link when drain() is called, and the export counters count
    them then.
    """

    def __init__(self):
        self.flow_rows, self.sample_rows = gen_hash.rows()
        self.reset()

    def reset(self):
        self.table = [[[0] * WAYS for _ in range(SETS)] for _ in range(BANKS)]
        self.registers = {THRESHOLD: 0, HIGH_WATER: 3072, RAISE_STEP: 0x1000, SENSOR_CMD: 0}
        self.counters = {address: 0 for address in COUNTERS}
        self.occupancy = 0
        self.pending = []
        self.sent = []
        self.sensor_commands = []

    # front end

    def descriptor(self, word):
        kind = word >> 380 & 0xF
        if kind == TYPE_FLOW:
            key = word & ((1 << 320) - 1)
            length = word >> 320 & 0xFFFF
            timestamp = word >> 336 & 0xFFFFFFFF
            self.flow(key, length, timestamp)
        elif kind == TYPE_CFG_WRITE:
            self.write(word & 0xFF, word >> 32 & 0xFFFFFFFF)
        elif kind == TYPE_CFG_READ:
            self.read(word >> 16 & 0xFFFF, word & 0xFF)
        else:
            self.count(CNT_DISCARD)

    def flow(self, key, length, timestamp):
        flow_hash = gen_hash.hash_key(key, self.flow_rows)
        shash = gen_hash.hash_key(key, self.sample_rows)
        if shash < self.registers[THRESHOLD]:
            self.count(CNT_SAMPLE_DROP)
            return
        self.count(CNT_ACCEPT)
        self.bank_update(flow_hash & 3, flow_hash, shash, length, timestamp)
        self.check_raise()

    # bank

    def bank_update(self, bank, flow_hash, shash, length, timestamp):
        index = flow_hash >> 2 & 0xFF
        tag = flow_hash >> 10
        stamp = timestamp >> 20 & 0xFFF
        ways = self.table[bank][index]
        fresh = record_word(tag, shash, 1, length, stamp, stamp)

        if shash < self.registers[THRESHOLD]:
            self.count(CNT_BANK_DROP)
            return

        for way, record in enumerate(ways):
            if record >> 127 and record >> 73 & ((1 << 54) - 1) == tag:
                packets = record >> 47 & 0x3FF
                byte_count = record >> 24 & 0x7FFFFF
                if packets == PACKETS_MAX or byte_count + length > BYTES_MAX:
                    self.export(bank, index, KIND_SATURATED, record)
                    ways[way] = fresh
                else:
                    first = record >> 12 & 0xFFF
                    record_shash = record >> 57 & 0xFFFF
                    ways[way] = record_word(tag, record_shash, packets + 1, byte_count + length, first, stamp)
                self.count(CNT_HIT)
                return

        for way, record in enumerate(ways):
            if not record >> 127:
                ways[way] = fresh
                self.occupancy += 1
                self.count(CNT_INSERT)
                return

        lowest = min(range(WAYS), key=lambda way: (ways[way] >> 57 & 0xFFFF, way))
        if shash > ways[lowest] >> 57 & 0xFFFF:
            self.export(bank, index, KIND_EVICTED, ways[lowest])
            ways[lowest] = fresh
            self.count(CNT_INSERT)
        else:
            self.count(CNT_REFUSE)

    def purge(self):
        threshold = self.registers[THRESHOLD]
        for bank in range(BANKS):
            for index in range(SETS):
                ways = self.table[bank][index]
                for way in range(WAYS):
                    record = ways[way]
                    if record >> 127 and (record >> 57 & 0xFFFF) < threshold:
                        self.export(bank, index, KIND_PURGED, record)
                        ways[way] = 0
                        self.occupancy -= 1

    # top

    def check_raise(self):
        # no raise is taken at 0xFFFF, where a purge could remove nothing
        while self.occupancy >= self.registers[HIGH_WATER] and self.registers[THRESHOLD] < 0xFFFF:
            threshold = min(self.registers[THRESHOLD] + self.registers[RAISE_STEP], 0xFFFF)
            self.registers[THRESHOLD] = threshold
            self.count(CNT_RAISE)
            self.pending.append(status_word(STATUS_RAISE, 0, 0x00, (self.occupancy & 0xFFFF) << 16 | threshold))
            self.purge()

    def write(self, address, data):
        if address in (THRESHOLD, HIGH_WATER, RAISE_STEP):
            self.registers[address] = data & 0xFFFF
        elif address == SENSOR_CMD:
            self.registers[SENSOR_CMD] = data & 0xFF
            if data & 0xFF:
                # the reading's low byte depends on the sensor's own count, so cases leave these words out
                self.sensor_commands.append(data & 0xFF)
                self.pending.append(status_word(STATUS_SENSOR, 0, SENSOR_CMD, (data & 0xFF) << 8))
        if address == HIGH_WATER:
            self.check_raise()

    def register(self, address):
        if address in (THRESHOLD, HIGH_WATER, RAISE_STEP, SENSOR_CMD):
            return self.registers[address]
        if address == OCCUPANCY:
            return self.occupancy
        if address == STATUS:
            # bit 0 (purge running) is always clear here, because the model purges at the raise
            return 2 if self.registers[THRESHOLD] == 0xFFFF else 0
        if address == CAPACITY:
            return WAYS * 1024
        if address in self.counters:
            return self.counters[address]
        return 0

    def read(self, tag, address):
        self.pending.append(status_word(STATUS_READ, tag, address, self.register(address)))

    def count(self, address):
        self.counters[address] = (self.counters[address] + 1) & 0xFFFFFFFF

    def export(self, bank, index, kind, record):
        tag = record >> 73 & ((1 << 54) - 1)
        flow_hash = tag << 10 | index << 2 | bank
        self.pending.append(export_word(kind, flow_hash, record))

    def drain(self):
        for word in self.pending:
            self.count(EXPORT_COUNTER[word >> 126])
        self.sent += self.pending
        self.pending = []

    def records(self):
        return sum(1 for bank in self.table for ways in bank for record in ways if record >> 127)
