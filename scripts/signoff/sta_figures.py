"""Figures that a flat timing session wrote, read back for the scripts that judge them."""

import os

FIELDS = {
    "session": 2,
    "engines": 1,
    "unannotated": 1,
    "slack": 4,
    "path": 8,
    "sink": 5,
    "sinks": 1,
    "unclocked": 1,
    "tap": 6,
    "taps": 1,
    "end": 0,
}


class InputError(Exception):
    pass


class Session:
    def __init__(self, mode, corner):
        self.mode = mode
        self.corner = corner
        self.engines = None
        self.unannotated = None
        self.slack = {}
        self.paths = {}
        self.sinks = []
        self.taps = []
        self.sink_count = None
        self.unclocked = None
        self.tap_count = None


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is not a number") from None


def integer(text, where):
    try:
        return int(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is not a count") from None


def rows(folder, mode, corner, name, fields):
    """(kind, values, where) of every row of one session's file after its session row.

    Fails on an unknown row, a wrong field count, another session's file and a file without
    its end mark, which a session that stopped early leaves.
    """
    path = os.path.join(folder, f"{mode}_{corner}", name)
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    ended = False
    with open(path) as text:
        for number_of_line, line in enumerate(text, 1):
            where = f"{path}:{number_of_line}"
            row = line.rstrip("\n").split("\t")
            kind, values = row[0], row[1:]
            if kind not in fields:
                raise InputError(f"{where}: unknown row {kind!r}")
            if len(values) != fields[kind]:
                raise InputError(f"{where}: {kind} has {len(values)} fields, {fields[kind]} expected")
            if ended:
                raise InputError(f"{where}: row after the end mark")
            if number_of_line == 1:
                if kind != "session" or values != [mode, corner]:
                    raise InputError(f"{where}: not the session of {mode} at {corner}")
                continue
            if kind == "session":
                raise InputError(f"{where}: second session row")
            if kind == "end":
                ended = True
                continue
            yield kind, values, where
    if not ended:
        raise InputError(f"{path} has no end mark, so the session stopped early")


def read_session(folder, mode, corner):
    path = os.path.join(folder, f"{mode}_{corner}", "figures.tsv")
    session = Session(mode, corner)
    for kind, values, where in rows(folder, mode, corner, "figures.tsv", FIELDS):
        if kind == "engines":
            session.engines = integer(values[0], where)
        elif kind == "unannotated":
            session.unannotated = integer(values[0], where)
        elif kind == "slack":
            session.slack[values[0]] = (number(values[1], where), number(values[2], where),
                                        integer(values[3], where))
        elif kind == "path":
            session.paths.setdefault(values[0], []).append(
                {"slack": number(values[1], where), "skew": number(values[2], where),
                 "timer_skew": number(values[3], where), "launch": values[4], "capture": values[5],
                 "start": values[6], "end": values[7]})
        elif kind == "sink":
            session.sinks.append({"level": values[0], "clock": values[1], "early": number(values[2], where),
                                  "late": number(values[3], where), "pin": values[4]})
        elif kind == "sinks":
            session.sink_count = integer(values[0], where)
        elif kind == "unclocked":
            session.unclocked = integer(values[0], where)
        elif kind == "tap":
            session.taps.append({"name": values[0], "clock": values[1], "early": number(values[2], where),
                                 "late": number(values[3], where), "net": values[4],
                                 "engine_clocks": [] if values[5] == "-" else values[5].split(",")})
        elif kind == "taps":
            session.tap_count = integer(values[0], where)
    if None in (session.engines, session.unannotated, session.sink_count, session.unclocked, session.tap_count):
        raise InputError(f"{path} lacks the engine, annotation, sink or tap count")
    if session.unannotated:
        raise InputError(f"{mode} {corner}: {session.unannotated} loaded nets have no parasitics")
    for kind in ("setup", "hold"):
        if kind not in session.slack:
            raise InputError(f"{path} has no {kind} slack")
    if session.sink_count != len(session.sinks):
        raise InputError(f"{path} counts {session.sink_count} sink arrivals but lists {len(session.sinks)}")
    return session


def register_to_register(path):
    """Ports have no hierarchy in their names, pins of cells always do."""
    return "/" in path["start"] and "/" in path["end"]


def nominal(row):
    """Midway between the early and the late arrival, which removes the derates."""
    return (row["early"] + row["late"]) / 2


def session_arguments(parser, modes, corners):
    parser.add_argument("folder", help="output folder of flat_sta.py")
    parser.add_argument("--mode", action="append", help=f"default: {' '.join(modes)}")
    parser.add_argument("--corner", action="append", help=f"default: {' '.join(corners)}")


def sessions(arguments, modes, corners):
    return [read_session(arguments.folder, mode, corner)
            for mode in (arguments.mode or modes) for corner in (arguments.corner or corners)]
