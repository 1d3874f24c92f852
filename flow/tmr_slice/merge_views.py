#!/usr/bin/env python3
"""Merge the slice's timing models, written over a grid of input slews, into one.

OpenSTA's write_timing_model writes a block's setup and hold constraints as
scalars and its clock-to-output arcs over the output load alone, each at the
input slews set when it runs, and without derates. views_grid.tcl writes one
model for each pair of a clock slew (at clk) and a data slew (at every other
input), and beside it the constraints of each input measured with the
derates (a .tsv: port, setup rise, setup fall, hold rise, hold fall, in ps).
This script takes the model at zero slews as the frame and replaces

  - each setup and hold constraint with a table over the constrained pin's
    slew (the data slew) and the related pin's slew (the clock slew), from
    the measured constraints,
  - each clock-to-output arc with a table over the clock's slew and the load,
  - each clock-tree path with a table over the clock's slew,

and gives every input pin a max_transition at the grid's edge (the clock
pin the last clock slew, every other input the last data slew), so that
the top's repair and sign-off keep each slice pin inside the tables.

The grid's models must agree in every other line; any line that differs, a
missing point, a port without a measured constraint where the model has an
arc, or an unparsed line stops the merge with an error.

Usage: merge_views.py --corner SS --clk-slews "0 20 40 80"
                      --data-slews "0 40 80 160 320" --grid DIR --out FILE
                      [--clock-pin clk]
"""
import argparse
import re
import sys

BLOCK_RE = re.compile(r'^(\s*)(\w+)\((scalar|template_1)\) \{\s*$')
INDEX_RE = re.compile(r'^\s*index_1\("([^"]*)"\);\s*$')
VALUES_RE = re.compile(r'^\s*values\("([^"]*)"\);\s*$')
PIN_RE = re.compile(r'^\s*pin\("([^"]+)"\) \{\s*$')
TYPE_RE = re.compile(r'^\s*timing_type : (\w+);\s*$')
TEMPLATE_END = 'lu_table_template(template_1) {'
DIRECTION_RE = re.compile(r'^(\s*)direction : (input|output|inout);\s*$')


class MergeError(Exception):
    pass


def read_model(path):
    """Return (lines, blocks): blocks maps the index of a table's first line
    to (pin, timing_type, name, template, index, values, end line index)."""
    try:
        with open(path) as handle:
            lines = handle.read().split('\n')
    except OSError as error:
        raise MergeError(f'cannot read {path}: {error}')
    blocks = {}
    pin = None
    timing_type = None
    i = 0
    while i < len(lines):
        line = lines[i]
        match = PIN_RE.match(line)
        if match:
            pin = match.group(1)
            timing_type = None
        match = TYPE_RE.match(line)
        if match:
            timing_type = match.group(1)
        match = BLOCK_RE.match(line)
        if match and pin is not None:
            name, template = match.group(2), match.group(3)
            j = i + 1
            index = None
            match = INDEX_RE.match(lines[j])
            if match:
                index = [float(v) for v in match.group(1).split(',')]
                j += 1
            match = VALUES_RE.match(lines[j])
            if not match:
                raise MergeError(f'{path}:{j + 1}: no values line in {name}')
            values = [float(v) for v in match.group(1).split(',')]
            j += 1
            if lines[j].strip() != '}':
                raise MergeError(f'{path}:{j + 1}: table {name} does not end')
            if (template == 'scalar') != (index is None):
                raise MergeError(f'{path}:{i + 1}: table {name} has the wrong index')
            if template == 'template_1' and index is None:
                raise MergeError(f'{path}:{i + 1}: table {name} has no index')
            if index is not None and len(index) != len(values):
                raise MergeError(f'{path}:{i + 1}: table {name} has {len(values)} values for {len(index)} points')
            if template == 'scalar' and len(values) != 1:
                raise MergeError(f'{path}:{i + 1}: scalar {name} has {len(values)} values')
            if timing_type is None:
                raise MergeError(f'{path}:{i + 1}: table {name} outside a timing group')
            blocks[i] = (pin, timing_type, name, template, index, values, j)
            i = j
        i += 1
    return lines, blocks


def same_frame(base, other, path):
    """The models must differ in table values alone."""
    base_lines, base_blocks = base
    lines, blocks = other
    if len(lines) != len(base_lines) or sorted(blocks) != sorted(base_blocks):
        raise MergeError(f'{path}: not the same frame as the zero-slew model')
    skip = set()
    for start, block in blocks.items():
        base_block = base_blocks[start]
        if block[:4] != base_block[:4] or block[4] != base_block[4]:
            raise MergeError(f'{path}:{start + 1}: table differs in kind from the zero-slew model')
        skip.update(range(start, block[6] + 1))
    for n, (a, b) in enumerate(zip(base_lines, lines)):
        if n in skip or a.strip().startswith('comment'):
            continue
        if a != b:
            raise MergeError(f'{path}:{n + 1}: line differs from the zero-slew model: {b.strip()!r}')


