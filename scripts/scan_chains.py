#!/usr/bin/env python3
"""Scan chains traced through both levels' netlists, against each level's scan_chains.txt."""

import argparse
import re
import sys

from netlist import Netlist, NetlistError

BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")


def next_element(netlist, net, index, blocks, depth=0):
    """The next flop, block or end port behind a net, through buffers and
    inverters: (kind, cell, inversions on the way)."""
    if depth > 40:
        return None
    loads = netlist.connections.get(net, [])
    for name, pin, bit_index in loads:
        master = netlist.cells[name][0]
        if pin == "SI" and SCAN_FLOP.match(master):
            return "flop", name, 0
        if master in blocks and pin == "scan_in" and bit_index == index:
            return "block", name, 0
    if net == f"scan_out[{index}]":
        return "port", net, 0
    for name, pin, _ in loads:
        master = netlist.cells[name][0]
        if pin != "A" or not (BUFFERS.match(master) or INVERTERS.match(master)):
            continue
        found = next_element(netlist, netlist.bit(name, "Y", 0), index, blocks, depth + 1)
        if found:
            return found[0], found[1], found[2] + bool(INVERTERS.match(master))
    return None


def trace(netlist, index, blocks):
    """Flops, polarity and blocks from scan_in[index] to scan_out[index]."""
    net = f"scan_in[{index}]"
    flops = 0
    inversions = 0
    passed = []
    while True:
        found = next_element(netlist, net, index, blocks)
        if found is None:
            raise NetlistError(f"{netlist.path}: chain {index} stops at net {net} after {flops} flops")
        kind, name, parity = found
        inversions += parity
        if kind == "port":
            return flops, inversions % 2, passed
        if kind == "flop":
            flops += 1
            inversions += 1
            net = netlist.bit(name, "QN", 0)
        else:
            length, block_parity = blocks[netlist.cells[name][0]][index]
            flops += length
            inversions += block_parity
            passed.append(name)
            net = netlist.bit(name, "scan_out", index)
        if net is None:
            raise NetlistError(f"{netlist.path}: {name} has no output on chain {index}")
        if flops > 1000000:
            raise NetlistError(f"{netlist.path}: chain {index} loops")


def read_report(path):
    """Chain index -> (flop count, blocks) from a flow's scan_chains.txt."""
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        match = re.match(r"^scan_in\[(\d+)\] (\d+) (\S*) blocks=(\S*)", line)
        if not match:
            raise NetlistError(f"{path}:{number}: unparsed line: {line[:80]}")
        index, count, end, blocks = match.groups()
        if end != f"scan_out[{index}]":
            raise NetlistError(f"{path}:{number}: chain {index} ends at '{end}', not at scan_out[{index}]")
        chains[int(index)] = (int(count), [block for block in blocks.split(",") if block])
    if not chains:
        raise NetlistError(f"{path}: no chain")
    return chains


def port_width(netlist, port):
    if port not in netlist.widths:
        raise NetlistError(f"{netlist.path}: no bus port {port}")
    high, low = netlist.widths[port]
    return high - low + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--lane-module", default="prach_lane")
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    errors = []
    try:
        lane = Netlist(args.lane)
        lane_report = read_report(args.lane_chains)
        lane_chains = {}
        for index in range(port_width(lane, "scan_in")):
            length, parity, _ = trace(lane, index, {})
            lane_chains[index] = (length, parity)
            expected = lane_report.get(index, (None, []))[0]
            if expected != length:
                errors.append(f"lane chain {index}: {length} flops in {args.lane}, {expected} in {args.lane_chains}")

        top = Netlist(args.top)
        top_report = read_report(args.top_chains)
        rows = []
        for index in range(port_width(top, "scan_in")):
            length, parity, passed = trace(top, index, {args.lane_module: lane_chains})
            expected, blocks = top_report.get(index, (None, []))
            if expected is None:
                errors.append(f"chain {index}: not in {args.top_chains}")
                continue
            listed = expected + (len(blocks) * lane_report[index][0] if blocks else 0)
            if passed != blocks:
                errors.append(f"chain {index}: passes {','.join(passed) or 'no block'} in {args.top}, "
                              f"{','.join(blocks) or 'no block'} in {args.top_chains}")
            if listed != length:
                errors.append(f"chain {index}: {length} flops traced, {listed} from the scan_chains.txt files")
            rows.append((index, listed, length, parity, passed))
    except NetlistError as error:
        print(f"scan chains: {error}")
        return 1

    print(f"{'chain':>5} {'listed':>7} {'traced':>7}  polarity   blocks")
    for index, listed, length, parity, passed in rows:
        print(f"{index:>5} {listed:>7} {length:>7}  {'inverted' if parity else 'true':<9}  {','.join(passed)}")
    if errors:
        for error in errors:
            print(f"scan chains: {error}")
        return 1

    with open(args.plusargs, "w") as handle:
        handle.write(f"+chains={len(rows)}\n")
        for index, listed, _, parity, _ in rows:
            handle.write(f"+length{index}={listed} +invert{index}={parity}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
