#!/usr/bin/env python3
"""Occasion accept and report cycles of the bench's directed run against the model's."""

import argparse
import re
import sys

CASE = re.compile(r"^LATENCY case (\S+) occasions (\d+) reports (\d+) received (\d+) cycles (\d+) skip (\d+)$")
ROW = re.compile(r"^LATENCY (accept|report) (\d+) (-?\d+) (-?\d+)$")
LOADED = re.compile(r"^\[[\d.]+ ns\] case (\S+): \d+ occasions")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--exit-code", type=int, required=True, help="the simulator's exit code")
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print(f"latency: cannot read {args.log}: {error}")
        return 1

    problems = []
    cases = []
    loaded = []
    for number, line in enumerate(lines, 1):
        match = LOADED.match(line)
        if match:
            loaded.append(match.group(1))
        if not line.startswith("LATENCY "):
            continue
        match = CASE.match(line)
        if match:
            name, occasions, reports, received, cycles, skip = match.groups()
            cases.append({"name": name, "occasions": int(occasions), "reports": int(reports),
                          "received": int(received), "cycles": int(cycles), "skip": int(skip), "rows": []})
            continue
        match = ROW.match(line)
        if not match or not cases:
            problems.append(f"{args.log}:{number}: unparsed line: {line}")
            continue
        kind, index, model, bench = match.groups()
        cases[-1]["rows"].append((kind, int(index), int(model), int(bench)))

    print(f"{'case':<16} {'event':<7} {'index':>6} {'model':>8} {'bench':>8}")
    differences = 0
    compared = 0
    for case in cases:
        name = case["name"]
        if not case["cycles"]:
            problems.append(f"case {name}: no expected cycle files (flag 0 of case.hex is clear)")
        if case["skip"]:
            problems.append(f"case {name}: the bench ran with +skip_report_cycles")
        if case["received"] != case["reports"]:
            problems.append(f"case {name}: {case['received']} of {case['reports']} report beats received")
        accepts = [row for row in case["rows"] if row[0] == "accept"]
        if len(accepts) != case["occasions"]:
            problems.append(f"case {name}: {len(accepts)} accept rows for {case['occasions']} occasions")
        for kind, index, model, bench in case["rows"]:
            mark = "" if model == bench else f"  differs by {bench - model:+d}"
            print(f"{name:<16} {kind:<7} {index:>6} {model:>8} {bench:>8}{mark}")
            compared += 1
            differences += model != bench

    for name in loaded:
        if name not in [case["name"] for case in cases]:
            problems.append(f"case {name}: loaded but no table printed")
    if not cases:
        problems.append(f"{args.log}: no table, so the run compared nothing")

    if args.exit_code == 124:
        problems.append("the simulation timed out")
    elif args.exit_code != 0:
        problems.append(f"the simulator exited with {args.exit_code}")
    if "BENCH PASS" not in lines:
        problems.append("the bench did not print BENCH PASS")
    for line in lines:
        if line.startswith("BENCH FAIL"):
            problems.append(line)

    print(f"{compared} cycles compared in {len(cases)} cases, {differences} differ")
    for problem in problems:
        print(f"latency: {problem}")
    if differences or problems:
        print("LATENCY FAIL")
        return 1
    print("LATENCY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
