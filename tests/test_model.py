"""Hand-worked cases for the reference model."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import copp  # noqa: E402
from copp import Copp, address, make_bucket  # noqa: E402


# Header builders

def ethernet(*ethertypes, destination=0x00):
    header = bytearray(copp.HEADER_BYTES)
    header[0] = destination
    for position, ethertype in enumerate(ethertypes):
        header[12 + 4 * position:14 + 4 * position] = ethertype.to_bytes(2, "big")
    return header


def ipv4(header, l3, ihl=5, ttl=64, proto=17, flags_offset=0, version=4):
    header[l3] = version << 4 | ihl
    header[l3 + 6:l3 + 8] = flags_offset.to_bytes(2, "big")
    header[l3 + 8] = ttl
    header[l3 + 9] = proto
    return l3 + 4 * ihl


def ipv6(header, l3, next_header, hop_limit=64, version=6):
    header[l3] = version << 4
    header[l3 + 6] = next_header
    header[l3 + 7] = hop_limit
    return l3 + 40


def ports(header, l4, source, destination):
    header[l4:l4 + 2] = source.to_bytes(2, "big")
    header[l4 + 2:l4 + 4] = destination.to_bytes(2, "big")


def parse(header, meta=0, **options):
    return copp.parse_header(bytes(header), meta, **options)


def dhcp_discover():
    header = ethernet(0x0800, destination=0xFF)
    l4 = ipv4(header, 14, proto=17)
    ports(header, l4, 68, 67)
    return header


# CRC

def test_crc_single_bits():
    # Bit 0 alone feeds back once at the end, so the CRC is the polynomial.
    assert copp.hash_indexes(0x1) == (0x07, 0x1D)
    # Bit 7: the polynomial, then seven shifts. For 0x07 the shifts give
    # 0E 1C 38 70 E0, then C0^07 = C7 and 8E^07 = 89. For 0x1D they give
    # 3A 74 E8, then D0^1D = CD, 9A^1D = 87, 0E^1D = 13, and 26.
    assert copp.hash_indexes(0x80) == (0x89, 0x26)
    # Bit 8: one more shift. 89 -> 12^07 = 15, and 26 -> 4C.
    assert copp.hash_indexes(0x100) == (0x15, 0x4C)


def test_crc_is_linear():
    # 07^89^15 = 9B and 1D^26^4C = 77
    assert copp.hash_indexes(0x181) == (0x9B, 0x77)
    assert copp.hash_indexes(0) == (0, 0)


def test_crc_of_msb():
    # Bit 39 alone: the polynomial, then 39 shifts. Bits 39 and 7 are 32 apart,
    # so the result equals the CRC of 0x80 pushed through four zero bytes.
    value = 0x89
    for _ in range(32):
        value = ((value << 1) ^ (0x07 if value & 0x80 else 0)) & 0xFF
    assert copp.crc8(1 << 39, 0x07) == value


# Parser, one header of each kind

def test_ipv4_udp_dhcp():
    result = parse(dhcp_discover(), meta=0x1234_5621)
    assert not result.malformed
    # kind 2, mcast 1, proto 0x11, l4 0x0043, trap 0x21
    assert result.key == 0x81_11_0043_21


def test_arp_one_vlan():
    header = ethernet(0x8100, 0x0806, destination=0xFF)
    header[18 + 6:18 + 8] = (1).to_bytes(2, "big")
    result = parse(header, meta=0x05)
    # kind 1, vlans 1, mcast 1, proto 1 (request)
    assert result.key == 0x51_01_0000_05


def test_ipv6_icmpv6_neighbor_solicitation():
    header = ethernet(0x86DD, destination=0x33)
    l4 = ipv6(header, 14, 58, hop_limit=255)
    header[l4] = 135
    header[l4 + 1] = 0
    result = parse(header, meta=0x30)
    # kind 3, ttl255 1, mcast 1, proto 58, l4 0x8700
    assert result.key == 0xC3_3A_8700_30


def test_other_ethertype_lldp():
    header = ethernet(0x88CC, destination=0x01)
    result = parse(header, meta=0x07)
    assert result.key == 0x01_00_88CC_07


def test_ipv4_tcp_options_two_vlans():
    header = ethernet(0x88A8, 0x8100, 0x0800)
    l4 = ipv4(header, 22, ihl=6, ttl=255, proto=6)
    assert l4 == 46
    ports(header, l4, 40000, 179)
    result = parse(header, meta=0x11)
    # kind 2, vlans 2, ext 1, ttl255 1, proto 6, l4 179
    assert result.key == 0xAA_06_00B3_11


def test_third_vlan_tag():
    header = ethernet(0x8100, 0x88A8, 0x8100, 0x0800)
    result = parse(header, meta=0x02)
    assert result.key == 0x20_00_8100_02


def test_icmp_echo():
    header = ethernet(0x0800)
    l4 = ipv4(header, 14, ihl=15, proto=1)
    assert l4 == 74
    header[l4] = 8
    header[l4 + 1] = 0
    assert parse(header).key == 0x88_01_0800_00


def test_icmp_in_ipv6_and_icmpv6_in_ipv4_carry_no_l4():
    header = ethernet(0x86DD)
    l4 = ipv6(header, 14, 1)
    header[l4] = 8
    assert parse(header).key == 0xC0_01_0000_00

    header = ethernet(0x0800)
    l4 = ipv4(header, 14, proto=58)
    header[l4] = 135
    assert parse(header).key == 0x80_3A_0000_00


# Fragments and extension headers

def test_ipv4_first_fragment_keeps_port():
    header = dhcp_discover()
    header[20] = 0x20
    assert parse(header).key == 0x85_11_0043_00


def test_ipv4_later_fragment_drops_port():
    header = dhcp_discover()
    header[20:22] = (0x00B9).to_bytes(2, "big")
    assert parse(header).key == 0x85_11_0000_00


def test_ipv6_hop_by_hop_then_udp():
    header = ethernet(0x86DD)
    l4 = ipv6(header, 14, 0)
    header[l4] = 17
    header[l4 + 1] = 1
    ports(header, l4 + 16, 546, 547)
    # ext 1, proto 17, l4 547 = 0x0223
    assert parse(header).key == 0xC8_11_0223_00


def test_ipv6_fragment_first_and_later():
    header = ethernet(0x86DD)
    l4 = ipv6(header, 14, 44)
    header[l4] = 17
    ports(header, l4 + 8, 521, 521)
    assert parse(header).key == 0xCC_11_0209_00

    header[l4 + 3] = 0x08
    assert parse(header).key == 0xCC_11_0000_00


def test_ipv6_second_extension_header_stops_walk():
    header = ethernet(0x86DD)
    l4 = ipv6(header, 14, 43)
    header[l4] = 44
    header[l4 + 1] = 0
    ports(header, l4 + 8, 1, 2)
    assert parse(header).key == 0xC8_2C_0000_00


def test_l4_boundary():
    # L4 = 54 + 8 * (7 + 1) = 118, so the port at 120 and 121 is still inside
    header = ethernet(0x86DD)
    l4 = ipv6(header, 14, 60)
    header[l4] = 6
    header[l4 + 1] = 7
    ports(header, 118, 1, 0x0BB3)
    assert parse(header).key == 0xC8_06_0BB3_00

    # one more 8-byte unit puts L4 at 126, and 126 + 3 is past byte 127
    header[l4 + 1] = 8
    result = parse(header)
    assert result.malformed and result.reason == "l4_beyond_header"
    assert result.key == 0


def test_l4_beyond_header_ignored_when_not_read():
    header = ethernet(0x86DD)
    l4 = ipv6(header, 14, 0)
    header[l4] = 89
    header[l4 + 1] = 20
    assert parse(header).key == 0xC8_59_0000_00


# Malformed rules

@pytest.mark.parametrize("beats", [1, 2, 3])
def test_short_header_is_malformed(beats):
    result = parse(dhcp_discover(), meta=0x21, beats=beats)
    assert (result.malformed, result.key, result.h0, result.h1) == (True, 0, 0, 0)


def test_fourth_beat_without_last_is_malformed():
    result = parse(dhcp_discover(), beats=4, last_on_fourth=False)
    assert result.malformed and result.reason == "no_last"


def test_ipv4_bad_version_and_short_ihl():
    header = dhcp_discover()
    header[14] = 0x65
    assert parse(header).reason == "ipv4_version"
    header[14] = 0x44
    assert parse(header).reason == "ipv4_ihl"
    header[14] = 0x45
    assert not parse(header).malformed


def test_ipv6_bad_version():
    header = ethernet(0x86DD)
    ipv6(header, 14, 58, version=4)
    result = parse(header)
    assert result.malformed and result.reason == "ipv6_version"


# Classification

def write_way(model, unit, way, index, klass, key, valid=True):
    value = int(valid) << 63 | klass << 56 | key
    model.write64(address(unit, way * 0x200 + 2 * index), value)


def write_rule(model, unit, number, value, mask, klass, valid=True):
    base = 0x600 + 4 * number
    model.write(address(unit, base + 3), 0)
    model.write(address(unit, base + 0), value & 0xFFFFFFFF)
    model.write(address(unit, base + 1), (mask >> 32) << 8 | value >> 32)
    model.write(address(unit, base + 2), mask & 0xFFFFFFFF)
    model.write(address(unit, base + 3), int(valid) << 31 | klass)


def open_class(model, unit, klass, burst=0xFFFF):
    model.write64(address(unit, 0x400 + 2 * klass),
                  make_bucket(tokens=burst, last_ts=model.ts, rate=0xFFF, burst=burst))


def classify(model, unit, header, meta=0, **options):
    return model.header(unit, bytes(header), meta, **options).slice


def test_way_hits_and_priority():
    model = Copp()
    key = 0x81_11_0043_21
    h0, h1 = copp.hash_indexes(key)
    header = dhcp_discover()

    write_way(model, 1, 1, h1, 40, key)
    result = classify(model, 1, header, meta=0x21)
    assert (result.klass, result.source) == (40, copp.SOURCE_WAY1)

    write_way(model, 1, 0, h0, 20, key)
    result = classify(model, 1, header, meta=0x21)
    assert (result.klass, result.source) == (20, copp.SOURCE_WAY0)

    # an entry with another key at the same index does not hit
    write_way(model, 1, 0, h0, 20, key ^ 1)
    write_way(model, 1, 1, h1, 40, key, valid=False)
    result = classify(model, 1, header, meta=0x21)
    assert (result.klass, result.source) == (0, copp.SOURCE_DEFAULT)


def test_rules_lowest_index_wins():
    model = Copp()
    header = dhcp_discover()
    kind_ipv4 = 0x80_00_0000_00
    kind_mask = 0xC0_00_0000_00
    udp_67 = 0x00_11_0043_00
    udp_mask = 0x00_FF_FFFF_00
    write_rule(model, 2, 5, kind_ipv4, kind_mask, 9)
    write_rule(model, 2, 3, udp_67, udp_mask, 12)
    result = classify(model, 2, header, meta=0x21)
    assert (result.klass, result.source) == (12, copp.SOURCE_RULE)

    write_rule(model, 2, 3, udp_67, udp_mask, 12, valid=False)
    assert classify(model, 2, header).klass == 9

    # a hash hit beats any rule
    key = 0x81_11_0043_00
    write_way(model, 2, 1, copp.crc8(key, 0x1D), 77, key)
    assert classify(model, 2, header).klass == 77


def test_default_and_malformed_class():
    model = Copp()
    header = dhcp_discover()
    result = classify(model, 0, header)
    assert (result.klass, result.source) == (0, copp.SOURCE_DEFAULT)
    result = classify(model, 0, header, beats=2)
    assert (result.klass, result.source) == (127, copp.SOURCE_DEFAULT)

    model.write(address(0, 0x700), 0x0512)
    assert classify(model, 0, header).klass == 0x12
    assert classify(model, 0, header, beats=4, last_on_fourth=False).klass == 5
    assert model.read(address(0, 0x702)) == 4
    assert model.read(address(0, 0x703)) == 2


# Buckets

def test_reset_meter_drops():
    model = Copp()
    result = model.header(0, bytes(dhcp_discover()))
    assert not result.slice.conform and result.agg is None
    assert model.read64(address(0, 0x500)) == 1 << 32


def test_bucket_exhaustion_and_refill():
    model = Copp()
    model.set_timestamp(100)
    meter = address(0, 0x400 + 2 * 5)
    model.write64(meter, make_bucket(tokens=512, last_ts=100, rate=16, burst=1024))
    model.write(address(0, 0x700), 5)
    header = bytes(dhcp_discover())

    def send():
        return model.header(0, header).slice.conform

    assert [send(), send(), send()] == [True, True, False]
    assert model.slices[0].meter.fields(5)["tokens"] == 0

    # 10 ticks at 16 give 160, still short of a packet
    model.set_timestamp(110)
    assert not send()
    assert model.slices[0].meter.fields(5)["tokens"] == 160
    model.set_timestamp(115)
    assert not send()
    assert model.slices[0].meter.fields(5)["tokens"] == 240
    model.set_timestamp(116)
    assert send()
    assert model.slices[0].meter.fields(5) == {
        "tokens": 0, "last_ts": 116, "rate": 16, "burst": 1024, "spare": 0}

    # a long wait caps at the burst
    model.set_timestamp(500)
    assert send()
    assert model.slices[0].meter.fields(5)["tokens"] == 768

    assert model.read64(address(0, 0x500 + 2 * 5)) == 3 << 32 | 4


def test_elapsed_wraps_modulo_4096():
    table = copp.BucketTable(1)
    table.write_entry(0, make_bucket(tokens=0, last_ts=4000, rate=2, burst=4096))
    assert table.refill(0, 10) == 2 * 106


def test_age_one_uses_elapsed_and_age_two_refills():
    model = Copp()
    meter = address(0, 0x400)
    model.write64(meter, make_bucket(tokens=300, last_ts=0, rate=0, burst=1024))
    header = bytes(dhcp_discover())

    # ts[11] changes once at 2048: age 1, tokens as stored
    model.set_timestamp(2100)
    assert model.slices[0].meter.ages[0] == 1
    assert model.header(0, header).slice.conform
    assert model.slices[0].meter.fields(0)["tokens"] == 44

    # two changes (at 0 and 2048) make it idle, so it refills to the burst
    # although the elapsed count modulo 4096 at rate 0 would add nothing
    model.set_timestamp(2050)
    assert model.slices[0].meter.ages[0] == 2
    assert model.header(0, header).slice.conform
    assert model.slices[0].meter.fields(0)["tokens"] == 768
    assert model.slices[0].meter.ages[0] == 0


def test_register_write_clears_age():
    model = Copp()
    assert model.slices[3].meter.ages[9] == 2
    model.write64(address(3, 0x400 + 18), make_bucket(burst=512))
    assert model.slices[3].meter.ages[9] == 0
    assert model.agg.group_buckets.ages[0] == 2


# Aggregate

def setup_aggregate(model, klass, group, queue, group_tokens, queue_tokens):
    model.write(address(copp.UNIT_AGG, klass), group << 8 | queue)
    model.write64(address(copp.UNIT_AGG, 0x200 + 2 * group),
                  make_bucket(tokens=group_tokens, last_ts=model.ts, burst=group_tokens))
    model.write64(address(copp.UNIT_AGG, 0x300 + 2 * queue),
                  make_bucket(tokens=queue_tokens, last_ts=model.ts, burst=queue_tokens))


def test_spend_on_combined_pass_only():
    model = Copp()
    open_class(model, 0, 5)
    model.write(address(0, 0x700), 5)
    setup_aggregate(model, 5, group=3, queue=9, group_tokens=512, queue_tokens=256)
    header = bytes(dhcp_discover())
    group_tokens = address(copp.UNIT_AGG, 0x200 + 6)
    queue_tokens = address(copp.UNIT_AGG, 0x300 + 18)

    first = model.header(0, header, meta=0xCAFE0021).agg
    assert first.outcome == "sent"
    assert (model.read(group_tokens) & 0xFFFF, model.read(queue_tokens) & 0xFFFF) == (256, 0)

    second = model.header(0, header).agg
    assert second.outcome == "bucket_drop"
    assert (second.group_conform, second.queue_conform) == (True, False)
    assert (model.read(group_tokens) & 0xFFFF, model.read(queue_tokens) & 0xFFFF) == (256, 0)

    assert model.read64(address(copp.UNIT_AGG, 0x400 + 10)) == 1
    assert model.read(address(copp.UNIT_AGG, 0x501)) == 1

    # meta CAFE0021, slice 0, class 5, group 3, queue 9, source default,
    # key bits 39:32 = 0x81
    descriptor = model.take_descriptor()
    assert descriptor.pack() == 0xCAFE0021_02864B81


def test_queue_full_drops_and_spends():
    model = Copp()
    open_class(model, 2, 7)
    model.write(address(2, 0x700), 7)
    setup_aggregate(model, 7, group=1, queue=2, group_tokens=0xFFFF, queue_tokens=0xFFFF)
    header = bytes(dhcp_discover())

    for _ in range(64):
        assert model.header(2, header).agg.outcome == "sent"
    assert model.read(address(copp.UNIT_AGG, 0x500)) == 0x100
    assert model.read(address(copp.UNIT_TOP, 3)) == 64

    result = model.header(2, header).agg
    assert result.outcome == "queue_full"
    assert model.agg.group_buckets.fields(1)["tokens"] == 0xFFFF - 65 * 256
    assert model.agg.queue_buckets.fields(2)["tokens"] == 0xFFFF - 65 * 256
    assert model.read64(address(copp.UNIT_AGG, 0x400 + 14)) == 1 << 32

    model.take_descriptor()
    assert model.read(address(copp.UNIT_AGG, 0x500)) == 0x101
    assert model.header(2, header).agg.outcome == "sent"
    assert model.read(address(copp.UNIT_AGG, 0x501)) == 65


def test_round_robin_order():
    model = Copp()
    header = bytes(dhcp_discover())
    for unit in range(4):
        open_class(model, unit, 0)
    setup_aggregate(model, 0, group=0, queue=0, group_tokens=0xFFFF, queue_tokens=0xFFFF)

    order = model.headers_together({unit: (header, unit) for unit in (2, 0, 3, 1)})
    assert [unit for unit, _ in order] == [0, 1, 2, 3]

    order = model.headers_together({unit: (header, unit) for unit in (3, 1)})
    assert [unit for unit, _ in order] == [1, 3]
    order = model.headers_together({2: (header, 2)})
    assert [unit for unit, _ in order] == [2]
    order = model.headers_together({unit: (header, unit) for unit in (0, 1, 3)})
    assert [unit for unit, _ in order] == [3, 0, 1]
    assert [model.take_descriptor().slice for _ in range(10)] == [0, 1, 2, 3, 1, 3, 2, 3, 0, 1]


# Registers

def test_reset_values():
    model = Copp()
    assert model.read(address(copp.UNIT_TOP, 0)) == 849
    assert model.read(address(copp.UNIT_TOP, 1)) == 0
    assert model.read(address(copp.UNIT_TOP, 2)) == 0x434F5050
    assert model.read(address(copp.UNIT_TOP, 3)) == 0
    assert model.read(address(1, 0x700)) == 0x7F00
    assert model.read(address(1, 0x701)) == 0x1001
    assert Copp(rules=24).read(address(0, 0x701)) == 0x1801
    assert model.read(address(copp.UNIT_AGG, 0x500)) == 0x140
    assert model.read64(address(copp.UNIT_AGG, 0x200)) == 0


def test_holding_registers():
    model = Copp()
    way0 = address(0, 0x010)
    meter = address(0, 0x420)

    # the low word alone writes nothing
    model.write(way0, 0x89ABCDEF)
    assert model.slices[0].ways[0].entries[8] == 0
    model.write(way0 + 1, 0x81234567)
    assert model.slices[0].ways[0].entries[8] == 0x81234567_89ABCDEF

    # one write holding register per unit, whatever table
    model.write(meter + 1, 0x00000300)
    assert model.slices[0].meter.entries[16] == 0x00000300_89ABCDEF

    assert model.read(way0) == 0x89ABCDEF
    assert model.read(meter + 1) == 0x81234567
    assert model.read(meter) == 0x89ABCDEF
    assert model.read(way0 + 1) == 0x00000300

    # holding registers belong to their unit
    model.write(address(1, 0x400), 0x11111111)
    model.write(address(1, 0x401), 0x22222222)
    assert model.read(way0 + 1) == 0x00000300


def test_rule_words_and_unused_addresses():
    model = Copp(rules=8)
    base = address(0, 0x600 + 4 * 2)
    model.write(base + 0, 0x01020304)
    model.write(base + 1, 0xFFFF_A5C3)
    model.write(base + 2, 0xF0F0F0F0)
    model.write(base + 3, 0xFFFF_FFFF)
    assert [model.read(base + word) for word in range(4)] == [
        0x01020304, 0xA5C3, 0xF0F0F0F0, 0x8000007F]
    rule = model.slices[0].rules[2]
    assert (rule.value, rule.mask) == (0xC3_01020304, 0xA5_F0F0F0F0)

    model.write(address(0, 0x600 + 4 * 8), 0x1234)
    assert model.read(address(0, 0x600 + 4 * 8)) == 0
    for unused in (address(0, 0x704), address(copp.UNIT_AGG, 0x100),
                   address(copp.UNIT_AGG, 0x502), address(copp.UNIT_TOP, 4),
                   address(6, 0), address(7, 0x1FFF)):
        model.write(unused, 0xFFFFFFFF)
        assert model.read(unused) == 0

    model.write(address(copp.UNIT_AGG, 0x7F), 0xFFFFFFFF)
    assert model.read(address(copp.UNIT_AGG, 0x7F)) == 0x3F3F


def test_counters_wrap():
    model = Copp()
    model.write64(address(0, 0x500), 0xFFFFFFFF_FFFFFFFF)
    model.header(0, bytes(dhcp_discover()))
    assert model.read64(address(0, 0x500)) == 0x00000000_FFFFFFFF


def test_timestamp_prescale():
    model = Copp()
    model.write(address(copp.UNIT_TOP, 0), 3)
    model.clock(4 * 10 - 1)
    assert model.read(address(copp.UNIT_TOP, 1)) == 9
    model.clock(1)
    assert model.read(address(copp.UNIT_TOP, 1)) == 10


# Committed parse vectors

def test_parse_vectors_are_current():
    cases = Path(__file__).resolve().parent / "cases"
    sys.path.insert(0, str(cases))
    import make_parse_vectors

    committed = (cases / "parse_vectors.hex").read_text()
    assert committed == make_parse_vectors.render()

    lines = [line for line in committed.splitlines() if not line.startswith("//")]
    assert len(lines) >= 200
    for line in lines:
        assert len(line) == 281
        header = bytes.fromhex(line[:256])
        meta = int(line[256:264], 16)
        beats = int(line[264], 16)
        last_on_fourth = line[265] == "1"
        result = copp.parse_header(header, meta, beats, last_on_fourth)
        assert int(line[266:276], 16) == result.key
        assert int(line[276:278], 16) == copp.crc8(result.key, 0x07)
        assert int(line[278:280], 16) == copp.crc8(result.key, 0x1D)
        assert int(line[280], 16) == int(result.malformed)
