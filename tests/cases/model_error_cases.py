#!/usr/bin/env python3
"""Write the session results and views of a small model-error case.

Usage: model_error_cases.py DIR [FAULT]
DIR gets the sessions' text files and DIR/views the three views' pin
limits. Two slice pins are compared at SS (setup) and FF (hold); the
largest slews are 150 ps (data), 120 ps (scan) and 20 ps (clock), against
limits of 320 and 80 ps. FAULT spoils the case: 'slew' drives a data pin
at 400 ps at TT, 'clock' drives the clock pin at 90 ps at FF, 'limit'
leaves the clock pin's limit out of the SS view, 'group' drops the scan
line from the TT slews, and 'flat' leaves a pin out of the flat session.
"""
import os
import sys

VIEW = '''library (tmr_slice_{corner}) {{
  cell ("tmr_slice") {{
    pin("clk") {{
      direction : input;
{clock_limit}    }}
    pin("rst_n") {{
      direction : input;
      max_transition : 320.00000;
    }}
    pin("scan_en") {{
      direction : input;
      max_transition : 320.00000;
    }}
  }}
}}
'''


def main():
    out = sys.argv[1]
    fault = sys.argv[2] if len(sys.argv) > 2 else ''
    os.makedirs(f'{out}/views', exist_ok=True)
    for corner in ('SS', 'TT', 'FF'):
        clock_limit = '' if fault == 'limit' and corner == 'SS' else '      max_transition : 80.00000;\n'
        with open(f'{out}/views/tmr_slice_{corner}.lib', 'w') as handle:
            handle.write(VIEW.format(corner=corner, clock_limit=clock_limit))
        data = 400.0 if fault == 'slew' and corner == 'TT' else 150.0
        clock = 90.0 if fault == 'clock' and corner == 'FF' else 20.0
        lines = [f'slew clock s0/clk {clock:.2f} 8', f'slew data s0/rst_n {data:.2f} 1328']
        if not (fault == 'group' and corner == 'TT'):
            lines.append('slew scan s1/scan_en 120.00 88')
        with open(f'{out}/slews_{corner}.txt', 'w') as handle:
            handle.write('\n'.join(lines + ['end']) + '\n')
    for corner, check in (('SS', 'setup'), ('FF', 'hold')):
        pins = ['s0/rst_n', 's1/lane0_valid']
        with open(f'{out}/pins_{corner}.txt', 'w') as handle:
            handle.write(''.join(f'{check} {pin}\n' for pin in pins))
        for kind, offset in (('scalar', 30.0), ('grid', 1.0)):
            with open(f'{out}/{kind}_{corner}.txt', 'w') as handle:
                for n, pin in enumerate(pins):
                    handle.write(f'{check} {pin} {100.0 + n + offset:.2f} 150.0\n')
                handle.write('wns_setup 2.5\nwns_hold 1.2\nend\n')
        with open(f'{out}/flat_{corner}.txt', 'w') as handle:
            for n, pin in enumerate(pins):
                if fault == 'flat' and n == 1:
                    continue
                handle.write(f'{check} {pin} {100.0 + n:.2f} 4\n')
            handle.write('end\n')


if __name__ == '__main__':
    main()
