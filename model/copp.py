#!/usr/bin/env python3
"""Consuegra-CoPP reference model at transaction level."""

import argparse
import sys
from collections import deque
from dataclasses import dataclass

HEADER_BYTES = 128
BEATS = 4
CLASSES = 128
HASH_ENTRIES = 256
BUCKETS = 64
FIFO_DEPTH = 64
MAX_RULES = 32
SLICES = 4

TS_WRAP = 4096
PACKET_COST = 256
AGE_IDLE = 2

POLY_H0 = 0x07
POLY_H1 = 0x1D

PRESCALE_RESET = 849
ID_VALUE = 0x434F5050
MALFORMED_CLASS_RESET = 127

MASK32 = 0xFFFFFFFF
MASK40 = (1 << 40) - 1
MASK64 = (1 << 64) - 1

VLAN_TPIDS = (0x8100, 0x88A8)
ETHERTYPE_ARP = 0x0806
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
IPV6_OPTION_HEADERS = (0, 43, 60)
IPV6_FRAGMENT_HEADER = 44
PROTO_ICMP = 1
PROTO_TCP = 6
PROTO_UDP = 17
PROTO_ICMPV6 = 58

KIND_OTHER = 0
KIND_ARP = 1
KIND_IPV4 = 2
KIND_IPV6 = 3

SOURCE_WAY0 = 0
SOURCE_WAY1 = 1
SOURCE_RULE = 2
SOURCE_DEFAULT = 3

UNIT_AGG = 4
UNIT_TOP = 5


