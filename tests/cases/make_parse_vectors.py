#!/usr/bin/env python3
"""Writes parse_vectors.hex for the testbench's parser checks."""

import argparse
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import copp  # noqa: E402

SEED = 0x434F5050
OUTPUT = HERE / "parse_vectors.hex"

TPIDS = (0x8100, 0x88A8)
OTHER_ETHERTYPES = (0x88CC, 0x8809, 0x88F7, 0x8847, 0x8863, 0x893F, 0x0000, 0xFFFF, 0x05DC)
KNOWN_ETHERTYPES = TPIDS + (0x0806, 0x0800, 0x86DD)
OPTION_HEADERS = (0, 43, 60)
EXTENSION_HEADERS = OPTION_HEADERS + (44,)


class Builder:
    def __init__(self, rng):
        self.rng = rng
        self.vectors = []
        self.l4_positions = set()
        self.ihl_values = set()

    # Header pieces

    def blank(self, vlans=0, tpids=None, mcast=None):
        header = bytearray(self.rng.randbytes(copp.HEADER_BYTES))
        if mcast is not None:
            header[0] = (header[0] & 0xFE) | mcast
        tpids = tpids or [self.rng.choice(TPIDS) for _ in range(vlans)]
        for position, tpid in enumerate(tpids):
            self.put16(header, 12 + 4 * position, tpid)
        return header, 14 + 4 * len(tpids)

    @staticmethod
    def put16(header, offset, value):
        header[offset:offset + 2] = value.to_bytes(2, "big")

    def ethertype(self, header, l3, value):
        self.put16(header, l3 - 2, value)

    def random_vlans(self):
        return self.rng.randrange(3)

    def other_proto(self):
        return self.rng.choice([2, 4, 41, 47, 50, 51, 89, 103, 112, 132, 255])

    # Recording

    def add(self, header, beats=4, last_on_fourth=True, l4_position=None):
        meta = self.rng.getrandbits(32)
        result = copp.parse_header(bytes(header), meta, beats, last_on_fourth)
        if l4_position is not None and not result.malformed and result.fields.l4:
            self.l4_positions.add(l4_position)
        self.vectors.append((bytes(header), meta, beats, int(last_on_fourth), result))
        return result

    # Cases

    def other_ethertypes(self):
        for ethertype in OTHER_ETHERTYPES:
            for vlans in range(3):
                header, l3 = self.blank(vlans)
                self.ethertype(header, l3, ethertype)
                self.add(header)
        for _ in range(6):
            header, l3 = self.blank(self.random_vlans())
            value = self.rng.getrandbits(16)
            while value in KNOWN_ETHERTYPES:
                value = self.rng.getrandbits(16)
            self.ethertype(header, l3, value)
            self.add(header)

    def third_tag(self):
        for first in TPIDS:
            for second in TPIDS:
                for third in TPIDS:
                    header, _ = self.blank(tpids=[first, second, third])
                    self.add(header)

    def arp(self):
        for vlans in range(3):
            for opcode in (1, 2, 3, 4, self.rng.getrandbits(16)):
                header, l3 = self.blank(vlans)
                self.ethertype(header, l3, 0x0806)
                self.put16(header, l3 + 6, opcode)
                self.add(header)

    def ipv4(self, vlans, ihl, proto, ttl=None, flags_offset=None, version=4):
        header, l3 = self.blank(vlans)
        self.ethertype(header, l3, 0x0800)
        header[l3] = version << 4 | ihl
        header[l3 + 6:l3 + 8] = (flags_offset if flags_offset is not None else
                                 self.rng.choice([0x0000, 0x4000])).to_bytes(2, "big")
        header[l3 + 8] = ttl if ttl is not None else self.rng.choice([1, 64, 128, 254, 255])
        header[l3 + 9] = proto
        return header, l3 + 4 * ihl

    def ipv4_cases(self):
        for ihl in range(5, 16):
            for proto in (1, 6, 17, 58, self.other_proto()):
                header, l4 = self.ipv4(self.random_vlans(), ihl, proto)
                self.ihl_values.add(ihl)
                self.add(header, l4_position=l4)

        # Fragments: first (MF only) and later, offset in either byte
        for flags_offset in (0x2000, 0x6000, 0x2001, 0x0001, 0x1F00, 0x00B9, 0x3FFF, 0x4000, 0x8000):
            for proto in (6, 17, 1):
                header, l4 = self.ipv4(self.random_vlans(), self.rng.randrange(5, 16), proto,
                                       flags_offset=flags_offset)
                self.add(header, l4_position=l4)

        for ttl in (255, 0):
            for proto in (6, 17):
                header, l4 = self.ipv4(self.random_vlans(), 5, proto, ttl=ttl)
                self.add(header, l4_position=l4)

        # Bad version or IHL
        for version in (0, 5, 6, 15):
            header, _ = self.ipv4(self.random_vlans(), 5, 17, version=version)
            self.add(header)
        for ihl in range(0, 5):
            header, _ = self.ipv4(self.random_vlans(), ihl, 17)
            self.add(header)

    def ipv6(self, vlans, next_header, hop_limit=None, version=6):
        header, l3 = self.blank(vlans)
        self.ethertype(header, l3, 0x86DD)
        header[l3] = version << 4 | (header[l3] & 0x0F)
        header[l3 + 6] = next_header
        header[l3 + 7] = hop_limit if hop_limit is not None else self.rng.choice([1, 64, 255])
        return header, l3 + 40

    def ipv6_cases(self):
        for vlans in range(3):
            for proto in (6, 17, 58, 1, self.other_proto()):
                for hop_limit in (255, 64):
                    header, l4 = self.ipv6(vlans, proto, hop_limit)
                    self.add(header, l4_position=l4)

        for version in (0, 4, 7, 15):
            header, _ = self.ipv6(self.random_vlans(), 58, version=version)
            self.add(header)

        # One option header before the transport header
        for kind in OPTION_HEADERS:
            for proto in (6, 17, 58, 1, self.other_proto()):
                header, l4 = self.ipv6(self.random_vlans(), kind)
                header[l4] = proto
                header[l4 + 1] = self.rng.randrange(4)
                self.add(header, l4_position=l4 + 8 * (header[l4 + 1] + 1))

        # Sweep L4 over every position up to the end of the header and past it
        for vlans in range(3):
            for length in range(0, 10):
                header, l4 = self.ipv6(vlans, self.rng.choice(OPTION_HEADERS))
                header[l4] = self.rng.choice((6, 17, 58))
                header[l4 + 1] = length
                self.add(header, l4_position=l4 + 8 * (length + 1))
        for length in (11, 200, 255):
            header, l4 = self.ipv6(self.random_vlans(), 0)
            header[l4] = 17
            header[l4 + 1] = length
            self.add(header)

        # Past the header but nothing to read there
        header, l4 = self.ipv6(0, 60)
        header[l4] = self.other_proto()
        header[l4 + 1] = 255
        self.add(header)

        # Fragment header, first and later
        for offset_bytes in ((0x00, 0x00), (0x00, 0x01), (0x00, 0x07), (0x00, 0x08),
                             (0x01, 0x00), (0xFF, 0xF8), (0x80, 0x06)):
            for proto in (6, 17, 58):
                header, l4 = self.ipv6(self.random_vlans(), 44)
                header[l4] = proto
                header[l4 + 2], header[l4 + 3] = offset_bytes
                self.add(header, l4_position=l4 + 8)

        # A second extension header is not walked
        for first in EXTENSION_HEADERS:
            for second in EXTENSION_HEADERS:
                header, l4 = self.ipv6(self.random_vlans(), first)
                header[l4] = second
                header[l4 + 1] = self.rng.randrange(3)
                if first == 44:
                    header[l4 + 2] = 0
                    header[l4 + 3] &= 0x07
                self.add(header)

    def beat_cases(self):
        makers = [
            lambda: self.ipv4(self.random_vlans(), 5, 17)[0],
            lambda: self.ipv6(self.random_vlans(), 58)[0],
            lambda: self.blank(0)[0],
        ]
        for beats in (1, 2, 3):
            for make in makers:
                self.add(make(), beats=beats, last_on_fourth=False)
        for make in makers:
            self.add(make(), beats=4, last_on_fourth=False)

    def mcast_cases(self):
        for mcast in (0, 1):
            for ethertype in (0x0806, 0x0800, 0x86DD, 0x88CC):
                header, l3 = self.blank(self.random_vlans(), mcast=mcast)
                self.ethertype(header, l3, ethertype)
                if ethertype == 0x0800:
                    header[l3] = 0x45
                elif ethertype == 0x86DD:
                    header[l3] = 0x60
                    header[l3 + 6] = 17
                self.add(header)


