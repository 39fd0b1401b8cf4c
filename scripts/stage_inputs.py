#!/usr/bin/env python3
"""Run one flow stage only when the content of its inputs differs from its stamp."""

import argparse
import fnmatch
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

import yaml

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The flow's own stages: the results of the stage before that each one reads, and the
# names of its own results in the results folder
ORFS_STAGES = {
    "synth": ((), ("1_*", "clock_period.txt", "mem*.json")),
    "floorplan": (("1_synth.odb", "1_synth.sdc"), ("2_*",)),
    "place": (("2_floorplan.odb", "2_floorplan.sdc"), ("3_*",)),
    "cts": (("3_place.odb", "3_place.sdc"), ("4_*",)),
    "grt": (("4_cts.odb", "4_cts.sdc"), ("5_1_*", "route.guide", "updated_clks.sdc")),
    "route": (("5_1_grt.odb", "5_1_grt.sdc"), ("5_2_*", "5_3_*", "5_route.*")),
    "final": (("5_route.odb", "5_route.sdc"), ("6_*",)),
}

# The flow's targets that the commands of other stages call, by the stage they belong to
ORFS_TARGETS = (("do-1", "synth"), ("do-2", "floorplan"), ("do-3", "place"), ("do-4", "cts"),
                ("do-5_1", "grt"), ("do-5", "route"), ("do-6", "final"), ("do-gds", "final"),
                ("do-finish", "final"))

# The flow's scripts that every stage loads
ORFS_HELPERS = {"load.tcl", "util.tcl", "read_liberty.tcl", "report_metrics.tcl"}

# The flow's list gives these no stage, but only the GDS merge of the final stage reads them.
# The top's list carries the engine's GDS.
FINAL_ONLY = ("GDS_FILES", "SEAL_GDS")

# The thread count changes no result, and the design configuration counts setting by
# setting, not as a whole file.
IGNORED = {"NUM_CORES"}
VALUE_ONLY = {"DESIGN_CONFIG"}

ASSIGNMENT = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)=(.*)", re.S)
CONFIG_ASSIGNMENT = re.compile(
    r"^\s*(?:override\s+)?(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?::{1,3}|\+|\?|!)?=", re.M)
ENV_NAME = re.compile(
    r"env\((\w+)\)"
    r"|env_var_(?:equals|exists_and_non_empty|or_empty)\s+(\w+)"
    r"|append_env_var\s+\w+\s+(\w+)"
    r"|source_env_var_if_exists\s+(\w+)")
SOURCE = re.compile(r"(?:^|[;\[{\"]|\blog_cmd)\s*source\s+(?:-\w+\s+)*([^\s;\]}\"]+)")
OPEN = re.compile(r"\[open\s+([^\s\]]+)(?:\s+\"?(\w+)\"?)?\s*\]")
SCRIPT_DIR = re.compile(r"set\s+(\w+)\s+\[file\s+dirname\s+\[(?:file\s+normalize\s+\[)?info\s+script\]")
TCL_SUFFIXES = (".tcl", ".sdc")


class InputError(Exception):
    """An input of the stage is missing or cannot be read."""


class Unresolved(Exception):
    """A path in a script depends on a value known only when the script runs."""


def file_digest(path):
    with open(path, "rb") as stream:
        return hashlib.file_digest(stream, "sha256").hexdigest()


def manifest_digest(manifest):
    text = json.dumps({"settings": manifest["settings"], "files": manifest["files"]}, sort_keys=True)
    return hashlib.sha256(text.encode()).hexdigest()


class Paths:
    """Names of files and values relative to the checkout, so that a clone elsewhere over
    the same build folder gives the same stamps."""

    def __init__(self, root):
        root = os.path.abspath(root)
        self.root = root
        self.prefixes = sorted({root, os.path.realpath(root)}, key=len, reverse=True)

    def short(self, path):
        path = os.path.abspath(path)
        for prefix in self.prefixes:
            if path == prefix:
                return "."
            if path.startswith(prefix + os.sep):
                return path[len(prefix) + 1:]
        return path

    def full(self, name):
        return os.path.normpath(os.path.join(self.root, name))

    def text(self, value):
        for prefix in self.prefixes:
            value = re.sub(re.escape(prefix) + r"(?![\w.-])", ".", value)
        return value


