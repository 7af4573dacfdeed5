#!/usr/bin/env python3
"""Fails when a netlist, DEF, LEF or GDS names a withdrawn memory shape."""
import argparse
import gzip
import re
import sys
from pathlib import Path

TEXT_SUFFIXES = {".v", ".sv", ".def", ".lef", ".lib", ".spice", ".cdl", ".sp"}
LAYOUT_SUFFIXES = {".gds", ".gds2", ".oas"}


def text_of(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*|#[^\n]*", " ", text)


def scan_text(path, shapes):
    findings = []
    text = strip_comments(text_of(path))
    for number, line in enumerate(text.splitlines(), 1):
        for shape in shapes:
            if re.search(r"(?<![\w$])" + re.escape(shape) + r"(?![\w$])", line):
                findings.append(f"{path}:{number}: {shape}: {line.strip()[:100]}")
    return findings


def scan_layout(path, shapes):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    findings = []
    for cell in layout.each_cell():
        for shape in shapes:
            if cell.name == shape or cell.name.startswith(shape + "_") or cell.name.startswith(shape + "$"):
                findings.append(f"{path}: cell {cell.name} ({shape})")
    return findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shape", action="append", required=True, help="withdrawn master name")
    parser.add_argument("files", nargs="*", type=Path)
    args = parser.parse_args()

    if not args.files:
        print("check_withdrawn: no file to check", file=sys.stderr)
        return 2

    findings = []
    errors = 0
    for path in args.files:
        suffix = path.suffixes[-2] if path.suffix == ".gz" and len(path.suffixes) > 1 else path.suffix
        try:
            if suffix in LAYOUT_SUFFIXES:
                findings += scan_layout(path, args.shape)
            elif suffix in TEXT_SUFFIXES:
                findings += scan_text(path, args.shape)
            else:
                print(f"check_withdrawn: {path}: unknown kind of file", file=sys.stderr)
                errors += 1
                continue
        except Exception as error:  # a file that can't be read is a failure, never a pass
            print(f"check_withdrawn: {path}: {error}", file=sys.stderr)
            errors += 1
            continue
        print(f"check_withdrawn: {path} read")

    for finding in findings:
        print(finding)
    if findings or errors:
        print(f"check_withdrawn: FAIL, {len(findings)} withdrawn instances or cells, {errors} unread files")
        return 1
    print(f"check_withdrawn: PASS, {len(args.files)} files hold no {', '.join(args.shape)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
