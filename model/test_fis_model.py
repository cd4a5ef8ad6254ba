"""Reference model tests."""

import zlib

import pytest

import fis_model as m

KEY_A = 0x0A000001_0A000002_1F90_0050_06_000001
KEY_B = 0x0A000003_0A000002_1F91_0050_06_000001
KEY_C = 0x0A000005_0A000006_1F92_0050_06_000001
KEY_D = 0x0A000007_0A000006_1F93_0050_06_000001


def header(key, flags=m.ACK, seq=0, length=0, direction=0, time=0, tag=0, ack=0):
    return m.Header(key=key, seq=seq, ack=ack, length=length, flags=flags,
                    direction=direction, time=time, tag=tag)


def bank_with(ways=2):
    return m.Bank(ways), 0x400


# steering and groups

def test_steering_crc_byte_order():
    assert zlib.crc32(KEY_A.to_bytes(16, "little")) == 0x3C63CBFB
    assert m.steer(KEY_A) == (3, 126)
    assert m.steer(KEY_B) == (2, 19)


def test_destination_group_fold():
    # d = 0x0A000002: 0x02 ^ 0 ^ 0 ^ 0x50 ^ 0
    assert m.group_of(KEY_A) == 82
    assert m.group_of(KEY_C) == 86


# header processing at one bank

def test_install_then_in_window_data():
    bank, window = bank_with()
    code, way, record, export = bank.process(
        header(KEY_A, m.SYN, seq=1000, time=5), 0, window)
    assert (code, way, export) == (m.NEW, 0, None)
    assert record.state == [m.SYN_SEEN, m.NONE]
    assert record.expected == [1001, 0]

    code, way, record, export = bank.process(
        header(KEY_A, seq=1001, length=100, time=6), 0, window)
    assert (code, way, export) == (m.PASS, 0, None)
    assert record.state == [m.DATA, m.NONE]
    assert record.expected == [1101, 0]
    assert (record.packets, record.octets) == ([2, 0], [100, 0])
    assert record.flags_seen == m.SYN | m.ACK


def test_window_edges_and_retransmission():
    bank, window = bank_with()
    bank.process(header(KEY_A, m.SYN, seq=1000), 0, window)

    # off = +1024 is inside, +1025 outside
    code, _, record, _ = bank.process(header(KEY_A, seq=2025, time=7), 0, window)
    assert code == m.PASS and record.expected[0] == 2025
    code, _, record, _ = bank.process(header(KEY_A, seq=3050, time=9), 0, window)
    assert code == m.OUT_OF_WINDOW
    assert record.expected[0] == 2025 and record.last_seen == 9
    assert record.packets == [2, 0]

    # a retransmission keeps the expected number but is counted
    code, _, record, _ = bank.process(header(KEY_A, seq=2000, length=25), 0, window)
    assert code == m.PASS and record.expected[0] == 2025
    assert record.packets == [3, 0] and record.octets == [25, 0]


def test_sequence_wrap():
    bank, window = bank_with()
    bank.process(header(KEY_A, m.SYN, seq=0xFFFFFFF0), 0, window)
    code, _, record, _ = bank.process(
        header(KEY_A, seq=0xFFFFFFF1, length=0x20), 0, window)
    assert code == m.PASS and record.expected[0] == 0x11

    # -1024 from 0x11 is the last number inside the window
    code, _, record, _ = bank.process(header(KEY_A, seq=0xFFFFFC11), 0, window)
    assert code == m.PASS and record.expected[0] == 0x11
    code, _, _, _ = bank.process(header(KEY_A, seq=0xFFFFFC10), 0, window)
    assert code == m.OUT_OF_WINDOW


