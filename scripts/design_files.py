#!/usr/bin/env python3
"""Prints the RTL files (or, with --inc, the include folders) of a design JSON."""
import json
import sys
from pathlib import Path

key = "files"
arguments = sys.argv[1:]
if arguments and arguments[0] == "--inc":
    key = "inc"
    arguments = arguments[1:]
if len(arguments) != 1:
    sys.exit("usage: design_files.py [--inc] designs/NAME.json")

design = json.loads(Path(arguments[0]).read_text())
entries = design.get(key) or []
if key == "files":
    missing = [name for name in entries if not Path(name).is_file()]
    if not entries or missing:
        sys.exit(f"design_files.py: {arguments[0]}: missing files {missing or 'list'}")
print(" ".join(entries) if key == "files" else ",".join(entries))