def crc8(key, poly):
    crc = 0
    for bit in range(39, -1, -1):
        feedback = ((crc >> 7) ^ (key >> bit)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= poly
    return crc


def hash_indexes(key):
    return crc8(key, POLY_H0), crc8(key, POLY_H1)


# Key and parser

@dataclass
class KeyFields:
    kind: int = 0
    vlans: int = 0
    ext: int = 0
    frag: int = 0
    ttl255: int = 0
    mcast: int = 0
    proto: int = 0
    l4: int = 0
    trap: int = 0

    def pack(self):
        return (self.kind << 38 | self.vlans << 36 | self.ext << 35
                | self.frag << 34 | self.ttl255 << 33 | self.mcast << 32
                | self.proto << 24 | self.l4 << 8 | self.trap)

    @classmethod
    def unpack(cls, key):
        return cls(kind=key >> 38 & 3, vlans=key >> 36 & 3, ext=key >> 35 & 1,
                   frag=key >> 34 & 1, ttl255=key >> 33 & 1, mcast=key >> 32 & 1,
                   proto=key >> 24 & 0xFF, l4=key >> 8 & 0xFFFF, trap=key & 0xFF)


@dataclass
class ParseResult:
    key: int
    malformed: bool
    reason: str = ""

    @property
    def fields(self):
        return KeyFields.unpack(self.key)

    @property
    def h0(self):
        return crc8(self.key, POLY_H0)

    @property
    def h1(self):
        return crc8(self.key, POLY_H1)


def malformed_result(reason):
    return ParseResult(key=0, malformed=True, reason=reason)


def parse_header(header, meta=0, beats=BEATS, last_on_fourth=True):
    """Walk one header into its key. beats is the beat that carried hdr_last
    (4 also when the fourth beat had it low, with last_on_fourth False)."""
    if len(header) != HEADER_BYTES:
        raise ValueError(f"header must be {HEADER_BYTES} bytes")
    if not 1 <= beats <= BEATS:
        raise ValueError("beats must be 1 to 4")
    if beats < BEATS:
        return malformed_result("short")
    if not last_on_fourth:
        return malformed_result("no_last")

    def word(n):
        return header[n] << 8 | header[n + 1]

    fields = KeyFields(trap=meta & 0xFF, mcast=header[0] & 1)

    # VLAN tags
    ethertype = word(12)
    while ethertype in VLAN_TPIDS and fields.vlans < 2:
        fields.vlans += 1
        ethertype = word(12 + 4 * fields.vlans)
    l3 = 14 + 4 * fields.vlans

    if ethertype == ETHERTYPE_ARP:
        fields.kind = KIND_ARP
        fields.proto = header[l3 + 7]
        return ParseResult(fields.pack(), False)

    if ethertype == ETHERTYPE_IPV4:
        fields.kind = KIND_IPV4
        version = header[l3] >> 4
        ihl = header[l3] & 0xF
        if version != 4:
            return malformed_result("ipv4_version")
        if ihl < 5:
            return malformed_result("ipv4_ihl")
        fields.proto = header[l3 + 9]
        fields.ext = int(ihl > 5)
        fields.ttl255 = int(header[l3 + 8] == 255)
        more_fragments = header[l3 + 6] >> 5 & 1
        offset = (header[l3 + 6] & 0x1F) << 8 | header[l3 + 7]
        fields.frag = int(more_fragments == 1 or offset != 0)
        later_fragment = offset != 0
        l4 = l3 + 4 * ihl
        reads_type = fields.proto == PROTO_ICMP

    elif ethertype == ETHERTYPE_IPV6:
        fields.kind = KIND_IPV6
        if header[l3] >> 4 != 6:
            return malformed_result("ipv6_version")
        fields.ttl255 = int(header[l3 + 7] == 255)
        next_header = header[l3 + 6]
        l4 = l3 + 40
        later_fragment = False

        # One extension header at most
        if next_header in IPV6_OPTION_HEADERS:
            fields.ext = 1
            next_header = header[l4]
            l4 += 8 * (header[l4 + 1] + 1)
        elif next_header == IPV6_FRAGMENT_HEADER:
            fields.ext = 1
            fields.frag = 1
            offset = header[l4 + 2] << 5 | header[l4 + 3] >> 3
            later_fragment = offset != 0
            next_header = header[l4]
            l4 += 8
        fields.proto = next_header
        reads_type = fields.proto == PROTO_ICMPV6

    else:
        fields.l4 = ethertype
        return ParseResult(fields.pack(), False)

    # Transport field
    reads_ports = fields.proto in (PROTO_TCP, PROTO_UDP)
    if not later_fragment and (reads_ports or reads_type):
        if l4 + 3 > HEADER_BYTES - 1:
            return malformed_result("l4_beyond_header")
        fields.l4 = word(l4 + 2) if reads_ports else word(l4)
    return ParseResult(fields.pack(), False)


# Buckets and tables

def make_bucket(tokens=0, last_ts=0, rate=0, burst=0, spare=0):
    return (spare << 56 | (burst & 0xFFFF) << 40 | (rate & 0xFFF) << 28
            | (last_ts & 0xFFF) << 16 | (tokens & 0xFFFF))


def bucket_fields(entry):
    return {
        "tokens": entry & 0xFFFF,
        "last_ts": entry >> 16 & 0xFFF,
        "rate": entry >> 28 & 0xFFF,
        "burst": entry >> 40 & 0xFFFF,
        "spare": entry >> 56 & 0xFF,
    }


class Table:
    def __init__(self, size):
        self.size = size
        self.reset()

    def reset(self):
        self.entries = [0] * self.size

    def read_entry(self, index):
        return self.entries[index]

    def write_entry(self, index, value):
        self.entries[index] = value & MASK64


class CounterTable(Table):
    def add_low(self, index):
        entry = self.entries[index]
        self.entries[index] = (entry & ~MASK32) | ((entry + 1) & MASK32)

    def add_high(self, index):
        entry = self.entries[index]
        high = ((entry >> 32) + 1) & MASK32
        self.entries[index] = high << 32 | (entry & MASK32)

    def low(self, index):
        return self.entries[index] & MASK32

    def high(self, index):
        return self.entries[index] >> 32


class BucketTable(Table):
    def reset(self):
        super().reset()
        self.ages = [AGE_IDLE] * self.size

    def write_entry(self, index, value):
        super().write_entry(index, value)
        self.ages[index] = 0

    def half_wrap(self):
        self.ages = [min(age + 1, AGE_IDLE) for age in self.ages]

    def refill(self, index, ts):
        fields = bucket_fields(self.entries[index])
        if self.ages[index] == AGE_IDLE:
            return fields["burst"]
        elapsed = (ts - fields["last_ts"]) % TS_WRAP
        return min(fields["tokens"] + elapsed * fields["rate"], fields["burst"])

    def commit(self, index, ts, refilled, spend):
        tokens = refilled - PACKET_COST if spend else refilled
        entry = self.entries[index] & ~((1 << 28) - 1)
        self.entries[index] = entry | (ts % TS_WRAP) << 16 | tokens
        self.ages[index] = 0

    def update(self, index, ts):
        refilled = self.refill(index, ts)
        conform = refilled >= PACKET_COST
        self.commit(index, ts, refilled, conform)
        return conform

    def fields(self, index):
        return bucket_fields(self.entries[index])


@dataclass
class Rule:
    value: int = 0
    mask: int = 0
    valid: bool = False
    klass: int = 0

    def hits(self, key):
        return self.valid and ((key ^ self.value) & self.mask) == 0


# Requests and descriptors

@dataclass
class Request:
    slice: int
    meta: int
    klass: int
    malformed: bool
    source: int
    key_hi: int

    def pack(self):
        return (self.meta << 18 | self.klass << 11 | int(self.malformed) << 10
                | self.source << 8 | self.key_hi)


@dataclass
class Descriptor:
    meta: int
    slice: int
    klass: int
    group: int
    queue: int
    malformed: bool
    source: int
    key_hi: int

    def pack(self):
        return (self.meta << 32 | self.slice << 30 | self.klass << 23
                | self.group << 17 | self.queue << 11
                | int(self.malformed) << 10 | self.source << 8 | self.key_hi)

    @classmethod
    def unpack(cls, value):
        return cls(meta=value >> 32 & MASK32, slice=value >> 30 & 3,
                   klass=value >> 23 & 0x7F, group=value >> 17 & 0x3F,
                   queue=value >> 11 & 0x3F, malformed=bool(value >> 10 & 1),
                   source=value >> 8 & 3, key_hi=value & 0xFF)


# Register units

class RegisterUnit:
    """Holding-register rules shared by every unit with 64-bit entries."""

    def reset_holding(self):
        self.read_hold = 0
        self.write_hold = 0

    def entry_table(self, offset):
        return None, 0

    def read_word(self, offset):
        return 0

    def write_word(self, offset, data):
        pass

    def read(self, offset):
        table, index = self.entry_table(offset)
        if table is None:
            return self.read_word(offset) & MASK32
        if offset & 1:
            return self.read_hold
        entry = table.read_entry(index)
        self.read_hold = entry >> 32
        return entry & MASK32

    def write(self, offset, data):
        data &= MASK32
        table, index = self.entry_table(offset)
        if table is None:
            self.write_word(offset, data)
        elif offset & 1 == 0:
            self.write_hold = data
        else:
            table.write_entry(index, data << 32 | self.write_hold)


@dataclass
class SliceResult:
    parse: ParseResult
    klass: int
    source: int
    conform: bool
    request: Request | None


class Slice(RegisterUnit):
    def __init__(self, index, rules=16):
        if not 8 <= rules <= 24:
            raise ValueError("RULES must be 8 to 24")
        self.index = index
        self.rule_count = rules
        self.ways = [Table(HASH_ENTRIES), Table(HASH_ENTRIES)]
        self.meter = BucketTable(CLASSES)
        self.counters = CounterTable(CLASSES)
        self.reset()

    def reset(self):
        for way in self.ways:
            way.reset()
        self.meter.reset()
        self.counters.reset()
        self.rules = [Rule() for _ in range(self.rule_count)]
        self.default_class = 0
        self.malformed_class = MALFORMED_CLASS_RESET
        self.headers = 0
        self.malformed_headers = 0
        self.reset_holding()

    def half_wrap(self):
        self.meter.half_wrap()

    def classify(self, parse):
        if parse.malformed:
            return self.malformed_class, SOURCE_DEFAULT
        for source, (way, index) in enumerate(zip(self.ways, (parse.h0, parse.h1))):
            entry = way.read_entry(index)
            if entry >> 63 and (entry & MASK40) == parse.key:
                return entry >> 56 & 0x7F, source
        for rule in self.rules:
            if rule.hits(parse.key):
                return rule.klass, SOURCE_RULE
        return self.default_class, SOURCE_DEFAULT

    def take_header(self, header, meta, ts, beats=BEATS, last_on_fourth=True):
        parse = parse_header(header, meta, beats, last_on_fourth)
        klass, source = self.classify(parse)
        self.headers = (self.headers + 1) & MASK32
        if parse.malformed:
            self.malformed_headers = (self.malformed_headers + 1) & MASK32

        conform = self.meter.update(klass, ts)
        if conform:
            self.counters.add_low(klass)
            request = Request(slice=self.index, meta=meta & MASK32, klass=klass,
                              malformed=parse.malformed, source=source,
                              key_hi=parse.key >> 32)
        else:
            self.counters.add_high(klass)
            request = None
        return SliceResult(parse, klass, source, conform, request)

    def entry_table(self, offset):
        if offset < 0x400:
            return self.ways[offset >> 9], offset >> 1 & 0xFF
        if offset < 0x500:
            return self.meter, offset >> 1 & 0x7F
        if offset < 0x600:
            return self.counters, offset >> 1 & 0x7F
        return None, 0

    def read_word(self, offset):
        if 0x600 <= offset < 0x680:
            number = offset >> 2 & 0x1F
            if number >= self.rule_count:
                return 0
            rule = self.rules[number]
            return (
                rule.value & MASK32,
                (rule.mask >> 32) << 8 | rule.value >> 32,
                rule.mask & MASK32,
                int(rule.valid) << 31 | rule.klass,
            )[offset & 3]
        if offset == 0x700:
            return self.malformed_class << 8 | self.default_class
        if offset == 0x701:
            return self.rule_count << 8 | 1
        if offset == 0x702:
            return self.headers
        if offset == 0x703:
            return self.malformed_headers
        return 0

    def write_word(self, offset, data):
        if 0x600 <= offset < 0x680:
            number = offset >> 2 & 0x1F
            if number >= self.rule_count:
                return
            rule = self.rules[number]
            word = offset & 3
            if word == 0:
                rule.value = (rule.value & ~MASK32) | data
            elif word == 1:
                rule.value = (data & 0xFF) << 32 | (rule.value & MASK32)
                rule.mask = (data >> 8 & 0xFF) << 32 | (rule.mask & MASK32)
            elif word == 2:
                rule.mask = (rule.mask & ~MASK32) | data
            else:
                rule.valid = bool(data >> 31)
                rule.klass = data & 0x7F
        elif offset == 0x700:
            self.default_class = data & 0x7F
            self.malformed_class = data >> 8 & 0x7F


@dataclass
class AggResult:
    outcome: str
    group: int
    queue: int
    group_conform: bool
    queue_conform: bool
    descriptor: Descriptor | None


class Aggregate(RegisterUnit):
    def __init__(self):
        self.class_map = [0] * CLASSES
        self.group_buckets = BucketTable(BUCKETS)
        self.queue_buckets = BucketTable(BUCKETS)
        self.drops = CounterTable(CLASSES)
        self.reset()

    def reset(self):
        self.class_map = [0] * CLASSES
        self.group_buckets.reset()
        self.queue_buckets.reset()
        self.drops.reset()
        self.free = FIFO_DEPTH
        self.verdicts = 0
        self.last_grant = SLICES - 1
        self.reset_holding()

    def half_wrap(self):
        self.group_buckets.half_wrap()
        self.queue_buckets.half_wrap()

    def grant(self, waiting):
        for step in range(1, SLICES + 1):
            candidate = (self.last_grant + step) % SLICES
            if candidate in waiting:
                self.last_grant = candidate
                return candidate
        return None

    def handle(self, request, ts):
        group = self.class_map[request.klass] >> 8 & 0x3F
        queue = self.class_map[request.klass] & 0x3F

        # Both levels refill, then spend together or not at all
        group_refilled = self.group_buckets.refill(group, ts)
        queue_refilled = self.queue_buckets.refill(queue, ts)
        group_conform = group_refilled >= PACKET_COST
        queue_conform = queue_refilled >= PACKET_COST
        passed = group_conform and queue_conform
        self.group_buckets.commit(group, ts, group_refilled, passed)
        self.queue_buckets.commit(queue, ts, queue_refilled, passed)

        descriptor = None
        if not passed:
            outcome = "bucket_drop"
            self.drops.add_low(request.klass)
        elif self.free == 0:
            outcome = "queue_full"
            self.drops.add_high(request.klass)
        else:
            outcome = "sent"
            self.free -= 1
            self.verdicts = (self.verdicts + 1) & MASK32
            descriptor = Descriptor(meta=request.meta, slice=request.slice,
                                    klass=request.klass, group=group, queue=queue,
                                    malformed=request.malformed,
                                    source=request.source, key_hi=request.key_hi)
        return AggResult(outcome, group, queue, group_conform, queue_conform,
                         descriptor)

    def fifo_read(self):
        if self.free >= FIFO_DEPTH:
            raise RuntimeError("FIFO read with no descriptor outstanding")
        self.free += 1

    def entry_table(self, offset):
        if 0x200 <= offset < 0x280:
            return self.group_buckets, offset >> 1 & 0x3F
        if 0x300 <= offset < 0x380:
            return self.queue_buckets, offset >> 1 & 0x3F
        if 0x400 <= offset < 0x500:
            return self.drops, offset >> 1 & 0x7F
        return None, 0

    def read_word(self, offset):
        if offset < 0x80:
            return self.class_map[offset]
        if offset == 0x500:
            return 1 << 8 | self.free
        if offset == 0x501:
            return self.verdicts
        return 0

    def write_word(self, offset, data):
        if offset < 0x80:
            self.class_map[offset] = data & 0x3F3F


# Whole block

@dataclass
class HeaderResult:
    slice: SliceResult
    agg: AggResult | None


class Copp:
    def __init__(self, rules=16):
        self.slices = [Slice(index, rules) for index in range(SLICES)]
        self.agg = Aggregate()
        self.reset()

    def reset(self):
        """Core reset followed by the table clear."""
        for unit in self.slices:
            unit.reset()
        self.agg.reset()
        self.fifo = deque()
        self.prescale = PRESCALE_RESET
        self.prescale_count = 0
        self.ts = 0

    # Timestamp

    def tick_timestamp(self, ticks=1):
        for _ in range(ticks):
            before = self.ts
            self.ts = (self.ts + 1) % TS_WRAP
            if (before ^ self.ts) >> 11 & 1:
                for unit in self.slices:
                    unit.half_wrap()
                self.agg.half_wrap()

    def set_timestamp(self, ts):
        """Advance ts to the given value, passing through every tick on the way."""
        self.tick_timestamp((ts - self.ts) % TS_WRAP)

    def clock(self, cycles=1):
        for _ in range(cycles):
            if self.prescale_count == self.prescale:
                self.prescale_count = 0
                self.tick_timestamp()
            else:
                self.prescale_count += 1

    # Datapath

    def header(self, slice_index, header, meta=0, beats=BEATS, last_on_fourth=True):
        result = self.slices[slice_index].take_header(header, meta, self.ts, beats,
                                                      last_on_fourth)
        agg_result = None
        if result.request is not None:
            agg_result = self.agg_request(result.request)
        return HeaderResult(result, agg_result)

    def headers_together(self, arrivals):
        """Headers from several slices whose requests reach the aggregate in
        one cycle. arrivals maps slice index to (header, meta); results come
        back in grant order."""
        slice_results = {}
        for index, (header, meta) in arrivals.items():
            slice_results[index] = self.slices[index].take_header(header, meta, self.ts)
        waiting = {index for index, result in slice_results.items()
                   if result.request is not None}
        ordered = []
        while waiting:
            index = self.agg.grant(waiting)
            waiting.discard(index)
            agg_result = self.agg_request(slice_results[index].request)
            ordered.append((index, HeaderResult(slice_results[index], agg_result)))
        for index, result in slice_results.items():
            if result.request is None:
                ordered.append((index, HeaderResult(result, None)))
        return ordered

    def agg_request(self, request):
        result = self.agg.handle(request, self.ts)
        if result.descriptor is not None:
            if len(self.fifo) >= FIFO_DEPTH:
                raise RuntimeError("descriptor FIFO overflow")
            self.fifo.append(result.descriptor)
        return result

    def take_descriptor(self):
        descriptor = self.fifo.popleft()
        self.agg.fifo_read()
        return descriptor

    # Register port

    def register(self, write, address, wdata=0):
        unit = address >> 13 & 7
        offset = address & 0x1FFF
        if unit < SLICES:
            target = self.slices[unit]
        elif unit == UNIT_AGG:
            target = self.agg
        elif unit == UNIT_TOP:
            return self.top_register(write, offset, wdata)
        else:
            return 0
        if write:
            target.write(offset, wdata)
            return 0
        return target.read(offset)

    def top_register(self, write, offset, wdata):
        if write:
            if offset == 0:
                self.prescale = wdata & 0xFFFF
            return 0
        return {
            0: self.prescale,
            1: self.ts,
            2: ID_VALUE,
            3: len(self.fifo),
        }.get(offset, 0)

    def read(self, address):
        return self.register(False, address)

    def write(self, address, data):
        self.register(True, address, data)

    def read64(self, address):
        low = self.read(address)
        return self.read(address + 1) << 32 | low

    def write64(self, address, value):
        self.write(address, value & MASK32)
        self.write(address + 1, value >> 32 & MASK32)


def address(unit, offset):
    return unit << 13 | offset


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Consuegra-CoPP reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    crc_command = commands.add_parser("crc", help="h0 and h1 of a 40-bit key")
    crc_command.add_argument("key", help="key in hex")

    parse_command = commands.add_parser("parse", help="key of one header")
    parse_command.add_argument("header", help="256 hex digits, byte 0 first")
    parse_command.add_argument("--meta", default="0", help="metadata word in hex")
    parse_command.add_argument("--beats", type=int, default=BEATS)
    parse_command.add_argument("--no-last", action="store_true",
                               help="fourth beat has hdr_last low")

    args = parser.parse_args(argv)

    if args.command == "crc":
        key = int(args.key, 16) & MASK40
        h0, h1 = hash_indexes(key)
        print(f"key {key:010x} h0 {h0:02x} h1 {h1:02x}")
        return 0

    header = bytes.fromhex(args.header)
    result = parse_header(header, int(args.meta, 16), args.beats, not args.no_last)
    if result.malformed:
        print(f"malformed ({result.reason})")
        return 0
    fields = result.fields
    print(f"key {result.key:010x} h0 {result.h0:02x} h1 {result.h1:02x}")
    print(f"kind {fields.kind} vlans {fields.vlans} ext {fields.ext} "
          f"frag {fields.frag} ttl255 {fields.ttl255} mcast {fields.mcast} "
          f"proto {fields.proto} l4 {fields.l4:04x} trap {fields.trap:02x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