CHECK_COLUMN = {('setup_rising', 'rise_constraint'): 0, ('setup_rising', 'fall_constraint'): 1,
                ('hold_rising', 'rise_constraint'): 2, ('hold_rising', 'fall_constraint'): 3}


def read_checks(path):
    """Return {port: [setup rise, setup fall, hold rise, hold fall]}, None where
    the port has no such check."""
    try:
        with open(path) as handle:
            lines = handle.read().split('\n')
    except OSError as error:
        raise MergeError(f'cannot read {path}: {error}')
    checks = {}
    ended = False
    for n, line in enumerate(lines):
        if not line.strip():
            continue
        if line == 'end':
            ended = True
            continue
        fields = line.split('\t')
        if ended or len(fields) != 5:
            raise MergeError(f'{path}:{n + 1}: unparsed line: {line!r}')
        try:
            checks[fields[0]] = [None if v == 'none' else float(v) for v in fields[1:]]
        except ValueError:
            raise MergeError(f'{path}:{n + 1}: unparsed line: {line!r}')
    if not ended:
        raise MergeError(f'{path}: no end line')
    return checks


def fmt(values):
    return ', '.join(f'{v:.5f}' for v in values)


def limit_slews(lines, clock_pin, clk_edge, data_edge):
    """Give each input pin a max_transition at the grid's edge; return the
    lines and the number of data pins and clock pins limited."""
    out = []
    pin = None
    data_pins = 0
    clock_pins = 0
    for n, line in enumerate(lines):
        if 'max_transition' in line:
            raise MergeError(f'line {n + 1}: the zero-slew model already has a max_transition')
        out.append(line)
        match = PIN_RE.match(line)
        if match:
            pin = match.group(1)
            continue
        match = DIRECTION_RE.match(line)
        if match and pin is not None:
            if match.group(2) == 'inout':
                raise MergeError(f'{pin}: inout pins are not known to the merge')
            if match.group(2) == 'input':
                edge = clk_edge if pin == clock_pin else data_edge
                out.append(f'{match.group(1)}max_transition : {edge:.5f};')
                if pin == clock_pin:
                    clock_pins += 1
                else:
                    data_pins += 1
            pin = None
    if clock_pins != 1:
        raise MergeError(f'the model has {clock_pins} input pins named {clock_pin}, not one')
    if data_pins == 0:
        raise MergeError('the model has no data input pins')
    return out, data_pins, clock_pins


