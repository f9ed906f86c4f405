#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import Counter
from pathlib import Path

MODES = ["func", "shift"]
SESSION = Path(__file__).resolve().parent.parent / "flow" / "report_sdc.tcl"
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_clock_groups", "set_disable_timing", "set_data_check", "group_path")
DELAYS = ("set_input_delay", "set_output_delay")
OBJECT = r"\[get_\w+ (?:\{[^}]*\}|[^\s\[\]{}]+)\]"
LOSS = re.compile(r"Ports, inputs as well as outputs, lose up to (\d+\.\d+) ns of setup slack at the slow corner and "
                  r"of hold slack at the fast corner")
UNTIMED = ("constant 0", "constant 1", "unconnected", "false path")
# Each check is compared at the corner where it binds.
CHECKS = (("setup", "slow"), ("hold", "fast"))

# The stand-alone delays are rounded to 1 ps towards the harder check, and the arrivals in their comment to the
# nearest ps.
STEP = 0.001
STATED = 0.0005
EPSILON = 1e-6


# BOUND
def stated_loss(notes):
    text = " ".join(Path(notes).read_text().split())
    found = LOSS.findall(text)
    if len(found) != 1:
        raise ValueError(f"{notes}: {len(found)} statements of the setup and hold slack lost to the stand-alone SDC, "
                         f"not one")
    return float(found[0])


# STATED ARRIVALS
# {clock: {"slow": (early, late), "fast": (early, late), "slow pin": name, "fast pin": name}}
def stated_arrivals(path):
    arrivals = {}
    clock = None
    number = r"(-?\d+\.\d+)"
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        match = re.fullmatch(rf"#\s+(\w+)\s+{number} to {number} ns slow, {number} to {number} ns fast", line)
        if match:
            clock = match.group(1)
            values = [float(value) for value in match.groups()[1:]]
            arrivals[clock] = {"slow": tuple(values[0:2]), "fast": tuple(values[2:4])}
            continue
        both = re.fullmatch(r"#\s+at (\S+) \(slow\) and (\S+) \(fast\)", line)
        one = re.fullmatch(r"#\s+at (\S+)", line)
        if clock and (both or one):
            arrivals[clock]["slow pin"], arrivals[clock]["fast pin"] = both.groups() if both else (one[1], one[1])
        elif clock:
            raise ValueError(f"{Path(path).name}: no register named below the arrivals of {clock}")
        clock = None
    return arrivals


# SESSION RESULTS
def commands(path):
    lines = []
    text = ""
    for line in Path(path).read_text().splitlines():
        text += line.rstrip("\\").strip() + " "
        if line.endswith("\\"):
            continue
        text = " ".join(text.split())
        if text and not text.startswith("#") and not text.startswith("current_design"):
            lines.append(text)
        text = ""
    if text.strip():
        raise ValueError(f"{path}: ends inside a command")
    return lines


def object_names(text):
    names = []
    for braced, plain in re.findall(r"\[get_\w+ (?:\{([^}]*)\}|([^\s\[\]{}]+))\]", text):
        names += (braced or plain).split()
    return names


def option_object(line, option):
    match = re.search(rf"-{option} ({OBJECT})", line)
    return object_names(match.group(1))[0] if match else None


# {(port, kind, side, edge, clock, clock edge): (delay, reference pin)}
def port_delays(lines, name):
    delays = {}
    for line in lines:
        command = line.split(" ", 1)[0]
        if command not in DELAYS:
            continue
        words = line.split()
        clock = option_object(line, "clock")
        reference = option_object(line, "reference_pin")
        rest = re.sub(rf"-(clock|reference_pin) {OBJECT}", " ", " ".join(words[2:]))
        ports = object_names(rest)
        flags = set(re.findall(r"(?<!\S)-(\w+)", re.sub(OBJECT, " ", rest)))
        try:
            value = float(words[1])
        except (IndexError, ValueError):
            raise ValueError(f"{name}: cannot read the delay of {line!r}")
        if not ports:
            raise ValueError(f"{name}: no port in {line!r}")
        unknown = flags - {"min", "max", "rise", "fall", "add_delay", "clock_fall"}
        if unknown:
            raise ValueError(f"{name}: cannot compare {line!r}, which has {sorted(unknown)}")
        sides = [side for side in ("max", "min") if side in flags] or ["max", "min"]
        edges = [edge for edge in ("rise", "fall") if edge in flags] or ["rise", "fall"]
        kind = "input" if command == "set_input_delay" else "output"
        for port in ports:
            for side in sides:
                for edge in edges:
                    key = (port, kind, side, edge, clock or "", "fall" if "clock_fall" in flags else "rise")
                    delays[key] = (value, reference)
    return delays


