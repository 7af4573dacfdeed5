#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys
from pathlib import Path

LEVELS = ('prach_lane', 'merlin_prach')
MODES = ('func', 'scan_shift')
CORNERS = ('ss', 'tt', 'ff')
ARC_KINDS = ('S', 'H', 'C_max', 'C_min')
HEADER = ['condition', 'port', 'direction', 'clock', 'kind', 'value', 'note']

PERIODS = {
    'func': {'core_clk': 689.6, 'hclk': 2500.0},
    'scan_shift': {'core_clk': 10000.0, 'hclk': 10000.0},
}
SETUP_UNCERTAINTY = {'core_clk': 21.0, 'hclk': 75.0}
HOLD_UNCERTAINTY = 8.0

# Budgets are judged where they are defined: inputs driven by BUFx4
# (condition b), outputs at 4 fF (condition a).
BUDGET_CONDITION = {'S': 'b', 'H': 'b', 'C_max': 'a', 'C_min': 'a'}

AHB_PORTS = ('hsel', 'haddr', 'htrans', 'hwrite', 'hsize', 'hburst', 'hprot', 'hready', 'hwdata',
             'hrdata', 'hreadyout', 'hresp', 'irq', 'hresetn')


DRIVER = 'BUFx4_ASAP7_75t_L'


def tolerance(block_value):
    return max(2.0, 0.005 * abs(block_value))


def driver_delay(kit_dir, corner):
    """Delay of the budget's driver against its load at the smallest input slew, as a function."""
    path = kit_dir / f'asap7sc7p5t_INVBUF_LVT_{corner.upper()}_nldm_220122.lib.gz'
    if not path.is_file():
        raise LibertyError(f'{path} is missing')
    text = gzip.open(path, 'rt').read()
    start = re.search(rf'cell\s*\(\s*"?{DRIVER}"?\s*\)', text)
    if not start:
        raise LibertyError(f'{path} has no cell {DRIVER}')
    end = re.search(r'\n\s*cell\s*\(', text[start.end():])
    body = text[start.end():start.end() + end.start()] if end else text[start.end():]
    tables = []
    for kind in ('cell_rise', 'cell_fall'):
        table = re.search(kind + r'\s*\([^)]*\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);'
                          r'\s*values\s*\(\s*\\?\s*"([^"]*)"', body)
        if not table:
            raise LibertyError(f'{path}: {DRIVER} has no {kind} table')
        loads = [float(value) for value in table.group(2).split(',')]
        delays = [float(value) for value in table.group(3).split(',')]
        tables.append((loads, delays))

    def delay(load):
        worst = 0.0
        for loads, delays in tables:
            position = 1
            while position < len(loads) - 1 and loads[position] < load:
                position += 1
            slope = (delays[position] - delays[position - 1]) / (loads[position] - loads[position - 1])
            worst = max(worst, delays[position - 1] + slope * (load - loads[position - 1]))
        return worst
    return delay


def pin_capacitances(path):
    """Input pin capacitance of a view, by pin name."""
    capacitances = {}
    pin = None
    for line in open(path):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*capacitance\s*:\s*([-\d.eE+]+)\s*;', line)
        if match and pin is not None and pin not in capacitances:
            capacitances[pin] = float(match.group(1))
    return capacitances


# Under the budget's driver the view hangs the port net's whole capacitance
# on the driver, while the block's timer shields part of it behind the net's
# resistance. The two can differ by up to the driver's delay into that
# capacitance, which is added to the tolerance of the input arcs there.
def driver_allowances(handoff_dir, kit_dir, level, mode, corner, failures):
    scope = f'{level} {mode} {corner}'
    view = handoff_dir / level / f'{level}_{mode}_{corner}.lib'
    if not view.is_file():
        failures.add(scope, f'{view} is missing, so the driver allowance is unknown')
        return None
    try:
        delay = driver_delay(kit_dir, corner)
    except LibertyError as error:
        failures.add(scope, str(error))
        return None
    return {pin: delay(capacitance) - delay(0.0) for pin, capacitance in pin_capacitances(view).items()}


def base_name(port):
    return re.sub(r'\[\d+\]$', '', port)


