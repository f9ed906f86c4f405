#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

VIEWS = ["hog.gds", "hog.lef", "hog_slow.lib", "hog_fast.lib", "hog.v", "hog.def", "hog.spef", "hog_func.sdc",
         "hog_shift.sdc", "rf_ports.txt"]
CORNERS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}
CELL = "hog"
CLOCK = "clk"


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def read_liberty(path):
    items = liberty_tokens(Path(path).read_text())
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(items):
        word = items[position]
        following = items[position + 1] if position + 1 < len(items) else ""
        if word == "}":
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced closing brace")
            stack.pop()
            position += 1
        elif word == ";":
            position += 1
        elif following == ":":
            if position + 3 >= len(items) or items[position + 3] != ";":
                raise ValueError(f"{path}: cannot parse the attribute {word}")
            stack[-1].attributes[word] = items[position + 2].strip('"')
            position += 4
        elif following == "(":
            if ")" not in items[position:position + 10000]:
                raise ValueError(f"{path}: no closing parenthesis after {word}")
            end = items.index(")", position)
            args = [item.strip('"') for item in items[position + 2:end] if item != ","]
            position = end + 1
            if position < len(items) and items[position] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[word] = args
        else:
            raise ValueError(f"{path}: cannot parse at {word!r}")
    if len(stack) != 1 or len(root.groups) != 1:
        raise ValueError(f"{path}: not one closed library group")
    return root.groups[0]


def liberty_cell(library):
    cells = [cell for cell in library.children("cell") if cell.args == [CELL]]
    if len(cells) != 1:
        raise ValueError(f"library {library.args} has no single cell {CELL}")
    return cells[0]


def liberty_pins(library):
    types = {group.args[0]: group for group in library.children("type")}
    pins = {}
    groups = {}
    for pin in liberty_cell(library).children("pin"):
        pins[pin.args[0]] = pin.attributes.get("direction")
        groups[pin.args[0]] = pin
    for bus in liberty_cell(library).children("bus"):
        name = bus.args[0]
        bus_type = types.get(bus.attributes.get("bus_type"))
        if bus_type is None:
            raise ValueError(f"bus {name} has no type")
        low, high = sorted([int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])])
        for bit in range(low, high + 1):
            pins[f"{name}[{bit}]"] = bus.attributes.get("direction")
        for pin in bus.children("pin"):
            if pin.args[0] not in pins:
                raise ValueError(f"pin {pin.args[0]} lies outside bus {name}")
            pins[pin.args[0]] = pin.attributes.get("direction", bus.attributes.get("direction"))
            groups[pin.args[0]] = pin
    return pins, groups


def clock_to_output(pins, groups):
    # The model writes each arc twice: late delays plainly and early delays in a group with an sdf_cond.
    late = {}
    early = {}
    for name, pin in groups.items():
        if pins[name] != "output":
            continue
        for timing in pin.children("timing"):
            if timing.attributes.get("related_pin") != CLOCK:
                continue
            if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            values = [float(value) for table in timing.groups if table.kind in ("cell_rise", "cell_fall")
                      for row in table.attributes.get("values", []) for value in row.split(",")]
            if not values:
                continue
            if "sdf_cond" in timing.attributes:
                early[name] = min(values + [early.get(name, values[0])])
            else:
                late[name] = max(values + [late.get(name, values[0])])
    return late, early


def minimum_periods(groups):
    periods = {}
    for name, pin in groups.items():
        for timing in pin.children("timing"):
            if timing.attributes.get("timing_type") != "minimum_period":
                continue
            values = [float(value) for table in timing.groups for row in table.attributes.get("values", [])
                      for value in row.split(",")]
            if values:
                periods[name] = max(values + [periods.get(name, values[0])])
    return periods


# LEF AND NETLIST
def read_lef(path):
    pins = {}
    supplies = set()
    macro = None
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != CELL:
            continue
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = None
        elif pin and words[0] == "DIRECTION":
            pins[pin] = words[1].lower()
        elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            supplies.add(pin)
        elif pin and words == ["END", pin]:
            pin = None
        elif words == ["END", CELL]:
            macro = None
    if not pins:
        raise ValueError(f"{path}: no pins of macro {CELL}")
    return {name: direction for name, direction in pins.items() if name not in supplies}, supplies