def test_fin_and_rst_states():
    bank, window = bank_with()
    bank.process(header(KEY_A, m.SYN, seq=10), 0, window)

    # first reverse packet takes any sequence number
    code, _, record, _ = bank.process(
        header(KEY_A, m.SYN | m.ACK, seq=0x80000000, direction=1), 0, window)
    assert code == m.PASS and record.state == [m.SYN_SEEN, m.SYN_SEEN]
    assert record.expected == [11, 0x80000001]

    _, _, record, _ = bank.process(header(KEY_A, m.SYN, seq=11), 0, window)
    assert record.state == [m.SYN_SEEN, m.SYN_SEEN]
    assert record.expected == [12, 0x80000001]

    _, _, record, _ = bank.process(header(KEY_A, seq=12), 0, window)
    assert record.state == [m.DATA, m.SYN_SEEN]

    _, _, record, _ = bank.process(header(KEY_A, m.FIN | m.ACK, seq=12), 0, window)
    assert record.state == [m.CLOSED, m.SYN_SEEN] and record.expected[0] == 13

    _, _, record, _ = bank.process(header(KEY_A, seq=13), 0, window)
    assert record.state == [m.CLOSED, m.SYN_SEEN]

    _, _, record, _ = bank.process(
        header(KEY_A, m.RST, seq=0x80000001, direction=1), 0, window)
    assert record.state == [m.CLOSED, m.CLOSED]


@pytest.mark.parametrize("flags", [
    m.SYN | m.FIN, m.SYN | m.RST, m.SYN | m.FIN | m.RST | m.ACK,
    0x00, m.ECE, m.CWR | m.ECE,
    m.FIN | m.PSH | m.URG, m.FIN | m.PSH | m.URG | m.ACK,
])
def test_illegal_flags(flags):
    bank, window = bank_with()
    assert bank.process(header(KEY_B, flags), 0, window) == (m.BAD_FLAGS, 0, None, None)

    bank.process(header(KEY_C, m.SYN, seq=5), 0, window)
    bank.process(header(KEY_A, m.SYN, seq=5, time=3), 0, window)
    before = bank.table[0][1].copy()
    code, way, record, export = bank.process(header(KEY_A, flags, seq=6, time=9), 0, window)
    assert (code, way, export) == (m.BAD_FLAGS, 1, None)
    assert record == before


def test_legal_edge_flags():
    assert not m.flags_illegal(m.PSH)
    assert not m.flags_illegal(m.URG | m.ECE)
    assert not m.flags_illegal(m.FIN | m.PSH)
    assert not m.flags_illegal(m.SYN | m.ACK | m.ECE | m.CWR)


# export records

def test_miss_record():
    bank, window = bank_with()
    code, way, record, export = bank.process(
        header(KEY_A, m.ACK, seq=0x11223344, ack=0x55667788, length=0x0100,
               direction=1, time=0x0ABC), 0, window)
    assert (code, way, record) == (m.MISS, 0, None)
    assert export == int(
        "00000000000000000000000000000000"
        "20000015791001005566778811223344"
        "0a0000010a0000021f90005006000001", 16)


def test_hit_then_syn_evicts_by_fresh_last_seen():
    bank, window = bank_with()
    bank.process(header(KEY_A, m.SYN, seq=100, time=1), 0, window)
    bank.process(header(KEY_B, m.SYN, seq=200, direction=1, time=2), 0, window)
    bank.process(header(KEY_A, m.ACK, seq=101, length=10, time=3), 0, window)

    # ages A 1, B 2
    code, way, _, export = bank.process(header(KEY_C, m.SYN, time=4), 0, window)
    assert (code, way) == (m.NEW, 1)
    assert export == int(
        "00000000000000010000000000000000"
        "40400040800080000000192000000009"
        "0a0000030a0000021f91005006000001", 16)

    # ages A 2, C 1, and A leaves with both of its packets
    code, way, _, export = bank.process(header(KEY_D, m.SYN, time=5), 0, window)
    assert (code, way) == (m.NEW, 0)
    assert export == int(
        "00000000000000000000000a00000002"
        "42400060800080000000000000000de5"
        "0a0000010a0000021f90005006000001", 16)


def test_victim_age_across_time_wrap():
    bank = m.Bank(2)
    bank.process(header(KEY_A, m.SYN, seq=0xFFFFFFFF, time=0xFFF0), 0, 0xFFFF)
    bank.process(header(KEY_B, m.SYN, seq=7, time=0x0008), 0, 0xFFFF)

    # ages A 0x20, B 0x08; by raw time B would go
    code, way, _, export = bank.process(header(KEY_C, m.SYN, time=0x0010), 0, 0xFFFF)
    assert (code, way) == (m.NEW, 0)
    assert export == int(
        "00000000000000000000000000000001"
        "405ffe1fffffffe00000000000000003"
        "0a0000010a0000021f90005006000001", 16)