def inside(path, folder):
    return bool(folder) and os.path.realpath(path).startswith(os.path.realpath(folder) + os.sep)


# Make's view of the run

def make_flags(environ):
    """Whether make runs as a dry run (-n, -q or -t), and the variables set on its command line."""
    flags = environ.get("MAKEFLAGS", "")
    options, _, variables = flags.partition(" -- ")
    if flags.startswith("-- "):
        options, variables = "", flags[3:]
    words = options.split()
    dry = bool(words) and not words[0].startswith("-") and bool(set("nqt") & set(words[0]))
    settings = {}
    for word in re.findall(r"(?:\\.|[^\s\\])+", variables):
        match = ASSIGNMENT.fullmatch(re.sub(r"\\(.)", r"\1", word))
        if match:
            settings[match.group(1).rstrip(":+?!")] = match.group(2)
    return dry, settings


def command_stages(commands):
    """The flow's stages whose targets the commands call."""
    stages = set()
    for command in commands:
        for word in shlex.split(command):
            for prefix, stage in ORFS_TARGETS:
                if word.startswith(prefix):
                    stages.add(stage)
                    break
    return stages


def command_settings(commands):
    """Variables that the stage's commands set, each with every value it is given."""
    settings = {}
    for command in commands:
        try:
            words = shlex.split(command)
        except ValueError as error:
            raise InputError(f"cannot read the command {command!r}: {error}") from error
        for word in words:
            match = ASSIGNMENT.fullmatch(word)
            if match:
                values = settings.setdefault(match.group(1), [])
                if match.group(2) not in values:
                    values.append(match.group(2))
    return settings


def print_environment(environ):
    """The environment for a settings query: the command line's variables, no dry run."""
    _, variables = make_flags(environ)
    environment = dict(environ)
    environment.pop("MFLAGS", None)
    if variables:
        line = " ".join(f"{name}={value}".replace("\\", "\\\\").replace(" ", "\\ ")
                        for name, value in variables.items())
        environment["MAKEFLAGS"] = " -- " + line
    else:
        environment.pop("MAKEFLAGS", None)
    return environment


def flow_values(make, settings, names, environ, cwd):
    """Each named variable as the flow sees it with the stage's own settings."""
    # One target prints them all: the flow exports hundreds of variables, some through
    # $(shell), and make evaluates them again for every recipe that it runs.
    rule = "stage-inputs-values:;$(foreach name," + " ".join(sorted(names)) + ",$(info @@$(name)=$($(name))))"
    words = [make]
    words += [shlex.quote(f"{name}={values[-1]}".replace("$", "$$")) for name, values in settings.items()]
    words += ["--eval", shlex.quote(rule), "stage-inputs-values"]
    result = subprocess.run(["bash", "-c", " ".join(words)], cwd=cwd, env=print_environment(environ),
                            capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise InputError(f"the flow's settings could not be read:\n{result.stderr.strip()[-2000:]}")
    values = {}
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"@@([A-Za-z_][A-Za-z0-9_]*)=(.*)", line)
        if match and match.group(1) in names:
            values[match.group(1)] = match.group(2).strip()
    unanswered = sorted(set(names) - set(values))
    if unanswered:
        raise InputError(f"the flow did not report {', '.join(unanswered[:8])}")
    return values


def orfs_reach(flow_home):
    """The stages that each variable of the flow reaches, and the variables its scripts read."""
    path = os.path.join(flow_home, "scripts", "variables.yaml")
    try:
        with open(path) as stream:
            table = yaml.load(stream, Loader=getattr(yaml, "CSafeLoader", yaml.SafeLoader))
    except OSError as error:
        raise InputError(f"cannot read the flow's variable list {path}: {error}") from error
    stages = {name: entry.get("stages") for name, entry in table.items()}
    stages.update({name: ["final"] for name in FINAL_ONLY})

    # Each script of a stage names its stage when it clears the variables of the others.
    read = {}
    scripts = os.path.join(flow_home, "scripts")
    for name in sorted(os.listdir(scripts)):
        if not name.endswith(".tcl"):
            continue
        with open(os.path.join(scripts, name), errors="replace") as stream:
            text = stream.read()
        owner = re.search(r"erase_non_stage_variables\s+(\w+)", text)
        if name in ORFS_HELPERS:
            stage = "All stages"
        elif owner:
            stage = owner.group(1)
        elif name.startswith(("synth", "yosys")):
            stage = "synth"
        else:
            continue
        for variable in env_names(text):
            read.setdefault(variable, set()).add(stage)
    return stages, read


