#!/usr/bin/env python3
import argparse
import collections
import io
import os
import re
import sys
from decimal import Decimal

# INTERFACE GROUPS
# Port patterns as the functional constraints name them. The clock, budget and uncertainty of each group come from
# the constraints, and every pattern must match pins of the Liberty models.
GROUPS = [
    ('guide stream', 'input', ['guide_tdata[*]', 'guide_tvalid', 'guide_tlast']),
    ('layer stream', 'input', ['layer_tdata[*]', 'layer_tvalid', 'layer_tlast']),
    ('output stream', 'input', ['out_tready']),
    ('register ring', 'input', ['ring_in_data[*]', 'ring_in_valid']),
    ('output stream', 'output', ['out_tdata[*]', 'out_tvalid', 'out_tlast']),
    ('guide stream', 'output', ['guide_tready']),
    ('layer stream', 'output', ['layer_tready']),
    ('register ring', 'output', ['ring_out_data[*]', 'ring_out_valid']),
]
EDGES = ['west', 'east', 'south', 'north']
TSV_HEADER = ['clock', 'sinks', 'mean_ps', 'min_ps', 'max_ps']
EARLY_NOTE = 'Early times stand in the groups with an sdf_cond.'


class InputError(Exception):
    pass


def fail_at(path, line, message):
    raise InputError(f'{path}:{line}: {message}')


def glob_regex(pattern):
    return re.compile(''.join('.*' if c == '*' else '.' if c == '?' else re.escape(c) for c in pattern) + r'\Z')


