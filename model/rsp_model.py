"""Reference model of the Blackcap-RSP reassembly rules, descriptors and engine commands."""

from __future__ import annotations

from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
WINDOW_MAX = (1 << 24) - 1
LENGTH_MAX = (1 << 16) - 1
SACK_BLOCKS = 4
ENGINE_INDICES = 256
DEFAULT_RANGE_SLOTS = 4

# Delivery status
IN_ORDER = 0
HELD = 1
DUPLICATE = 2
DROP_RANGE_FULL = 3
DROP_WINDOW = 4
DROP_NOT_SET_UP = 5
DROP_DISCARDED = 6

# Command codes
OP_SETUP = 1
OP_TEARDOWN = 2
OP_READ_STATE = 3
OP_READ_COUNTER = 4

# Counters
COUNTER_SEGMENTS = 0
COUNTER_RANGE_FULL = 1
COUNTER_WINDOW = 2
COUNTER_NOT_SET_UP = 3
COUNTER_DUPLICATE = 4
COUNTERS = 5


def signed32(value: int) -> int:
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


def field_of(word: int, high: int, low: int) -> int:
    return (word >> low) & ((1 << (high - low + 1)) - 1)


@dataclass
class Segment:
    seq: int
    length: int
    conn: int
    tag: int = 0

    def encode(self) -> int:
        return (
            (self.seq & MASK32)
            | (self.length & 0xFFFF) << 32
            | (self.conn & 0x7FF) << 48
            | (self.tag & 0xFFFFFF) << 64
        )

    @classmethod
    def decode(cls, word: int) -> "Segment":
        return cls(
            seq=field_of(word, 31, 0),
            length=field_of(word, 47, 32),
            conn=field_of(word, 58, 48),
            tag=field_of(word, 87, 64),
        )


@dataclass
class Delivery:
    start: int
    length: int
    conn: int
    status: int
    tag: int

    def encode(self) -> int:
        return (
            (self.start & MASK32)
            | (self.length & 0xFFFFFF) << 32
            | (self.conn & 0x7FF) << 56
            | (self.status & 0x7) << 67
            | (self.tag & 0xFFFFFF) << 72
        )

    @classmethod
    def decode(cls, word: int) -> "Delivery":
        return cls(
            start=field_of(word, 31, 0),
            length=field_of(word, 55, 32),
            conn=field_of(word, 66, 56),
            status=field_of(word, 69, 67),
            tag=field_of(word, 95, 72),
        )


@dataclass
class Ack:
    blocks: list[tuple[int, int]]
    ack: int
    window: int
    conn: int
    no_connection: bool = False

    def encode(self) -> int:
        word = 0
        for number, (left, right) in enumerate(self.blocks[:SACK_BLOCKS]):
            word |= ((right & MASK32) << 32 | (left & MASK32)) << (64 * number)
        word |= (self.ack & MASK32) << 256
        word |= ((self.window >> 8) & 0xFFFF) << 288
        word |= (self.conn & 0x7FF) << 304
        word |= min(len(self.blocks), SACK_BLOCKS) << 315
        word |= int(self.no_connection) << 318
        return word

    @classmethod
    def decode(cls, word: int) -> "Ack":
        count = field_of(word, 317, 315)
        blocks = [
            (field_of(word, 64 * n + 31, 64 * n), field_of(word, 64 * n + 63, 64 * n + 32))
            for n in range(count)
        ]
        return cls(
            blocks=blocks,
            ack=field_of(word, 287, 256),
            window=field_of(word, 303, 288) << 8,
            conn=field_of(word, 314, 304),
            no_connection=bool(field_of(word, 318, 318)),
        )


@dataclass
class Connection:
    """Reassembly state of one connection, ranges as absolute edges, most recent first."""

    rcv_nxt: int
    window: int
    ranges: list[tuple[int, int]] = field(default_factory=list)

    def offset(self, position: int) -> int:
        return signed32(position - self.rcv_nxt)