def env_names(text):
    return {name for match in ENV_NAME.finditer(text) for name in match.groups() if name}


def config_names(path):
    with open(path) as stream:
        return set(CONFIG_ASSIGNMENT.findall(stream.read()))


def project_scripts(root):
    for folder, subfolders, files in os.walk(root):
        subfolders[:] = [name for name in subfolders if name not in ("build", ".git")]
        for name in files:
            if name.endswith(TCL_SUFFIXES):
                yield os.path.join(folder, name)


# Inputs of one stage

def script_references(path, values):
    """Files that a Tcl script sources or opens for reading, and the variables it reads."""
    with open(path, errors="replace") as stream:
        text = stream.read()
    here = {name: os.path.dirname(os.path.abspath(path)) for name in SCRIPT_DIR.findall(text)}
    sourced, opened = [], []
    for number, line in enumerate(text.splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        for match in SOURCE.finditer(line):
            sourced.append((number, match.group(1)))
        for match in OPEN.finditer(line):
            if not match.group(2) or match.group(2) == "r":
                opened.append((number, match.group(1)))

    def resolve(argument):
        def env(match):
            if match.group(1) not in values:
                raise Unresolved(argument)
            return values[match.group(1)]

        def local(match):
            if match.group(1) not in here:
                raise Unresolved(argument)
            return here[match.group(1)]

        text = re.sub(r"\$(?:::)?env\((\w+)\)", env, argument.strip("{}"))
        text = re.sub(r"\$\{?(\w+)\}?", local, text)
        if "$" in text or "[" in text:
            raise Unresolved(argument)
        return text

    files = []
    for number, argument in sourced:
        try:
            files.append((resolve(argument), True))
        except Unresolved as error:
            raise InputError(f"{path}:{number}: cannot tell which file 'source {error}' reads") from error
    for _, argument in opened:
        # A file named by a variable of the script itself is data of the run.
        try:
            files.append((resolve(argument), False))
        except Unresolved:
            pass
    return files, env_names(text)


class Stage:
    def __init__(self, name, paths, values, assigned, work_home, orfs_stages, orfs_read, project=(),
                 keys=()):
        self.name = name
        self.project = set(project) | set(assigned)
        self.keys = {name} if name in ORFS_STAGES else set(keys)
        self.paths = paths
        self.values = values
        self.assigned = assigned
        self.work_home = work_home
        self.orfs_stages = orfs_stages
        self.orfs_read = orfs_read

    def reaches(self, name, referenced):
        if name in IGNORED:
            return False
        if name in self.assigned or name in referenced:
            return True
        stages = self.orfs_stages.get(name)
        if stages is None and name not in self.orfs_stages:
            stages = self.orfs_read.get(name)
        if stages is None:
            return name in self.orfs_stages
        return "All stages" in stages or bool(self.keys & set(stages))

    def manifest(self, reads, scripts):
        """The stage's settings and the content of every file it reads."""
        files = {}
        why = {}
        unmade = set()

        def take(path, origin, required):
            path = os.path.normpath(os.path.join(self.paths.root, path))
            if path in files:
                return
            if os.path.isfile(path):
                files[path] = None
                why[path] = origin
            elif required or not inside(path, self.work_home):
                raise InputError(f"{self.name}: input {self.paths.short(path)} ({origin}) is missing")
            else:
                unmade.add(path)

        for path in reads:
            take(path, "result of an earlier stage", True)
        for path in scripts:
            take(path, "script of the stage", True)

        settings = {}
        referenced = set()
        scanned = set()
        while True:
            for name in sorted(self.values):
                if name in settings or not self.reaches(name, referenced):
                    continue
                value = " ".join(self.assigned[name]) if name in self.assigned else self.values[name]
                settings[name] = self.paths.text(value)
                if name in VALUE_ONLY:
                    continue
                # A file that only the flow's defaults name, and nothing of the project asks
                # for, counts when it exists.
                listed = name in self.project or name in referenced
                for word in value.split():
                    if word.startswith("/") and os.path.splitext(word)[1] and not re.search(r"[*?\[$]", word):
                        if os.path.isfile(word) or (listed and not os.path.isdir(word)):
                            take(word, name, False)
            pending = [path for path in files if path not in scanned and path.endswith(TCL_SUFFIXES)]
            if not pending:
                break
            for path in pending:
                scanned.add(path)
                # Scripts of the flow or the kit count with the variables they read, but
                # what they source in turn belongs to the installed flow.
                if not inside(path, self.paths.root):
                    with open(path, errors="replace") as stream:
                        referenced |= env_names(stream.read())
                    continue
                found, names = script_references(path, self.values)
                referenced |= names
                for target, sourced in found:
                    # What a script opens in the work folder is data of the run.
                    if sourced or not inside(os.path.join(self.paths.root, target), self.work_home):
                        take(target, f"read by {self.paths.short(path)}", True)

        manifest = {
            "settings": settings,
            "files": {self.paths.short(path): file_digest(path) for path in files},
            "reads": sorted(self.paths.short(path) for path in reads),
            "origins": {self.paths.short(path): origin for path, origin in why.items()},
            "unmade": sorted(self.paths.short(path) for path in unmade),
        }
        manifest["digest"] = manifest_digest(manifest)
        return manifest


# Decision

def changes(stamp, manifest, paths):
    """Why the stage must run again; empty when its stamp still holds.

    An input that the stage no longer reads cannot have changed its result, so only what it
    reads now is compared."""
    if stamp is None:
        return ["it has no stamp"]
    reasons = []
    old, new = stamp["settings"], manifest["settings"]
    for name in sorted(new):
        if old.get(name) != new[name]:
            reasons.append(f"{name} was {old.get(name)!r}, is {new[name]!r}")
    old, new = stamp["files"], manifest["files"]
    for name in sorted(new):
        if name not in old:
            reasons.append(f"{name} is a new input")
        elif old[name] != new[name]:
            reasons.append(f"{name} changed")
    for name in stamp.get("results", []):
        if not os.path.exists(paths.full(name)):
            reasons.append(f"result {name} is missing")
    return reasons


def drop_own_results(manifest, stamp, reads, paths):
    """A file that the stage wrote itself is none of its inputs, unless it also reads it as a
    result of an earlier stage. The flow's defaults name some such files (synthesis writes
    clock_period.txt, which SDC_FILE_CLOCK_PERIOD names): missing at the first run, they would
    count as new inputs at the second and redo the stage and every stage after it."""
    if stamp is None:
        return
    own = set(stamp.get("results", [])) - {paths.short(path) for path in reads}
    for name in own & set(manifest["files"]):
        del manifest["files"][name]
        manifest["origins"].pop(name, None)
    manifest["digest"] = manifest_digest(manifest)


def read_stamp(path):
    if not os.path.exists(path):
        return None
    try:
        with open(path) as stream:
            stamp = json.load(stream)
        stamp["settings"], stamp["files"], stamp["digest"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"stamp {path} cannot be read ({error}); remove it to run the stage again") from error
    return stamp


def stamp_record(manifest, stage, results):
    record = {key: value for key, value in manifest.items() if key != "unmade"}
    record.update(digest=manifest_digest(manifest), stage=stage, results=results)
    return record


def write_stamp(path, stamp):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path + ".tmp", "w") as stream:
        json.dump(stamp, stream, indent=1, sort_keys=True)
        stream.write("\n")
    os.replace(path + ".tmp", path)


