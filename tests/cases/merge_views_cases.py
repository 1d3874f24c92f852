#!/usr/bin/env python3
"""Write a 2x2 grid of small slice timing models, each with its measured
constraints, for the merge's self-test.

Usage: merge_views_cases.py DIR [FAULT]
FAULT, if given, spoils one point of the grid, at clock slew 20 and data
slew 40: 'missing' leaves its model out, 'frame' changes a pin's capacitance
in it, 'values' drops a values line from it, 'edge' makes its clock-to-output
arc move with the data slew, and 'checks' leaves rst_n out of its measured
constraints; 'limit' gives rst_n a max_transition in every model, which
the merge sets itself. The good grid's models give a setup constraint of
-40 + d/2 - c/4 and its measured constraints -20 + d/2 - c/4 (the merge must
take the measured one); its clock-tree path is 300 + c and its
clock-to-output arc 500 + c and 510 + c.
"""
import os
import sys

BASE = '''library (tmr_slice_SS) {
  comment                        : "";
  delay_model                    : table_lookup;
  time_unit                      : "1ps";
  capacitive_load_unit (1,fF);

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000");
  }
  cell ("tmr_slice") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 3.2756;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("CT");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 2.2383;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("SU");
        }
      }
    }
    pin("exp_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000");
          values("D0,D1");
        }
      }
    }
  }
}
'''


def main():
    out = sys.argv[1]
    fault = sys.argv[2] if len(sys.argv) > 2 else ''
    os.makedirs(out, exist_ok=True)
    for c in (0, 20):
        for d in (0, 40):
            spoilt = (c, d) == (20, 40)
            if spoilt and fault == 'missing':
                continue
            edge = 500 + c + (d if spoilt and fault == 'edge' else 0)
            text = (BASE.replace('CT', f'{300 + c:.5f}')
                    .replace('SU', f'{-40 + d / 2 - c / 4:.5f}')
                    .replace('D0', f'{edge:.5f}').replace('D1', f'{edge + 10:.5f}'))
            if spoilt and fault == 'frame':
                text = text.replace('capacitance : 2.2383;', 'capacitance : 2.3383;')
            if fault == 'limit':
                text = text.replace('capacitance : 2.2383;', 'capacitance : 2.2383;\n      max_transition : 100.00000;')
            if spoilt and fault == 'values':
                text = text.replace('          values("-25.00000");\n', '')
            with open(f'{out}/tmr_slice_SS_c{c}_d{d}.lib', 'w') as handle:
                handle.write(text)
            setup = -20 + d / 2 - c / 4
            lines = [] if spoilt and fault == 'checks' else [
                f'rst_n\t{setup:.5f}\t{setup - 5:.5f}\t{200 - d / 4:.5f}\t{205 - d / 4:.5f}']
            lines.append('scan_en\tnone\tnone\tnone\tnone')
            with open(f'{out}/tmr_slice_SS_c{c}_d{d}.tsv', 'w') as handle:
                handle.write('\n'.join(lines + ['end']) + '\n')


if __name__ == '__main__':
    main()