def test_victim_tie_takes_lowest_way():
    bank, window = bank_with()
    bank.process(header(KEY_A, m.SYN, time=4), 0, window)
    bank.process(header(KEY_B, m.SYN, time=4), 0, window)
    code, way, _, export = bank.process(header(KEY_C, m.SYN, time=6), 0, window)
    assert (code, way) == (m.NEW, 0) and (export >> 253) & 7 == m.CAUSE_EVICT
    assert export & ((1 << 128) - 1) == KEY_A


def test_back_to_back_installs_and_evicted_flow():
    bank, window = bank_with()
    assert bank.process(header(KEY_A, m.SYN, time=1), 0, window)[:2] == (m.NEW, 0)
    assert bank.process(header(KEY_B, m.SYN, time=1), 0, window)[:2] == (m.NEW, 1)
    code, way, _, export = bank.process(header(KEY_C, m.SYN, time=3), 0, window)
    assert (code, way) == (m.NEW, 0) and (export >> 253) & 7 == m.CAUSE_EVICT

    # the evicted flow now misses
    code, way, record, export = bank.process(header(KEY_A, m.ACK, seq=1, time=3), 0, window)
    assert (code, way, record) == (m.MISS, 0, None)
    assert (export >> 253) & 7 == m.CAUSE_MISS


def test_single_way_exports_victim_once():
    bank = m.Bank(1)
    bank.process(header(KEY_A, m.SYN, time=1), 0, 0xFFFF)
    exports = [bank.process(header(KEY_B, m.SYN, time=2), 0, 0xFFFF)[3],
               bank.process(header(KEY_C, m.SYN, time=2), 0, 0xFFFF)[3]]
    assert [value & ((1 << 128) - 1) for value in exports] == [KEY_A, KEY_B]


def test_counter_overflow_export():
    bank, window = bank_with()
    bank.process(header(KEY_A, m.SYN, seq=0, time=1), 0, window)
    record = bank.table[0][0]
    record.octets[0] = 0x7FFFFF00
    record.packets[1] = 0x1234

    code, way, record, export = bank.process(
        header(KEY_A, m.ACK, seq=1, length=0x100, time=2), 0, window)
    assert code == m.PASS
    assert export >> 256 == 0x00000000_00001234_80000000_00000002
    assert (export >> 253) & 7 == m.CAUSE_OVERFLOW
    assert record.packets == [0, 0] and record.octets == [0, 0]
    assert record.expected[0] == 0x101 and record.last_seen == 2


# verdict words

def test_verdict_words():
    model = m.Slice()
    verdict, export = model.accept(header(KEY_A, m.SYN, seq=1000, time=5, tag=1), 0)
    assert export is None
    assert verdict.word() == 0x00000521_FC610001

    verdict, export = model.accept(header(KEY_B, m.ACK, tag=0xBEEF), 1)
    # MISS, export, bank 2, set 19
    assert verdict.word() == 0x00000520_2652BEEF

    verdict, _ = model.accept(header(KEY_A, m.FIN | m.PSH | m.URG, tag=2), 2)
    # BAD_FLAGS on the hit way 0, state SYN/NONE
    assert verdict.word() == 0x00000521_FC640002


# CUSUM

def cusum_slice():
    model = m.Slice()
    model.write_register(0x01C, 1)
    model.write_register(0x014, 1)
    model.write_register(0x018, 3)
    return model


def test_cusum_word_updates():
    model = cusum_slice()
    group = m.group_of(KEY_A)
    for cycle in range(5):
        model.accept(header(KEY_A, m.SYN, time=cycle), cycle)
    model.accept(header(KEY_A, m.FIN | m.ACK, seq=1), 5)
    model.accept(header(KEY_A, m.SYN | m.FIN), 6)
    assert model.cusum.word(group) == 0x000000_000004_0000

    # interval 3 closes interval 0 with a gap of three
    model.accept(header(KEY_A, m.RST), 3 * 1024 + 2)
    assert model.cusum.word(group) == 0x000001_FFFFFF_0003