def stamps_under(folder):
    for directory, _, files in os.walk(folder):
        for name in files:
            if name.endswith(".stamp"):
                yield os.path.join(directory, name)


def later_stages(work_home, produced, own_stamp, paths):
    """Stamps of the stages that read the given results, and of the stages after them."""
    produced = {os.path.realpath(path) for path in produced}
    stamps = {}
    for path in stamps_under(work_home):
        if os.path.realpath(path) != os.path.realpath(own_stamp):
            stamps[path] = read_stamp(path)
    found = []
    grew = True
    while grew:
        grew = False
        for path, stamp in stamps.items():
            if path in found:
                continue
            inputs = {os.path.realpath(paths.full(name)) for name in stamp["files"]}
            if inputs & produced:
                found.append(path)
                produced |= {os.path.realpath(paths.full(name)) for name in stamp.get("results", [])}
                grew = True
    return [(path, stamps[path]) for path in found]


def stale_sources(work_home, manifest, own_stamp, paths):
    """Earlier stages whose own files changed after they made what this stage reads."""
    stamps = {path: read_stamp(path) for path in stamps_under(work_home)
              if os.path.realpath(path) != os.path.realpath(own_stamp)}
    makers = {}
    for path, stamp in stamps.items():
        for name in stamp.get("results", []):
            makers.setdefault(os.path.realpath(paths.full(name)), []).append(path)
    notes = []
    seen = set()
    wanted = [os.path.realpath(paths.full(name)) for name in manifest["files"]]
    while wanted:
        for source in makers.get(wanted.pop(), []):
            if source in seen:
                continue
            seen.add(source)
            stamp = stamps[source]
            for name, digest in sorted(stamp["files"].items()):
                full = os.path.realpath(paths.full(name))
                if full in makers:
                    wanted.append(full)
                elif not os.path.isfile(full) or file_digest(full) != digest:
                    notes.append((stamp["stage"], name))
                    break
    return notes


