#!/usr/bin/env python3
"""Worst endpoints of the flow's timing against the sign-off command's, side by side."""
import argparse
import sys


def read_flow(path):
    slacks = {}
    for line in open(path):
        check, endpoint, slack = line.rstrip("\n").split("\t")
        slacks[endpoint] = min(float(slack), slacks.get(endpoint, float("inf")))
    if not slacks:
        sys.exit(f"FAIL no endpoints in {path}")
    return slacks


def read_signoff(path, check):
    slacks = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "slack" and words[2] == check:
            endpoint = words[5]
            slacks[endpoint] = min(float(words[4]), slacks.get(endpoint, float("inf")))
    if not slacks:
        sys.exit(f"FAIL no {check} slacks in {path}")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("--check", choices=["setup", "hold"], required=True)
parser.add_argument("--flow", required=True, help="endpoint slacks of the flow")
parser.add_argument("--signoff", required=True, help="sta.tsv of the sign-off run's mode and corner")
parser.add_argument("--count", type=int, default=20)
parser.add_argument("--title", default="")
arguments = parser.parse_args()

flow = read_flow(arguments.flow)
signoff = read_signoff(arguments.signoff, arguments.check)
worst = sorted(signoff, key=signoff.get)[:arguments.count]
missing = [endpoint for endpoint in worst if endpoint not in flow]
if missing:
    sys.exit(f"FAIL {len(missing)} of the {arguments.count} worst sign-off endpoints have no flow slack, "
             f"first {missing[0]}")

width = max(len(endpoint) for endpoint in worst)
rule = "=" * width + " " + " ".join(["=" * 9] * 3)
print(arguments.title)
print()
print(rule)
print(f"{'Endpoint':<{width}} {'Flow':>9} {'Sign-off':>9} {'Diff':>9}")
print(rule)
differences = []
for endpoint in worst:
    difference = flow[endpoint] - signoff[endpoint]
    differences.append(difference)
    print(f"{endpoint:<{width}} {flow[endpoint]:9.3f} {signoff[endpoint]:9.3f} {difference:+9.3f}")
print(rule)
print()
print(f"{arguments.check}: worst flow {min(flow[e] for e in worst):.3f} ns, worst sign-off {signoff[worst[0]]:.3f} ns, "
      f"flow minus sign-off from {min(differences):+.3f} to {max(differences):+.3f} ns, "
      f"mean {sum(differences) / len(differences):+.3f} ns")