def budget(level, mode, port, clock):
    """Delay outside the block in ps, or None where no budget is given."""
    if mode == 'scan_shift':
        return 2500.0
    base = base_name(port)
    if level == 'prach_lane':
        if base in ('scan_en', 'test_mode', 'scan_in'):
            return 0.25 * PERIODS['func']['core_clk']
        if base in ('rst_n', 'clk_en', 'drain_start', 'drain_valid') or \
                base.startswith(('in_', 'cmd_', 'drain_slot', 'stat_', 'drain_data')):
            return 0.45 * PERIODS['func']['core_clk']
        return None
    if base.startswith('prach_'):
        return 280.0 if clock == 'core_clk' else None
    if base.startswith('report_'):
        return 380.0 if clock == 'core_clk' else None
    if base in AHB_PORTS:
        return 1250.0 if clock == 'hclk' else None
    if port == 'scan_in[8]':
        return 625.0 if clock == 'hclk' else None
    if base == 'scan_in':
        return 172.4 if clock == 'core_clk' else None
    if base in ('scan_en', 'test_mode'):
        return {'core_clk': 172.4, 'hclk': 625.0}[clock]
    return None


def margin(kind, value, period, arrival, limit, clock):
    uncertainty = SETUP_UNCERTAINTY[clock]
    if kind == 'S':
        return period - uncertainty - limit - arrival - value
    if kind == 'C_max':
        return period + arrival - uncertainty - limit - value
    if kind == 'H':
        return arrival - HOLD_UNCERTAINTY - value
    return value - arrival - HOLD_UNCERTAINTY


class Failures:
    def __init__(self):
        self.lines = []

    def add(self, scope, text):
        self.lines.append(f'FAIL {scope}: {text}')


def read_arcs(path, failures, scope):
    """Arcs, mean arrivals and exception lines of one arc file."""
    arcs, arrivals, untimed, bounded = {}, {}, set(), {}
    if not path.is_file():
        failures.add(scope, f'{path} is missing')
        return None
    lines = path.read_text().splitlines()
    if not lines or lines[0].split('\t') != HEADER:
        failures.add(scope, f'{path} has no header line')
        return None
    for number, text in enumerate(lines[1:], start=2):
        fields = text.split('\t')
        if len(fields) != len(HEADER):
            failures.add(scope, f'{path}:{number} can\'t be read: {text!r}')
            continue
        condition, port, direction, clock, kind, value, note = fields
        try:
            if kind in ARC_KINDS and condition in ('a', 'b'):
                arcs[(condition, port, clock, kind)] = (float(value), direction)
            elif kind == 'L' and condition in ('a', 'b'):
                arrivals[(condition, clock)] = float(value)
            elif kind == 'false_path':
                untimed.add(port)
            elif kind == 'max_delay' and condition in ('a', 'b'):
                bounded[(condition, port, clock)] = float(value)
            else:
                raise ValueError(kind)
        except ValueError:
            failures.add(scope, f'{path}:{number} can\'t be read: {text!r}')
    if not arcs:
        failures.add(scope, f'{path} holds no arc')
    return {'arcs': arcs, 'arrivals': arrivals, 'untimed': untimed, 'bounded': bounded}


