#!/usr/bin/env python3
"""Scale extracted capacitance for a timing corner, as sign-off does."""
import argparse
import re
import sys

# CAPACITANCE COLUMNS
# Rows of the extraction rules read distance, coupling, fringe and resistance, except in RESOVER tables, whose
# rows hold only distances and resistance.
NUMBER = r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*$")


def scale_rules(source, target, factor):
    section = None
    scaled = 0
    lines = []
    for line in open(source):
        words = line.split()
        if len(words) >= 3 and words[0] == "Metal":
            section = words[2]
        row = ROW.match(line)
        if row and section not in (None, "RESOVER"):
            distance, coupling, fringe, resistance = row.groups()
            line = f"{distance} {float(coupling) * factor:.6g} {float(fringe) * factor:.6g} {resistance}\n"
            scaled += 1
        lines.append(line)
    if scaled == 0:
        sys.exit(f"FAIL no capacitance rows found in {source}")
    open(target, "w").writelines(lines)
    print(f"{target}: {scaled} rows scaled by {factor}")


def scale_spef(source, target, factor):
    done = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if not done and line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3:
                    sys.exit(f"FAIL unreadable unit line in {source}: {line.strip()}")
                line = f"*C_UNIT {float(words[1]) * factor:g} {words[2]}\n"
                done = True
            elif not done and line.startswith("*D_NET"):
                break
            writer.write(line)
    if not done:
        sys.exit(f"FAIL no *C_UNIT line ahead of the nets in {source}")
    print(f"{target}: capacitance unit scaled by {factor}")


parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["rules", "spef"])
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("factor", type=float)
arguments = parser.parse_args()
if arguments.kind == "rules":
    scale_rules(arguments.source, arguments.target, arguments.factor)
else:
    scale_spef(arguments.source, arguments.target, arguments.factor)