def merge(corner, clk_slews, data_slews, grid, out, clock_pin='clk'):
    if len(clk_slews) < 2 or len(data_slews) < 2:
        raise MergeError('a grid needs at least two clock and two data slews')
    if clk_slews != sorted(clk_slews) or data_slews != sorted(data_slews):
        raise MergeError('slews must rise')
    models = {}
    checks = {}
    for c in clk_slews:
        for d in data_slews:
            path = f'{grid}/tmr_slice_{corner}_c{c:g}_d{d:g}.lib'
            models[(c, d)] = read_model(path)
            checks[(c, d)] = read_checks(path[:-4] + '.tsv')
    base = models[(clk_slews[0], data_slews[0])]
    if clk_slews[0] != 0 or data_slews[0] != 0:
        raise MergeError('the grid must start at zero slew')
    for (c, d), model in models.items():
        same_frame(base, model, f'{grid}/tmr_slice_{corner}_c{c:g}_d{d:g}.lib')
    base_lines, base_blocks = base
    if not base_blocks:
        raise MergeError('the zero-slew model has no tables')
    # The clock-to-output tables keep the load index of the model's own
    # template, and the three new templates go before it.
    load_index = None
    for n, line in enumerate(base_lines):
        if line.strip() == TEMPLATE_END:
            match = INDEX_RE.match(base_lines[n + 2]) if n + 2 < len(base_lines) else None
            if not match or base_lines[n + 1].strip() != 'variable_1 : total_output_net_capacitance;':
                raise MergeError('template_1 of the zero-slew model is not a table over the load')
            load_index = [float(v) for v in match.group(1).split(',')]
    if load_index is None:
        raise MergeError('the zero-slew model has no template_1')
    counts = {}
    out_lines = []
    i = 0
    while i < len(base_lines):
        line = base_lines[i]
        if i not in base_blocks:
            out_lines.append(line)
            i += 1
            continue
        pin, timing_type, name, template, index, values, end = base_blocks[i]
        indent = BLOCK_RE.match(line).group(1)
        inner = indent + '  '
        if timing_type in ('setup_rising', 'hold_rising'):
            if template != 'scalar':
                raise MergeError(f'{pin}: {timing_type} {name} is not a scalar')
            column = CHECK_COLUMN.get((timing_type, name))
            if column is None:
                raise MergeError(f'{pin}: {timing_type} has an unknown table {name}')
            rows = []
            for d in data_slews:
                row = []
                for c in clk_slews:
                    measured = checks[(c, d)].get(pin)
                    if measured is None or measured[column] is None:
                        raise MergeError(f'{pin}: no measured {timing_type} {name} at clock slew '
                                         f'{c:g} and data slew {d:g}')
                    row.append(measured[column])
                rows.append(row)
            out_lines.append(f'{indent}{name}(tmr_constraint) {{')
            out_lines.append(f'{inner}index_1("{fmt(data_slews)}");')
            out_lines.append(f'{inner}index_2("{fmt(clk_slews)}");')
            out_lines.append(f'{inner}values(' + ', \\\n'.join(
                f'{inner}  "{fmt(row)}"' if k else f'"{fmt(row)}"'
                for k, row in enumerate(rows)) + ');')
        elif timing_type == 'rising_edge':
            if template != 'template_1':
                raise MergeError(f'{pin}: {timing_type} {name} is not over the load')
            if index != load_index:
                raise MergeError(f'{pin}: {timing_type} {name} has another load index than template_1')
            rows = []
            for c in clk_slews:
                row = models[(c, data_slews[0])][1][i][5]
                for d in data_slews[1:]:
                    if models[(c, d)][1][i][5] != row:
                        raise MergeError(f'{pin}: {name} changes with the data slew')
                rows.append(row)
            out_lines.append(f'{indent}{name}(tmr_delay) {{')
            out_lines.append(f'{inner}index_1("{fmt(clk_slews)}");')
            out_lines.append(f'{inner}index_2("{fmt(index)}");')
            out_lines.append(f'{inner}values(' + ', \\\n'.join(
                f'{inner}  "{fmt(row)}"' if k else f'"{fmt(row)}"'
                for k, row in enumerate(rows)) + ');')
        elif timing_type in ('min_clock_tree_path', 'max_clock_tree_path'):
            if template != 'scalar':
                raise MergeError(f'{pin}: {timing_type} {name} is not a scalar')
            row = []
            for c in clk_slews:
                value = models[(c, data_slews[0])][1][i][5][0]
                for d in data_slews[1:]:
                    if models[(c, d)][1][i][5][0] != value:
                        raise MergeError(f'{pin}: {name} changes with the data slew')
                row.append(value)
            out_lines.append(f'{indent}{name}(tmr_clock_tree) {{')
            out_lines.append(f'{inner}index_1("{fmt(clk_slews)}");')
            out_lines.append(f'{inner}values("{fmt(row)}");')
        else:
            raise MergeError(f'{pin}: timing type {timing_type} is not known to the merge')
        out_lines.append(f'{indent}}}')
        counts[timing_type] = counts.get(timing_type, 0) + 1
        i = end + 1
    out_lines, data_pins, clock_pins = limit_slews(out_lines, clock_pin, clk_slews[-1], data_slews[-1])
    counts['max_transition on data inputs'] = data_pins
    counts['max_transition on the clock input'] = clock_pins
    text = '\n'.join(out_lines)
    templates = (
        '  lu_table_template(tmr_constraint) {\n'
        '    variable_1 : constrained_pin_transition;\n'
        '    variable_2 : related_pin_transition;\n'
        f'    index_1("{fmt(data_slews)}");\n'
        f'    index_2("{fmt(clk_slews)}");\n'
        '  }\n'
        '  lu_table_template(tmr_delay) {\n'
        '    variable_1 : input_net_transition;\n'
        '    variable_2 : total_output_net_capacitance;\n'
        f'    index_1("{fmt(clk_slews)}");\n'
        f'    index_2("{fmt(load_index)}");\n'
        '  }\n'
        '  lu_table_template(tmr_clock_tree) {\n'
        '    variable_1 : input_net_transition;\n'
        f'    index_1("{fmt(clk_slews)}");\n'
        '  }\n')
    anchor = text.find('  ' + TEMPLATE_END)
    text = text[:anchor] + templates + text[anchor:]
    text = text.replace('  comment                        : "";',
                        '  comment                        : "Generated by merge_views.py from '
                        f'{len(models)} models and derated constraints over clock slews {fmt(clk_slews)} '
                        f'ps and data slews {fmt(data_slews)} ps";', 1)
    with open(out, 'w') as handle:
        handle.write(text)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--corner', required=True)
    parser.add_argument('--clk-slews', required=True)
    parser.add_argument('--data-slews', required=True)
    parser.add_argument('--grid', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--clock-pin', default='clk')
    args = parser.parse_args()
    try:
        clk = [float(v) for v in args.clk_slews.split()]
        data = [float(v) for v in args.data_slews.split()]
        counts = merge(args.corner, clk, data, args.grid, args.out, args.clock_pin)
    except (MergeError, ValueError) as error:
        print(f'merge_views: FAIL: {error}', file=sys.stderr)
        return 1
    print(f'merge_views: wrote {args.out}: ' +
          ', '.join(f'{n} {k}' for k, n in sorted(counts.items())))
    return 0


if __name__ == '__main__':
    sys.exit(main())