def compare(level, mode, corner, arc_dir, failures, allowances):
    scope = f'{level} {mode} {corner}'
    block = read_arcs(arc_dir / f'{level}_{mode}_{corner}_block.tsv', failures, scope)
    view = read_arcs(arc_dir / f'{level}_{mode}_{corner}_view.tsv', failures, scope)
    if block is None or view is None:
        return None

    clocks = {key[2] for key in block['arcs']} | {key[2] for key in view['arcs']}
    for condition in ('a', 'b'):
        for clock in sorted(clocks):
            if (condition, clock) not in block['arrivals']:
                failures.add(scope, f'block file has no mean arrival of {clock} in condition {condition}')

    worst_difference = {}
    worst_margin = {}
    counts = collections.Counter()
    for key in sorted(set(block['arcs']) | set(view['arcs'])):
        condition, port, clock, kind = key
        label = f'{kind} {port} {clock} condition {condition}'
        if port in block['untimed']:
            where = 'block' if key in block['arcs'] else 'view'
            failures.add(scope, f'{label}: the {where} times a port that the block\'s false path leaves untimed')
            continue
        if key not in view['arcs']:
            failures.add(scope, f'{label}: arc in the block, not in the view')
            continue
        if key not in block['arcs']:
            failures.add(scope, f'{label}: arc in the view, not in the block')
            continue
        block_value = block['arcs'][key][0]
        view_value = view['arcs'][key][0]
        difference = view_value - block_value
        counts[(kind, condition)] += 1
        group = (kind, condition)
        if group not in worst_difference or abs(difference) > abs(worst_difference[group][0]):
            worst_difference[group] = (difference, port, clock)
        allowed = tolerance(block_value)
        if condition == 'b' and kind in ('S', 'H'):
            if allowances is None or port not in allowances:
                failures.add(scope, f'{label}: no driver allowance for the port')
                continue
            allowed += allowances[port]
        if abs(difference) > allowed:
            failures.add(scope, f'{label}: view {view_value:.2f} against block {block_value:.2f} '
                                f'(difference {difference:+.2f}, allowed {allowed:.2f})')

        if condition != BUDGET_CONDITION[kind]:
            continue
        if any(entry[1] == port for entry in block['bounded']):
            continue
        limit = budget(level, mode, port, clock)
        if limit is None:
            failures.add(scope, f'{label}: no budget is given for this arc')
            continue
        arrival = block['arrivals'].get((condition, clock))
        if arrival is None:
            continue
        period = PERIODS[mode][clock]
        least = min(margin(kind, block_value, period, arrival, limit, clock),
                    margin(kind, view_value, period, arrival, limit, clock))
        if kind not in worst_margin or least < worst_margin[kind][0]:
            worst_margin[kind] = (least, port, clock)
        if least < 0:
            failures.add(scope, f'{label}: misses its budget of {limit:.1f} ps by {-least:.2f} ps')

    for (condition, port, clock), slack in sorted(block['bounded'].items()):
        if condition != 'b':
            continue
        if 'max_delay' not in worst_margin or slack < worst_margin['max_delay'][0]:
            worst_margin['max_delay'] = (slack, port, clock)
        if slack < 0:
            failures.add(scope, f'max_delay {port} {clock}: the block misses its bound by {-slack:.2f} ps')

    for port in sorted(block['untimed']):
        if not any(key[1] == port for key in view['arcs']):
            counts[('untimed', '-')] += 1
    return {'counts': counts, 'difference': worst_difference, 'margin': worst_margin,
            'arrivals': block['arrivals'], 'bounded': block['bounded']}


def print_summary(level, mode, corner, result):
    print(f'{level} {mode} {corner}')
    arrivals = ', '.join(f'{clock} {value:.2f} ({condition})'
                         for (condition, clock), value in sorted(result['arrivals'].items()))
    print(f'  mean clock arrival: {arrivals}')
    print(f'  {"arc":8} {"cond":4} {"arcs":>5}  {"worst view - block":>18}  {"port":24} '
          f'{"least margin":>12}  {"port":24}')
    for kind in ARC_KINDS:
        for condition in ('a', 'b'):
            count = result['counts'].get((kind, condition), 0)
            difference = result['difference'].get((kind, condition))
            text = f'{difference[0]:+18.2f}  {difference[1] + " " + difference[2]:24}' if difference else \
                f'{"-":>18}  {"":24}'
            least = result['margin'].get(kind) if condition == BUDGET_CONDITION[kind] else None
            budget_text = f'{least[0]:12.2f}  {least[1] + " " + least[2]}' if least else ''
            print(f'  {kind:8} {condition:4} {count:5}  {text} {budget_text}')
    if 'max_delay' in result['margin']:
        slack, port, clock = result['margin']['max_delay']
        print(f'  max_delay slack of the block (b): {slack:.2f} ({port} {clock}), held by the block only')
    if result['counts'].get(('untimed', '-')):
        print(f'  false-path ports without an arc, as expected: {result["counts"][("untimed", "-")]}')


class LibertyError(Exception):
    pass


