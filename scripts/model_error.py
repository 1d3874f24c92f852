#!/usr/bin/env python3
"""Tabulate the slice views' error against flat timing (scripts/model_error.sh).

Reads DIR/{scalar,grid,flat}_{SS,FF}.txt and DIR/pins_{SS,FF}.txt, writes
DIR/pins.csv and DIR/summary.txt, and prints the summary. Any pin of a list
that a session did not time, or an unparsed line, stops it.
"""
import sys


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
    out = sys.argv[1]
    rows = []
    summary = []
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
    with open(f'{out}/summary.txt', 'w') as handle:
        handle.write('\n'.join(summary) + '\n')
    print('\n'.join(summary))


if __name__ == '__main__':
    main()
