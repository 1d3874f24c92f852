#!/usr/bin/env python3
"""Tabulate the slice views' error against flat timing (scripts/model_error.sh).

Usage: model_error.py DIR VIEWS

Reads DIR/{scalar,grid,flat}_{SS,FF}.txt, DIR/pins_{SS,FF}.txt and
DIR/slews_{SS,TT,FF}.txt, and the max_transition limits of the views in
VIEWS/tmr_slice_{SS,TT,FF}.lib; writes DIR/pins.csv and DIR/summary.txt,
and prints the summary. Any pin of a list that a session did not time, an
unparsed line, a view without its pin limits, or a slew beyond them stops
it with status 1.
"""
import re
import sys

LIMIT_PIN_RE = re.compile(r'^\s*pin\("([^"]+)"\) \{\s*$')
LIMIT_RE = re.compile(r'^\s*max_transition : ([0-9.]+);\s*$')


def read_limits(path):
    """The clock pin's max_transition and the one limit of every other input."""
    try:
        with open(path) as handle:
            lines = handle.read().split('\n')
    except OSError as error:
        sys.exit(f'model-error: FAIL: cannot read {path}: {error}')
    pin = None
    clock = None
    others = set()
    for line in lines:
        match = LIMIT_PIN_RE.match(line)
        if match:
            pin = match.group(1)
            continue
        match = LIMIT_RE.match(line)
        if match:
            if pin == 'clk':
                clock = float(match.group(1))
            else:
                others.add(float(match.group(1)))
    if clock is None or len(others) != 1:
        sys.exit(f'model-error: FAIL: {path} does not limit the clock pin and every other input to one edge each')
    return clock, others.pop()


def read_slews(path):
    """{group: (slew, pin, count)} for clock, data and scan."""
    try:
        with open(path) as handle:
            lines = handle.read().split('\n')
    except OSError as error:
        sys.exit(f'model-error: FAIL: cannot read {path}: {error}')
    if 'end' not in lines:
        sys.exit(f'model-error: FAIL: {path} has no end line')
    slews = {}
    for line in lines:
        fields = line.split()
        if not fields or fields[0] == 'end':
            continue
        if len(fields) != 5 or fields[0] != 'slew' or fields[1] not in ('clock', 'data', 'scan'):
            sys.exit(f'model-error: FAIL: {path}: unparsed line: {line}')
        slews[fields[1]] = (float(fields[3]), fields[2], int(fields[4]))
    if sorted(slews) != ['clock', 'data', 'scan']:
        sys.exit(f'model-error: FAIL: {path} lacks a group of pins')
    return slews


def read(path, flat):
    table = {}
    with open(path) as handle:
        lines = handle.read().split('\n')
    if 'end' not in lines:
        sys.exit(f'model-error: FAIL: {path} has no end line')
    for line in lines:
        fields = line.split()
        if not fields or fields[0] == 'end' or fields[0].startswith('wns_'):
            continue
        if len(fields) != 4 or fields[0] not in ('setup', 'hold'):
            sys.exit(f'model-error: FAIL: {path}: unparsed line: {line}')
        check, pin, slack, other = fields
        if slack == 'none':
            sys.exit(f'model-error: FAIL: {path}: no flat path through {pin}')
        table[(check, pin)] = (float(slack), other if flat else float(other))
    return table


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: model_error.py DIR VIEWS')
    out, views = sys.argv[1], sys.argv[2]
    rows = []
    summary = []
    beyond = []
    for corner in ('SS', 'TT', 'FF'):
        clock_limit, data_limit = read_limits(f'{views}/tmr_slice_{corner}.lib')
        slews = read_slews(f'{out}/slews_{corner}.txt')
        parts = []
        for group, limit in (('data', data_limit), ('scan', data_limit), ('clock', clock_limit)):
            slew, pin, count = slews[group]
            parts.append(f'{group} {slew:.1f} ps at {pin} ({count} pins, limit {limit:g})')
            if slew > limit:
                beyond.append(f'{corner} {group} {slew:.1f} ps at {pin} beyond the views\' {limit:g} ps')
        summary.append(f'{corner} largest slew into slice pins: ' + '; '.join(parts))
    for corner, check in (('SS', 'setup'), ('FF', 'hold')):
        scalar = read(f'{out}/scalar_{corner}.txt', False)
        grid = read(f'{out}/grid_{corner}.txt', False)
        flat = read(f'{out}/flat_{corner}.txt', True)
        with open(f'{out}/pins_{corner}.txt') as handle:
            pins = [tuple(line.split()) for line in handle if line.strip()]
        if not pins:
            sys.exit(f'model-error: FAIL: no pins to compare at {corner}')
        errors = {'scalar': [], 'grid': []}
        for key in pins:
            for name, table in (('scalar', scalar), ('grid', grid), ('flat', flat)):
                if key not in table:
                    sys.exit(f'model-error: FAIL: {name} at {corner} did not time {key[1]}')
            f = flat[key][0]
            s, slew = scalar[key]
            g = grid[key][0]
            errors['scalar'].append((s - f, key[1]))
            errors['grid'].append((g - f, key[1]))
            rows.append(f'{corner},{check},{key[1]},{slew:.1f},{s:.2f},{g:.2f},{f:.2f},{s - f:.2f},{g - f:.2f}')
        for name in ('scalar', 'grid'):
            values = sorted(errors[name])
            worst_opt, worst_pin = values[-1]
            worst_pes = values[0][0]
            mean = sum(v for v, _ in values) / len(values)
            summary.append(f'{corner} {check} {name:6}: {len(values)} pins, error (view - flat) '
                           f'from {worst_pes:+.1f} to {worst_opt:+.1f} ps, mean {mean:+.1f} ps; '
                           f'most optimistic at {worst_pin}')
        worst_flat = min(flat[key][0] for key in pins)
        worst_scalar = min(scalar[key][0] for key in pins)
        worst_grid = min(grid[key][0] for key in pins)
        summary.append(f'{corner} {check} worst slack over these pins: scalar {worst_scalar:.1f}, '
                       f'grid {worst_grid:.1f}, flat {worst_flat:.1f} ps')
    with open(f'{out}/pins.csv', 'w') as handle:
        handle.write('corner,check,pin,slew_ps,scalar_ps,grid_ps,flat_ps,scalar_error_ps,grid_error_ps\n')
        handle.write('\n'.join(rows) + '\n')
    for line in beyond:
        summary.append(f'FAIL: {line}')
    with open(f'{out}/summary.txt', 'w') as handle:
        handle.write('\n'.join(summary) + '\n')
    print('\n'.join(summary))
    if beyond:
        sys.exit('model-error: FAIL: the top drives a slice pin beyond the views\' tables')


if __name__ == '__main__':
    main()