def liberty_groups(text):
    """The cell groups of a Liberty file as {name: (area, {pin: direction})}."""
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = []
    for match in re.finditer(r'\s+|("[^"]*"|[A-Za-z_][\w.\[\]!-]*|-?\d[\w.+-]*|[{}();:,])|(\S)', text):
        if match.group(2):
            line = text.count('\n', 0, match.start()) + 1
            raise LibertyError(f'unexpected {match.group(2)!r} on line {line}')
        if match.group(1):
            tokens.append(match.group(1))
    cells = {}
    stack = []
    position = 0
    types = {}
    current_type = None
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            if not stack:
                raise LibertyError('unbalanced braces')
            stack.pop()
            position += 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == '(':
            end = tokens.index(')', position)
            arguments = [item.strip('"') for item in tokens[position + 2:end] if item != ',']
            following = tokens[end + 1] if end + 1 < len(tokens) else ''
            if following == '{':
                stack.append((token, arguments[0] if arguments else ''))
                if token == 'cell' and len(stack) == 2:
                    cells[arguments[0]] = {'area': None, 'pins': {}, 'buses': {}}
                if token == 'type':
                    current_type = types.setdefault(arguments[0], {})
                position = end + 2
            else:
                position = end + 2 if following == ';' else end + 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == ':':
            value = tokens[position + 2].strip('"') if position + 2 < len(tokens) else ''
            names = [name for name, _ in stack]
            if names[:1] == ['library'] and len(stack) == 2 and names[1] == 'cell' and token == 'area':
                cells[stack[1][1]]['area'] = float(value)
            elif len(stack) >= 3 and names[1] == 'cell' and names[-1] == 'pin' and token == 'direction':
                cells[stack[1][1]]['pins'][stack[-1][1]] = value
            elif len(stack) >= 3 and names[1] == 'cell' and names[-1] == 'bus' and token == 'bus_type':
                cells[stack[1][1]]['buses'][stack[-1][1]] = value
            elif len(stack) >= 3 and names[1] == 'cell' and names[-1] == 'bus' and token == 'direction':
                cells[stack[1][1]]['buses'].setdefault(stack[-1][1] + ':direction', value)
            elif names[-1:] == ['type'] and token in ('bit_from', 'bit_to'):
                types[stack[-1][1]][token] = int(value)
            position += 3
            if position < len(tokens) and tokens[position] == ';':
                position += 1
            continue
        position += 1
    if stack:
        raise LibertyError('unbalanced braces')
    for cell in cells.values():
        for bus, type_name in list(cell['buses'].items()):
            if bus.endswith(':direction'):
                continue
            if type_name not in types:
                raise LibertyError(f'bus {bus} has the unknown type {type_name}')
            first, last = types[type_name]['bit_from'], types[type_name]['bit_to']
            direction = cell['buses'].get(bus + ':direction')
            for index in range(min(first, last), max(first, last) + 1):
                member = f'{bus}[{index}]'
                if member not in cell['pins']:
                    if direction is None:
                        raise LibertyError(f'bus {bus} has no direction')
                    cell['pins'][member] = direction
    return cells


