#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

TEST_PORTS = ["scan_*", "test_mode"]
CHECKS = {"setup": "slow", "hold": "fast"}
MODES = {"func": ["func"], "shift": ["shift"], "both": ["func", "shift"]}
SECTION = "Unused and constant ports"
COLUMNS = ["Port", "Mode", "Value", "Reason"]


def read_records(paths):
    records = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            fields = line.split("\t")
            if len(fields) != 7:
                sys.exit(f"FAIL {path}: cannot read {line!r}")
            mode, corner, port, direction, delay, setup, hold = fields
            entry = records.setdefault((mode, port), {"direction": direction, "delay": delay})
            entry[("setup", corner)] = setup
            entry[("hold", corner)] = hold
    return records


# The first entry of the specification that names the port and mode and gives the key binds it.
def specified_budget(entries, port, mode, direction):
    key = "input_ns" if direction == "in" else "output_ns"
    base = re.sub(r"\[\d+\]$", "", port)
    for entry in entries:
        if mode not in entry.get("modes", [mode]):
            continue
        if not fnmatch.fnmatchcase(port, entry["name"]) and not fnmatch.fnmatchcase(base, entry["name"]):
            continue
        if key in entry:
            return float(entry[key][1])
    return None


# UNUSED AND CONSTANT PORTS
# The simple table below the section title of the interface document, one entry a row; a row whose first column is
# empty continues the row above.
def read_listed_ports(path):
    lines = path.read_text().splitlines()
    if SECTION not in lines:
        raise ValueError(f"{path}: no section {SECTION!r}")
    start = lines.index(SECTION) + 2
    borders = []
    for index in range(start, len(lines)):
        if re.fullmatch(r"=+( +=+)+", lines[index]):
            borders.append(index)
            if len(borders) == 3:
                break
        elif not borders and re.fullmatch(r"([-=~^])\1{2,}", lines[index]):
            break
    if len(borders) != 3:
        raise ValueError(f"{path}: no table below {SECTION!r}")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    if lines[borders[1]] != lines[borders[0]] or lines[borders[2]] != lines[borders[0]]:
        raise ValueError(f"{path}: the borders of the table below {SECTION!r} differ")

    def cells(line):
        ends = [span[0] for span in spans[1:]] + [len(line)]
        return [line[begin:end].strip() for (begin, _), end in zip(spans, ends)]

    if cells(lines[borders[0] + 1]) != COLUMNS:
        raise ValueError(f"{path}: the table below {SECTION!r} has the columns {cells(lines[borders[0] + 1])}, "
                         f"not {COLUMNS}")
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        row = cells(line)
        if any(line[begin:end].strip() for begin, end in zip([span[1] for span in spans[:-1]],
                                                            [span[0] for span in spans[1:]])):
            raise ValueError(f"{path}: text between the columns of the table below {SECTION!r}: {line!r}")
        if row[0]:
            rows.append(row)
        elif rows and not any(row[1:-1]):
            rows[-1][-1] = f"{rows[-1][-1]} {row[-1]}".strip()
        else:
            raise ValueError(f"{path}: cannot read the row {line!r} below {SECTION!r}")

    entries = []
    for port, mode, value, reason in rows:
        match = re.fullmatch(r"``(\w+)(?:\[(\d+)(?::(\d+))?\])?``", port)
        if not match or mode not in MODES or value not in ("-", "0", "1") or not reason:
            raise ValueError(f"{path}: cannot read the row {[port, mode, value, reason]} below {SECTION!r}")
        base, high, low = match.groups()
        bits = None
        if high is not None:
            high, low = int(high), int(low if low is not None else high)
            bits = range(min(high, low), max(high, low) + 1)
        entries.append({"text": port.strip("`"), "base": base, "bits": bits, "modes": MODES[mode], "value": value})
    if not entries:
        raise ValueError(f"{path}: the table below {SECTION!r} is empty")
    return entries


def listed_entry(entries, mode, port):
    match = re.fullmatch(r"(.+)\[(\d+)\]", port)
    base, bit = (match.group(1), int(match.group(2))) if match else (port, None)
    for entry in entries:
        if mode not in entry["modes"] or entry["base"] != base:
            continue
        if entry["bits"] is None or (bit is not None and bit in entry["bits"]):
            return entry
    return None


