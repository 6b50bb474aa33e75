#!/usr/bin/env python3
# =============================================================================
# crossing_report.py
# Slack and exceptions between the functional clocks
# =============================================================================

import argparse
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

FUNCTIONAL_CLOCKS = ("clk_core", "clk_mem", "clk_io")
PAIRS = (
    ("clk_core", "clk_mem"),
    ("clk_mem", "clk_core"),
    ("clk_core", "clk_io"),
    ("clk_io", "clk_core"),
    ("clk_mem", "clk_io"),
    ("clk_io", "clk_mem"),
)
CHECKS = (("setup", "max"), ("hold", "min"))
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
MODE = "func"

# Sign-off prints slack to 6 decimals and the timer's reports to 4
SESSION_TOLERANCE_NS = 0.0005
SESSION_TIMEOUT_S = 1200
TOOL_SCRIPT = Path(__file__).with_name("crossing_report.tcl")


class ParseError(Exception):
    pass


class Unreadable(Exception):
    pass


def show(path):
    """Path relative to the working folder where it lies inside it."""
    relative = os.path.relpath(path)
    return str(path) if relative.startswith("..") else relative


# =============================================================================
# Timing report reader
# =============================================================================

POINT      = re.compile(r"^(?P<kind>Startpoint|Endpoint): (?P<name>\S+)(?: \((?P<text>.*)\))?$")
POINT_TEXT = re.compile(r"^\s+\((?P<text>.*)\)$")
GROUP      = re.compile(r"^Path Group: (?P<group>\S.*)$")
PATH_TYPE  = re.compile(r"^Path Type: (?P<side>max|min)$")
HEADER     = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
RULE       = re.compile(r"^-+$")
ROW        = re.compile(r"^\s+(?:\d+\s+)?(?:-?\d+\.\d+\s+){1,4}(?:[\^v]\s+)?(?P<text>\S.*)$")
SLACK      = re.compile(r"^\s+(?P<slack>-?\d+\.\d+)\s+slack \((?P<status>MET|VIOLATED)\)$")
BORROW     = re.compile(r"^(?P<key>\S.*?)\s+(?P<value>-?\d+\.\d+)$")
CLOCKED_BY = re.compile(r"clocked by (?P<clock>\S+)$")

BORROW_KEYS = {
    "clock latency difference", "library setup time", "max time borrow", "actual time borrow",
    "open edge uncertainty", "open edge CRPR", "time given to startpoint", "CRPR difference",
}


def describe_point(path, kind, name, text):
    match = CLOCKED_BY.search(text)
    path[kind] = name
    path[kind + "_clock"] = match.group("clock") if match else None
    path[kind + "_port"] = text.startswith(("input port", "output port"))


def parse_paths(lines, source):
    """Paths of a report_checks report, from (line number, text) pairs; every line must be known."""
    paths = []
    current = {}
    pending = None
    for number, line in lines:
        where = f"{source}:{number}"
        if pending:
            match = POINT_TEXT.match(line)
            if not match:
                raise ParseError(f"{where}: no description after the {pending}: {line!r}")
            describe_point(current, pending.lower(), current.pop("name"), match.group("text"))
            pending = None
            continue

        match = POINT.match(line)
        if match:
            kind = match.group("kind")
            if kind == "Startpoint":
                if current:
                    raise ParseError(f"{where}: a new path starts before the slack of the last one")
                current = {"line": number, "source": source}
            elif "startpoint" not in current:
                raise ParseError(f"{where}: an endpoint without a startpoint")
            if match.group("text") is None:
                current["name"] = match.group("name")
                pending = kind
            else:
                describe_point(current, kind.lower(), match.group("name"), match.group("text"))
            continue

        match = GROUP.match(line) or PATH_TYPE.match(line)
        if match:
            if not current:
                raise ParseError(f"{where}: {line!r} outside a path")
            current.update(match.groupdict())
            continue

        match = SLACK.match(line)
        if match:
            missing = [key for key in ("startpoint", "endpoint", "group", "side") if key not in current]
            if missing:
                raise ParseError(f"{where}: slack of a path without {', '.join(missing)}")
            current["slack"] = float(match.group("slack"))
            current["status"] = match.group("status")
            paths.append(current)
            current = {}
            continue

        match = ROW.match(line)
        if match:
            if match.group("text").startswith("slack") or not current:
                raise ParseError(f"{where}: cannot read {line!r}")
            continue

        match = BORROW.match(line)
        if match and paths and not current:
            key = match.group("key")
            if key not in BORROW_KEYS and not key.endswith(" nominal pulse width"):
                raise ParseError(f"{where}: unknown time borrowing line {line!r}")
            paths[-1].setdefault("borrow", {})[key] = float(match.group("value"))
            continue

        if line in ("", "No paths found.", "Time Borrowing Information") or HEADER.match(line) or RULE.match(line):
            continue
        raise ParseError(f"{where}: cannot read {line!r}")

    if current or pending:
        raise ParseError(f"{source}: the last path has no slack")
    return paths


