"""Directed cases for the reference model."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import rsp_model as m  # noqa: E402


def send(conn, seq, length, range_slots=4, discarded=False, tag=0x5A5A5A):
    return m.apply_segment(conn, m.Segment(seq & m.MASK32, length, 0x123, tag), range_slots, discarded)


def fill_ranges(conn, count, first=2000, size=100, gap=100):
    for n in range(count):
        delivery, _ = send(conn, first + n * (size + gap), size, range_slots=count)
        assert delivery.status == m.HELD


# Worked example of the interface document
def test_worked_example():
    conn = m.Connection(1000, 65536)
    delivery, ack = send(conn, 1200, 100)
    assert delivery.status == m.HELD
    assert ack.blocks == [(1200, 1300)]
    assert ack.ack == 1000

    delivery, ack = send(conn, 1000, 200)
    assert delivery.status == m.IN_ORDER
    assert (delivery.start, delivery.length) == (1000, 300)
    assert ack.ack == 1300
    assert ack.blocks == []
    assert conn.ranges == []


# Every status
def test_in_order_and_held():
    conn = m.Connection(5000, 10000)
    delivery, ack = send(conn, 5000, 10)
    assert (delivery.status, delivery.start, delivery.length, ack.ack) == (m.IN_ORDER, 5000, 10, 5010)
    delivery, ack = send(conn, 6000, 10)
    assert (delivery.status, delivery.length, ack.ack) == (m.HELD, 0, 5010)
    assert delivery.start == 5010


@pytest.mark.parametrize(
    "seq, length",
    [(900, 100), (950, 0), (1000, 0), (1500, 0), (800, 50)],
)
def test_duplicate_old_or_empty(seq, length):
    conn = m.Connection(1000, 4096)
    delivery, ack = send(conn, seq, length)
    assert delivery.status == m.DUPLICATE
    assert (conn.rcv_nxt, conn.ranges) == (1000, [])
    assert ack.ack == 1000


def test_duplicate_inside_held_range_moves_it_first():
    conn = m.Connection(1000, 4096)
    send(conn, 2000, 100)
    send(conn, 3000, 100)
    delivery, ack = send(conn, 2020, 50)
    assert delivery.status == m.DUPLICATE
    assert ack.blocks == [(2000, 2100), (3000, 3100)]


def test_adjacent_extension_is_held():
    conn = m.Connection(1000, 4096)
    send(conn, 2000, 100)
    delivery, ack = send(conn, 2100, 50)
    assert delivery.status == m.HELD
    assert ack.blocks == [(2000, 2150)]


@pytest.mark.parametrize("range_slots", [3, 4, 5])
def test_range_full(range_slots):
    conn = m.Connection(1000, 60000)
    fill_ranges(conn, range_slots)
    before = list(conn.ranges)
    delivery, ack = send(conn, 30000, 10, range_slots)
    assert delivery.status == m.DROP_RANGE_FULL
    assert conn.ranges == before
    # A segment that touches a held range still goes in
    delivery, _ = send(conn, 2100, 20, range_slots)
    assert delivery.status == m.HELD
    assert len(conn.ranges) == range_slots
    # and the front gap is always accepted
    delivery, _ = send(conn, 1000, 10, range_slots)
    assert delivery.status == m.IN_ORDER


def test_window_drop():
    conn = m.Connection(1000, 4096)
    assert send(conn, 1000 + 4096, 10)[0].status == m.DROP_WINDOW
    assert send(conn, 1000 + 70000, 10)[0].status == m.DROP_WINDOW
    delivery, ack = send(conn, 1000 + 4090, 100)
    assert delivery.status == m.HELD
    assert ack.blocks == [(5090, 5096)]


def test_zero_window_drops_everything_new():
    conn = m.Connection(1000, 0)
    assert send(conn, 1000, 10)[0].status == m.DROP_WINDOW
    assert send(conn, 990, 20)[0].status == m.DROP_WINDOW
    assert send(conn, 990, 10)[0].status == m.DUPLICATE


def test_not_set_up_and_discarded():
    delivery, ack = send(None, 1000, 10, tag=0xABCDEF)
    assert (delivery.status, delivery.start, delivery.length, delivery.tag) == (m.DROP_NOT_SET_UP, 0, 0, 0xABCDEF)
    assert ack.no_connection and ack.ack == 0 and ack.window == 0 and ack.blocks == []
    assert ack.conn == 0x123

    conn = m.Connection(1000, 4096)
    delivery, ack = send(conn, 1000, 10, discarded=True)
    assert delivery.status == m.DROP_DISCARDED
    assert ack.no_connection
    assert conn.rcv_nxt == 1000


# Sequence wrap-around
def test_wrap_around():
    conn = m.Connection(0xFFFFFF00, 8192)
    delivery, ack = send(conn, 0xFFFFFF80, 0x100)
    assert delivery.status == m.HELD
    assert ack.blocks == [(0xFFFFFF80, 0x00000080)]
    delivery, ack = send(conn, 0xFFFFFE00, 0x180)
    assert (delivery.status, delivery.start, delivery.length) == (m.IN_ORDER, 0xFFFFFF00, 0x180)
    assert ack.ack == 0x80
    assert ack.blocks == []
    assert send(conn, 0xFFFFFFF0, 0x90)[0].status == m.DUPLICATE


def test_far_offsets_are_signed():
    conn = m.Connection(0x10, 4096)
    assert send(conn, 0x80000010, 100)[0].status == m.DUPLICATE
    assert send(conn, 0x7FFF0010, 100)[0].status == m.DROP_WINDOW


# Merges
def test_one_segment_merges_two_ranges():
    conn = m.Connection(1000, 60000)
    send(conn, 1500, 100)
    send(conn, 1700, 100)
    send(conn, 5000, 100)
    delivery, ack = send(conn, 1550, 200)
    assert delivery.status == m.HELD
    assert ack.blocks == [(1500, 1800), (5000, 5100)]


def test_front_fill_merges_and_keeps_the_rest():
    conn = m.Connection(1000, 60000)
    send(conn, 1500, 100)
    send(conn, 3000, 100)
    send(conn, 1200, 100)
    delivery, ack = send(conn, 900, 600)
    assert (delivery.status, delivery.start, delivery.length) == (m.IN_ORDER, 1000, 600)
    assert ack.ack == 1600
    assert ack.blocks == [(3000, 3100)]


def test_touching_both_edges_is_duplicate_only_when_covered():
    conn = m.Connection(1000, 60000)
    send(conn, 2000, 100)
    assert send(conn, 2000, 100)[0].status == m.DUPLICATE
    assert send(conn, 1990, 10)[0].status == m.HELD
    assert conn.ranges == [(1990, 2100)]


# Recency order
def test_recency_order():
    conn = m.Connection(1000, 60000)
    send(conn, 2000, 10)
    send(conn, 3000, 10)
    _, ack = send(conn, 4000, 10)
    assert ack.blocks == [(4000, 4010), (3000, 3010), (2000, 2010)]
    _, ack = send(conn, 2010, 10)
    assert ack.blocks == [(2000, 2020), (4000, 4010), (3000, 3010)]
    _, ack = send(conn, 1000, 500)
    assert ack.blocks == [(2000, 2020), (4000, 4010), (3000, 3010)]


def test_sack_limited_to_four_with_five_slots():
    conn = m.Connection(1000, 60000)
    fill_ranges(conn, 5)
    _, ack = send(conn, 40000, 10, range_slots=5)
    assert len(conn.ranges) == 5
    assert len(ack.blocks) == 4
    assert ack.blocks[0] == (2800, 2900)
    assert (ack.encode() >> 315) & 0x7 == 4
    engine = m.Engine(5)
    engine.connections[1] = conn
    assert engine.read_state(1, 5) == (True, m.range_word((2000, 2100)))
    assert engine.read_state(1, 6) == (True, 0)


# Descriptor layouts
def test_descriptor_fields():
    delivery = m.Delivery(0x11223344, 0xABCDEF, 0x7FF, 3, 0x654321)
    word = delivery.encode()
    assert word >> 72 == 0x654321
    assert (word >> 67) & 0x7 == 3
    assert (word >> 70) & 0x3 == 0
    assert m.Delivery.decode(word) == delivery

    ack = m.Ack([(1, 2), (3, 4)], 0xDEADBEEF, 0xFFFF00, 0x555)
    word = ack.encode()
    assert word & m.MASK32 == 1 and (word >> 32) & m.MASK32 == 2
    assert (word >> 256) & m.MASK32 == 0xDEADBEEF
    assert (word >> 288) & 0xFFFF == 0xFFFF
    assert (word >> 304) & 0x7FF == 0x555
    assert (word >> 315) & 0x7 == 2
    assert word >> 319 == 0
    assert m.Ack.decode(word) == ack


# Engine commands and counters
def test_engine_commands_and_counters():
    engine = m.Engine(4)
    index = 0x2A
    word = m.Segment(100, 10, index << 3 | 5, 0x77).encode()
    result = engine.result(word)
    assert m.Delivery.decode(result & ((1 << 96) - 1)).status == m.DROP_NOT_SET_UP
    assert m.Delivery.decode(result & ((1 << 96) - 1)).conn == index << 3
    assert engine.read_state(index, 0) == (False, 0)

    assert engine.command(m.OP_SETUP, index, 0, 4096 << 32 | 100) == (False, 0)
    engine.segment(m.Segment(200, 10, index << 3).encode())
    engine.segment(m.Segment(100, 0, index << 3).encode())
    engine.segment(m.Segment(100 + 5000, 10, index << 3).encode())
    found, word0 = engine.read_state(index, 0)
    assert found and word0 == 100 | 4096 << 32 | 1 << 56
    assert engine.read_state(index, 1) == (True, 210 << 32 | 200)
    assert engine.read_state(index, 2) == (True, 0)
    assert [engine.read_counter(n) for n in range(8)] == [4, 0, 1, 1, 1, 0, 0, 0]

    assert engine.command(m.OP_TEARDOWN, index, 0, 0) == (True, 0)
    assert engine.read_state(index, 0) == (False, 0)
    engine.reset()
    assert engine.read_counter(0) == 0
