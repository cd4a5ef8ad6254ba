#!/usr/bin/env python3
"""Flow-inspection slice reference model."""

import argparse
import sys
import zlib
from dataclasses import dataclass, field

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF

SETS = 128
BANKS = 4
GROUPS = 128

# flag bits
FIN = 0x01
SYN = 0x02
RST = 0x04
PSH = 0x08
ACK = 0x10
URG = 0x20
ECE = 0x40
CWR = 0x80

# verdict codes
PASS = 0
NEW = 1
MISS = 2
OUT_OF_WINDOW = 3
BAD_FLAGS = 4
CODE_NAMES = ("PASS", "NEW", "MISS", "OUT_OF_WINDOW", "BAD_FLAGS")

# export causes
CAUSE_MISS = 1
CAUSE_EVICT = 2
CAUSE_OVERFLOW = 3

# TCP states
NONE = 0
SYN_SEEN = 1
DATA = 2
CLOSED = 3

NET_LIMIT = (1 << 23) - 1
Y_LIMIT = (1 << 24) - 1
ALARM_DELAY = 160
ALARM_SAMPLE = 6


def field_of(word, msb, lsb):
    return (word >> lsb) & ((1 << (msb - lsb + 1)) - 1)


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def steer(key):
    """Return (bank, set) of a 128-bit key."""
    crc = zlib.crc32(key.to_bytes(16, "little"))
    return crc & 3, (crc >> 2) & 0x7F


def group_of(key):
    d = field_of(key, 95, 64)
    return ((d & 0x7F) ^ ((d >> 7) & 0x7F) ^ ((d >> 14) & 0x7F)
            ^ ((d >> 21) & 0x7F) ^ ((d >> 28) & 0xF))


def flags_illegal(flags):
    if flags & SYN and flags & (FIN | RST):
        return True
    if flags & 0x3F == 0:
        return True
    return (flags & (FIN | PSH | URG)) == (FIN | PSH | URG)


@dataclass
class Header:
    key: int
    seq: int = 0
    ack: int = 0
    length: int = 0
    flags: int = ACK
    direction: int = 0
    time: int = 0
    tag: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(key=field_of(word, 127, 0),
                   seq=field_of(word, 159, 128),
                   ack=field_of(word, 191, 160),
                   length=field_of(word, 207, 192),
                   flags=field_of(word, 215, 208),
                   direction=field_of(word, 216, 216),
                   time=field_of(word, 232, 217),
                   tag=field_of(word, 248, 233))

    def word(self):
        return ((self.key & ((1 << 128) - 1))
                | (self.seq & MASK32) << 128
                | (self.ack & MASK32) << 160
                | (self.length & MASK16) << 192
                | (self.flags & 0xFF) << 208
                | (self.direction & 1) << 216
                | (self.time & MASK16) << 217
                | (self.tag & MASK16) << 233)

    def miss_word(self):
        return ((self.seq & MASK32)
                | (self.ack & MASK32) << 32
                | (self.length & MASK16) << 64
                | (self.flags & 0xFF) << 80
                | (self.direction & 1) << 88
                | (self.time & MASK16) << 89
                | CAUSE_MISS << 125)


@dataclass
class Record:
    key: int
    state: list = field(default_factory=lambda: [NONE, NONE])
    expected: list = field(default_factory=lambda: [0, 0])
    window: list = field(default_factory=lambda: [0, 0])
    last_seen: int = 0
    flags_seen: int = 0
    packets: list = field(default_factory=lambda: [0, 0])
    octets: list = field(default_factory=lambda: [0, 0])

    def copy(self):
        return Record(self.key, list(self.state), list(self.expected),
                      list(self.window), self.last_seen, self.flags_seen,
                      list(self.packets), list(self.octets))

    def state_word(self, cause=0):
        return (1
                | self.state[0] << 1
                | self.state[1] << 3
                | (self.expected[0] & MASK32) << 5
                | (self.expected[1] & MASK32) << 37
                | (self.window[0] & MASK16) << 69
                | (self.window[1] & MASK16) << 85
                | (self.last_seen & MASK16) << 101
                | (self.flags_seen & 0xFF) << 117
                | cause << 125)

    def counter_word(self):
        return (self.packets[0]
                | self.octets[0] << 32
                | self.packets[1] << 64
                | self.octets[1] << 96)

    def export_word(self, cause):
        return (self.key
                | self.state_word(cause) << 128
                | self.counter_word() << 256)


@dataclass
class Verdict:
    tag: int
    code: int
    alarm: int = 0
    exported: int = 0
    bank: int = 0
    way: int = 0
    set: int = 0
    forward_state: int = 0
    reverse_state: int = 0
    group: int = 0

    def word(self):
        return ((self.tag & MASK16)
                | self.code << 16
                | self.alarm << 19
                | self.exported << 20
                | self.bank << 21
                | self.way << 23
                | self.set << 25
                | self.forward_state << 32
                | self.reverse_state << 34
                | self.group << 36)


