#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(description="functional copy of a layout netlist for eqcheck")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", action="append", default=[], help="output port to take off")
parser.add_argument("--drop", default=r"(TAPCELL|FILLER|DECAP)\w*", help="masters of cells without logic")
args = parser.parse_args()

text = open(args.netlist).read()

for port in args.port:
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", r"wire \1" + port + ";", text)
    if count != 1:
        raise SystemExit(f"equiv_netlist: no output declaration of {port}")

text, dropped = re.subn(r"^\s*" + args.drop + r"\s+\S+\s*\([^;]*\);\n", "", text, flags=re.M)
open(args.output, "w").write(text)
print(f"equiv_netlist: {dropped} cells without logic dropped")