def read_report(path):
    text = Path(path).read_text()
    return parse_paths(enumerate(text.splitlines(), 1), show(path))


def first_paths_by_group(paths, source):
    """Worst path of each path group; the report must list each group worst first."""
    first = {}
    last_slack = {}
    for path in paths:
        group = path["group"]
        if group in last_slack and path["slack"] < last_slack[group]:
            raise ParseError(f"{source}:{path['line']}: group {group} is not sorted by slack")
        last_slack[group] = path["slack"]
        first.setdefault(group, path)
    return first


def quotable(paths, clocks, source):
    """Crossing figures that a sign-off report gives, {(launch, capture): path}, and a note."""
    groups = first_paths_by_group(paths, source)
    strange = sorted(group for group in groups if group not in clocks and group != "path delay")
    if strange:
        return {}, f"{source} has the groups {', '.join(strange)}, so none of its paths is quoted"
    # A path delay path between two clocks would belong to a pair too, and
    # the report lists only the first few of that group.
    for path in paths:
        if path["group"] == "path delay" and path["startpoint_clock"]:
            return {}, f"{source} has set_max_delay paths from a clock, so none of its paths is quoted"
    quoted = {}
    for capture in FUNCTIONAL_CLOCKS:
        path = groups.get(capture)
        if path and path["startpoint_clock"] in FUNCTIONAL_CLOCKS and path["startpoint_clock"] != capture:
            quoted[(path["startpoint_clock"], capture)] = path
    return quoted, None


# =============================================================================
# Sign-off outputs
# =============================================================================

SO_SETTING = re.compile(r'^set ::so::(?P<name>\w+) (?P<value>.*)$')