def check_listed_ports(records, entries):
    failures = []
    matched = set()
    modes = {mode for mode, _ in records}
    for (mode, port), entry in sorted(records.items()):
        texts = [text for key, text in entry.items() if isinstance(key, tuple)]
        untimed = sorted({"-" if text == "unconnected" else text.split()[1] for text in texts
                          if text == "unconnected" or re.fullmatch(r"constant [01]", text)})
        listed = listed_entry(entries, mode, port)
        if listed is not None:
            matched.add(id(listed))
        state = "unconnected" if untimed == ["-"] else f"constant {' and '.join(untimed)}"
        if untimed and listed is None:
            failures.append(f"{mode} {port}: {state}, not listed among the unused and constant ports of the "
                            f"interface document")
        elif untimed and untimed != [listed["value"]]:
            failures.append(f"{mode} {port}: {state}, listed with the value {listed['value']} in the interface "
                            f"document")
        elif listed is not None and not untimed:
            timed = sorted(value for value in (slack_value(text) for text in texts) if value is not None)
            found = f"connected and timed, setup and hold slack from {timed[0]:.3f} ns" if timed else \
                f"reported as {', '.join(sorted(set(texts)))}"
            failures.append(f"{mode} {port}: listed as {'unread' if listed['value'] == '-' else 'constant'} in the "
                            f"interface document, but {found}")
    for entry in entries:
        if id(entry) not in matched and modes & set(entry["modes"]):
            failures.append(f"{entry['text']}: listed in the interface document, but no such port is reported")
    return failures


def slack_value(text):
    try:
        return float(text)
    except ValueError:
        return None


def bit_list(indices):
    ranges = []
    for index in sorted(indices, reverse=True):
        if ranges and ranges[-1][1] == index + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ",".join(str(high) if high == low else f"{high}:{low}" for high, low in ranges)


def main():
    parser = argparse.ArgumentParser(description="Tabulates the slack of every port of the block")
    parser.add_argument("records", nargs="+", type=Path)
    parser.add_argument("--limits", type=Path, required=True)
    parser.add_argument("--interface", type=Path, required=True, help="interface document with the unused and "
                        "constant ports")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    entries = tomllib.loads(arguments.limits.read_text()).get("timing", {}).get("port", [])
    records = read_records(arguments.records)
    if not records:
        sys.exit("FAIL no port records")
    try:
        listed = read_listed_ports(arguments.interface)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL {error}")

    # ROWS
    # Bits of a bus share a row when they end alike: timed, or untimed for the same reason.
    groups = {}
    failures = []
    for (mode, port), entry in sorted(records.items()):
        if mode != "func" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in TEST_PORTS):
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        base, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        results = {}
        for check, corner in CHECKS.items():
            text = entry.get((check, corner))
            if text is None:
                failures.append(f"{mode} {port}: no {check} record at the {corner} corner")
                text = "none"
            results[check] = text
            value = slack_value(text)
            if value is not None and value < 0:
                failures.append(f"{mode} {port}: {check} slack {value:.3f} ns at the {corner} corner")
            elif text == "none":
                failures.append(f"{mode} {port}: no timed {check} path at the {corner} corner")

        budget = specified_budget(entries, port, mode, entry["direction"])
        delay = slack_value(entry["delay"])
        source = "spec"
        if budget is None:
            budget, source = delay, "SDC"
        elif delay is None:
            failures.append(f"{mode} {port}: no constrained delay against the {budget:.3f} ns budget")
        elif delay < budget - 1e-6:
            failures.append(f"{mode} {port}: constrained delay {delay:.3f} ns is below the {budget:.3f} ns budget")

        kinds = tuple("slack" if slack_value(results[check]) is not None else results[check] for check in CHECKS)
        group = groups.setdefault((mode, base, entry["direction"], budget, source, kinds), {"bits": [], "worst": {}})
        group["bits"].append(bit)
        for check in CHECKS:
            value = slack_value(results[check])
            held = group["worst"].get(check)
            if value is None:
                group["worst"][check] = (None, results[check], port)
            elif held is None or value < held[0]:
                group["worst"][check] = (value, results[check], port)

    failures += check_listed_ports(records, listed)

    # TABLE
    order = {"func": 0, "shift": 1}
    rows = []
    for key in sorted(groups, key=lambda key: (order.get(key[0], 2), key[1], key[2])):
        bits = [bit for bit in groups[key]["bits"] if bit is not None]
        rows.append((key, bits, f"{key[1]}[{bit_list(bits)}]" if bits else key[1]))
    width = max(len(name) for _, _, name in rows)
    lines = [f"{'mode':6s} {'port':{width}s} {'dir':3s} {'bits':>4s} {'budget':>7s} {'from':4s}  "
             f"{'setup slow':>10s} {'worst bit':18s} {'hold fast':>10s} worst bit"]
    for key, bits, name in rows:
        mode, base, direction, budget, source, _ = key
        group = groups[key]
        budget_text = f"{budget:7.3f}" if budget is not None else f"{'-':>7s}"
        columns = []
        for check in CHECKS:
            value, text, port = group["worst"][check]
            if value is None:
                columns.append(f"{text:>10s} {'':18s}")
            else:
                columns.append(f"{value:10.3f} {port if bits and len(bits) > 1 else '':18s}")
        lines.append(f"{mode:6s} {name:{width}s} {direction:3s} {len(group['bits']):4d} {budget_text} "
                     f"{source if budget is not None else '-':4s}  {' '.join(columns)}".rstrip())
    lines += [f"FAIL {failure}" for failure in failures]
    ports = len({port for (mode, port) in records})
    lines.append(f"{ports} ports, {len(groups)} rows, {len(failures)} failures")
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
