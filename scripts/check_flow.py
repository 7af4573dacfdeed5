#!/usr/bin/env python3
"""Holds each level's last flow stage to zero negative slack, zero router
violations and zero overflow, unless signoff/pending lists the miss under
the key flow_<figure>_<level>."""
import re
import sys
from pathlib import Path

STAGES = ("metal_eco", "eco", "route", "cts", "place")


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                keys.add(line.split()[0])
    return keys


def last_value(text, pattern):
    found = re.findall(pattern, text)
    if not found:
        return None
    return float(found[-1])


def main(arguments):
    if len(arguments) < 2:
        sys.exit("usage: check_flow.py PNR_ROOT LEVEL [LEVEL ...]")
    root = Path(arguments[0])
    listed = pending_keys(Path("signoff/pending"))
    failures = []
    for level in arguments[1:]:
        stage = next((name for name in STAGES if (root / level / f"{name}.log").exists()), None)
        if stage is None:
            failures.append(f"{level}: no stage log in {root / level}")
            continue
        text = (root / level / f"{stage}.log").read_text(errors="replace")
        figures = {
            "setup": last_value(text, r"worst slack max (-?[0-9.]+)"),
            "hold": last_value(text, r"worst slack min (-?[0-9.]+)") if stage != "place" else 0.0,
        }
        if stage in ("route", "eco", "metal_eco"):
            # the router stops with an error on global-route overflow, so a
            # finished global route means none
            figures["overflow"] = 0.0 if re.search(r"global_route: wall", text) else None
            drc = last_value(text, r"Number of violations = ([0-9]+)")
            figures["drc"] = None if drc is None else -drc
        for name, value in figures.items():
            key = f"flow_{name}_{level}"
            if value is None:
                failures.append(f"{level} {stage}: no {name} figure in the log or report")
            elif value < 0 and key not in listed:
                failures.append(f"{level} {stage}: {name} {value:g} and {key} is not in signoff/pending")
            print(f"{level} {stage} {name} {value}" + ("  (listed)" if key in listed else ""))
    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