def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(rf"^module\s+{CELL}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{path}: no module {CELL}")
    ports = {}
    declarations = r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);"
    for direction, high, low, names in re.findall(declarations, module.group(1), re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if high:
                first, last = sorted([int(high), int(low)])
                for bit in range(first, last + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError(f"{path}: module {CELL} declares no ports")
    return ports


def compare_pins(reference_name, reference, other_name, other):
    failures = []
    for name in sorted(set(reference) - set(other))[:10]:
        failures.append(f"pins: {name} of {reference_name} is missing from {other_name}")
    for name in sorted(set(other) - set(reference))[:10]:
        failures.append(f"pins: {name} of {other_name} is missing from {reference_name}")
    for name in sorted(set(reference) & set(other)):
        if reference[name] != other[name]:
            failures.append(f"direction of {name}: {reference[name]} in {reference_name}, {other[name]} in "
                            f"{other_name}")
    return failures


# OTHER FILES
def check_formats(folder):
    failures = []
    if not (folder / "hog.gds").read_bytes()[:4] == b"\x00\x06\x00\x02":
        failures.append("hog.gds does not begin with a GDS header record")
    with open(folder / "hog.spef", errors="replace") as spef:
        head = spef.read(4096)
    if not re.search(rf'^\*DESIGN\s+"?{CELL}"?\s*$', head, re.M):
        failures.append(f"hog.spef names no design {CELL}")
    with open(folder / "hog.def", errors="replace") as layout:
        head = layout.read(4096)
    if not re.search(rf"^DESIGN\s+{CELL}\s*;", head, re.M):
        failures.append(f"hog.def names no design {CELL}")
    return failures


def check_rf_ports(path):
    failures = []
    ports = {corner: set() for corner in CORNERS}
    missed = 0
    for line in Path(path).read_text().splitlines():
        match = re.match(r"(FAIL )?(\w+)\s+port (\d+)", line)
        if not match or match.group(2) not in ports:
            failures.append(f"rf_ports.txt: cannot parse {line!r}")
            continue
        ports[match.group(2)].add(int(match.group(3)))
        missed += bool(match.group(1))
    if not ports["slow"] or ports["slow"] != ports["fast"]:
        failures.append(f"rf_ports.txt: read ports {sorted(ports['slow'])} at slow, {sorted(ports['fast'])} at fast")
    return failures, len(ports["slow"]), missed


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of the routed block")
    parser.add_argument("folder", type=Path)
    folder = parser.parse_args().folder
    try:
        check(folder)
    except (ValueError, KeyError, IndexError) as error:
        print(f"FAIL cannot read the views: {error}")
        sys.exit(1)


def check(folder):
    failures = []
    for view in VIEWS:
        path = folder / view
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"missing or empty: {path}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"{len(failures)} failures")
        sys.exit(1)

    # PINS
    ports = read_netlist(folder / "hog.v")
    lef_pins, lef_supplies = read_lef(folder / "hog.lef")
    failures += compare_pins("hog.v", ports, "hog.lef", lef_pins)
    figures = {}
    periods = {}
    for corner, (voltage, temperature) in CORNERS.items():
        name = f"hog_{corner}.lib"
        library = read_liberty(folder / name)
        pins, groups = liberty_pins(library)
        failures += compare_pins("hog.v", ports, name, pins)
        supplies = {pin.args[0] for pin in liberty_cell(library).children("pg_pin")}
        if supplies != lef_supplies:
            failures.append(f"supply pins: {sorted(supplies)} in {name}, {sorted(lef_supplies)} in hog.lef")

        # corner of the view
        nominal = (float(library.attributes.get("nom_voltage", "nan")),
                   float(library.attributes.get("nom_temperature", "nan")))
        if nominal != (voltage, temperature):
            failures.append(f"{name} is characterized at {nominal[0]} V and {nominal[1]} C, not {voltage} V and "
                            f"{temperature} C")

        periods[corner] = minimum_periods(groups)
        late, early = clock_to_output(pins, groups)
        if not late or not early:
            failures.append(f"{name} has no clock-to-output arc on {CLOCK}")
            continue
        worst = max(late, key=late.get)
        best = min(early, key=early.get)
        figures[corner] = (late[worst], early[best])
        print(f"{corner:5s} {len(late)} outputs on {CLOCK}, clock-to-output late at most {late[worst]:.3f} ns "
              f"({worst}), early at least {early[best]:.3f} ns ({best})")

    # CORNERS
    # A fast view that carries the slow clock-to-output hides hold misses at the level above.
    if len(figures) == 2:
        if figures["fast"][0] >= figures["slow"][0]:
            failures.append(f"clock-to-output: worst late {figures['fast'][0]:.3f} ns in the fast view, not below "
                            f"{figures['slow'][0]:.3f} ns in the slow view")
        if figures["fast"][1] >= figures["slow"][1]:
            failures.append(f"clock-to-output: least early {figures['fast'][1]:.3f} ns in the fast view, not below "
                            f"{figures['slow'][1]:.3f} ns in the slow view")

    # With both corners loaded in one session, the fast view was seen to keep the slow minimum period of each clock.
    if not periods.get("slow") and not periods.get("fast"):
        failures.append("no minimum period of any clock in either view")
    for clock in sorted(set(periods.get("slow", {})) | set(periods.get("fast", {}))):
        slow = periods.get("slow", {}).get(clock)
        fast = periods.get("fast", {}).get(clock)
        if slow is None or fast is None:
            failures.append(f"minimum period of {clock}: in one view only")
            continue
        print(f"{clock:5s} minimum period {slow:.3f} ns slow, {fast:.3f} ns fast")
        if fast >= slow:
            failures.append(f"minimum period of {clock}: {fast:.3f} ns in the fast view, not below {slow:.3f} ns in "
                            f"the slow view")

    # OTHER VIEWS
    failures += check_formats(folder)
    rf_failures, port_count, missed = check_rf_ports(folder / "rf_ports.txt")
    failures += rf_failures
    if missed:
        print(f"note: rf_ports.txt reports {missed} read port slacks below zero")

    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if len(failures) > 50:
        print(f"FAIL and {len(failures) - 50} more")
    print(f"{len(ports)} signal pins, {len(lef_supplies)} supply pins, {port_count} read ports at each corner, "
          f"{len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
