#!/usr/bin/env python3
import argparse
import re
from collections import Counter
from pathlib import Path

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
SELECT = r"(?:\s*\[\d+(?::\d+)?\])?"
DECLARATION = re.compile(rf"^\s*(?:wire|input|output|reg)\s+(?:\[(\d+):(\d+)\]\s+)?({IDENTIFIER})\s*;", re.MULTILINE)
REGISTER_CELL = re.compile(r"^  \\\$(?:a|s|al)?dff\w*\s.*?^  \);\n", re.MULTILINE | re.DOTALL)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def port_name(bit):
    return "cut_" + re.sub(r"\W", "_", bit)


def pattern_text(pattern):
    # Brackets are taken as they stand, since register names are full of them.
    return re.escape(pattern.replace("/", ".")).replace(r"\*", ".*").replace(r"\?", ".")


def matches(bit, patterns):
    return any(re.fullmatch(pattern_text(pattern), bit) for pattern in patterns)


def add_ports(text, module_start, names, wires=()):
    # New inputs go at the end of the module's port list, and they and new wires are declared right below its header.
    close = text.index(");", module_start)
    declarations = "".join(f"  input {escaped(name)};\n" for name in names)
    declarations += "".join(f"  wire {escaped(name)};\n" for name in wires)
    listed = "".join(f", {escaped(name)}" for name in names)
    return text[:close] + listed + ");\n" + declarations + text[close + 3:]