def clocks(lines):
    found = {}
    for line in lines:
        command = line.split(" ", 1)[0]
        if command == "create_generated_clock":
            found[line] = line
        elif command == "create_clock":
            name = re.search(r"-name (\S+)", line)
            period = re.search(r"-period (\S+)", line)
            waveform = re.search(r"-waveform \{([^}]*)\}", line)
            if not name or not period:
                raise ValueError(f"cannot read the clock {line!r}")
            edges = [float(value) for value in waveform.group(1).split()] if waveform else \
                [0.0, float(period.group(1)) / 2]
            sources = object_names(re.sub(r"-waveform \{[^}]*\}", " ", line))
            found[name.group(1)] = (float(period.group(1)), tuple(round(edge, 6) for edge in edges),
                                    tuple(sorted(sources)))
    return found


# arrivals {pin: (clock, (early, late) or None)}, slacks {check: {port: (direction, slack or None, reason)}}
def session_records(path):
    arrivals = {}
    slacks = {check: {} for check, _ in CHECKS}
    ended = False
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "arrival" and len(fields) == 5:
            timed = fields[3] != "-" and fields[4] != "-"
            arrivals[fields[2]] = (fields[1], (float(fields[3]), float(fields[4])) if timed else None)
        elif fields[0] == "slack" and len(fields) == 6 and fields[3] in slacks:
            slacks[fields[3]][fields[1]] = (fields[2], None if fields[4] == "none" else float(fields[4]), fields[5])
        elif fields == ["end"]:
            ended = True
        else:
            raise ValueError(f"{path}: cannot read {line!r}")
    if not ended:
        raise ValueError(f"{path}: the session ended early")
    return arrivals, slacks