def read_settings(path):
    """The 'set ::so::NAME value' lines of a sign-off tool script."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = SO_SETTING.match(line)
        if not match:
            continue
        value = match.group("value")
        if value.startswith("[list"):
            settings[match.group("name")] = re.findall(r'"([^"]*)"', value)
        elif value.startswith('"') and value.endswith('"'):
            settings[match.group("name")] = value[1:-1]
    return settings


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_signoff(signoff_dir, layout_dir, corners, failures):
    """What sign-off timed, its figures and its reports; None when they can't be read."""
    signoff_dir = Path(signoff_dir)
    report_file = signoff_dir / "report.json"
    try:
        report = json.loads(report_file.read_text())
        figures = report["figures"]
        inputs = report["inputs"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        failures.append(f"inputs      cannot read {show(report_file)}: {error}")
        return None

    signoff = {"dir": signoff_dir, "verdict": verdict, "figures": figures, "inputs": inputs, "corners": {}}

    export_file = signoff_dir / "layout" / "export.tcl"
    layout_def = Path(layout_dir) / "final.def"
    try:
        exported = read_settings(export_file)["def"]
    except (OSError, KeyError):
        failures.append(f"inputs      cannot read the DEF that sign-off exported from {show(export_file)}")
        return None
    if not layout_def.is_file() or os.path.realpath(exported) != os.path.realpath(layout_def):
        failures.append(f"inputs      sign-off read {exported}, not {show(layout_def)}")
        return None
    signoff["def"] = show(layout_def)

    for corner in corners:
        timing_dir = signoff_dir / "timing" / MODE / corner
        script = timing_dir / "sta.tcl"
        try:
            settings = read_settings(script)
            used = {key: settings[key] for key in ("odb", "libs", "spef", "sdc", "vars", "root")}
        except (OSError, KeyError) as error:
            failures.append(f"inputs      {corner}: cannot read what sign-off timed from {show(script)} ({error})")
            continue
        for key in ("odb", "spef"):
            if not Path(used[key]).is_file():
                failures.append(f"inputs      {corner}: {used[key]} is gone")
        for side in ("setup", "hold"):
            figure = f"{side}_slack_{MODE}_{corner}_ns"
            if figure not in figures:
                failures.append(f"inputs      {corner}: report.json has no figure {figure}")
        reports = {}
        files = {}
        for check, side in CHECKS:
            files[side] = timing_dir / f"{check}.rpt"
            try:
                reports[side] = read_report(files[side])
            except OSError as error:
                failures.append(f"inputs      {corner}: {error}")
            except ParseError as error:
                failures.append(f"parse       {error}")
        signoff["corners"][corner] = {"used": used, "reports": reports, "files": files}

    # Sign-off's figures stand for this layout only while it is unchanged
    key = os.path.relpath(exported, settings_root(signoff))
    if key not in inputs:
        failures.append(f"inputs      report.json holds no hash of {key}")
    elif sha256(layout_def) != inputs[key]:
        failures.append(f"inputs      {show(layout_def)} has changed since sign-off timed it")
    return signoff


def settings_root(signoff):
    roots = {corner["used"]["root"] for corner in signoff["corners"].values()}
    return roots.pop() if len(roots) == 1 else "."


def same_constraints(signoff, used, sdc_files):
    """Whether the files that a session reads hold what sign-off timed, by the hashes it recorded."""
    if len(sdc_files) != len(used["sdc"]):
        return False
    for file, timed in zip(sdc_files, used["sdc"]):
        key = os.path.relpath(timed, used["root"])
        if key not in signoff["inputs"] or not Path(file).is_file() or sha256(file) != signoff["inputs"][key]:
            return False
    return True


# =============================================================================
# Constraint files
# =============================================================================

WATCHED = ("set_false_path", "set_clock_groups", "set_max_delay", "set_min_delay", "set_multicycle_path")
WATCHED_WORD = re.compile(r"\b(" + "|".join(WATCHED) + r")\b")

PATH_OPTIONS = {"-from", "-rise_from", "-fall_from", "-to", "-rise_to", "-fall_to",
                "-through", "-rise_through", "-fall_through", "-comment"}
COMMAND_OPTIONS = {
    "set_false_path":      ({"-setup", "-hold", "-rise", "-fall", "-reset_path"}, PATH_OPTIONS, 0),
    "set_max_delay":       ({"-rise", "-fall", "-ignore_clock_latency", "-datapath_only", "-reset_path"}, PATH_OPTIONS, 1),
    "set_min_delay":       ({"-rise", "-fall", "-ignore_clock_latency", "-reset_path"}, PATH_OPTIONS, 1),
    "set_multicycle_path": ({"-setup", "-hold", "-rise", "-fall", "-start", "-end", "-reset_path"}, PATH_OPTIONS, 1),
    "set_clock_groups":    ({"-asynchronous", "-logically_exclusive", "-physically_exclusive", "-allow_paths"},
                            {"-name", "-group", "-comment"}, 0),
}
OBJECT_COMMANDS = {"get_ports", "get_pins", "get_cells", "get_nets", "all_inputs", "all_outputs", "all_registers"}


def statements(path):
    """(line number, text, comment block directly above) of each command in a Tcl file."""
    lines = Path(path).read_text().splitlines()
    comments = []
    index = 0
    while index < len(lines):
        number = index + 1
        line = lines[index]
        index += 1
        stripped = line.strip()
        if stripped.startswith("#"):
            comments.append(stripped)
            continue
        if not stripped:
            comments = []
            continue
        text = line
        while text.endswith("\\") and index < len(lines):
            text = text[:-1] + " " + lines[index]
            index += 1
        text = re.sub(r";\s*#.*$", "", text).strip()
        yield number, text, comments
        comments = []


def split_words(text):
    """Tcl words of one command, braces and brackets kept whole."""
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        start = position
        if text[position] == "{":
            depth = 0
            while position < len(text):
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                position += 1
                if depth == 0:
                    break
            if depth:
                raise Unreadable("unbalanced braces")
            words.append(text[start:position])
            continue
        depth = 0
        while position < len(text) and (depth or not text[position].isspace()):
            depth += {"[": 1, "]": -1}.get(text[position], 0)
            position += 1
        if depth:
            raise Unreadable("unbalanced brackets")
        words.append(text[start:position])
    return words


def reason_of(comments):
    text = " ".join(line.lstrip("#").strip() for line in comments if not re.fullmatch(r"#\s*[=-]+", line))
    return text if len(text.split()) >= 3 else ""


def names_in(word):
    if word.startswith("{") and word.endswith("}"):
        word = word[1:-1]
    return word.split()


def resolve(word, clocks):
    """('clocks', set of clock names) or ('objects', kind) for an object argument."""
    if "$" in word:
        raise Unreadable(f"a variable in {word}")
    match = re.fullmatch(r"\[\s*(\w+)(.*)\]", word, re.S)
    if match:
        command, rest = match.group(1), match.group(2)
        if "[" in rest:
            raise Unreadable(f"a nested command in {word}")
        if command == "all_clocks" and not rest.strip():
            return "clocks", set(clocks)
        if command == "get_clocks":
            patterns = [name for part in split_words(rest) for name in names_in(part)]
            if any(name.startswith("-") for name in patterns):
                raise Unreadable(f"an option of get_clocks in {word}")
            found = {clock for clock in clocks for pattern in patterns if fnmatch.fnmatchcase(clock, pattern)}
            if not found:
                raise Unreadable(f"{word} matches no clock of the constraint files")
            return "clocks", found
        if command in OBJECT_COMMANDS:
            return "objects", command.replace("all_", "").replace("get_", "")
        raise Unreadable(f"unknown command {command} in {word}")
    if "[" in word:
        raise Unreadable(f"cannot read {word}")
    names = names_in(word)
    found = {name for name in names if name in clocks}
    if found and len(found) != len(names):
        raise Unreadable(f"{word} mixes clocks and other names")
    return ("clocks", found) if found else ("objects", "names")


def parse_command(words):
    flags, valued, positional = COMMAND_OPTIONS[words[0]]
    options = {"flags": set(), "positional": []}
    index = 1
    while index < len(words):
        word = words[index]
        if word in flags:
            options["flags"].add(word)
        elif word in valued:
            if index + 1 >= len(words):
                raise Unreadable(f"{word} without a value")
            options.setdefault(word, []).append(words[index + 1])
            index += 1
        elif re.fullmatch(r"-?\d+(\.\d+)?", word) and len(options["positional"]) < positional:
            options["positional"].append(word)
        else:
            raise Unreadable(f"unknown argument {word}")
        index += 1
    if len(options["positional"]) != positional:
        raise Unreadable("missing value")
    return options


def path_side(options, names, clocks):
    """Functional clocks that one side of a path exception can stand for, and what it names."""
    values = [value for name in names for value in options.get(name, [])]
    if not values:
        return set(FUNCTIONAL_CLOCKS), "every clock"
    found = set()
    kinds = set()
    for value in values:
        kind, what = resolve(value, clocks)
        if kind == "clocks":
            found |= what
        else:
            kinds.add(what)
    named = ", ".join(sorted(found) + sorted(kinds))
    return found & set(FUNCTIONAL_CLOCKS), named


def judge_path_exception(options, clocks):
    start, start_names = path_side(options, ("-from", "-rise_from", "-fall_from"), clocks)
    end, end_names = path_side(options, ("-to", "-rise_to", "-fall_to"), clocks)
    related = sorted({(a, b) for a in start for b in end if a != b})
    if related:
        pairs = ", ".join(f"{a} to {b}" for a, b in related)
        return False, f"relates {pairs}"
    if not start:
        return True, f"starts at {start_names}, no functional clock"
    if not end:
        return True, f"ends at {end_names}, no functional clock"
    return True, f"from {start_names} to {end_names}, one clock only"


def judge_clock_groups(options, clocks):
    groups = []
    for value in options.get("-group", []):
        kind, found = resolve(value, clocks)
        if kind != "clocks":
            raise Unreadable(f"-group {value} names no clock")
        groups.append(found)
    if not groups:
        raise Unreadable("no -group")
    if len(groups) == 1:
        groups.append(set(clocks) - groups[0])
    apart = sorted({(a, b) for a in FUNCTIONAL_CLOCKS for b in FUNCTIONAL_CLOCKS if a < b
                    for one in groups for other in groups if one is not other and a in one and b in other})
    relation = " ".join(sorted(flag for flag in options["flags"] if flag != "-allow_paths")) or "exclusive"
    if apart:
        return False, f"{relation} groups part " + ", ".join(f"{a} and {b}" for a, b in apart)
    together = [group for group in groups if set(FUNCTIONAL_CLOCKS) <= group]
    if together:
        return True, f"{relation}, with {', '.join(FUNCTIONAL_CLOCKS)} in one group"
    return True, f"{relation}, with no functional clock in two groups"


def check_constraints(files, failures):
    """Every path exception and clock group of the constraint files, and the multicycle paths."""
    queue = [Path(file) for file in files]
    seen = set()
    texts = {}
    while queue:
        file = queue.pop(0)
        if os.path.realpath(file) in seen:
            continue
        seen.add(os.path.realpath(file))
        try:
            texts[file] = list(statements(file))
        except OSError as error:
            failures.append(f"constraints cannot read {file}: {error}")
            continue
        # A constraint file that another one sources is read too
        for _, text, _ in texts[file]:
            match = re.fullmatch(r"source\s+(\S+\.sdc)", text)
            if match:
                queue.append(Path(match.group(1)))

    clocks = set(FUNCTIONAL_CLOCKS)
    for file, found in texts.items():
        for _, text, _ in found:
            match = re.search(r"create_(?:generated_)?clock\b.*-name\s+(\S+)", text)
            if match:
                clocks.add(match.group(1))

    exceptions = []
    multicycles = []
    for file, found in texts.items():
        for number, text, comments in found:
            if not WATCHED_WORD.search(text):
                continue
            where = f"{show(file)}:{number}"
            entry = {"where": where, "text": text, "reason": reason_of(comments)}
            try:
                words = split_words(text)
                if words[0] not in WATCHED:
                    raise Unreadable(f"{WATCHED_WORD.search(text).group(1)} is not the command of its line")
                options = parse_command(words)
                # Listed with their reasons only: sign-off's exceptions check
                # already holds every exception to a written reason
                if words[0] == "set_multicycle_path":
                    entry["allowed"] = True
                    entry["verdict"] = "reason given" if entry["reason"] else "no reason above it"
                    multicycles.append(entry)
                    continue
                if words[0] == "set_clock_groups":
                    entry["allowed"], entry["verdict"] = judge_clock_groups(options, clocks)
                else:
                    entry["allowed"], entry["verdict"] = judge_path_exception(options, clocks)
            except Unreadable as error:
                entry["allowed"], entry["verdict"] = False, f"cannot read: {error}"
            exceptions.append(entry)
            if not entry["allowed"]:
                failures.append(f"exception   {where} {text.split()[0]}: {entry['verdict']}")
    return exceptions, multicycles, sorted(show(file) for file in texts)


# =============================================================================
# Timer sessions
# =============================================================================

def run_session(corner, used, sdc_files, exceptions, requests, out_dir, threads):
    """Runs the tool script at one corner; returns the log file and the exit status."""
    log_file = out_dir / f"{corner}.{exceptions}.log"
    environment = dict(os.environ)
    environment.update({
        "CROSSING_CORNER": corner,
        "CROSSING_EXCEPTIONS": exceptions,
        "CROSSING_REQUESTS": " ".join("{" + " ".join(request) + "}" for request in requests),
        "CROSSING_LIBS": " ".join(used["libs"]),
        "CROSSING_ODB": used["odb"],
        "CROSSING_SPEF": used["spef"],
        "CROSSING_SDC": " ".join(sdc_files),
        "CROSSING_VARS": " ".join(used["vars"]),
    })
    command = ["openroad", "-no_init", "-threads", str(threads), "-exit", str(TOOL_SCRIPT)]
    with open(log_file, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=SESSION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return log_file, status


def read_session(log_file):
    """Worst slack, endpoint counts and paths that one session printed."""
    session = {"worst": {}, "endpoints": {}, "paths": {}, "ignored": [], "ended": False}
    lines = Path(log_file).read_text().splitlines()
    block = None
    key = None

    def close():
        if block is None:
            return
        paths = parse_paths(block, show(log_file))
        if len(paths) != 1:
            raise ParseError(f"{show(log_file)}: {len(paths)} paths for {' '.join(key)}, not one")
        session["paths"][key] = paths[0]

    for number, line in enumerate(lines, 1):
        if not line.startswith("CROSSING "):
            if block is not None:
                block.append((number, line))
            continue
        close()
        block = None
        words = line.split()
        if words[1] == "WORST" and len(words) == 4 and re.fullmatch(r"-?\d+\.\d+", words[3]):
            session["worst"][words[2]] = float(words[3])
        elif words[1] == "ENDPOINTS" and len(words) == 7 and words[6].isdigit():
            session["endpoints"][tuple(words[2:6])] = int(words[6])
        elif words[1] == "PATH" and len(words) == 6:
            key = tuple(words[2:6])
            block = []
        elif words[1] == "IGNORED" and len(words) == 3:
            session["ignored"].append(words[2])
        elif words[1] == "END" and len(words) == 2:
            session["ended"] = True
        elif words[1] != "BEGIN":
            raise ParseError(f"{show(log_file)}:{number}: cannot read {line!r}")
    close()
    return session


# =============================================================================
# Rows and verdicts
# =============================================================================

def judge_path(row, path, launch, capture, failures, label):
    row.update(slack=path["slack"], startpoint=path["startpoint"], endpoint=path["endpoint"],
               port=path["startpoint_port"] or path["endpoint_port"])
    borrow = path.get("borrow", {})
    if borrow.get("actual time borrow", 0.0) > 0.0:
        row["borrow"] = (borrow["actual time borrow"], borrow.get("max time borrow"))
    if (path["startpoint_clock"], path["endpoint_clock"]) != (launch, capture):
        failures.append(f"pair        {label}: the path runs from {path['startpoint_clock']} to {path['endpoint_clock']}")
    if path["slack"] < 0.0:
        failures.append(f"slack       {label}: {path['slack']:.4f} ns, {path['startpoint']} to {path['endpoint']}")


def build_rows(corner, quoted, kept, ignored, failures, notes):
    rows = []
    for launch, capture in PAIRS:
        for check, side in CHECKS:
            label = f"{launch} -> {capture} {check} at {corner}"
            count = kept["endpoints"].get((launch, capture, side, "all"))
            bare = ignored["endpoints"].get((launch, capture, side, "all"))
            row = {"corner": corner, "launch": launch, "capture": capture, "check": check, "paths": "all",
                   "endpoints": count, "bare": bare, "slack": None, "startpoint": "", "endpoint": "",
                   "source": "", "port": False}
            rows.append(row)
            if count is None or bare is None:
                failures.append(f"pair        {label}: no endpoint count from the session")
                continue
            if bare > count:
                row["cut"] = True
                failures.append(f"exception   {label}: {count} endpoints with the constraints, "
                                f"{bare} with the exceptions ignored")
            path = quoted.get((launch, capture, side))
            if count == 0:
                if path:
                    failures.append(f"pair        {label}: sign-off reports a path, the session none")
                elif bare == 0:
                    row.update(source="session", no_path=True)
                    notes.append(f"no path     {label}, with and without the exceptions")
                continue
            if path:
                row["source"] = "sign-off"
                row["reference"] = f"{path['source']}:{path['line']}"
            else:
                path = kept["paths"].get((launch, capture, side, "all"))
                row["source"] = "session"
                if not path:
                    failures.append(f"pair        {label}: no path in the session's report")
                    continue
            judge_path(row, path, launch, capture, failures, label)

            if row["port"]:
                inside_count = kept["endpoints"].get((launch, capture, side, "internal"))
                inside = kept["paths"].get((launch, capture, side, "internal"))
                inside_row = dict(row, paths="internal", endpoints=inside_count, bare=None, source="session",
                                  slack=None, startpoint="", endpoint="", port=False)
                inside_row.pop("reference", None)
                inside_row.pop("borrow", None)
                rows.append(inside_row)
                if inside_count is None:
                    failures.append(f"pair        {label}: no count of paths inside the block")
                elif inside_count == 0:
                    inside_row["no_path"] = True
                elif not inside:
                    failures.append(f"pair        {label}: no path inside the block in the session's report")
                else:
                    judge_path(inside_row, inside, launch, capture, failures, label + " (internal)")
    return rows


# =============================================================================
# Tables
# =============================================================================

def cell_slack(row):
    if row["slack"] is None:
        return "no path" if row.get("no_path") else "cut" if row.get("cut") else "missing"
    return f"{row['slack']:.3f}"


def cell_borrow(row):
    if "borrow" not in row:
        return ""
    actual, most = row["borrow"]
    return f"{actual:.3f} of {most:.3f}" if most is not None else f"{actual:.3f}"


def cell_check(row):
    return row["check"] if row["paths"] == "all" else f"{row['check']}, internal"


def text_table(rows):
    columns = ("Corner", "Launch", "Capture", "Check", "Slack ns", "Borrowed ns", "Endpoints", "Without exceptions",
               "Source", "Startpoint", "Endpoint")
    body = [(row["corner"], row["launch"], row["capture"], cell_check(row), cell_slack(row), cell_borrow(row),
             "" if row["endpoints"] is None else str(row["endpoints"]),
             "" if row["bare"] is None else str(row["bare"]),
             row["source"], row["startpoint"] or "none", row["endpoint"] or "none") for row in rows]
    widths = [max(len(line[index]) for line in [columns] + body) for index in range(len(columns))]
    lines = ["  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip()
             for line in [columns] + body]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def rst_table(rows):
    columns = ("Launch", "Capture", "Check", "Slack ns", "Borrowed ns", "Endpoints", "Startpoint", "Endpoint", "Source")
    body = [(row["launch"], row["capture"], cell_check(row), cell_slack(row), cell_borrow(row),
             "" if row["endpoints"] is None else str(row["endpoints"]),
             f"``{row['startpoint']}``" if row["startpoint"] else "none",
             f"``{row['endpoint']}``" if row["endpoint"] else "none",
             row["source"]) for row in rows]
    widths = [max(len(line[index]) for line in [columns] + body) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(columns, widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return lines


# =============================================================================
# Sessions
# =============================================================================

def plan_corner(signoff, corner, found, func_sdc, failures, notes):
    """Sign-off's quoted paths at one corner, and what each of its two sessions must give."""
    sdc_files = func_sdc or found["used"]["sdc"]
    same = same_constraints(signoff, found["used"], sdc_files)
    if not same:
        failures.append(f"inputs      {corner}: {' '.join(show(file) for file in sdc_files)} "
                        f"is not what sign-off timed, so every figure is the session's")
    trusted = same and not any(failure.startswith("inputs") for failure in failures)

    clocks = {path[key] for paths in found["reports"].values() for path in paths
              for key in ("startpoint_clock", "endpoint_clock") if path[key]}
    quoted = {}
    for side, paths in found["reports"].items():
        pairs, note = quotable(paths, clocks, show(found["files"][side]))
        if note:
            notes.append(f"quoting     {note}")
        if trusted:
            quoted.update({(launch, capture, side): path for (launch, capture), path in pairs.items()})

    keep = []
    for launch, capture in PAIRS:
        for _, side in CHECKS:
            path = quoted.get((launch, capture, side))
            if path is None:
                action = "report"
            elif path["startpoint_port"] or path["endpoint_port"]:
                action = "internal"
            else:
                action = "count"
            keep.append((launch, capture, side, action))
    ignore = [(launch, capture, side, "count") for launch, capture in PAIRS for _, side in CHECKS]
    return {"sdc": sdc_files, "trusted": trusted, "quoted": quoted, "used": found["used"],
            "keep": keep, "ignore": ignore}


def run_sessions(plans, out_dir, threads, failures):
    """Two sessions at each corner, two at a time, each with half the threads."""
    jobs = {}
    with ThreadPoolExecutor(max_workers=2) as pool:
        for corner, plan in plans.items():
            for exceptions in ("keep", "ignore"):
                jobs[(corner, exceptions)] = pool.submit(run_session, corner, plan["used"], plan["sdc"], exceptions,
                                                         plan[exceptions], out_dir, max(1, threads // 2))
    sessions = {}
    for (corner, exceptions), job in jobs.items():
        log_file, status = job.result()
        if status != 0:
            failures.append(f"tool        {corner} {exceptions}: openroad ended with {status}, see {show(log_file)}")
            continue
        try:
            session = read_session(log_file)
        except ParseError as error:
            failures.append(f"parse       {error}")
            continue
        if not session["ended"]:
            failures.append(f"tool        {corner} {exceptions}: the session stopped early, see {show(log_file)}")
            continue
        sessions[(corner, exceptions)] = session
    return sessions


def compare_worst(signoff, corner, plan, kept, failures):
    """The session must time the design as sign-off did, or its own figures mean nothing."""
    for side, check in (("max", "setup"), ("min", "hold")):
        figure = signoff["figures"].get(f"{check}_slack_{MODE}_{corner}_ns")
        worst = kept["worst"].get(side)
        if worst is None:
            failures.append(f"session     {corner}: no worst {check} slack")
        elif plan["trusted"] and figure is not None and abs(worst - figure) > SESSION_TOLERANCE_NS:
            failures.append(f"session     {corner}: worst {check} slack {worst:.6f} ns, sign-off {figure:.6f} ns")


# =============================================================================
# Report and summary
# =============================================================================

def write_report(path, signoff, func_sdc, sessions, rows, exceptions, multicycles, scanned, notes, failures):
    report = [f"Crossing report, mode {MODE}", ""]
    if signoff:
        report.append(f"Layout        {signoff['def']}")
        report.append(f"Sign-off      {show(signoff['dir'])}, verdict {signoff['verdict']}")
        for corner, found in signoff["corners"].items():
            used = found["used"]
            indent = " " * len(corner)
            report.append(f"{corner}  database {show(used['odb'])}, parasitics {show(used['spef'])}")
            report.append(f"{indent}  libraries {', '.join(show(lib) for lib in used['libs'])}")
            report.append(f"{indent}  constraints {', '.join(show(file) for file in used['sdc'])}")
            if func_sdc:
                report.append(f"{indent}  the sessions read {', '.join(show(file) for file in func_sdc)}")
    for (corner, exceptions_mode), session in sorted(sessions.items()):
        worst = session["worst"]
        ignored = f", {len(session['ignored'])} exception commands ignored" if session["ignored"] else ""
        report.append(f"Session       {corner} exceptions {exceptions_mode}: worst setup "
                      f"{worst.get('max', float('nan')):.6f} ns, hold {worst.get('min', float('nan')):.6f} ns{ignored}")

    report += ["", "Worst paths between the functional clocks", ""] + text_table(rows)
    report += ["", "Source sign-off is the first path of the capture clock's group in sign-off's own report,",
               "session is a timer session of this script. Without exceptions counts the endpoints in a second",
               "session that ignores every path exception and clock group of the constraints. A pair has no path",
               "when neither session finds an endpoint from the launch clock to the capture clock. A crossing",
               "that an exception cuts shows endpoints in the second session only.", ""]
    for row in rows:
        if "reference" in row:
            report.append(f"  {row['corner']} {row['launch']} -> {row['capture']} {row['check']}: {row['reference']}")

    report += ["", f"Exceptions in {', '.join(scanned)}", ""]
    for entry in exceptions:
        report.append(f"  {'allowed' if entry['allowed'] else 'FAIL   '}  {entry['where']}  {entry['text']}")
        report.append(f"           {entry['verdict']}; reason: {entry['reason'] or 'none'}")
    report += [] if exceptions else ["  none"]
    report += ["", "Multicycle paths", ""]
    for entry in multicycles:
        report.append(f"  {'listed ' if entry['allowed'] else 'FAIL   '}  {entry['where']}  {entry['text']}")
        report.append(f"           reason: {entry['reason'] or 'none'}")
    report += [] if multicycles else ["  none"]

    report += ["", "Notes", ""] + [f"  {note}" for note in notes] + ([] if notes else ["  none"])
    report += ["", "Failures", ""] + [f"  {failure}" for failure in failures] + ([] if failures else ["  none"])
    path.write_text("\n".join(report) + "\n")


def write_rst(path, corners, rows):
    rst = []
    for corner in corners:
        corner_rows = [row for row in rows if row["corner"] == corner]
        if corner_rows:
            rst += [f".. {corner}", ""] + rst_table(corner_rows) + [""]
    path.write_text("\n".join(rst))


def print_summary(rows, exceptions, multicycles, notes, failures, report_file):
    measured = [row for row in rows if row["slack"] is not None and row["paths"] == "all"]
    for check in ("setup", "hold"):
        found = [row for row in measured if row["check"] == check]
        if found:
            worst = min(found, key=lambda row: row["slack"])
            print(f"{'PASS' if worst['slack'] >= 0 else 'FAIL'}  {check:<11} worst {worst['slack']:.3f} ns, "
                  f"{worst['launch']} -> {worst['capture']} at {worst['corner']} ({worst['source']})")
    quoted = sum(1 for row in measured if row["source"] == "sign-off")
    print(f"NOTE  sources     {quoted} figures quoted from sign-off, {len(measured) - quoted} from the sessions, "
          f"{sum(1 for row in rows if row.get('no_path'))} checks with no path")
    for entry in exceptions:
        if entry["allowed"]:
            print(f"NOTE  allowed     {entry['where']} {entry['text'].split()[0]}: {entry['verdict']}")
    for entry in multicycles:
        if entry["allowed"]:
            print(f"NOTE  multicycle  {entry['where']}: {entry['reason']}")
    for note in notes:
        print(f"NOTE  {note}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"Crossing report: {len(failures)} failure(s), {show(report_file)}")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Slack and exceptions between clk_core, clk_mem and clk_io")
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off run")
    parser.add_argument("--layout", required=True, help="folder of the routed layout that sign-off timed")
    parser.add_argument("--out", required=True, help="folder for the report and the session logs")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--func-sdc", nargs="+", help="constraints for the sessions in place of sign-off's")
    parser.add_argument("--constraints", nargs="+", help="constraint files to check (default constraints/*.sdc)")
    parser.add_argument("--threads", type=int, default=4, help="threads of all sessions together")
    arguments = parser.parse_args()

    out_dir = Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    failures = []
    notes = []

    constraint_files = arguments.constraints or sorted(str(file) for file in Path("constraints").glob("*.sdc"))
    exceptions, multicycles, scanned = check_constraints(constraint_files, failures)

    signoff = read_signoff(arguments.signoff, arguments.layout, arguments.corners, failures)
    rows = []
    sessions = {}
    readable = signoff and len(signoff["corners"]) == len(arguments.corners) \
        and not any(failure.startswith("parse") for failure in failures)
    if readable:
        plans = {corner: plan_corner(signoff, corner, found, arguments.func_sdc, failures, notes)
                 for corner, found in signoff["corners"].items()}
        sessions = run_sessions(plans, out_dir, arguments.threads, failures)
        for corner, plan in plans.items():
            kept = sessions.get((corner, "keep"))
            ignored = sessions.get((corner, "ignore"))
            if not kept or not ignored:
                failures.append(f"corner      {corner}: no figures, a session failed")
                continue
            compare_worst(signoff, corner, plan, kept, failures)
            rows += build_rows(corner, plan["quoted"], kept, ignored, failures, notes)
    else:
        failures.append("corner      no figures at any corner, because sign-off's outputs could not be read")

    report_file = out_dir / "crossing_report.rpt"
    write_report(report_file, signoff, arguments.func_sdc, sessions, rows, exceptions, multicycles, scanned,
                 notes, failures)
    write_rst(out_dir / "crossing_report.rst", arguments.corners, rows)
    print_summary(rows, exceptions, multicycles, notes, failures, report_file)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