def apply_segment(
    conn: Connection | None,
    segment: Segment,
    range_slots: int = DEFAULT_RANGE_SLOTS,
    discarded: bool = False,
) -> tuple[Delivery, Ack]:
    """Handles one segment against conn (None when not set up) and updates conn in place."""
    if discarded or conn is None:
        status = DROP_DISCARDED if discarded else DROP_NOT_SET_UP
        return (
            Delivery(0, 0, segment.conn, status, segment.tag),
            Ack([], 0, 0, segment.conn, no_connection=True),
        )

    start = conn.rcv_nxt
    moved = 0
    so = conn.offset(segment.seq)
    # The end offset is the exact sum, not a second 32-bit wrap.
    eo = so + segment.length

    if segment.length == 0 or eo <= 0:
        status = DUPLICATE
    else:
        a = max(so, 0)
        b = min(eo, conn.window)
        if b <= a:
            status = DROP_WINDOW
        else:
            held = [(conn.offset(left), conn.offset(right)) for left, right in conn.ranges]
            touched = [n for n, (left, right) in enumerate(held) if left <= b and right >= a]
            merged_left = min([a] + [held[n][0] for n in touched])
            merged_right = max([b] + [held[n][1] for n in touched])
            kept = [conn.ranges[n] for n in range(len(held)) if n not in touched]

            if a == 0:
                status = IN_ORDER
                moved = merged_right
                conn.rcv_nxt = (conn.rcv_nxt + merged_right) & MASK32
                conn.ranges = kept
            elif not touched and len(conn.ranges) == range_slots:
                status = DROP_RANGE_FULL
            else:
                covered = any(held[n][0] <= a and b <= held[n][1] for n in touched)
                status = DUPLICATE if covered else HELD
                merged = (
                    (conn.rcv_nxt + merged_left) & MASK32,
                    (conn.rcv_nxt + merged_right) & MASK32,
                )
                conn.ranges = [merged] + kept

    delivery = Delivery(start, moved, segment.conn, status, segment.tag)
    ack = Ack(list(conn.ranges[:SACK_BLOCKS]), conn.rcv_nxt, conn.window, segment.conn)
    return delivery, ack


def state_word(conn: Connection) -> int:
    return (conn.rcv_nxt & MASK32) | (conn.window & WINDOW_MAX) << 32 | len(conn.ranges) << 56


def range_word(edges: tuple[int, int]) -> int:
    left, right = edges
    return (right & MASK32) << 32 | (left & MASK32)


class Engine:
    """One reassembly engine: 256 local indices, its counters and its commands.

    Results carry the local index in conn bits 10:3 and zero in bits 2:0, as the engine
    does not know its own number.
    """

    def __init__(self, range_slots: int = DEFAULT_RANGE_SLOTS):
        if not 3 <= range_slots <= 5:
            raise ValueError("RANGE_SLOTS must be 3 to 5")
        self.range_slots = range_slots
        self.reset()

    def reset(self) -> None:
        self.connections: list[Connection | None] = [None] * ENGINE_INDICES
        self.counters = [0] * COUNTERS

    def _count(self, status: int) -> None:
        self.counters[COUNTER_SEGMENTS] += 1
        if status == DROP_RANGE_FULL:
            self.counters[COUNTER_RANGE_FULL] += 1
        elif status == DROP_WINDOW:
            self.counters[COUNTER_WINDOW] += 1
        elif status in (DROP_NOT_SET_UP, DROP_DISCARDED):
            self.counters[COUNTER_NOT_SET_UP] += 1
        elif status == DUPLICATE:
            self.counters[COUNTER_DUPLICATE] += 1
        self.counters = [value & MASK32 for value in self.counters]

    def segment(self, word: int, discarded: bool = False) -> tuple[int, int]:
        """Returns the delivery and ACK descriptors of one segment word."""
        segment = Segment.decode(word)
        index = segment.conn >> 3
        segment.conn = index << 3
        delivery, ack = apply_segment(
            self.connections[index], segment, self.range_slots, discarded
        )
        self._count(delivery.status)
        return delivery.encode(), ack.encode()

    def result(self, word: int, discarded: bool = False) -> int:
        """The 416-bit result {ack, dlv} as it leaves the engine."""
        delivery, ack = self.segment(word, discarded)
        return ack << 96 | delivery

    def setup(self, index: int, rcv_nxt: int, window: int) -> tuple[bool, int]:
        found = self.connections[index] is not None
        self.connections[index] = Connection(rcv_nxt & MASK32, window & WINDOW_MAX)
        return found, 0

    def teardown(self, index: int) -> tuple[bool, int]:
        found = self.connections[index] is not None
        self.connections[index] = None
        return found, 0

    def read_state(self, index: int, select: int) -> tuple[bool, int]:
        conn = self.connections[index]
        if conn is None:
            return False, 0
        if select == 0:
            return True, state_word(conn)
        if select <= self.range_slots and select - 1 < len(conn.ranges):
            return True, range_word(conn.ranges[select - 1])
        return True, 0

    def read_counter(self, select: int) -> int:
        return self.counters[select] if select < COUNTERS else 0

    def command(self, op: int, index: int, select: int, data: int) -> tuple[bool, int]:
        """Runs one command with the fields of the configuration request."""
        if op == OP_SETUP:
            return self.setup(index, data & MASK32, (data >> 32) & WINDOW_MAX)
        if op == OP_TEARDOWN:
            return self.teardown(index)
        if op == OP_READ_STATE:
            return self.read_state(index, select)
        if op == OP_READ_COUNTER:
            return self.connections[index] is not None, self.read_counter(select)
        raise ValueError(f"no command has code {op}")