class Bank:
    def __init__(self, ways):
        self.ways = ways
        self.table = [[None] * ways for _ in range(SETS)]

    def process(self, header, set_index, window):
        """Return (code, way, record after the header or None, export word or None)."""
        ways = self.table[set_index]
        hit = next((w for w, r in enumerate(ways)
                    if r is not None and r.key == header.key), None)

        if flags_illegal(header.flags):
            if hit is None:
                return BAD_FLAGS, 0, None, None
            return BAD_FLAGS, hit, ways[hit], None

        if hit is not None:
            return self._hit(header, ways, hit)

        if header.flags & SYN:
            return self._install(header, ways, window)

        return MISS, 0, None, header.key | header.miss_word() << 128

    def _hit(self, header, ways, way):
        record = ways[way]
        d = header.direction
        offset = signed32(header.seq - record.expected[d])
        limit = record.window[d]
        first = record.state[d] == NONE

        if not first and not -limit <= offset <= limit:
            record.last_seen = header.time
            return OUT_OF_WINDOW, way, record, None

        # sequence
        if first or offset >= 0:
            record.expected[d] = (header.seq + header.length
                                  + bool(header.flags & SYN)
                                  + bool(header.flags & FIN)) & MASK32

        # state
        if header.flags & RST:
            record.state = [CLOSED, CLOSED]
        elif header.flags & FIN:
            record.state[d] = CLOSED
        elif header.flags & SYN:
            if record.state[d] == NONE:
                record.state[d] = SYN_SEEN
        elif record.state[d] != CLOSED:
            record.state[d] = DATA

        record.last_seen = header.time
        record.flags_seen |= header.flags
        record.packets[d] = (record.packets[d] + 1) & MASK32
        record.octets[d] = (record.octets[d] + header.length) & MASK32

        # counter overflow
        counters = record.packets + record.octets
        if any(value & 0x80000000 for value in counters):
            export = record.export_word(CAUSE_OVERFLOW)
            record.packets = [0, 0]
            record.octets = [0, 0]
            return PASS, way, record, export
        return PASS, way, record, None

    def _install(self, header, ways, window):
        free = [w for w, r in enumerate(ways) if r is None]
        if free:
            way = free[0]
            export = None
        else:
            ages = [(header.time - r.last_seen) & MASK16 for r in ways]
            way = ages.index(max(ages))
            export = ways[way].export_word(CAUSE_EVICT)

        d = header.direction
        record = Record(key=header.key)
        record.state[d] = SYN_SEEN
        record.expected[d] = (header.seq + header.length + 1) & MASK32
        record.window = [window, window]
        record.last_seen = header.time
        record.flags_seen = header.flags
        record.packets[d] = 1
        record.octets[d] = header.length
        ways[way] = record
        return NEW, way, record, export


class Cusum:
    def __init__(self):
        self.words = [(0, 0, 0)] * GROUPS   # (tag, net, y)
        self.alarms = 0
        self.pending = []                    # (cycle of the setting edge, alarm bits)
        self.swept = 0                       # intervals whose sweep has run

    @staticmethod
    def delta(flags):
        value = 1 if flags & SYN else 0
        if flags & (FIN | RST):
            value -= 1
        return value

    # Intervals are counted in full, so an idle group's statistic only decays
    def count(self, group, interval, flags, drift):
        tag, net, y = self.words[group]
        delta = self.delta(flags)
        if tag == interval:
            net = max(-NET_LIMIT, min(NET_LIMIT, net + delta))
        else:
            gap = interval - tag
            y = max(0, min(Y_LIMIT, y + net - gap * drift))
            net = delta
            tag = interval
        self.words[group] = (tag, net, y)

    def statistic(self, group, interval, drift):
        tag, net, y = self.words[group]
        if tag == interval + 1:
            return y
        gap = interval - tag + 1
        return max(0, min(Y_LIMIT, y + net - gap * drift))

    def sweep(self, period, drift, threshold):
        interval = self.swept
        found = 0
        for group in range(GROUPS):
            if self.statistic(group, interval, drift) > threshold:
                found |= 1 << group
        self.pending.append(((self.swept + 1) * period + ALARM_DELAY, found))
        self.swept += 1

    def settle(self, cycle):
        """Apply every alarm update made at or before the edge ending cycle."""
        while self.pending and self.pending[0][0] <= cycle:
            self.alarms |= self.pending.pop(0)[1]

    def word(self, group):
        tag, net, y = self.words[group]
        return (tag & MASK16) | (net & 0xFFFFFF) << 16 | y << 40


# APB register map: offset -> (name, access, reset value, writable bits)
REGISTERS = {
    0x000: ("ID", "RO", 0x46495301, 0),
    0x004: ("CTRL", "RW", 0, 0x1),
    0x008: ("STATUS", "RO", 0, 0),
    0x010: ("WINDOW", "RW", 0xFFFF, 0xFFFF),
    0x014: ("CUSUM_DRIFT", "RW", 0x0040, 0xFFFF),
    0x018: ("CUSUM_THRESHOLD", "RW", 0x001000, 0xFFFFFF),
    0x01C: ("CUSUM_INTERVAL", "RW", 0x03D1, 0x1FFF),
    0x020: ("ALARM0", "RO", 0, 0),
    0x024: ("ALARM1", "RO", 0, 0),
    0x028: ("ALARM2", "RO", 0, 0),
    0x02C: ("ALARM3", "RO", 0, 0),
    0x030: ("HEADERS", "RO", 0, 0),
    0x034: ("EXPORTS", "RO", 0, 0),
    0x038: ("INTERVAL", "RO", 0, 0),
}


