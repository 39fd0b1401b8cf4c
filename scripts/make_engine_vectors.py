#!/usr/bin/env python3
"""Writes tests/cases/engine_vectors.hex, segments and commands with the model's results."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import rsp_model as m  # noqa: E402

# Record layout, one 528-bit word a line
KIND_SEGMENT = 0x01
KIND_SETUP = 0x10 + m.OP_SETUP
KIND_TEARDOWN = 0x10 + m.OP_TEARDOWN
KIND_READ_STATE = 0x10 + m.OP_READ_STATE
KIND_READ_COUNTER = 0x10 + m.OP_READ_COUNTER
KIND_SECTION = 0xA0
KIND_END = 0xFF
FLAG_CHECK_FOUND = 0x01
FLAG_DISCARD = 0x02
RECORD_DIGITS = 132

INDICES = [0x00, 0x01, 0x5C, 0xFF]
NEVER_SET_UP = 0x80
SEED = 0x5253


def record(kind, flags, expected, payload):
    word = kind << 520 | flags << 512 | expected << 96 | payload
    return f"{word:0{RECORD_DIGITS}x}"


def command_payload(index, select=0, data=0):
    return data | index << 56 | select << 64


def pick_segment(rng, engine, index):
    """A segment aimed at the edges of the connection's current state."""
    conn = engine.connections[index]
    base = conn.rcv_nxt if conn else rng.getrandbits(32)
    window = conn.window if conn else 4096
    span = max(1, min(window, 12000))
    choice = rng.random()
    if choice < 0.25:
        offset = rng.randint(-200, 200)
    elif choice < 0.65:
        offset = rng.randint(1, span)
    elif choice < 0.80 and conn and conn.ranges:
        left, right = rng.choice(conn.ranges)
        edge = rng.choice([left, right])
        offset = m.signed32(edge - base) + rng.randint(-60, 60)
    elif choice < 0.88:
        offset = window + rng.randint(-300, 300)
    elif choice < 0.94:
        offset = rng.randint(-80000, -1)
    else:
        offset = rng.randint(-(1 << 30), 1 << 30)
    roll = rng.random()
    if roll < 0.04:
        length = 0
    elif roll < 0.07:
        length = m.LENGTH_MAX
    else:
        length = rng.randint(1, 1460)
    conn_field = index << 3 | rng.randint(0, 7)
    reserved = rng.getrandbits(5) << 59 | rng.getrandbits(8) << 88
    segment = m.Segment((base + offset) & m.MASK32, length, conn_field, rng.getrandbits(24))
    return segment.encode() | reserved


def stimulus(rng, count):
    """A fixed list of operations, chosen against a four-slot model."""
    engine = m.Engine(4)
    operations = []
    setups = [
        (INDICES[0], 1000, 65536),
        (INDICES[1], 0xFFFFF000, 8192),
        (INDICES[2], 0x7FFFFF00, m.WINDOW_MAX),
        (INDICES[3], rng.getrandbits(32), 1500),
    ]
    for index, rcv_nxt, window in setups:
        operations.append(("setup", index, 0, window << 32 | rcv_nxt))
        engine.setup(index, rcv_nxt, window)

    while len(operations) < count:
        roll = rng.random()
        index = rng.choice(INDICES)
        if roll < 0.03:
            index = NEVER_SET_UP
        if roll < 0.05:
            operations.append(("read_counter", rng.randint(0, 255), rng.randint(0, 7), 0))
        elif roll < 0.11:
            operations.append(("read_state", index, rng.randint(0, 7), 0))
        elif index != NEVER_SET_UP and engine.connections[index] is None and roll < 0.4:
            rcv_nxt = rng.choice([rng.getrandbits(32), 0xFFFFFFFF - rng.randint(0, 3000)])
            window = rng.choice([4096, 65535, 30000, rng.randint(0, m.WINDOW_MAX)])
            operations.append(("setup", index, 0, window << 32 | rcv_nxt))
            engine.setup(index, rcv_nxt, window)
        elif index != NEVER_SET_UP and roll < 0.125:
            if rng.random() < 0.5:
                operations.append(("teardown", index, 0, 0))
                engine.teardown(index)
            else:
                operations.append(("setup", index, 0, rng.randint(0, 70000) << 32 | rng.getrandbits(32)))
                engine.setup(index, operations[-1][3] & m.MASK32, operations[-1][3] >> 32)
        else:
            word = pick_segment(rng, engine, index)
            discard = engine.connections[index] is not None and rng.random() < 0.02
            operations.append(("segment", word, discard))
            engine.segment(word, discard)

    for index in INDICES:
        for select in range(8):
            operations.append(("read_state", index, select, 0))
    for select in range(8):
        operations.append(("read_counter", 0, select, 0))
    return operations


def section(operations, range_slots):
    engine = m.Engine(range_slots)
    lines = []
    for operation in operations:
        if operation[0] == "segment":
            _, word, discard = operation
            expected = engine.result(word, discard)
            lines.append(record(KIND_SEGMENT, FLAG_DISCARD if discard else 0, expected, word))
            continue
        name, index, select, data = operation
        op = {"setup": m.OP_SETUP, "teardown": m.OP_TEARDOWN,
              "read_state": m.OP_READ_STATE, "read_counter": m.OP_READ_COUNTER}[name]
        found, result = engine.command(op, index, select, data)
        # Only read_state defines cfg_rsp_found exactly
        flags = FLAG_CHECK_FOUND if op == m.OP_READ_STATE else 0
        expected = int(found) << 64 | result
        lines.append(record(0x10 + op, flags, expected, command_payload(index, select, data)))
    header = record(KIND_SECTION, 0, 0, len(lines) << 32 | range_slots)
    return [header] + lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=Path, default=ROOT / "tests/cases/engine_vectors.hex")
    parser.add_argument("--operations", type=int, default=420)
    args = parser.parse_args()

    operations = stimulus(random.Random(SEED), args.operations)
    lines = [
        "// Generated by scripts/make_engine_vectors.py from model/rsp_model.py, do not edit",
        "// kind[527:520] flags[519:512] expected[511:96] payload[95:0], one section per RANGE_SLOTS",
    ]
    for range_slots in (3, 4, 5):
        lines += section(operations, range_slots)
    lines.append(record(KIND_END, 0, 0, 0))
    args.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
