#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

LEVELS = ("prach_lane", "merlin_prach")
MODES = ("func", "scan_shift")
CORNERS = ("SS", "TT", "FF")


def read_report(path):
    slacks = {}
    verdict = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] in ("setup", "hold"):
            slacks[(fields[0], fields[1])] = float(fields[2])
        elif line.startswith("read_netlist: "):
            verdict = line.split()[1].rstrip(",")
    if verdict is None:
        raise ValueError(f"{path}: no verdict line")
    for kind in ("setup", "hold"):
        if (kind, "all") not in slacks:
            raise ValueError(f"{path}: no {kind} slack")
    return slacks, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", type=pathlib.Path, required=True)
    parser.add_argument("--signoff", type=pathlib.Path, default=pathlib.Path("build/signoff"))
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="a level's sign-off run in another folder than --signoff/LEVEL")
    args = parser.parse_args()
    runs = dict(entry.split("=", 1) for entry in args.run)

    corners = [corner for corner in args.corners.split(",") if corner]
    if not set(corners) <= set(CORNERS):
        sys.exit(f"netlist_summary: unknown corner in {args.corners}")

    problems = []
    rows = []
    for level in LEVELS:
        signoff_file = pathlib.Path(runs[level]) / "report.json" if level in runs else args.signoff / level / "report.json"
        try:
            figures = json.loads(signoff_file.read_text())["figures"]
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"netlist_summary: cannot read {signoff_file}: {error}")
        for mode in MODES:
            for corner in corners:
                report = args.reports / f"{level}.{mode}.{corner}.rpt"
                if not report.is_file():
                    problems.append(f"{report} is missing")
                    continue
                try:
                    slacks, verdict = read_report(report)
                except ValueError as error:
                    problems.append(str(error))
                    continue
                if verdict != "PASS":
                    problems.append(f"{report.name}: {verdict}")
                for kind in ("setup", "hold"):
                    key = f"{kind}_slack_{mode}_{corner}_ns"
                    if key not in figures:
                        problems.append(f"{signoff_file} has no {key}")
                        continue
                    signoff = figures[key] * 1000.0
                    read_back = slacks[(kind, "all")]
                    rows.append((level, mode, corner, kind, read_back, signoff, read_back - signoff))

    print(f"{'level':<13} {'mode':<11} {'corner':<6} {'check':<6} {'read ps':>10} {'sign-off ps':>12} {'diff ps':>8}")
    for level, mode, corner, kind, read_back, signoff, difference in rows:
        print(f"{level:<13} {mode:<11} {corner:<6} {kind:<6} {read_back:10.2f} {signoff:12.2f} {difference:8.2f}")
    for problem in problems:
        print(f"FAIL {problem}")
    print("netlist_summary: " + (f"FAIL, {len(problems)} findings" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
