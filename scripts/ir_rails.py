#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

from def_reader import pending_keys

ITEM = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s*%")
LOG = re.compile(r"Percentage drop\s*:\s*(-?\d+(?:\.\d+)?)\s*%")

# the analysis log rounds to two decimals
LOG_ROUNDING = 0.0051


class ReportError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def level_drops(folder, layout):
    """{net: percent} from the ir check's items, held against ir/NET.log"""
    folder = Path(folder)
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise ReportError(f"{report_path} is missing")
    try:
        report = json.loads(report_path.read_text())
        check = report["checks"]["ir"]
    except (ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{report_path} has no ir check ({error})")
    if check.get("status") not in ("pass", "fail"):
        raise ReportError(f"{report_path}: the ir check ended as {check.get('status')}: {check.get('notes')}")

    if layout:
        recorded = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")]
        if not recorded:
            raise ReportError(f"{report_path} records no DEF among its inputs")
        if sha256(layout) not in recorded:
            raise ReportError(f"{report_path} was made on another layout than {layout}")

    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = ITEM.match(item.get("text", ""))
        if not match:
            raise ReportError(f"{report_path}: unread item {name}: {item.get('text')}")
        drops[name[5:]] = float(match.group(1))

    logs = sorted((folder / "ir").glob("*.log"))
    for log in logs:
        match = LOG.search(log.read_text(errors="replace"))
        if not match:
            raise ReportError(f"{log} has no 'Percentage drop' line")
        net = log.stem
        value = float(match.group(1))
        if net not in drops:
            print(f"note: {folder.name} {net}: no item in report.json, {value}% from {log}")
            drops[net] = value
        elif abs(drops[net] - value) > LOG_ROUNDING:
            raise ReportError(f"{folder.name} {net}: report.json gives {drops[net]}% and {log} {value}%")
    if not drops:
        raise ReportError(f"{folder}: no drop per net in report.json or ir/*.log")
    return drops


def main():
    parser = argparse.ArgumentParser(description="static IR drop per rail, per level and summed over the levels")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "SIGNOFF_DIR", "LIMIT_PCT"))
    parser.add_argument("--layout", nargs=2, action="append", default=[], metavar=("NAME", "DEF"),
                        help="the DEF that each report must have been made on")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--sum-limit-pct", type=float, required=True)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    layouts = dict(arguments.layout)
    listed = pending_keys(Path(arguments.pending))
    failures = []
    drops = {}
    for name, folder, _ in arguments.level:
        try:
            drops[name] = level_drops(folder, layouts.get(name))
        except (ReportError, OSError) as error:
            failures.append(f"{name}: cannot judge: {error}")

    def judge(key, value, limit, text):
        if value <= limit:
            print(f"ok   {text} {value:.3f}% (at most {limit:g}%)")
        elif key in listed:
            print(f"ok   {text} {value:.3f}% (at most {limit:g}%), listed as {key}")
        else:
            failures.append(f"{text} {value:.3f}% is over {limit:g}%, and {key} is not in {arguments.pending}")

    names = [name for name, _, _ in arguments.level]
    print(f"{'rail':<6}" + "".join(f"{name:>14}" for name in names) + f"{'sum':>10}")
    for rail in arguments.rails:
        values = [drops.get(name, {}).get(rail) for name in names]
        shown = [f"{value:>13.3f}%" if value is not None else f"{'-':>14}" for value in values]
        total = sum(value for value in values if value is not None)
        print(f"{rail:<6}" + "".join(shown) + (f"{total:>9.3f}%" if None not in values else f"{'-':>10}"))
    print()
    for rail in arguments.rails:
        values = []
        for name, _, limit in arguments.level:
            if name not in drops:
                continue
            if rail not in drops[name]:
                failures.append(f"{name}: no drop for {rail} in its report")
                continue
            values.append(drops[name][rail])
            judge(f"ir_drop_{name}_{rail}", drops[name][rail], float(limit), f"{name} {rail}")
        if len(values) == len(names):
            judge(f"ir_drop_sum_{rail}", sum(values), arguments.sum_limit_pct, f"{rail} over {' and '.join(names)}")
        else:
            failures.append(f"{rail}: no sum, since a level's drop is missing")

    for failure in failures:
        print("FAIL " + failure)
    print("ir_rails: " + (f"FAIL, {len(failures)} findings" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