def test_cusum_saturation():
    cusum = m.Cusum()
    cusum.words[5] = (7, m.NET_LIMIT, m.Y_LIMIT)
    cusum.count(5, 7, m.SYN, 0)
    assert cusum.words[5] == (7, m.NET_LIMIT, m.Y_LIMIT)
    cusum.count(5, 8, m.SYN, 0)
    assert cusum.words[5] == (8, 1, m.Y_LIMIT)
    cusum.words[6] = (0, -3, 2)
    cusum.count(6, 2, m.RST, 10)
    assert cusum.words[6] == (2, -1, 0)


def test_alarm_timing():
    model = cusum_slice()
    other = KEY_C
    for cycle in range(5):
        model.accept(header(KEY_A, m.SYN, time=cycle), cycle)

    # statistic 5 - 1 = 4 > 3, set at the edge ending cycle 1024 + 160
    verdict, _ = model.accept(header(other, m.ACK), 1177)
    assert model.cusum.alarms == 0
    verdict, _ = model.accept(header(KEY_A, m.ACK, seq=5), 1178)
    assert verdict.alarm == 1
    assert model.read_register(0x028) == (1 << (82 - 64), False)

    model.write_register(0x004, 1)
    verdict, _ = model.accept(header(KEY_A, m.ACK, seq=5), 1179)
    assert verdict.alarm == 0


def test_idle_group_statistic_at_sweep():
    model = cusum_slice()
    model.write_register(0x014, 2)
    group = m.group_of(KEY_A)
    for cycle in range(9):
        model.accept(header(KEY_A, m.SYN, time=cycle), cycle)

    # 9 - 2 at the end of interval 0, 9 - 2 * 2 after an idle interval
    assert model.cusum.statistic(group, 0, 2) == 7
    assert model.cusum.statistic(group, 1, 2) == 5

    # a word closed early gives the same statistic to the sweep
    model.accept(header(KEY_A, m.RST), 1024 + 1)
    assert model.cusum.statistic(group, 0, 2) == 7


def test_idle_group_across_interval_wrap():
    cusum = m.Cusum()
    for interval in range(3):
        for _ in range(100):
            cusum.count(9, interval, m.SYN, 1)
    assert cusum.words[9] == (2, 100, 198)
    assert cusum.statistic(9, 2, 1) == 297

    # the statistic only decays, also after the 16-bit interval number wraps
    assert cusum.statistic(9, 299, 1) == 0
    assert cusum.statistic(9, 65537, 1) == 0
    assert cusum.statistic(9, 65538, 1) == 0

    # a header after the wrap closes the full gap of 65,537 intervals
    cusum.count(9, 65539, m.SYN, 1)
    assert cusum.words[9] == (65539, 1, 0)
    assert cusum.word(9) == 0x000000_000001_0003
    assert cusum.statistic(9, 65539, 1) == 0


# registers

def test_register_reset_values():
    model = m.Slice()
    assert m.reset_values() == {
        0x000: 0x46495301, 0x004: 0, 0x008: 0, 0x010: 0xFFFF, 0x014: 0x40,
        0x018: 0x1000, 0x01C: 0x3D1, 0x020: 0, 0x024: 0, 0x028: 0,
        0x02C: 0, 0x030: 0, 0x034: 0, 0x038: 0}
    assert model.read_register(0x000) == (0x46495301, False)
    assert model.read_register(0x01C) == (0x3D1, False)


def test_register_errors_and_masks():
    model = m.Slice()
    assert model.write_register(0x000, 1) is True
    assert model.write_register(0x00C, 1) is True
    assert model.read_register(0x03C) == (0, True)
    assert model.write_register(0x01C, 0xFFFFFFFF) is False
    assert model.read_register(0x01C) == (0x1FFF, False)
    assert model.write_register(0x010, 0x12345) is False
    assert model.read_register(0x010) == (0x2345, False)
