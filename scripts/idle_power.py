#!/usr/bin/env python3
"""Standard-cell power of the idle window against the workload window's."""

import argparse
import re
import sys

MARKERS = ("workload_start_ns", "workload_end_ns", "idle_start_ns", "idle_end_ns")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
NUMBER = r"(-?[\d.]+(?:[eE][-+]?\d+)?)"


class CheckError(Exception):
    pass


def read(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def figures(path):
    values = {}
    for line in read(path):
        match = re.match(r"^FIGURE (\w+) " + NUMBER + r"$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def bench_failures(path, lines):
    failures = [line for line in lines if line.startswith("BENCH FAIL") or "%Error" in line]
    if failures:
        raise CheckError(f"{path}: {failures[0]}")


def windows(args):
    lines = read(args.log)
    bench_failures(args.log, lines)
    if "BENCH PASS" not in lines:
        raise CheckError(f"{args.log}: the workload run did not pass")
    values = figures(args.log)
    missing = [name for name in MARKERS if name not in values]
    if missing:
        raise CheckError(f"{args.log}: no FIGURE {', '.join(missing)}")
    if not values["workload_start_ns"] < values["workload_end_ns"] <= values["idle_start_ns"] < values["idle_end_ns"]:
        raise CheckError(f"{args.log}: the windows are out of order: {values}")
    for name in MARKERS:
        print(f"{name}={values[name]:.3f}")
        print(f"{name[:-3]}_ps={round(values[name] * 1000)}")


def runs(args):
    expected = figures(args.markers)

    # a workload window's run stops at its end, before the bench prints the markers
    for path in args.stopped:
        lines = read(path)
        bench_failures(path, lines)
        ends = [line for line in lines if line.startswith("ACTIVITY WINDOW END")]
        if not ends:
            raise CheckError(f"{path}: the run did not reach the end of the workload window")
        end = float(ends[0].split()[-1])
        if abs(end - expected["workload_end_ns"]) > 0.001:
            raise CheckError(f"{path}: stopped at {end} ns, the window ends at {expected['workload_end_ns']} ns")

    for path in args.finished:
        lines = read(path)
        bench_failures(path, lines)
        if "BENCH PASS" not in lines:
            raise CheckError(f"{path}: the gate-level workload run did not pass")
        seen = figures(path)
        for name in MARKERS:
            if seen.get(name) != expected[name]:
                raise CheckError(f"{path}: FIGURE {name} is {seen.get(name)} at gate level and {expected[name]} in RTL")
    print(f"idle power: {len(args.stopped) + len(args.finished)} gate-level runs kept to the RTL run's markers")


def power_report(path):
    """Window -> (groups, annotated pins, unannotated pins) from the power run's log."""
    windows = {}
    window = None
    for line in read(path):
        line = line.strip()
        if re.search(r"\b(Error|ERROR)\b", line):
            raise CheckError(f"{path}: {line}")
        match = re.match(r"^window (\w+)$", line)
        if match:
            window = match.group(1)
            windows[window] = {"groups": {}, "annotated": None, "unannotated": None}
            continue
        if window is None:
            continue
        match = re.match(r"^(\w+)\s+" + r"\s+".join([NUMBER] * 4) + r"\s+[\d.]+%$", line)
        if match and match.group(1) in GROUPS + ("Total",):
            windows[window]["groups"][match.group(1)] = [float(value) for value in match.groups()[1:]]
        match = re.match(r"^Annotated (\d+) pin activities", line)
        if match:
            windows[window]["annotated"] = int(match.group(1))
        match = re.match(r"^unannotated\s+(\d+)$", line)
        if match:
            windows[window]["unannotated"] = int(match.group(1))
    for name in ("workload", "idle"):
        if name not in windows:
            raise CheckError(f"{path}: no power of the {name} window")
        missing = [group for group in GROUPS + ("Total",) if group not in windows[name]["groups"]]
        if missing:
            raise CheckError(f"{path}: the {name} window has no power of {', '.join(missing)}")
        if windows[name]["annotated"] is None or windows[name]["unannotated"] is None:
            raise CheckError(f"{path}: no activity annotation count for the {name} window")
    return windows


def ratio(args):
    values = {}
    for line in read(args.windows) if args.windows else []:
        name, value = line.split("=")
        values[name] = float(value)
    report = power_report(args.power)
    results = {}
    for window in ("workload", "idle"):
        entry = report[window]
        share = entry["annotated"] / max(1, entry["annotated"] + entry["unannotated"])
        if share * 100 < args.min_annotated:
            raise CheckError(f"the {window} window annotated {entry['annotated']} pins and left "
                             f"{entry['unannotated']}, under {args.min_annotated}%")
        cells = sum(entry["groups"][name][3] for name in CELL_GROUPS)
        results[window] = (entry["groups"], cells, share * 100)

    print(f"{'window':<9} {'from ns':>10} {'to ns':>10} {'seq mW':>9} {'comb mW':>9} {'clock mW':>9} "
          f"{'cells mW':>9} {'leak mW':>9} {'macros mW':>9} {'annotated':>9}")
    for window in ("workload", "idle"):
        groups, cells, annotated = results[window]
        leakage = sum(groups[name][2] for name in CELL_GROUPS)
        print(f"{window:<9} {values.get(window + '_start_ns', 0):>10.3f} {values.get(window + '_end_ns', 0):>10.3f} "
              f"{groups['Sequential'][3] * 1e3:>9.3f} {groups['Combinational'][3] * 1e3:>9.3f} "
              f"{groups['Clock'][3] * 1e3:>9.3f} {cells * 1e3:>9.3f} {leakage * 1e3:>9.3f} "
              f"{groups['Macro'][3] * 1e3:>9.3f} {annotated:>8.1f}%")
    workload = results["workload"][1]
    if workload <= 0:
        raise CheckError("the workload window's standard-cell power is not positive")
    share = results["idle"][1] / workload
    print(f"idle power at {args.corner}: {share * 100:.2f}% of the workload's standard-cell power (limit {args.limit * 100:.0f}%)")
    if share > args.limit:
        print("IDLE POWER FAIL")
        return 1
    print("IDLE POWER PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("windows")
    command.add_argument("log")
    command = commands.add_parser("runs")
    command.add_argument("markers")
    command.add_argument("--stopped", nargs="+", default=[])
    command.add_argument("--finished", nargs="+", default=[])
    command = commands.add_parser("ratio")
    command.add_argument("--limit", type=float, required=True)
    command.add_argument("--corner", required=True, help="corner of the cell views that the power run read")
    command.add_argument("--min-annotated", type=float, default=95.0)
    command.add_argument("--windows", help="window markers as written by the windows command")
    command.add_argument("power")
    args = parser.parse_args()
    try:
        return {"windows": windows, "runs": runs, "ratio": ratio}[args.command](args) or 0
    except CheckError as error:
        print(f"idle power: {error}")
        print("IDLE POWER FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