def reset_values():
    return {offset: entry[2] for offset, entry in REGISTERS.items()}


class Slice:
    def __init__(self, ways=2):
        self.ways = ways
        self.banks = [Bank(ways) for _ in range(BANKS)]
        self.cusum = Cusum()
        self.config = {offset: entry[2] for offset, entry in REGISTERS.items()
                       if entry[1] == "RW"}
        self.headers = 0
        self.exports = 0
        self.cycle = -1

    @property
    def period(self):
        return 1024 * max(1, self.config[0x01C])

    def write_register(self, offset, value):
        """Return True for an error response."""
        offset &= 0xFFC
        entry = REGISTERS.get(offset)
        if entry is None or entry[1] != "RW":
            return True
        if offset == 0x004:
            if value & 1:
                self.cusum.alarms = 0
            return False
        self.config[offset] = value & entry[3]
        return False

    def read_register(self, offset):
        """Return (data, error) as the core domain would have it now."""
        offset &= 0xFFC
        entry = REGISTERS.get(offset)
        if entry is None:
            return 0, True
        if entry[1] == "RW":
            return (0 if offset == 0x004 else self.config[offset]), False
        if offset == 0x000:
            return entry[2], False
        if offset == 0x008:
            return 1, False
        if 0x020 <= offset <= 0x02C:
            return (self.cusum.alarms >> (8 * (offset - 0x020))) & MASK32, False
        if offset == 0x030:
            return self.headers & MASK32, False
        if offset == 0x034:
            return self.exports & MASK32, False
        return (max(self.cycle, 0) // self.period) & MASK16, False

    def advance(self, cycle):
        """Run every sweep that ends at or before cycle."""
        drift = self.config[0x014]
        threshold = self.config[0x018]
        while (self.cusum.swept + 1) * self.period <= cycle:
            self.cusum.sweep(self.period, drift, threshold)

    def accept(self, header, cycle=None):
        """Process one header accepted in cycle; return (verdict, export word or None)."""
        if cycle is None:
            cycle = self.cycle + 1
        if cycle <= self.cycle:
            raise ValueError("one header per cycle, in increasing cycles")
        self.cycle = cycle
        self.advance(cycle)

        bank_index, set_index = steer(header.key)
        group = group_of(header.key)
        if header.flags & (SYN | FIN | RST):
            interval = cycle // self.period
            self.cusum.count(group, interval, header.flags, self.config[0x014])

        code, way, record, export = self.banks[bank_index].process(
            header, set_index, self.config[0x010])

        self.cusum.settle(cycle + ALARM_SAMPLE)
        verdict = Verdict(tag=header.tag, code=code,
                          alarm=(self.cusum.alarms >> group) & 1,
                          exported=int(export is not None),
                          bank=bank_index, way=way, set=set_index, group=group)
        if record is not None:
            verdict.forward_state, verdict.reverse_state = record.state
        self.headers += 1
        if export is not None:
            self.exports += 1
        return verdict, export


def read_header_file(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    if not words:
        raise ValueError(f"{path}: no count line")
    count, words = words[0], words[1:]
    if count != len(words):
        raise ValueError(f"{path}: count {count} but {len(words)} headers")
    return [Header.from_word(word) for word in words]


def run(headers, ways=2, window=None):
    model = Slice(ways)
    if window is not None:
        model.write_register(0x010, window)
    verdicts, exports = [], []
    for header in headers:
        verdict, export = model.accept(header)
        verdicts.append(verdict)
        if export is not None:
            exports.append(export)
    return verdicts, exports


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Run headers, accepted one per cycle, through the slice model.")
    parser.add_argument("headers", help="header file (.hdr)")
    parser.add_argument("--ways", type=int, default=2, choices=(1, 2, 3))
    parser.add_argument("--window", type=lambda text: int(text, 0))
    parser.add_argument("--decode", action="store_true",
                        help="print verdict fields beside each word")
    args = parser.parse_args(argv)

    verdicts, exports = run(read_header_file(args.headers), args.ways, args.window)
    for verdict in verdicts:
        line = f"V {verdict.word():016x}"
        if args.decode:
            line += (f"  tag={verdict.tag:04x} {CODE_NAMES[verdict.code]}"
                     f" bank={verdict.bank} set={verdict.set} way={verdict.way}"
                     f" state={verdict.forward_state}/{verdict.reverse_state}"
                     f" export={verdict.exported}")
        print(line)
    for export in exports:
        print(f"E {export:096x}")
    print(f"{len(verdicts)} verdicts, {len(exports)} export records", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
