#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from def_reader import LayoutError, is_fill, is_tap, pending_keys, read_def, read_lef_masters


def core_box(layout):
    # A DEF keeps no core box, and the rows stop short of the memories on the
    # north edge, so the core is the die less the rows' margin at its
    # south-west corner, taken on all four sides.
    if not layout["rows"]:
        raise LayoutError("the lane's DEF has no rows")
    left, bottom, right, top = layout["die"]
    margin_x = min(row[0] for row in layout["rows"]) - left
    margin_y = min(row[1] for row in layout["rows"]) - bottom
    return left + margin_x, bottom + margin_y, right - margin_x, top - margin_y


def lane_utilization(layout, masters):
    units = layout["units"]
    area = 0.0
    counted = {"cells": 0, "taps": 0, "macros": 0}
    for name, master, *_ in layout["components"]:
        if is_fill(master):
            continue
        if master not in masters:
            raise LayoutError(f"no LEF size for {master} ({name})")
        kind, width, height = masters[master]
        area += width * height
        if kind.startswith("BLOCK"):
            counted["macros"] += 1
        elif is_tap(master):
            counted["taps"] += 1
        else:
            counted["cells"] += 1
    left, bottom, right, top = core_box(layout)
    core = (right - left) * (top - bottom) / units / units
    return 100.0 * area / core, area, core, (right - left) / units, (top - bottom) / units, counted


def lane_boxes(layout, lane_master, lane_size):
    units = layout["units"]
    width, height = lane_size
    boxes = {}
    for name, master, x, y, orientation in layout["components"]:
        if master != lane_master:
            continue
        if orientation in ("E", "W", "FE", "FW"):
            raise LayoutError(f"{name} is turned ({orientation})")
        boxes[name] = (x / units, y / units, x / units + width, y / units + height)
    return boxes


def cells_in(layout, masters, box):
    """logic cells whose centre lies in the box; fill and taps may stand there"""
    units = layout["units"]
    left, bottom, right, top = box
    found = []
    for name, master, x, y, _ in layout["components"]:
        if is_fill(master) or is_tap(master) or master not in masters:
            continue
        kind, width, height = masters[master]
        if kind.startswith("BLOCK"):
            continue
        x, y = x / units + width / 2, y / units + height / 2
        if left < x < right and bottom < y < top:
            found.append(name)
    return found


def main():
    parser = argparse.ArgumentParser(description="lane utilization, and the channel and spine between the lanes")
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and memory LEFs")
    parser.add_argument("--lane-master", default="prach_lane")
    parser.add_argument("--utilization-pct", type=float, required=True)
    parser.add_argument("--channel-um", type=float, required=True)
    parser.add_argument("--spine-um", type=float, required=True)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    try:
        masters = read_lef_masters(arguments.lef)
        lane = read_def(arguments.lane_def)
        top = read_def(arguments.top_def)
        utilization, area, core, core_width, core_height, counted = lane_utilization(lane, masters)
        die = lane["die"]
        lane_size = ((die[2] - die[0]) / lane["units"], (die[3] - die[1]) / lane["units"])
        boxes = lane_boxes(top, arguments.lane_master, lane_size)
    except LayoutError as error:
        print(f"lane_floorplan: cannot run: {error}")
        return 2
    if len(boxes) != 4:
        print(f"lane_floorplan: cannot run: {len(boxes)} lanes in the top, 4 expected")
        return 2

    listed = pending_keys(Path(arguments.pending))
    failures = []

    def judge(key, good, text):
        if good:
            print(f"ok   {text}")
        elif key in listed:
            print(f"ok   {text}, listed as {key}")
        else:
            print(f"FAIL {text}, and {key} is not in {arguments.pending}")
            failures.append(key)

    # the abstract that the top placed against the routed lane
    if arguments.lane_master in masters:
        _, width, height = masters[arguments.lane_master]
        judge("floorplan_lane_abstract", abs(width - lane_size[0]) < 1e-3 and abs(height - lane_size[1]) < 1e-3,
              f"lane abstract {width:.3f} x {height:.3f} um, routed lane {lane_size[0]:.3f} x {lane_size[1]:.3f} um")

    # lane utilization
    print(f"lane core {core_width:.2f} x {core_height:.2f} um ({core:.1f} um2), "
          f"{counted['cells']} cells, {counted['taps']} taps, {counted['macros']} macros, {area:.1f} um2")
    judge("floorplan_lane_utilization", utilization <= arguments.utilization_pct,
          f"lane utilization {utilization:.2f}% (target {arguments.utilization_pct:g}%)")

    # lanes in a 2x2 array
    print(f"\n{'lane':<8} {'west':>9} {'south':>9} {'east':>9} {'north':>9}  um")
    for name, box in sorted(boxes.items()):
        print(f"{name:<8} " + " ".join(f"{value:>9.3f}" for value in box))
    middle_x = sum(box[0] + box[2] for box in boxes.values()) / 8
    middle_y = sum(box[1] + box[3] for box in boxes.values()) / 8
    quadrant = {}
    for name, box in boxes.items():
        west = box[2] <= middle_x
        south = box[3] <= middle_y
        if not west and box[0] < middle_x or not south and box[1] < middle_y:
            print(f"FAIL {name} straddles the middle of the lane array")
            failures.append("floorplan_lane_array")
            continue
        quadrant[("west" if west else "east", "south" if south else "north")] = name
    if len(quadrant) != 4:
        print(f"lane_floorplan: cannot run: the lanes fill {len(quadrant)} of the four places of a 2x2 array")
        return 1

    # channel between the west and east lanes of each row, and its cells
    print()
    for row in ("north", "south"):
        west = boxes[quadrant[("west", row)]]
        east = boxes[quadrant[("east", row)]]
        channel = east[0] - west[2]
        judge(f"floorplan_channel_{row}", 0 <= channel <= arguments.channel_um + 1e-6,
              f"{row} lanes {channel:.3f} um apart (channel at most {arguments.channel_um:g} um)")
        span = (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))
        crowd = cells_in(top, masters, span) if channel > 0 else []
        judge(f"floorplan_channel_{row}_cells", not crowd,
              f"{len(crowd)} logic cells in the {row} channel" + (f" ({', '.join(crowd[:3])})" if crowd else ""))

    # spine between the north and south lanes of each column
    for column in ("west", "east"):
        south = boxes[quadrant[(column, "south")]]
        north = boxes[quadrant[(column, "north")]]
        spine = north[1] - south[3]
        judge(f"floorplan_spine_{column}", spine >= arguments.spine_um - 1e-6,
              f"{column} lanes {spine:.3f} um apart (spine at least {arguments.spine_um:g} um)")

    print()
    print("lane_floorplan: " + (f"FAIL, {len(failures)} findings" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