# GOLDEN
def golden_bits(expression, widths):
    bits = []
    expression = expression.strip()
    if expression.startswith("{"):
        parts = re.findall(rf"{IDENTIFIER}{SELECT}|\d+'[hbdo][0-9a-fA-FxXzZ]+", expression[1:-1])
        for part in parts:
            bits.extend(golden_bits(part, widths))
        return bits
    found = re.fullmatch(rf"({IDENTIFIER})\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
    if not found:
        raise SystemExit(f"FAIL cannot read the register output {expression!r} of the golden")
    name = plain(found.group(1))
    if name not in widths:
        raise SystemExit(f"FAIL the golden declares no wire {name}")
    msb, lsb, vector = widths[name]
    if found.group(2) is not None:
        high = int(found.group(2))
        low = int(found.group(3)) if found.group(3) is not None else high
    else:
        high, low = max(msb, lsb), min(msb, lsb)
    for index in range(high, low - 1, -1):
        bits.append((name, index, f"{name}[{index}]" if vector else name))
    return bits


def cut_golden(text, patterns):
    widths = {}
    for found in DECLARATION.finditer(text):
        name = plain(found.group(3))
        if found.group(1) is None:
            widths[name] = (0, 0, False)
        else:
            widths[name] = (int(found.group(1)), int(found.group(2)), True)

    cut = {}
    pieces = []
    last = 0
    for cell in REGISTER_CELL.finditer(text):
        body = cell.group(0)
        output = re.search(r"\.Q\((.*?)\)\n", body, re.DOTALL)
        if not output:
            raise SystemExit(f"FAIL golden register without a Q connection: {body.splitlines()[0]}")
        bits = golden_bits(output.group(1), widths)
        if not any(matches(bit, patterns) for _, _, bit in bits):
            continue
        # The register keeps its input logic and now drives loose wires; its old nets take the cut inputs.
        loose = []
        for name, index, bit in bits:
            if matches(bit, patterns):
                cut[bit] = (name, index)
                loose.append(f"\\cut_loose.{bit} ")
            else:
                loose.append(f"{escaped(name)} [{index}]" if widths[name][2] else escaped(name))
        pieces.append(text[last:cell.start()])
        pieces.append(body[:output.start(1)] + "{ " + ", ".join(loose) + " }" + body[output.end(1):])
        last = cell.end()
    pieces.append(text[last:])
    text = "".join(pieces)

    assigns = "".join(
        f"  assign {escaped(name)} [{index}] = {port_name(key)};\n" if widths[name][2]
        else f"  assign {escaped(name)} = {port_name(key)};\n"
        for key, (name, index) in sorted(cut.items()))
    end = text.rindex("endmodule")
    text = text[:end] + assigns + text[end:]
    wires = [f"cut_loose.{bit}" for bit in sorted(cut)]
    return add_ports(text, text.index("module "), [port_name(key) for key in sorted(cut)], wires), set(cut)


# CANDIDATE
def module_span(text, module):
    found = re.search(rf"^module {re.escape(module)}\s*\(", text, re.MULTILINE)
    return found.start(), text.index("endmodule", found.start())


def instance_at(text, module, name):
    start, end = module_span(text, module)
    found = re.compile(rf"^  (\S+) {re.escape(escaped(name))}\s*\(\n", re.MULTILINE).search(text, start, end)
    if not found:
        raise SystemExit(f"FAIL module {module} of the candidate has no instance {name}")
    return found


def read_ladder(ladder, patterns, renames):
    registers = {}
    originals = set()
    for line in Path(ladder).read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or len(fields) < 5 or fields[0] in ("stage", "fate"):
            continue
        key = fields[0].replace("/", ".")
        if not matches(key, patterns):
            continue
        if fields[1] != "kept" or fields[3] != "Q" or fields[4] not in ("same", "inverted"):
            raise SystemExit(f"FAIL register {fields[0]} of the candidate is {fields[1]} on pin {fields[3]} "
                             f"with polarity {fields[4]}, and cannot be cut")
        originals.add(key)
        # A register that the candidate renamed is cut under its golden name, so both read one input.
        for old, new in renames:
            if key.startswith(old):
                key = new + key[len(old):]
                break
        registers[key] = (fields[2], fields[4] == "inverted")
    return registers, originals


def cut_candidate(text, ladder, patterns, renames, top, inverter, buffer):
    registers, originals = read_ladder(ladder, patterns, renames)
    defined = set(re.findall(r"^module (\S+?)\s*\(", text, re.MULTILINE))
    uses = Counter(name for name in re.findall(r"^  (\S+) .*\($", text, re.MULTILINE) if name in defined)

    # Walk each register's path down from the top to find the modules that need the new input.
    flops = []
    inputs = {}
    loose_wires = {}
    connections = {}
    for key, (instance, inverted) in sorted(registers.items()):
        levels = instance.split("/")
        module = top
        for level in levels[:-1]:
            child = instance_at(text, module, level).group(1)
            connections.setdefault((module, level), []).append(key)
            module = child
            if uses[module] > 1:
                raise SystemExit(f"FAIL register {key} lies in module {module}, which the candidate uses "
                                 f"{uses[module]} times")
            inputs.setdefault(module, []).append(key)
        flops.append((module, levels[-1], key, inverted))

    # The flip-flop keeps its input logic and drives loose wires, and a buffer or inverter from the new input
    # drives its old nets in the polarity that the register record gives.
    for module, flop, key, inverted in flops:
        found = instance_at(text, module, flop)
        close = text.index("  );\n", found.end())
        body = text[found.end():close]
        pins = dict(re.findall(r"\.(\w+)\((.*?)\),?\n", body))
        unknown = set(pins) - {"Q", "Q_N", "D", "CLK", "RESET_B", "SET_B"}
        if unknown:
            raise SystemExit(f"FAIL flip-flop {flop} of module {module} has pins {sorted(unknown)} that cannot be cut")
        drivers = ""
        for pin, complement in (("Q", inverted), ("Q_N", not inverted)):
            if pins.get(pin, "").strip():
                loose = f"\\cut_loose.{key}.{pin} "
                loose_wires.setdefault(module, []).append(f"cut_loose.{key}.{pin}")
                body = body.replace(f".{pin}({pins[pin]})", f".{pin}({loose})")
                cell, input_pin, output_pin = (inverter if complement else buffer).split(":")
                drivers += (f"  {cell} \\cut_drive.{key}.{pin}  (\n"
                            f"    .{output_pin}({pins[pin]}),\n    .{input_pin}({port_name(key)})\n  );\n")
        text = text[:found.end()] + body + "  );\n" + drivers + text[close + 5:]

    for (parent, level), keys in connections.items():
        found = instance_at(text, parent, level)
        text = text[:found.end()] + "".join(f"    .{port_name(key)}({port_name(key)}),\n" for key in keys) \
            + text[found.end():]
    for module, keys in list(inputs.items()) + [(top, sorted(registers))]:
        text = add_ports(text, module_span(text, module)[0], [port_name(key) for key in keys],
                         loose_wires.pop(module, ()))
    return text, set(registers), originals


def main():
    parser = argparse.ArgumentParser(description="Copies of a golden and a candidate with registers cut into inputs")
    parser.add_argument("--golden", nargs=2, required=True, metavar=("IN", "OUT"))
    parser.add_argument("--candidate", nargs=2, required=True, metavar=("IN", "OUT"))
    parser.add_argument("--ladder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--pattern", action="append", required=True)
    parser.add_argument("--rename", action="append", default=[], metavar="CANDIDATE=GOLDEN",
                        help="name prefix of candidate registers and the golden's name for them")
    parser.add_argument("--inverter", default="sg13g2_inv_1:A:Y", metavar="CELL:INPUT:OUTPUT")
    parser.add_argument("--buffer", default="sg13g2_buf_1:A:X", metavar="CELL:INPUT:OUTPUT")
    args = parser.parse_args()
    patterns = args.pattern
    renames = []
    for rename in args.rename:
        old, separator, new = rename.partition("=")
        if not separator or not old or not new:
            raise SystemExit(f"FAIL rename {rename} is not CANDIDATE=GOLDEN")
        renames.append((old.replace("/", "."), new.replace("/", ".")))

    golden, golden_cut = cut_golden(Path(args.golden[0]).read_text(), patterns)
    candidate, candidate_cut, candidate_names = cut_candidate(Path(args.candidate[0]).read_text(), args.ladder, patterns, renames,
                                             args.top, args.inverter, args.buffer)

    for pattern in patterns:
        if not any(matches(bit, [pattern]) for bit in golden_cut | candidate_names):
            raise SystemExit(f"FAIL free register pattern {pattern} names no register")
    if golden_cut != candidate_cut:
        alone = sorted(golden_cut - candidate_cut)[:5] + sorted(candidate_cut - golden_cut)[:5]
        raise SystemExit(f"FAIL the free registers differ between golden and candidate, such as {', '.join(alone)}")
    if len({port_name(bit) for bit in golden_cut}) != len(golden_cut):
        raise SystemExit("FAIL two free registers give one input name")

    Path(args.golden[1]).write_text(golden)
    Path(args.candidate[1]).write_text(candidate)
    print(f"free registers: {len(golden_cut)} bits cut on both sides by {' '.join(args.pattern)}")


if __name__ == "__main__":
    main()
