#!/usr/bin/env python3
import argparse
import os
import re
import resource
import shlex
import statistics
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run_commands(folder):
    """The bench's runs as the sign-off command started them, from their recorded command lines."""
    runs = {}
    for path in sorted(Path(folder, "bench").glob("run.*.log.cmd")):
        line = path.read_text().strip()
        match = re.match(r"^cd (\S+) && (.*)$", line)
        if not match:
            fail(f"{path}: unparsed command line {line}")
        runs[path.name[len("run."):-len(".log.cmd")]] = (match.group(1), shlex.split(match.group(2)))
    if not runs:
        fail(f"{folder} holds no bench run")
    return runs


def cpu_seconds(directory, command):
    before = resource.getrusage(resource.RUSAGE_CHILDREN)
    result = subprocess.run(command, cwd=directory, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    after = resource.getrusage(resource.RUSAGE_CHILDREN)
    if result.returncode != 0 or "BENCH PASS" not in result.stdout:
        fail(f"{' '.join(command)} did not pass")
    return after.ru_utime - before.ru_utime + after.ru_stime - before.ru_stime


def main():
    parser = argparse.ArgumentParser(description="CPU time of two benches' runs, one run at a time, alternating")
    parser.add_argument("--reference", required=True, help="sign-off output folder of the reference bench")
    parser.add_argument("--candidate", required=True, help="sign-off output folder of the new bench")
    parser.add_argument("--repeats", type=int, default=3)
    parser.add_argument("--limit", type=float, default=1.10)
    args = parser.parse_args()

    reference = run_commands(args.reference)
    candidate = run_commands(args.candidate)
    # Runs of one name are timed side by side; a run that only one bench has counts in that bench's total.
    common = sorted(reference.keys() & candidate.keys())
    for side, runs, other in (("reference", reference, candidate), ("candidate", candidate, reference)):
        for name in sorted(runs.keys() - other.keys()):
            print(f"run {name} only in the {side}", flush=True)
    totals = {"reference": [], "candidate": []}
    for repeat in range(args.repeats):
        sums = {"reference": 0.0, "candidate": 0.0}
        for name in common:
            for side, runs in (("reference", reference), ("candidate", candidate)):
                sums[side] += cpu_seconds(*runs[name])
        for name in sorted(reference.keys() - candidate.keys()):
            sums["reference"] += cpu_seconds(*reference[name])
        for name in sorted(candidate.keys() - reference.keys()):
            sums["candidate"] += cpu_seconds(*candidate[name])
        for side in sums:
            totals[side].append(sums[side])
        print(f"repeat {repeat + 1}: reference {sums['reference']:.1f} s, candidate {sums['candidate']:.1f} s", flush=True)

    reference_time = statistics.median(totals["reference"])
    candidate_time = statistics.median(totals["candidate"])
    ratio = candidate_time / reference_time
    verdict = "PASS" if ratio <= args.limit else "FAIL"
    print(f"{verdict} bench CPU time {candidate_time:.1f} s ({len(candidate)} runs) against {reference_time:.1f} s "
          f"({len(reference)} runs), "
          f"{(ratio - 1) * 100:+.1f}% (limit {(args.limit - 1) * 100:+.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
