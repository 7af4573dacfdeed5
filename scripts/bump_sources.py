#!/usr/bin/env python3
"""Writes the [power] sources of the top: the points where the bump pads land
on the M9 straps of their net, read from the top's DEF."""

import argparse
import re

PAD_UM = 16.0
PITCH_UM = 50.0
STEP_UM = 1.6

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("output")
args = parser.parse_args()

die_width = die_height = None
strap_x = {"VDD": set(), "VSS": set()}
net = None
in_special = False
shape = re.compile(r"(?:ROUTED|NEW) M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
with open(args.def_file) as text:
    for line in text:
        if line.startswith("DIEAREA"):
            fields = line.split()
            die_width, die_height = int(fields[6]) / 1000, int(fields[7]) / 1000
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif in_special:
            name = re.match(r"\s+- (\S+)", line)
            if name:
                net = name.group(1)
            for x1, _, x2, _ in shape.findall(line):
                if net in strap_x:
                    right = int(x1) if x2 == "*" else int(x2)
                    strap_x[net].add(round((int(x1) + right) / 2000, 3))
if die_width is None or not strap_x["VDD"] or not strap_x["VSS"]:
    raise SystemExit(f"bump_sources: no die area or no M9 straps in {args.def_file}")

# pads
# Columns stand 25 um either side of the die centre and every 50 um from
# there; VDD rows lie 25 um above VSS rows.
centre_x, centre_y = die_width / 2, die_height / 2
half = PAD_UM / 2


def pads(row_offset):
    for row in range(-10, 11):
        y = centre_y + row_offset + PITCH_UM * row
        if y - half < 0 or y + half > die_height:
            continue
        for column in range(-10, 11):
            x = centre_x + PITCH_UM / 2 + PITCH_UM * column
            if half <= x <= die_width - half:
                yield x, y


with open(args.output, "w") as out:
    for rail, row_offset in (("VDD", PITCH_UM / 2), ("VSS", 0.0)):
        out.write(f"sources.{rail} = [\n")
        count = 0
        for pad_x, pad_y in pads(row_offset):
            for x in sorted(strap_x[rail]):
                if abs(x - pad_x) > half - STEP_UM / 2 + 1e-6:
                    continue
                points = [(x, round(pad_y - half + STEP_UM / 2 + STEP_UM * step, 3))
                          for step in range(int((PAD_UM - STEP_UM) / STEP_UM + 1e-6) + 1)]
                out.write("  " + ", ".join(f'["M9", {px:.3f}, {py:.3f}]' for px, py in points) + ",\n")
                count += len(points)
        out.write("]\n")
        print(f"bump_sources: {rail}, {count} points")
