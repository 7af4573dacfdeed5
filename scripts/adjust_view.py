#!/usr/bin/env python3
import argparse
import re
import sys

SCALED_TYPES = {'rising_edge', 'falling_edge', 'combinational', 'combinational_rise',
                'combinational_fall', 'min_clock_tree_path', 'max_clock_tree_path'}
DELAY_TABLES = ('cell_rise', 'cell_fall')


def outline_area(lef_file, cell):
    text = open(lef_file).read()
    macro = re.search(r'^\s*MACRO\s+' + re.escape(cell) + r'\b(.*?)^\s*END\s+' + re.escape(cell) + r'\b',
                      text, re.S | re.M)
    if not macro:
        raise SystemExit(f'adjust_view: no MACRO {cell} in {lef_file}')
    size = re.search(r'\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', macro.group(1))
    if not size:
        raise SystemExit(f'adjust_view: MACRO {cell} in {lef_file} has no SIZE')
    return float(size.group(1)) * float(size.group(2))


def scale_values(line, factor):
    def scaled(match):
        numbers = match.group(1).split(',')
        return '"' + ','.join(f'{float(number) * factor:.3f}' for number in numbers) + '"'
    return re.sub(r'"([-\d.eE+, ]+)"', scaled, line)


def group_name(line):
    match = re.match(r'\s*(\w+)\s*\(([^)]*)\)\s*\{', line)
    return (match.group(1), match.group(2).strip().strip('"')) if match else None


def adjust(lines, late, early, area, drop_pins, counts):
    out = []
    stack = []
    index = 0
    while index < len(lines):
        line = lines[index]
        opened = group_name(line)
        if opened and opened[0] == 'timing':
            depth = 0
            block = []
            while True:
                block.append(lines[index])
                depth += lines[index].count('{') - lines[index].count('}')
                index += 1
                if depth == 0:
                    break
            pin = next((name for kind, name in reversed(stack) if kind in ('pin', 'bus')), '')
            if any(re.fullmatch(pattern, pin) for pattern in drop_pins):
                counts['dropped'] += 1
                continue
            text = ''.join(block)
            kind = re.search(r'timing_type\s*:\s*"?(\w+)"?\s*;', text)
            kind = kind.group(1) if kind else 'combinational'
            if kind in SCALED_TYPES:
                early_group = 'sdf_cond' in text or kind == 'min_clock_tree_path'
                factor = early if early_group else late
                table = None
                in_values = False
                for entry in block:
                    name = group_name(entry)
                    if name:
                        table = name[0]
                    if 'values' in entry and '(' in entry:
                        in_values = True
                    if in_values and table in DELAY_TABLES:
                        entry = scale_values(entry, factor)
                    if in_values and ');' in entry:
                        in_values = False
                    out.append(entry)
                counts['early' if early_group else 'late'] += 1
            else:
                out.extend(block)
            continue
        if opened:
            stack.append(opened)
        if stack and stack[-1][0] == 'cell' and re.match(r'\s*area\s*:', line):
            line = re.sub(r'area\s*:\s*[-\d.eE+]+', f'area : {area:.4f}', line)
            counts['area'] += 1
        closes = line.count('}') - line.count('{') + (1 if opened else 0)
        for _ in range(max(closes, 0)):
            if stack:
                stack.pop()
        out.append(line)
        index += 1
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('raw')
    parser.add_argument('out')
    parser.add_argument('--lef', required=True)
    parser.add_argument('--cell', required=True)
    parser.add_argument('--late', type=float, required=True)
    parser.add_argument('--early', type=float, required=True)
    parser.add_argument('--drop-arcs', nargs='*', default=[], help='pin name patterns whose arcs are removed')
    args = parser.parse_args()

    area = outline_area(args.lef, args.cell)
    lines = open(args.raw).read().splitlines(keepends=True)
    counts = {'late': 0, 'early': 0, 'dropped': 0, 'area': 0}
    out = adjust(lines, args.late, args.early, area, args.drop_arcs, counts)
    if counts['area'] != 1:
        raise SystemExit(f'adjust_view: {args.raw} has {counts["area"]} cell area lines, expected 1')
    if counts['late'] == 0 or counts['early'] == 0:
        raise SystemExit(f'adjust_view: {args.raw}: no late or no early delay arcs found to derate')
    if args.drop_arcs and counts['dropped'] == 0:
        raise SystemExit(f'adjust_view: {args.raw}: no arcs of {" ".join(args.drop_arcs)} to remove')
    note = (f'  /* Clock-to-output and clock tree delays derated by {args.late} late and {args.early} early like '
            f'every other arc; area is the outline ({area:.4f} um2). */\n')
    for position, line in enumerate(out):
        if line.lstrip().startswith('library'):
            out.insert(position + 1, note)
            break
    open(args.out, 'w').write(''.join(out))
    print(f'{args.out}: {counts["late"]} late and {counts["early"]} early delay groups derated, '
          f'{counts["dropped"]} groups removed, area {area:.4f}')


if __name__ == '__main__':
    sys.exit(main())