def lef_macro(text, name):
    """Outline area and {pin: direction} of one LEF macro, supply pins left out."""
    match = re.search(rf'^\s*MACRO\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$', text, re.M | re.S)
    if not match:
        raise LibertyError(f'the LEF has no macro {name}')
    body = match.group(1)
    size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', body, re.M)
    if not size:
        raise LibertyError(f'macro {name} has no SIZE')
    pins = {}
    for pin in re.finditer(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', body, re.M | re.S):
        use = re.search(r'^\s*USE\s+(\w+)', pin.group(2), re.M)
        if use and use.group(1).upper() in ('POWER', 'GROUND'):
            continue
        direction = re.search(r'^\s*DIRECTION\s+(\w+)', pin.group(2), re.M)
        pins[pin.group(1)] = direction.group(1).lower() if direction else None
    return float(size.group(1)) * float(size.group(2)), pins


def check_handoff(handoff_dir, failures):
    for level in LEVELS:
        folder = handoff_dir / level
        scope = f'{level} hand-off'
        lef_path = folder / f'{level}.lef'
        lef = None
        if not lef_path.is_file():
            failures.add(scope, f'{lef_path} is missing')
        else:
            try:
                lef = lef_macro(lef_path.read_text(), level)
            except LibertyError as error:
                failures.add(scope, f'{lef_path}: {error}')

        expected = [folder / f'{level}_{mode}_{corner}.lib' for mode in MODES for corner in CORNERS]
        for path in expected:
            if not path.is_file():
                failures.add(scope, f'{path} is missing')
        for path in sorted(set(folder.glob(f'{level}_*.lib')) | {path for path in expected if path.is_file()}):
            try:
                cells = liberty_groups(path.read_text())
            except (LibertyError, ValueError) as error:
                failures.add(scope, f'{path} can\'t be read: {error}')
                continue
            if level not in cells:
                failures.add(scope, f'{path} has no cell {level}')
                continue
            area, pins = cells[level]['area'], cells[level]['pins']
            print(f'{path}: area {area} um2, {len(pins)} signal pins')
            if lef is None:
                continue
            outline, lef_pins = lef
            if area is None or abs(area - outline) > 0.01:
                failures.add(scope, f'{path.name} area {area} differs from the LEF outline {outline:.4f}')
            for pin in sorted(set(pins) - set(lef_pins)):
                failures.add(scope, f'{path.name} pin {pin} is not in the LEF')
            for pin in sorted(set(lef_pins) - set(pins)):
                failures.add(scope, f'LEF pin {pin} is not in {path.name}')
            for pin in sorted(set(pins) & set(lef_pins)):
                if pins[pin] != lef_pins[pin]:
                    failures.add(scope, f'{path.name} pin {pin} is {pins[pin]} but {lef_pins[pin]} in the LEF')

        for mode in MODES:
            path = folder / f'{level}_{mode}.sdc'
            if not path.is_file():
                failures.add(scope, f'{path} is missing')
                continue
            units = [line.strip() for line in path.read_text().splitlines() if re.match(r'\s*set_units\b', line)]
            if not units:
                failures.add(scope, f'{path.name} holds no set_units line')
            else:
                print(f'{path}: {units[0]}')


def main():
    parser = argparse.ArgumentParser(description='Compare the hand-off timing views with the blocks\' own timing.')
    parser.add_argument('--arcs', type=Path, help='folder of LEVEL_MODE_CORNER_block.tsv and _view.tsv')
    parser.add_argument('--handoff', type=Path, help='hand-off folder with LEVEL/LEVEL_MODE_CORNER.lib')
    parser.add_argument('--kit-liberty', type=Path, help='folder of the kit\'s Liberty, for the budget\'s driver')
    parser.add_argument('--shown', type=int, default=10, help='FAIL lines shown per level, mode and corner')
    arguments = parser.parse_args()
    if arguments.arcs is None and arguments.handoff is None:
        parser.error('give --arcs, --handoff or both')
    if arguments.arcs is not None and (arguments.handoff is None or arguments.kit_liberty is None):
        parser.error('--arcs needs --handoff and --kit-liberty for the driver allowance')

    failures = Failures()
    if arguments.handoff is not None:
        check_handoff(arguments.handoff, failures)
    if arguments.arcs is not None:
        for level in LEVELS:
            for mode in MODES:
                for corner in CORNERS:
                    allowances = driver_allowances(arguments.handoff, arguments.kit_liberty, level, mode, corner,
                                                   failures)
                    result = compare(level, mode, corner, arguments.arcs, failures, allowances)
                    if result is not None:
                        print_summary(level, mode, corner, result)

    by_scope = collections.defaultdict(list)
    for line in failures.lines:
        by_scope[line.split(':')[0]].append(line)
    for scope, lines in by_scope.items():
        for line in lines[:arguments.shown]:
            print(line)
        if len(lines) > arguments.shown:
            print(f'{scope}: {len(lines) - arguments.shown} more FAIL lines')
    print(f'check_views: {"FAIL" if failures.lines else "PASS"}, {len(failures.lines)} failures')
    return 1 if failures.lines else 0


if __name__ == '__main__':
    sys.exit(main())