def build(seed=SEED):
    rng = random.Random(seed)
    builder = Builder(rng)
    builder.other_ethertypes()
    builder.third_tag()
    builder.arp()
    builder.ipv4_cases()
    builder.ipv6_cases()
    builder.beat_cases()
    builder.mcast_cases()

    # Give every trap code 0 to 255 to at least one well-formed header
    vectors = builder.vectors
    traps = list(range(256))
    rng.shuffle(traps)
    good = 0
    for number, (header, meta, beats, last, result) in enumerate(vectors):
        if result.malformed:
            continue
        meta = (meta & ~0xFF) | traps[good % 256]
        good += 1
        vectors[number] = (header, meta, beats, last,
                           copp.parse_header(header, meta, beats, bool(last)))
    check_coverage(builder)
    return vectors


def check_coverage(builder):
    results = [vector[4] for vector in builder.vectors]
    good = [result.fields for result in results if not result.malformed]
    missing = []

    def need(name, seen, wanted):
        if not set(wanted) <= set(seen):
            missing.append(f"{name}: {sorted(set(wanted) - set(seen))}")

    need("kind", [f.kind for f in good], range(4))
    need("vlans", [f.vlans for f in good], range(3))
    for name in ("ext", "frag", "ttl255", "mcast"):
        need(name, [getattr(f, name) for f in good], (0, 1))
    need("trap", [f.trap for f in good], range(256))
    need("proto", [f.proto for f in good], (1, 6, 17, 58, 0, 43, 44, 60))
    need("malformed", [r.reason for r in results if r.malformed],
         ("short", "no_last", "ipv4_version", "ipv4_ihl", "ipv6_version",
          "l4_beyond_header"))
    need("l4 position", builder.l4_positions, range(34, 123, 4))
    need("ihl", builder.ihl_values, range(5, 16))
    need("beats", [vector[2] for vector in builder.vectors], range(1, 5))
    if missing:
        raise SystemExit("coverage missing: " + "; ".join(missing))


def format_vector(header, meta, beats, last_on_fourth, result):
    return (header.hex() + f"{meta:08x}{beats:x}{last_on_fourth:x}"
            + f"{result.key:010x}{result.h0:02x}{result.h1:02x}{int(result.malformed):x}")


def render(seed=SEED):
    lines = [f"// Generated by tests/cases/make_parse_vectors.py with seed 0x{seed:08X}, do not edit"]
    lines += [format_vector(*vector) for vector in build(seed)]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed file instead of writing it")
    args = parser.parse_args()

    text = render()
    if args.check:
        if OUTPUT.read_text() != text:
            print(f"{OUTPUT.name} differs from the generator's output")
            return 1
        print(f"{OUTPUT.name} is up to date")
        return 0
    OUTPUT.write_text(text)
    print(f"wrote {text.count(chr(10)) - 1} vectors to {OUTPUT.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