def bus_split(name):
    match = re.fullmatch(r'(.*)\[(\d+)\]', name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def name_ranges(names):
    buses = collections.OrderedDict()
    for name in names:
        base, bit = bus_split(name)
        buses.setdefault(base, []).append(bit)
    text = []
    for base, bits in buses.items():
        if bits == [None]:
            text.append(base)
            continue
        if None in bits:
            raise InputError(f'{base} is both a bus and a single pin')
        bits.sort()
        runs = []
        for bit in bits:
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        text.append(base + '[' + ','.join(f'{low}:{high}' if low != high else str(low) for low, high in runs) + ']')
    return text


def literal(text):
    return f'``{text}``'


def ps(value):
    return f'{round(value, 1) + 0.0:.1f}'


# LIBERTY
class LibGroup:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attrs = {}
        self.complex = collections.defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIB_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"[^"]*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def lib_tokens(path, text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = LIB_TOKEN.match(text, position)
        if not match:
            fail_at(path, line, f'cannot read {text[position:position + 20]!r}')
        token = match.group(0)
        if not (token[0].isspace() or token.startswith('/*') or token == '\\\n'):
            tokens.append((token, line))
        line += token.count('\n')
        position = match.end()
    return tokens


def read_liberty(path):
    with open(path, encoding='utf-8') as handle:
        text = handle.read()
    tokens = lib_tokens(path, text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail_at(path, tokens[-1][1] if tokens else 1, 'file ends inside a statement')
        token, line = tokens[position]
        if expected is not None and token != expected:
            fail_at(path, line, f'expected {expected!r}, found {token!r}')
        position += 1
        return token, line

    def peek():
        if position >= len(tokens):
            fail_at(path, tokens[-1][1] if tokens else 1, 'file ends inside a statement')
        return tokens[position][0]

    def body(group):
        while True:
            name, line = take()
            if name == '}':
                return
            if not re.fullmatch(r'[A-Za-z_][\w.]*', name):
                fail_at(path, line, f'unexpected {name!r}')
            mark, _ = take()
            if mark == ':':
                value = []
                while peek() != ';':
                    value.append(take()[0])
                take(';')
                group.attrs[name] = ' '.join(value).strip('"')
            elif mark == '(':
                args = []
                while peek() != ')':
                    token, _ = take()
                    if token != ',':
                        args.append(token.strip('"'))
                take(')')
                after, after_line = take()
                if after == '{':
                    child = LibGroup(name, args, line)
                    group.groups.append(child)
                    body(child)
                elif after == ';':
                    group.complex[name].append(args)
                else:
                    fail_at(path, after_line, f'expected {{ or ; after {name}(...), found {after!r}')
            else:
                fail_at(path, line, f'expected : or ( after {name!r}, found {mark!r}')

    name, line = take()
    if name != 'library':
        fail_at(path, line, 'the file does not start with a library group')
    take('(')
    library = LibGroup('library', [take()[0].strip('"')], line)
    take(')')
    take('{')
    body(library)
    if position != len(tokens):
        fail_at(path, tokens[position][1], 'text after the library group')

    time_unit = library.attrs.get('time_unit')
    load_unit = library.complex.get('capacitive_load_unit')
    if time_unit != '1ps':
        raise InputError(f'{path}: time_unit is {time_unit!r}, expected "1ps"')
    if load_unit != [['1', 'fF']]:
        raise InputError(f'{path}: capacitive_load_unit is {load_unit!r}, expected (1,fF)')
    cells = library.children('cell')
    if len(cells) != 1:
        raise InputError(f'{path}: expected one cell, found {len(cells)}')
    library.early_note = EARLY_NOTE in text
    library.path = path
    library.templates = {group.args[0]: group for group in library.children('lu_table_template')}
    library.pins = {}
    for pin in cells[0].groups:
        if pin.kind == 'pin':
            library.pins[pin.args[0]] = pin
        elif pin.kind == 'bus':
            for bit in pin.children('pin'):
                library.pins[bit.args[0]] = bit
    return library


def numbers(text, path, line):
    try:
        return [float(value) for value in text.split(',')]
    except ValueError:
        fail_at(path, line, f'cannot read numbers {text!r}')


class Table:
    def __init__(self, library, group):
        path = library.path
        self.where = f'{path}:{group.line}'
        values = group.complex.get('values')
        if not values or len(values) != 1:
            fail_at(path, group.line, f'{group.kind} has no single values attribute')
        self.values = [numbers(row, path, group.line) for row in values[0]]
        name = group.args[0] if group.args else ''
        self.variables = []
        self.indices = []
        if name == 'scalar':
            if len(self.values) != 1 or len(self.values[0]) != 1:
                fail_at(path, group.line, 'scalar table with more than one value')
            return
        template = library.templates.get(name)
        if template is None:
            fail_at(path, group.line, f'unknown table template {name!r}')
        for axis in (1, 2):
            variable = template.attrs.get(f'variable_{axis}')
            if variable is None:
                break
            index = group.complex.get(f'index_{axis}') or template.complex.get(f'index_{axis}')
            if not index:
                fail_at(path, group.line, f'no index_{axis} for {name}')
            self.variables.append(variable)
            self.indices.append(numbers(index[0][0], path, group.line))
        if len(self.variables) == 1:
            if len(self.values) != 1 or len(self.values[0]) != len(self.indices[0]):
                fail_at(path, group.line, 'table size does not match its index')
            self.values = [[value] for value in self.values[0]]
            self.indices.append([0.0])
            self.variables.append('none')
        elif len(self.values) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in self.values):
            fail_at(path, group.line, 'table size does not match its indices')

    def points(self, fixed):
        # An axis with a fixed value is interpolated linearly, as a timer does. Every point of the other axes counts.
        for variable in self.variables:
            if variable not in fixed and variable != 'none':
                raise InputError(f'{self.where}: unknown table axis {variable}')
        rows = self.values
        if fixed.get(self.variables[1]) is not None:
            rows = [[interpolate(self.indices[1], row, fixed[self.variables[1]], self.where)] for row in rows]
        if fixed.get(self.variables[0]) is not None:
            rows = [[interpolate(self.indices[0], [row[column] for row in rows], fixed[self.variables[0]], self.where)
                     for column in range(len(rows[0]))]]
        return [value for row in rows for value in row]


def interpolate(index, values, target, where):
    if not index[0] <= target <= index[-1]:
        raise InputError(f'{where}: {target:g} is outside the table axis ({index[0]:g} to {index[-1]:g})')
    upper = next(position for position, value in enumerate(index) if value >= target)
    if index[upper] == target or upper == 0:
        return values[upper]
    share = (target - index[upper - 1]) / (index[upper] - index[upper - 1])
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def arc_values(library, timing, kinds, fixed):
    tables = [Table(library, group) for group in timing.groups if group.kind in kinds]
    if len(tables) != len(kinds):
        fail_at(library.path, timing.line, f'timing group lacks one of {", ".join(kinds)}')
    return [value for table in tables for value in table.points(fixed)]


def timing_groups(library, pin_name, clock, timing_type):
    return [timing for timing in library.pins[pin_name].children('timing')
            if timing.attrs.get('related_pin') == clock and timing.attrs.get('timing_type') == timing_type]


def worst_arc(library, pin_names, clock, check, fixed):
    worst = None
    for pin_name in pin_names:
        if check in ('setup', 'hold'):
            timings = timing_groups(library, pin_name, clock, check + '_rising')
            kinds = ('rise_constraint', 'fall_constraint')
        else:
            timings = timing_groups(library, pin_name, clock, 'rising_edge')
            kinds = ('cell_rise', 'cell_fall')
            if len(timings) == 2:
                if not library.early_note:
                    raise InputError(f'{library.path}: {pin_name} has two rising_edge arcs and the file does not say '
                                     'which one is early')
                early = [timing for timing in timings if 'sdf_cond' in timing.attrs]
                if len(early) != 1:
                    raise InputError(f'{library.path}: {pin_name} needs exactly one early rising_edge arc')
                late = [timing for timing in timings if timing not in early]
                if max(arc_values(library, early[0], kinds, fixed)) > max(arc_values(library, late[0], kinds, fixed)):
                    raise InputError(f'{library.path}: the early rising_edge arc of {pin_name} is slower than the late')
                timings = early if check == 'min_output' else late
            elif len(timings) > 2:
                raise InputError(f'{library.path}: {pin_name} has {len(timings)} rising_edge arcs to {clock}')
        if not timings:
            raise InputError(f'{library.path}: {pin_name} has no {check} arc related to {clock}')
        values = [value for timing in timings for value in arc_values(library, timing, kinds, fixed)]
        value = min(values) if check == 'min_output' else max(values)
        if worst is None or (value < worst[0] if check == 'min_output' else value > worst[0]):
            worst = (value, pin_name)
    return worst


# LEF
def read_lef(path):
    with open(path, encoding='utf-8') as handle:
        lines = handle.read().split('\n')
    lef = {'pins': collections.OrderedDict(), 'obs': collections.OrderedDict(), 'dbu': None, 'size': None,
           'macro': None}
    section = None
    pin = None
    shapes = None
    layer = None
    for number, raw in enumerate(lines, 1):
        words = raw.replace(';', ' ; ').split()
        if not words or words[0].startswith('#'):
            continue
        keyword = words[0]
        if keyword == 'DATABASE' and words[1:2] == ['MICRONS']:
            lef['dbu'] = int(words[2])
        elif keyword == 'MACRO':
            if lef['macro'] is not None:
                fail_at(path, number, 'more than one macro')
            lef['macro'] = words[1]
            section = 'macro'
        elif section == 'macro' and keyword == 'SIZE':
            lef['size'] = (words[1], words[3])
        elif section == 'macro' and keyword == 'PIN':
            section = 'pin'
            pin = {'name': words[1], 'use': 'SIGNAL', 'rects': []}
            lef['pins'][words[1]] = pin
        elif section == 'macro' and keyword == 'OBS':
            section = 'obs'
            shapes = None
        elif section == 'pin' and keyword == 'USE':
            pin['use'] = words[1]
        elif section == 'pin' and keyword == 'PORT':
            section = 'port'
            shapes = pin['rects']
            layer = None
        elif section in ('port', 'obs') and keyword == 'LAYER':
            layer = words[1]
            if section == 'obs':
                shapes = lef['obs'].setdefault(layer, [])
        elif section in ('port', 'obs') and keyword == 'RECT':
            if layer is None or len(words) != 6 or words[5] != ';':
                fail_at(path, number, f'cannot read {raw.strip()!r}')
            shapes.append((layer, *(to_dbu(word, lef['dbu'], path, number) for word in words[1:5])))
        elif section in ('port', 'obs') and keyword != 'END':
            fail_at(path, number, f'cannot read {raw.strip()!r}')
        elif keyword == 'END':
            if section in ('port', 'obs') and len(words) == 1:
                section = 'pin' if section == 'port' else 'macro'
            elif section == 'pin' and words[1:2] == [pin['name']]:
                section = 'macro'
            elif section == 'macro' and words[1:2] == [lef['macro']]:
                section = 'done'
    if lef['dbu'] is None or lef['size'] is None or section != 'done':
        raise InputError(f'{path}: no UNITS DATABASE MICRONS or SIZE, or the macro does not end')
    lef['width'] = to_dbu(lef['size'][0], lef['dbu'], path, 0)
    lef['height'] = to_dbu(lef['size'][1], lef['dbu'], path, 0)
    return lef


def to_dbu(text, dbu, path, line):
    if dbu is None:
        fail_at(path, line, 'coordinates before UNITS DATABASE MICRONS')
    value = Decimal(text) * dbu
    if value != value.to_integral_value():
        fail_at(path, line, f'{text} is off the database grid')
    return int(value)


def um(value, dbu, halves=False):
    # Pin centres are kept in half database units, so that they stay exact.
    scale = dbu * 2 if halves else dbu
    text = str(Decimal(value) / Decimal(scale))
    if '.' not in text:
        text += '.0'
    whole, fraction = text.split('.')
    return f'{whole}.{fraction.ljust(3, "0")}'


def pitch(centres, dbu):
    gaps = collections.Counter(b - a for a, b in zip(centres, centres[1:]))
    if not gaps:
        return 'one pin'
    most = max(gaps.items(), key=lambda item: (item[1], -item[0]))[0]
    if len(gaps) == 1:
        return um(most, dbu, halves=True)
    return f'mixed (most often {um(most, dbu, halves=True)})'


def pin_edge(name, rects, lef, path):
    edges = set()
    for _, x0, y0, x1, y1 in rects:
        touch = {'west': x0 == 0, 'east': x1 == lef['width'], 'south': y0 == 0, 'north': y1 == lef['height']}
        edges |= {edge for edge, hit in touch.items() if hit}
    if len(edges) != 1:
        raise InputError(f'{path}: pin {name} touches {sorted(edges) or "no"} die edge(s)')
    return edges.pop()


def union_area(rects):
    xs = sorted({x for _, x0, _, x1, _ in rects for x in (x0, x1)})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((y0, y1) for _, x0, y0, x1, y1 in rects if x0 <= left and x1 >= right)
        covered = 0
        top = None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        area += covered * (right - left)
    return area


# CONSTRAINTS
def tcl_words(text, path, line):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        start = position
        depth = {'{': 0, '[': 0}
        while position < len(text) and (depth['{'] or depth['['] or not text[position].isspace()):
            char = text[position]
            if char in '{[':
                depth[char] += 1
            elif char == '}':
                depth['{'] -= 1
            elif char == ']':
                depth['['] -= 1
            position += 1
        if depth['{'] or depth['[']:
            fail_at(path, line, 'unbalanced braces or brackets')
        words.append(text[start:position])
    return words


def object_list(word, command, path, line):
    match = re.fullmatch(r'\[\s*' + command + r'\s+(\{[^{}]*\}|\S+)\s*\]', word)
    if not match:
        fail_at(path, line, f'expected [{command} ...], found {word!r}')
    return match.group(1).strip('{}').split()


def read_sdc(path):
    with open(path, encoding='utf-8') as handle:
        raw_lines = handle.read().split('\n')
    lines = []
    for number, raw in enumerate(raw_lines, 1):
        if lines and lines[-1][1].endswith('\\'):
            lines[-1] = (lines[-1][0], lines[-1][1][:-1] + ' ' + raw.strip())
        else:
            lines.append((number, raw.strip()))
    clocks = {}
    setup = {}
    hold = {}
    references = {}
    delays = []
    loads = []
    needed = ('create_clock', 'set_clock_uncertainty', 'set_input_delay', 'set_output_delay', 'set_load')
    depth = 0
    for number, line in lines:
        if not line or line.startswith('#'):
            continue
        command = line.split()[0]
        wanted = command in needed or (command == 'set' and 'at_mean_arrival' in line)
        if wanted and depth:
            fail_at(path, number, f'{command} inside a block is not read: {line!r}')
        depth += line.count('{') - line.count('}')
        if not wanted:
            continue
        words = tcl_words(line, path, number)
        if command == 'set' and len(words) == 3 and words[2].startswith('[at_mean_arrival'):
            match = re.fullmatch(r'\[at_mean_arrival\s+(\w+)\]', words[2])
            if not match:
                fail_at(path, number, f'cannot read {line!r}')
            references[words[1]] = match.group(1)
        elif command == 'create_clock':
            options = dict(zip(words[1:-1:2], words[2:-1:2]))
            if len(words) != 6 or set(options) != {'-name', '-period'}:
                fail_at(path, number, f'cannot read {line!r}')
            object_list(words[-1], 'get_ports', path, number)
            clocks[options['-name']] = float(options['-period'])
        elif command == 'set_clock_uncertainty':
            if len(words) != 4 or words[1] not in ('-setup', '-hold'):
                fail_at(path, number, f'cannot read {line!r}')
            for clock in object_list(words[3], 'get_clocks', path, number):
                (setup if words[1] == '-setup' else hold)[clock] = float(words[2])
        elif command == 'set_load':
            if len(words) != 3 or words[2] != '[all_outputs]':
                fail_at(path, number, f'cannot read {line!r}')
            loads.append(float(words[1]))
        elif command in ('set_input_delay', 'set_output_delay'):
            rest = words[1:]
            ports = None
            clock = None
            bounds = None
            value = None
            while rest:
                word = rest.pop(0)
                if word.startswith('{*}$') and word[4:] in references:
                    clock = references[word[4:]]
                elif word == '-clock' and rest:
                    clock = rest.pop(0)
                elif word in ('-max', '-min'):
                    bounds = [word[1:]]
                elif re.fullmatch(r'-?[\d.]+', word) and value is None:
                    value = float(word)
                elif word.startswith('[get_ports') and not rest:
                    ports = object_list(word, 'get_ports', path, number)
                else:
                    fail_at(path, number, f'cannot read {word!r} in {line!r}')
            if clock is None or value is None or ports is None:
                fail_at(path, number, f'no clock or delay in {line!r}')
            for bound in bounds or ['max', 'min']:
                delays.append((command[4:-6], bound, value, clock, ports, number))
    for clock in clocks:
        if clock not in setup or clock not in hold:
            raise InputError(f'{path}: clock {clock} has no setup or hold uncertainty')
    if len(loads) != 1:
        raise InputError(f'{path}: expected one set_load on [all_outputs], found {len(loads)}')
    return {'clocks': clocks, 'setup': setup, 'hold': hold, 'delays': delays, 'load': loads[0], 'path': path}


def port_delays(sdc, pin_name, direction):
    found = {}
    for kind, bound, value, clock, ports, _ in sdc['delays']:
        if kind == direction and any(glob_regex(port).match(pin_name) for port in ports):
            found[bound] = (value, clock)
    if set(found) != {'max', 'min'}:
        raise InputError(f'{sdc["path"]}: {pin_name} has no {direction} delay with -max and -min')
    if found['max'][1] != found['min'][1]:
        raise InputError(f'{sdc["path"]}: {pin_name} has its -max and -min delays on different clocks')
    return found['max'][0], found['min'][0], found['max'][1]


# INSERTION
def read_insertion(path):
    with open(path, encoding='utf-8') as handle:
        lines = handle.read().split('\n')
    if lines and lines[-1] == '':
        lines.pop()
    if not lines or lines[0].split('\t') != TSV_HEADER:
        fail_at(path, 1, f'header is not {" ".join(TSV_HEADER)} (tab-separated)')
    clocks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != 5:
            fail_at(path, number, f'expected 5 tab-separated fields, found {len(fields)}')
        try:
            sinks = int(fields[1])
            mean, low, high = (float(field) for field in fields[2:])
        except ValueError:
            fail_at(path, number, f'cannot read {line!r}')
        if fields[0] in clocks:
            fail_at(path, number, f'clock {fields[0]} given twice')
        if sinks <= 0 or not low <= mean <= high:
            fail_at(path, number, f'needs sinks > 0 and min <= mean <= max: {line!r}')
        clocks[fields[0]] = {'sinks': sinks, 'mean': mean, 'min': low, 'max': high}
    return clocks


# TABLES
def list_table(title, header, rows, widths=None):
    lines = [f'.. list-table:: {title}', '   :header-rows: 1']
    if widths:
        lines.append('   :widths: ' + ' '.join(str(width) for width in widths))
    lines.append('')
    for row in [header] + rows:
        if len(row) != len(header):
            raise AssertionError(f'row {row} does not fit header {header}')
        for column, cell in enumerate(row):
            lines.append(('   * - ' if column == 0 else '     - ') + cell)
    return lines + ['']


def pin_tables(lef, path):
    dbu = lef['dbu']
    groups = collections.OrderedDict((edge, collections.OrderedDict()) for edge in EDGES)
    supplies = []
    for name, pin in lef['pins'].items():
        if not pin['rects']:
            raise InputError(f'{path}: pin {name} has no shapes')
        if pin['use'] in ('POWER', 'GROUND'):
            supplies.append((name, pin))
            continue
        edge = pin_edge(name, pin['rects'], lef, path)
        layers = sorted({rect[0] for rect in pin['rects']})
        x0 = min(rect[1] for rect in pin['rects'])
        y0 = min(rect[2] for rect in pin['rects'])
        x1 = max(rect[3] for rect in pin['rects'])
        y1 = max(rect[4] for rect in pin['rects'])
        along = y0 + y1 if edge in ('west', 'east') else x0 + x1
        groups[edge].setdefault((bus_split(name)[0], ', '.join(layers)), []).append((along, name))

    rows = []
    empty = []
    for edge, edge_groups in groups.items():
        if not edge_groups:
            empty.append(edge)
            rows.append([edge, 'no signal pins', 'none', 'none', 'none', 'none', '0'])
            continue
        # Neighbouring single pins of one interface (the name up to its first underscore) share a row.
        merged = []
        for (base, layers), members in sorted(edge_groups.items(), key=lambda item: min(item[1])):
            single = bus_split(members[0][1])[1] is None and '_' in base
            key = (single, layers, base.split('_')[0])
            if single and merged and merged[-1][0] == key:
                merged[-1][2].extend(members)
            else:
                merged.append([key, layers, list(members)])
        for _, layers, members in merged:
            centres = sorted(along for along, _ in members)
            names = [name for _, name in members]
            rows.append([edge, ', '.join(literal(text) for text in name_ranges(names)), layers,
                         um(centres[0], dbu, True), um(centres[-1], dbu, True), pitch(centres, dbu),
                         str(len(members))])
    lines = ['Signal pins are grouped by bus and layer on each edge. Positions are the centres of the pin shapes, '
             'along the edge from the die origin (y on the west and east edges, x on the south and north edges).', '']
    lines += list_table('Signal pins by die edge', ['edge', 'pins', 'layer', 'from (um)', 'to (um)', 'pitch (um)',
                                                    'count'], rows, [8, 30, 8, 10, 10, 20, 7])
    if empty:
        lines += [f'The {" and ".join(empty)} edge{"s have" if len(empty) > 1 else " has"} no signal pins.', '']
    if not supplies:
        raise InputError(f'{path}: no supply pins (USE POWER or GROUND)')
    rows = []
    for name, pin in supplies:
        for layer in sorted({rect[0] for rect in pin['rects']}):
            rects = [rect for rect in pin['rects'] if rect[0] == layer]
            vertical = all(y1 - y0 >= x1 - x0 for _, x0, y0, x1, y1 in rects)
            widths = sorted({(x1 - x0) if vertical else (y1 - y0) for _, x0, y0, x1, y1 in rects})
            centres = sorted((x0 + x1) if vertical else (y0 + y1) for _, x0, y0, x1, y1 in rects)
            span = (f'x {um(min(r[1] for r in rects), dbu)} to {um(max(r[3] for r in rects), dbu)}, '
                    f'y {um(min(r[2] for r in rects), dbu)} to {um(max(r[4] for r in rects), dbu)}')
            width = um(widths[0], dbu) if len(widths) == 1 else f'{um(widths[0], dbu)} to {um(widths[-1], dbu)}'
            rows.append([literal(name), pin['use'].lower(), layer, str(len(rects)),
                         'vertical' if vertical else 'horizontal', width, pitch(centres, dbu), span])
    lines += list_table('Supply pins', ['pin', 'use', 'layer', 'shapes', 'direction', 'width (um)', 'pitch (um)',
                                        'span (um)'], rows, [6, 7, 6, 7, 9, 9, 9, 30])
    return lines


def keepout_table(lef, path):
    dbu = lef['dbu']
    die = lef['width'] * lef['height']
    if not lef['obs']:
        return ['The abstract has no obstructions.', '']
    described = collections.OrderedDict()
    for layer, rects in lef['obs'].items():
        whole = any(r[1] <= 0 and r[2] <= 0 and r[3] >= lef['width'] and r[4] >= lef['height'] for r in rects)
        if whole:
            text = f'whole block, 0 0 to {um(lef["width"], dbu)} {um(lef["height"], dbu)}'
        else:
            share = 100.0 * union_area(rects) / die
            text = (f'{len(rects)} rectangles within {um(min(r[1] for r in rects), dbu)} '
                    f'{um(min(r[2] for r in rects), dbu)} to {um(max(r[3] for r in rects), dbu)} '
                    f'{um(max(r[4] for r in rects), dbu)}, {share:.1f}% of the die')
        described.setdefault(text, []).append(layer)
    rows = [[', '.join(layers), text] for text, layers in described.items()]
    lines = ['The abstract obstructs these layers. The top level may route over the block only on layers that this '
             'table does not list, and over the free parts of the listed ones.', '']
    return lines + list_table('Obstructions of the abstract', ['layers', 'obstructed area (um)'], rows, [40, 60])


def arc_table(libraries, insertion, sdc, load, clock_slew, data_slew):
    pins = set(libraries['ss'].pins) & set(libraries['ff'].pins)
    if set(libraries['ss'].pins) != set(libraries['ff'].pins):
        raise InputError('the SS and FF models have different pins')
    fixed = {'related_pin_transition': clock_slew, 'input_net_transition': clock_slew,
             'constrained_pin_transition': data_slew, 'total_output_net_capacitance': load}
    rows = []
    misses = []
    covered = set()
    untimed = []
    checks = {'input': [('setup', 'ss'), ('hold', 'ss'), ('hold', 'ff')],
              'output': [('max_output', 'ss'), ('min_output', 'ss'), ('min_output', 'ff')]}
    labels = {'setup': 'setup', 'hold': 'hold', 'max_output': 'max clock to output',
              'min_output': 'min clock to output'}
    for interface, direction, patterns in GROUPS:
        members = []
        for pattern in patterns:
            matched = sorted((name for name in pins if glob_regex(pattern).match(name)), key=bus_split)
            matched = [name for name in matched if libraries['ss'].pins[name].attrs.get('direction') == direction]
            if not matched:
                raise InputError(f'no {direction} pin of the Liberty models matches {pattern} ({interface})')
            members += matched
        covered |= set(members)
        # Pins with no timing arc at all are constant outputs or ignored inputs. They are listed below the table.
        arcless = [name for name in members
                   if not any(libraries[corner].pins[name].children('timing') for corner in libraries)]
        for name in members:
            if name not in arcless and not all(libraries[corner].pins[name].children('timing') for corner in libraries):
                raise InputError(f'{name} has timing arcs in one model only')
        members = [name for name in members if name not in arcless]
        if not members:
            raise InputError(f'no pin of the {interface} {direction} group has timing arcs')
        untimed += arcless
        budgets = {port_delays(sdc, name, direction) for name in members}
        if len(budgets) != 1:
            raise InputError(f'{interface} {direction} pins have different port delays or clocks: {sorted(budgets)}')
        budget, minimum, clock = budgets.pop()
        if clock not in sdc['clocks']:
            raise InputError(f'{sdc["path"]}: clock {clock} has no create_clock')
        period = sdc['clocks'][clock]
        setup_margin = sdc['setup'][clock]
        hold_margin = sdc['hold'][clock]
        name = ', '.join(literal(text) for text in name_ranges(members))
        for check, corner in checks[direction]:
            if clock not in insertion[corner]:
                raise InputError(f'the {corner.upper()} insertion file has no clock {clock}')
            mean = insertion[corner][clock]['mean']
            value, pin = worst_arc(libraries[corner], members, clock, check, fixed)
            limit = {'setup': period - setup_margin - budget - mean,
                     'hold': mean + minimum - hold_margin,
                     'max_output': period - setup_margin - budget + mean,
                     'min_output': mean + hold_margin - minimum}[check]
            slack = value - limit if check == 'min_output' else limit - value
            result = 'met' if slack >= 0 else 'MISS'
            if slack < 0:
                misses.append((f'{interface} {labels[check]} at {corner.upper()}',
                               f'on {pin}: {ps(value)} ps against {">=" if check == "min_output" else "<="} '
                               f'{ps(limit)} ps'))
            rows.append([name, clock, ps(budget), labels[check], corner.upper(), ps(value), literal(pin),
                         ('>= ' if check == 'min_output' else '<= ') + ps(limit), ps(slack), result])
    def slew_text(value, what):
        return f'at {value:g} ps {what} slew' if value is not None else f'over every {what} slew of the table'
    lines = [
        'Each interface arc of the timing models is set against the limit that its port budget puts at the clock '
        'pin. The budgets count from the mean clock arrival at the registers and the arcs from the clock pin, so '
        'the mean insertion delay I of the corner enters each limit. With the period T, the setup and hold '
        'uncertainties U_s and U_h, and the max and min port delays B and b of the functional constraints:', '',
        '* input setup arc ``S <= T - U_s - B - I``',
        '* input hold arc ``H <= I + b - U_h``',
        '* max clock-to-output arc ``D <= T - U_s - B + I``',
        '* min clock-to-output arc ``d >= I + U_h - b``', '',
        'Each figure is the worst over the pins of the group and over rise and fall. Input arcs are read '
        f'{slew_text(clock_slew, "clock pin")} and {slew_text(data_slew, "data pin")}, and clock-to-output arcs '
        f'{slew_text(clock_slew, "clock pin")}, interpolated linearly to the output load of {load:g} fF. Max '
        'clock-to-output comes from the late arcs and min clock-to-output from the early arcs, which the models '
        'mark with an ``sdf_cond``.', '']
    lines += list_table('Interface arcs against the port budgets',
                        ['ports', 'clock', 'budget (ps)', 'check', 'corner', 'worst arc (ps)', 'at pin',
                         'limit (ps)', 'slack (ps)', 'result'], rows, [26, 8, 7, 12, 6, 7, 16, 8, 7, 6])
    if untimed:
        lines += ['Pins of these groups without any timing arc in the models (ignored inputs or constant outputs): ' +
                  ', '.join(literal(text) for text in name_ranges(untimed)) + '.', '']
    others = [name for name in pins if name not in covered and not libraries['ss'].pins[name].attrs.get('clock')]
    if others:
        lines += ['Signal ports not in this table: ' +
                  ', '.join(literal(text) for text in name_ranges(sorted(others, key=bus_split))) + '.', '']
    return lines, misses, len(rows)


def clock_table(libraries, insertion, sdc):
    rows = []
    for clock in sdc['clocks']:
        cells = [literal(clock), ps(sdc['clocks'][clock])]
        for corner in ('ss', 'ff'):
            pin = libraries[corner].pins.get(clock)
            if pin is None:
                raise InputError(f'{libraries[corner].path}: no pin {clock}')
            rise = pin.attrs.get('rise_capacitance')
            fall = pin.attrs.get('fall_capacitance')
            if rise is not None and fall is not None:
                cells.append(f'{float(rise):.3f} / {float(fall):.3f}')
            elif 'capacitance' in pin.attrs:
                cells.append(f'{float(pin.attrs["capacitance"]):.3f}')
            else:
                raise InputError(f'{libraries[corner].path}: pin {clock} has no capacitance')
        for corner in ('ss', 'ff'):
            if clock not in insertion[corner]:
                raise InputError(f'the {corner.upper()} insertion file has no clock {clock}')
        counts = sorted({insertion[corner][clock]['sinks'] for corner in ('ss', 'ff')})
        cells.append(' / '.join(str(count) for count in counts))
        for corner in ('ss', 'ff'):
            figures = insertion[corner][clock]
            cells.append(f'{ps(figures["mean"])} ({ps(figures["min"])} to {ps(figures["max"])})')
        rows.append(cells)
    lines = ['Pin capacitance is given for rise and fall. Insertion delay runs from the clock pin to the register '
             'clock pins, as a mean with the range over the sinks.', '']
    return lines + list_table('Clock pins', ['clock', 'period (ps)', 'capacitance SS (fF)', 'capacitance FF (fF)',
                                             'sinks', 'insertion SS (ps)', 'insertion FF (ps)'], rows,
                              [10, 10, 16, 16, 8, 20, 20])


def check_rst(text):
    try:
        import docutils.core
        import docutils.utils
    except ImportError:
        raise InputError('docutils is needed to check the generated reStructuredText')
    messages = io.StringIO()
    try:
        docutils.core.publish_string(text, writer_name='null', settings_overrides={
            'report_level': 2, 'halt_level': 2, 'warning_stream': messages, 'input_encoding': 'utf-8'})
    except docutils.utils.SystemMessage as error:
        raise InputError(f'the generated text is not clean reStructuredText: {error}')
    if messages.getvalue():
        raise InputError(f'the generated text is not clean reStructuredText: {messages.getvalue()}')


def main():
    parser = argparse.ArgumentParser(description='Write the integration notes\' tables from the hand-off views.')
    parser.add_argument('--lef', required=True, help='abstract of the block')
    parser.add_argument('--ss-lib', required=True, help='timing model at the slow corner')
    parser.add_argument('--ff-lib', required=True, help='timing model at the fast corner')
    parser.add_argument('--ss-clock', required=True, help='clock insertion figures at the slow corner (TSV)')
    parser.add_argument('--ff-clock', required=True, help='clock insertion figures at the fast corner (TSV)')
    parser.add_argument('--sdc', required=True, help='functional constraints with the port budgets')
    parser.add_argument('--load', type=float, help='output load in fF (default: the set_load of the constraints)')
    parser.add_argument('--clock-slew', type=float,
                        help='clock pin slew in ps at which to read the arcs (default: every table point)')
    parser.add_argument('--data-slew', type=float,
                        help='data pin slew in ps at which to read the input arcs (default: every table point)')
    parser.add_argument('--allow-miss', action='store_true', help='exit 0 even when an arc misses its limit')
    parser.add_argument('--out', '-o', required=True, help='reStructuredText file to write')
    options = parser.parse_args()
    for slew in (options.clock_slew, options.data_slew, options.load):
        if slew is not None and slew < 0:
            parser.error('slews and load must not be negative')

    try:
        sdc = read_sdc(options.sdc)
        load = sdc['load'] if options.load is None else options.load
        lef = read_lef(options.lef)
        libraries = {'ss': read_liberty(options.ss_lib), 'ff': read_liberty(options.ff_lib)}
        insertion = {'ss': read_insertion(options.ss_clock), 'ff': read_insertion(options.ff_clock)}
        for clock in sdc['clocks']:
            for corner in ('ss', 'ff'):
                if clock not in insertion[corner]:
                    raise InputError(f'the {corner.upper()} insertion file has no clock {clock}')

        inputs = [options.lef, options.ss_lib, options.ff_lib, options.ss_clock, options.ff_clock, options.sdc]
        lines = ['.. Generated by flow/view_tables.py for make views from the files below. Do not edit.']
        lines += [f'   {path}' for path in inputs] + ['']
        # Each part sits between comment markers, so that the notes can include it where it belongs.
        def part(name, body):
            return [f'.. {name}-start', ''] + body + [f'.. {name}-end', '']
        lines += part('pins', pin_tables(lef, options.lef))
        lines += part('keepouts', keepout_table(lef, options.lef))
        arc_lines, misses, checked = arc_table(libraries, insertion, sdc, load, options.clock_slew, options.data_slew)
        lines += part('arcs', arc_lines)
        lines += part('clocks', clock_table(libraries, insertion, sdc))
        text = '\n'.join(lines).rstrip('\n') + '\n'
        check_rst(text)
    except (InputError, OSError) as error:
        print(f'view_tables: error: {error}', file=sys.stderr)
        return 2

    for name, detail in misses:
        print(f'view_tables: MISS {name} {detail}', file=sys.stderr)
    failed = misses and not options.allow_miss
    if not failed:
        temporary = options.out + '.tmp'
        with open(temporary, 'w', encoding='utf-8') as handle:
            handle.write(text)
        os.replace(temporary, options.out)
    missed = f' ({", ".join(name for name, _ in misses)})' if misses else ''
    print(f'view_tables: {checked} interface checks, {len(misses)} MISS{missed}, '
          + ('not written' if failed else f'wrote {options.out}')
          + (', misses allowed' if misses and options.allow_miss else ''))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