def snapshot(folder):
    state = {}
    if os.path.isdir(folder):
        for name in os.listdir(folder):
            path = os.path.join(folder, name)
            if os.path.isfile(path) and not name.endswith(".stamp"):
                status = os.stat(path)
                state[path] = (status.st_mtime_ns, status.st_size, status.st_ino)
    return state


def order_results(results, inputs):
    """Dates the results after their inputs, keeping their own order, so that the flow's
    date rules agree with the stamp."""
    times = [os.stat(path).st_mtime_ns for path in inputs if os.path.exists(path)]
    newest = max(times, default=0)
    present = sorted((os.stat(path).st_mtime_ns, path) for path in results if os.path.exists(path))
    if not present or present[0][0] > newest:
        return 0
    start = max(time.time_ns(), newest + 1000)
    for rank, (_, path) in enumerate(present):
        stamp_time = start + rank * 1000
        os.utime(path, ns=(stamp_time, stamp_time))
    return len(present)


def remove(paths_to_remove):
    for path in paths_to_remove:
        if os.path.lexists(path):
            os.remove(path)


def own_results(stage_name, results_dir, stamp, paths):
    found = {paths.full(name) for name in (stamp or {}).get("results", [])}
    if stage_name in ORFS_STAGES and os.path.isdir(results_dir):
        for name in os.listdir(results_dir):
            if any(fnmatch.fnmatch(name, pattern) for pattern in ORFS_STAGES[stage_name][1]):
                found.add(os.path.join(results_dir, name))
    return found