def run_session(runner, environment, prefix):
    for suffix in (".sdc", ".tsv", ".log"):
        prefix.with_suffix(suffix).unlink(missing_ok=True)
    with open(prefix.with_suffix(".log"), "w") as log:
        try:
            status = subprocess.run(shlex.split(runner) + [str(SESSION)], stdout=log, stderr=subprocess.STDOUT,
                                    env={**os.environ, **environment}, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            status = "a time-out"
    text = prefix.with_suffix(".log").read_text(errors="replace").splitlines()
    failures = [f"the session of {prefix.name}: {line.strip()}" for line in text
                if re.search(r"\[(WARNING|ERROR)\b|^Error", line)]
    if status != 0:
        failures.append(f"the session of {prefix.name} ended with {status}: {text[-2:]}")
    return failures


# COMPARISON
def kind_of(line):
    command = line.split(" ", 1)[0]
    if command in ("create_clock", "create_generated_clock"):
        return "clock"
    if command in DELAYS:
        return "delay"
    return "exception" if command in EXCEPTIONS else "setting"


def short(line, width=150):
    return line if len(line) <= width else line[:width] + " ..."


def port_list(ports, count=4):
    ports = sorted(ports)
    listed = ", ".join(ports[:count]) + (f" and {len(ports) - count} more" if len(ports) > count else "")
    return f"{len(ports)} {'port' if len(ports) == 1 else 'ports'} ({listed})"


def compare_mode(mode, arguments, loss):
    alone_name = f"hog_{mode}.sdc"
    block_sdc = arguments.constraints / alone_name
    alone_sdc = arguments.folder / alone_name
    work = arguments.work
    stated = stated_arrivals(alone_sdc)
    failures = []
    if not stated:
        failures.append(f"{alone_name} states no clock arrivals")

    # sessions
    sessions = {}
    for which, sdc, corner in [("block", block_sdc, "slow"), ("alone", alone_sdc, "slow"),
                               ("block", block_sdc, "fast"), ("alone", alone_sdc, "fast")]:
        prefix = work / f"{mode}_{which}_{corner}"
        environment = {"SESSION_LIBS": " ".join(str(Path(library).resolve())
                                                for library in getattr(arguments, f"{corner}_libs")),
                       "SESSION_ODB": str(arguments.odb.resolve()),
                       "SESSION_SPEF": str((arguments.folder / f"hog_{corner}.spef").resolve()),
                       "SESSION_SDC": str(sdc.resolve()), "SESSION_OUT": str(prefix.resolve())}
        failures += run_session(arguments.runner, environment, prefix)
        sessions[(which, corner)] = prefix
    if failures:
        return [f"{mode}: {failure}" for failure in failures]
    block_lines = commands(sessions[("block", "slow")].with_suffix(".sdc"))
    alone_lines = commands(sessions[("alone", "slow")].with_suffix(".sdc"))
    records = {key: session_records(prefix.with_suffix(".tsv")) for key, prefix in sessions.items()}
    block_arrivals = records[("block", "slow")][0]
    fast_arrivals = records[("block", "fast")][0]
    for corner in ("slow", "fast"):
        if records[("alone", corner)][0]:
            failures.append(f"{alone_name} still counts from the registers {sorted(records[('alone', corner)][0])} "
                            f"at the {corner} corner")

    # clocks
    block_clocks = clocks(block_lines)
    alone_clocks = clocks(alone_lines)
    if not block_clocks:
        failures.append(f"the block's {alone_name} defines no clock")
    for name in sorted(set(block_clocks) | set(alone_clocks)):
        if name not in alone_clocks:
            failures.append(f"clock {name} of the block's constraints is missing from {alone_name}")
        elif name not in block_clocks:
            failures.append(f"clock {name} of {alone_name} is not in the block's constraints")
        elif block_clocks[name] != alone_clocks[name]:
            failures.append(f"clock {name}: period, waveform and sources {alone_clocks[name]} in {alone_name}, "
                            f"{block_clocks[name]} in the block's constraints")

    # The block's constraints pick their reference register at each corner on the same extraction as the hand-off
    # script did, so the register and its arrival must be those stated in the stand-alone file.
    measured = {}
    for corner, found in (("slow", block_arrivals), ("fast", fast_arrivals)):
        for pin, (clock, times) in sorted(found.items()):
            entry = stated.get(clock)
            if times is None:
                failures.append(f"no rising arrival of {clock} at its reference register {pin} at the {corner} corner")
            elif entry is None:
                failures.append(f"{alone_name} states no arrival of {clock}, which the block's constraints count from "
                                f"{pin}")
            elif entry[f"{corner} pin"] != pin:
                failures.append(f"{alone_name} states the arrival of {clock} at {entry[f'{corner} pin']}, but the "
                                f"block's constraints count from {pin} at the {corner} corner")
            elif any(abs(value - given) > STATED + EPSILON for value, given in zip(times, entry[corner])):
                failures.append(f"{alone_name}: {clock} arrives at {pin} at {times[0]:.4f} to {times[1]:.4f} ns "
                                f"{corner}, stated {entry[corner][0]:.3f} to {entry[corner][1]:.3f} ns")
            else:
                measured[(clock, corner)] = times
        counted = {clock for clock, _ in found.values()}
        for clock in sorted(set(stated) - counted):
            failures.append(f"{alone_name} states arrivals of {clock}, which the block's constraints do not count "
                            f"from a register at the {corner} corner")

    # PORT DELAYS
    # The one difference accepted between the two files: a delay that the block counts from a reference register is
    # written against the clock port, plus the register's late arrival (-max) or early arrival (-min) for an input and
    # less the early (-max) or late (-min) arrival for an output, at the slow corner for -max and the fast one for -min.
    block_delays = port_delays(block_lines, f"the block's {alone_name}")
    alone_delays = port_delays(alone_lines, alone_name)
    groups = {}
    for key in sorted(set(block_delays) | set(alone_delays)):
        port, kind, side, _, clock, _ = key
        if key not in alone_delays or key not in block_delays:
            where = "the block's constraints" if key not in alone_delays else alone_name
            text = f"{kind} delay -{side} against {clock or 'no clock'} is in {where} only"
            groups.setdefault(text, set()).add(port)
            continue
        value, reference = block_delays[key]
        given, kept = alone_delays[key]
        expected = value
        note = ""
        if reference:
            corner = "slow" if side == "max" else "fast"
            times = measured.get((clock, corner))
            if times is None:
                text = f"{kind} delay -{side} against {clock}: no measured arrival of {clock} at the {corner} corner"
                groups.setdefault(text, set()).add(port)
                continue
            early, late = times
            if kind == "input":
                expected = value + (late if side == "max" else early)
            else:
                expected = value - (early if side == "max" else late)
            note = f" and the {corner} arrival at {reference}"
        if kept or abs(given - expected) > (STEP if reference else 0) + EPSILON:
            text = f"{kind} delay -{side} against {clock}: {given:.3f} ns in {alone_name}"
            text += f" from {kept}" if kept else f", {expected:.4f} ns from the block's {value:.3f} ns{note}"
            groups.setdefault(text, set()).add(port)
    for text, ports in sorted(groups.items()):
        failures.append(f"{text}, on {port_list(ports)}")

    # EXCEPTIONS AND OTHER SETTINGS
    # Both files are read back with propagated clocks (the block's reference registers propagate them once the tree
    # is built), and the stand-alone file keeps set_driving_cell, so no other difference is accepted.
    for group in ("exception", "setting"):
        block_set = Counter(line for line in block_lines if kind_of(line) == group)
        alone_set = Counter(line for line in alone_lines if kind_of(line) == group)
        for line in sorted((block_set - alone_set).elements()):
            failures.append(f"{group} of the block's constraints missing from {alone_name}: {short(line)}")
        for line in sorted((alone_set - block_set).elements()):
            failures.append(f"{group} of {alone_name} not in the block's constraints: {short(line)}")

    # SLACK BY PORT
    # A number cannot carry the credit for the clock path that the reference register shares with the port's own
    # register, so the stand-alone file may give less slack, by at most the figure of the integration notes, and never
    # more than its 1 ps rounding. Setup is compared at the slow corner and hold at the fast one.
    rows = {}
    untimed = {}
    for check, corner in CHECKS:
        block_slacks = records[("block", corner)][1][check]
        alone_slacks = records[("alone", corner)][1][check]
        rows[check], untimed[check] = [], 0
        for port in sorted(set(block_slacks) | set(alone_slacks)):
            if port not in alone_slacks or port not in block_slacks:
                failures.append(f"{check} slack of port {port} at the {corner} corner is reported with "
                                f"{'the block constraints' if port not in alone_slacks else alone_name} only")
                continue
            direction, block_slack, block_reason = block_slacks[port]
            alone_slack, alone_reason = alone_slacks[port][1:]
            if block_slack is None and alone_slack is None and block_reason == alone_reason and \
                    block_reason in UNTIMED:
                untimed[check] += 1
                continue
            if block_slack is None or alone_slack is None:
                texts = [f"{slack:.3f} ns" if slack is not None else ("no path" if reason == "-" else reason)
                         for slack, reason in ((block_slack, block_reason), (alone_slack, alone_reason))]
                failures.append(f"{check} slack of {port}: {texts[0]} with the block's constraints, {texts[1]} with "
                                f"{alone_name}")
                continue
            rows[check].append((alone_slack - block_slack, port, direction, block_slack, alone_slack))
        beyond = {"more": [row for row in rows[check] if row[0] > STEP + EPSILON],
                  "less": [row for row in rows[check] if row[0] < -loss - EPSILON]}
        for word, picked in beyond.items():
            if not picked:
                continue
            _, port, _, block, alone = max(picked, key=lambda row: abs(row[0]))
            bound = f"its {STEP:.3f} ns rounding" if word == "more" else f"the {loss:.3f} ns of the integration notes"
            failures.append(f"{check} slack at the {corner} corner with {alone_name} {word} than with the block's "
                            f"constraints beyond {bound} on {port_list(row[1] for row in picked)}, the most on "
                            f"{port}: {alone:.3f} ns against {block:.3f} ns")
        if not rows[check]:
            failures.append(f"no port has a {check} slack at the {corner} corner")

    # REPORT
    for check, corner in CHECKS:
        table = [f"{'port':20s} {'dir':3s} {'block':>8s} {'alone':>8s} {'alone-block':>11s}"]
        table += [f"{port:20s} {direction:3s} {block:8.4f} {alone:8.4f} {difference:11.4f}"
                  for difference, port, direction, block, alone in sorted(rows[check])]
        (work / f"{mode}_{check}_slack.txt").write_text("\n".join(table) + "\n")
    counts = Counter(kind_of(line) for line in block_lines)
    delays = len({(port, side) for port, _, side, _, _, _ in block_delays})
    print(f"{mode}: read back {len(block_clocks)} clocks, {delays} port delays (by port and side), "
          f"{counts['exception']} exceptions and {counts['setting']} settings from each file")
    for check, corner in CHECKS:
        for direction in ("in", "out"):
            picked = [row for row in rows[check] if row[2] == direction]
            if picked:
                least, most = min(picked), max(picked)
                print(f"{mode}: {check} slack at the {corner} corner of {len(picked)} {direction}puts with "
                      f"{alone_name} less the block's, from {least[0]:+.4f} ns ({least[1]}) to {most[0]:+.4f} ns "
                      f"({most[1]}), bound -{loss:.3f} ns")
        print(f"{mode}: {untimed[check]} ports without a {check} check with both files (constant, unconnected or "
              f"false path)")
    return [f"{mode}: {failure}" for failure in failures]


def main():
    parser = argparse.ArgumentParser(description="Compares each stand-alone SDC with the block's own constraints")
    parser.add_argument("folder", type=Path, help="hand-off views")
    parser.add_argument("--odb", type=Path, required=True, help="routed database of the views")
    parser.add_argument("--slow-libs", nargs="+", type=Path, required=True)
    parser.add_argument("--fast-libs", nargs="+", type=Path, required=True)
    parser.add_argument("--constraints", type=Path, required=True, help="folder of the block's own SDC files")
    parser.add_argument("--notes", type=Path, required=True, help="integration notes that state the slack lost")
    parser.add_argument("--work", type=Path, required=True, help="folder for the sessions' files")
    parser.add_argument("--runner", required=True, help="command that runs a Tcl script of the layout flow")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    arguments = parser.parse_args()

    failures = []
    try:
        loss = stated_loss(arguments.notes)
        for path in [arguments.odb, arguments.folder / "hog_slow.spef", arguments.folder / "hog_fast.spef",
                     *arguments.slow_libs, *arguments.fast_libs,
                     *[arguments.folder / f"hog_{mode}.sdc" for mode in arguments.modes],
                     *[arguments.constraints / f"hog_{mode}.sdc" for mode in arguments.modes]]:
            if not path.is_file():
                raise ValueError(f"missing {path}")
        arguments.work.mkdir(parents=True, exist_ok=True)
        for mode in arguments.modes:
            failures += compare_mode(mode, arguments, loss)
    except (OSError, ValueError, KeyError, IndexError) as error:
        failures.append(f"cannot compare the SDC files: {error}")
    for failure in failures[:60]:
        print(f"FAIL {failure}")
    if len(failures) > 60:
        print(f"FAIL and {len(failures) - 60} more")
    print(f"{' and '.join(arguments.modes)}: {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
