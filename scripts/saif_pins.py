#!/usr/bin/env python3
"""Net activity of a simulation turned into pin activity for OpenSTA.

The simulator writes one entry a net and does not descend into cells, while
read_saif annotates leaf pins only. Each net's entry is therefore copied to
every cell pin on that net, level by level: the top's cells under the scope,
and each lane's cells under the scope and the lane's instance name. The two
levels may come from different runs (--top-saif, --lane-saif), each with the
other level as RTL.
"""

import argparse
import re
import sys

from netlist import Netlist, NetlistError

ENTRY = re.compile(r"^\((\S+)\s+(\(T0.*\))\)$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_activity(path, scope, lanes):
    """Net activity at the scope and in each lane: {None or lane: {net: text}}, and the header."""
    target = scope.split("/")
    activity = {None: {}}
    activity.update({lane: {} for lane in lanes})
    header = []
    names = []
    open_groups = []
    try:
        handle = open(path)
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                names.append(unescape(line.split(None, 1)[1]))
                open_groups.append("instance")
            elif line == "(NET":
                open_groups.append("net")
            elif line == ")":
                if open_groups and open_groups.pop() == "instance":
                    names.pop()
            elif not names:
                if line.startswith(("(TIMESCALE", "(DURATION", "(DIVIDER", "(SAIFVERSION", "(DIRECTION")):
                    header.append(line)
            else:
                match = ENTRY.match(line)
                if not match:
                    continue
                if names == target:
                    activity[None][unescape(match.group(1))] = match.group(2)
                elif len(names) == len(target) + 1 and names[:-1] == target and names[-1] in lanes:
                    activity[names[-1]][unescape(match.group(1))] = match.group(2)
    if not header:
        raise NetlistError(f"{path}: no SAIF header")
    return activity, header


def pin_entries(netlist, nets, skip):
    """Cell -> [(pin, activity)] for every connected pin of a net with activity."""
    cells = {}
    found = 0
    for net, pins in netlist.connections.items():
        text = nets.get(net[1:] if net.startswith("\\") else net)
        if text is None:
            continue
        for cell, pin, _ in pins:
            if netlist.cells[cell][0] in skip:
                continue
            cells.setdefault(cell[1:] if cell.startswith("\\") else cell, []).append((pin, text))
            found += 1
    return cells, found


def write_cells(out, cells):
    for cell in sorted(cells):
        out.write(f"(INSTANCE {escape(cell)}\n(NET\n")
        for pin, text in cells[cell]:
            out.write(f"({pin} {text})\n")
        out.write(")\n)\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--lane-module", default="prach_lane")
    parser.add_argument("--lanes", required=True, help="space-separated lane instances")
    parser.add_argument("--scope", required=True, help="the design's instance path in the activity file, / between names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-saif", required=True)
    parser.add_argument("--lane-saif", required=True)
    args = parser.parse_args()

    lanes = args.lanes.split()
    try:
        activity, header = read_activity(args.top_saif, args.scope, [])
        if not activity[None]:
            raise NetlistError(f"{args.top_saif}: no net under {args.scope}")
        lane_activity, lane_header = read_activity(args.lane_saif, args.scope, lanes)
        if lane_header != header:
            raise NetlistError(f"{args.top_saif} and {args.lane_saif} cover different windows: "
                               f"{' '.join(header)} against {' '.join(lane_header)}")
        for lane in lanes:
            activity[lane] = lane_activity[lane]
            if not activity[lane]:
                raise NetlistError(f"{args.lane_saif}: no net under {args.scope}/{lane}")
        top = Netlist(args.top)
        lane_netlist = Netlist(args.lane)
    except NetlistError as error:
        print(f"activity: {error}")
        return 1

    with open(args.out, "w") as out:
        out.write("(SAIFILE\n")
        out.write("\n".join(header) + "\n")
        path = args.scope.split("/")
        for name in path:
            out.write(f"(INSTANCE {escape(name)}\n")
        cells, count = pin_entries(top, activity[None], {args.lane_module})
        write_cells(out, cells)
        print(f"activity: {len(activity[None])} top nets on {count} pins of {len(cells)} cells")
        for lane in lanes:
            out.write(f"(INSTANCE {escape(lane)}\n")
            cells, count = pin_entries(lane_netlist, activity[lane], set())
            write_cells(out, cells)
            out.write(")\n")
            print(f"activity: {len(activity[lane])} nets of {lane} on {count} pins of {len(cells)} cells")
        out.write(")\n" * len(path))
        out.write(")\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