def run(arguments, environ=None, out=sys.stdout):
    environ = dict(os.environ if environ is None else environ)
    paths = Paths(arguments.root)
    dry, command_line = make_flags(environ)
    settings = command_settings([arguments.make] + arguments.commands)
    orfs_stages, orfs_read = orfs_reach(arguments.flow_home)

    project = set(command_line)
    if "DESIGN_CONFIG" in settings:
        project |= config_names(settings["DESIGN_CONFIG"][-1])
    names = set(orfs_stages) | set(orfs_read) | project | set(settings)
    names |= {"RESULTS_DIR", "WORK_HOME", "DESIGN_NICKNAME"}
    for path in project_scripts(paths.root):
        with open(path, errors="replace") as stream:
            names |= env_names(stream.read())
    names = {name for name in names if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name)}
    values = flow_values(arguments.make, settings, names, environ, paths.root)

    results_dir = os.path.abspath(arguments.results or values["RESULTS_DIR"])
    work_home = values["WORK_HOME"]
    label = f"{values['DESIGN_NICKNAME']} {arguments.stage}"
    reads = [os.path.join(results_dir, name) for name in ORFS_STAGES.get(arguments.stage, ((), ()))[0]]
    reads += arguments.reads
    missing = [paths.short(path) for path in reads if not os.path.isfile(path)]
    if missing and dry:
        # In a dry run the stage before may be one that would make them.
        print(f"{label}: would be redone once an earlier stage has made {', '.join(missing)}; "
              "without them it fails", file=out)
        return 0
    stage = Stage(arguments.stage, paths, values, settings, work_home, orfs_stages, orfs_read, project,
                  command_stages(arguments.commands))
    manifest = stage.manifest(reads, arguments.scripts)

    stamp_path = os.path.join(results_dir, f"{arguments.stage}.stamp")
    stamp = read_stamp(stamp_path)
    drop_own_results(manifest, stamp, reads, paths)
    reasons = changes(stamp, manifest, paths)
    for earlier, name in stale_sources(work_home, manifest, stamp_path, paths):
        print(f"{label}: note: {earlier} is out of date ({name} changed); this stage is checked "
              f"against the saved result of {earlier}, and runs again once {earlier} is redone", file=out)

    if not reasons:
        if not dry:
            inputs = [paths.full(name) for name in manifest["files"]]
            results = [paths.full(name) for name in stamp["results"]]
            order_results(results, [path for path in inputs if path not in results])
            if manifest_digest(stamp) != manifest["digest"]:
                write_stamp(stamp_path, stamp_record(manifest, arguments.stage, stamp["results"]))
        print(f"{label}: up to date", file=out)
        return 0

    print(f"{label}: {'would be redone' if dry else 'redone'}, because " + "; ".join(reasons[:12])
          + (f"; and {len(reasons) - 12} more" if len(reasons) > 12 else ""), file=out)
    own = own_results(arguments.stage, results_dir, stamp, paths)
    own -= {os.path.normpath(path) for path in reads}
    later = later_stages(work_home, own, stamp_path, paths)
    if later:
        print(f"{label}: {'would remove' if dry else 'removing'} the results of the later stages "
              + ", ".join(f"{data['stage']} ({len(data.get('results', []))} files in "
                          f"{paths.short(os.path.dirname(path))})" for path, data in later), file=out)
    if dry:
        for command in arguments.commands:
            print(f"{label}: would run {command}", file=out)
        return 0

    remove([stamp_path])
    remove(sorted(own))
    for path, data in later:
        remove([path] + [paths.full(name) for name in data.get("results", [])])
    before = snapshot(results_dir)
    for command in arguments.commands:
        out.flush()
        status = subprocess.run(["bash", "-eu", "-o", "pipefail", "-c", command], cwd=paths.root,
                                env=environ, check=False).returncode
        if status != 0:
            print(f"{label}: failed, no stamp written", file=out)
            return status
    after = snapshot(results_dir)
    written = sorted(path for path, state in after.items() if before.get(path) != state)

    # A stage that rewrites a file it reads (the hand-off database does) is stamped with
    # the file as it left it, or it would never be up to date. A work file that a setting
    # names and the stage made itself joins its inputs the same way.
    for path in written:
        name = paths.short(path)
        if name in manifest["files"]:
            manifest["files"][name] = file_digest(path)
    for name in manifest["unmade"]:
        if os.path.isfile(paths.full(name)):
            manifest["files"][name] = file_digest(paths.full(name))
    write_stamp(stamp_path, stamp_record(manifest, arguments.stage, [paths.short(path) for path in written]))
    return 0


def parse(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage", help="stage name; the flow's own are " + ", ".join(ORFS_STAGES))
    parser.add_argument("commands", nargs="+", help="shell commands that run the stage, in order")
    parser.add_argument("--make", required=True, help="the flow's make command of this level")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--results", help="folder of the stage's results and stamp "
                        "(default: the flow's RESULTS_DIR)")
    parser.add_argument("--reads", nargs="+", default=[], help="results of earlier stages that it reads")
    parser.add_argument("--script", dest="scripts", nargs="+", default=[],
                        help="scripts that its commands run besides the flow's hooks")
    parser.add_argument("--root", default=ROOT, help=argparse.SUPPRESS)
    return parser.parse_args(argv)


def main(argv=None):
    arguments = parse(argv)
    try:
        return run(arguments)
    except InputError as error:
        print(f"stage_inputs: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
