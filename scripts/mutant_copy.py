#!/usr/bin/env python3

import argparse
import difflib
import os
import re
import sys

# Each entry: the module, its file, the edits to the module (old text, new text, each found exactly once), the
# parent file and a pattern that finds the mutated instance in it, with the module name as group 1.
MUTANTS = {
    # SURVIVORS OF RELEASE 1.1
    '2': ('fhp_tx_lane', 'rtl/fhp_tx_lane.sv',
          [('& ~fifo_rd_empty & ~in_symbol & ~entry_first;', "& ~fifo_rd_empty & ~1'b0 & ~entry_first;")],
          'rtl/sennar_fhp.sv', r'\b(fhp_tx_lane)\s+u_tx_lane3\s*\('),
    '11': ('fhp_playout', 'rtl/fhp_playout.sv',
           [("(tx_wr_free[l] < FREE_BITS'(in_flight) + FREE_BITS'(6))",
             "(tx_wr_free[l] < ((FREE_BITS'(in_flight) + FREE_BITS'(6)) ^ FREE_BITS'(l == 0 ? 8 : 0)))")],
           'rtl/fhp_downlink.sv', r'\b(fhp_playout)\s*#\([^;]*?\)\s*u_playout\s*\('),
    '16': ('fhp_pulse_sync', 'rtl/fhp_pulse_sync.sv',
           [("      src_toggle <= 1'b0;", "      src_toggle <= 1'b1;")],
           'rtl/sennar_fhp.sv', r'\b(fhp_pulse_sync)\s+u_underflow_sync2\s*\('),
    '19': ('fhp_cdc_fifo', 'rtl/fhp_cdc_fifo.sv',
           [('        .clk     (wr_clk),\n        .enable  (wr_push',
             '        .clk     (e == 4 ? ~wr_clk : wr_clk),\n        .enable  (wr_push')],
           'rtl/sennar_fhp.sv', r'\b(fhp_cdc_fifo)\s*#\((?:(?!fhp_cdc_fifo)[^;])*?\)\s*u_tx_fifo2\s*\('),
    '103': ('fhp_playout', 'rtl/fhp_playout.sv',
            [("      pair_valid <= '0;\n      tag_valid <= '0;",
              "      pair_valid <= '0;\n      tag_valid <= {tag_valid[2:1], issue & (step == 3'(STEP_TAG))};")],
            'rtl/fhp_downlink.sv', r'\b(fhp_playout)\s*#\([^;]*?\)\s*u_playout\s*\('),
    '106': ('fhp_reorder_buf', 'rtl/fhp_reorder_buf.sv',
            [('      end else if (play_hit[m]) begin\n'
              '        req_addr[m] <= play_addr;\n'
              '        req_wd[m] <= INVALID_WORD;\n',
              '      end else if (play_hit[m] || m == 0) begin\n'
              '        if (play_hit[m]) begin\n'
              '          req_addr[m] <= play_addr;\n'
              '        end\n'
              '        req_wd[m] <= INVALID_WORD;\n')],
            'rtl/fhp_downlink.sv', r'\b(fhp_reorder_buf)\s+u_reorder\s*\('),
    '109': ('fhp_playout', 'rtl/fhp_playout.sv',
            [('    if (pair_valid[4]) begin\n', "    if (1'b1) begin\n")],
            'rtl/fhp_downlink.sv', r'\b(fhp_playout)\s*#\([^;]*?\)\s*u_playout\s*\('),

    # CHANGES THAT A PROOF MUST REPORT
    'x2': ('fhp_tx_lane', 'rtl/fhp_tx_lane.sv',
           [('& ~fifo_rd_empty & (in_symbol | entry_first);', "& ~fifo_rd_empty & (1'b0 | entry_first);")],
           'rtl/sennar_fhp.sv', r'\b(fhp_tx_lane)\s+u_tx_lane3\s*\('),
    'x16': ('fhp_pulse_sync', 'rtl/fhp_pulse_sync.sv',
            [('    end else if (src_pulse && src_link_up) begin', '    end else if (src_pulse) begin')],
            'rtl/sennar_fhp.sv', r'\b(fhp_pulse_sync)\s+u_underflow_sync2\s*\('),
    'x103': ('fhp_playout', 'rtl/fhp_playout.sv',
             [("      pair_valid <= '0;\n      tag_valid <= '0;",
               "      tag_valid <= '0;")],
             'rtl/fhp_downlink.sv', r'\b(fhp_playout)\s*#\([^;]*?\)\s*u_playout\s*\('),
    'x106': ('fhp_reorder_buf', 'rtl/fhp_reorder_buf.sv',
             [('        req_addr[m] <= play_addr;\n        req_wd[m] <= INVALID_WORD;\n',
               '        req_addr[m] <= play_addr;\n        req_wd[m] <= (m == 0) ? write_data : INVALID_WORD;\n')],
             'rtl/fhp_downlink.sv', r'\b(fhp_reorder_buf)\s+u_reorder\s*\('),
    'x109': ('fhp_playout', 'rtl/fhp_playout.sv',
             [('    if (pair_valid[4]) begin\n', "    if (1'b0) begin\n")],
             'rtl/fhp_downlink.sv', r'\b(fhp_playout)\s*#\([^;]*?\)\s*u_playout\s*\('),
}


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit('%s: %r found %d times, expected once' % (where, old, count))
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('mutant', choices=sorted(MUTANTS))
    parser.add_argument('out_dir')
    args = parser.parse_args()

    module, module_file, edits, parent_file, instance = MUTANTS[args.mutant]
    renamed = module + '_mutant'
    os.makedirs(args.out_dir, exist_ok=True)

    # MUTATED MODULE
    original = open(module_file).read()
    text = original
    for old, new in edits:
        text = replace_once(text, old, new, module_file)
    text, count = re.subn(r'^module(\s+)%s\b' % module, r'module\g<1>%s' % renamed, text, flags=re.M)
    if count != 1:
        sys.exit('%s: module %s not found' % (module_file, module))
    mutant_file = os.path.join(args.out_dir, renamed + '.sv')
    open(mutant_file, 'w').write(text)

    # PARENT
    parent = open(parent_file).read()
    matches = list(re.finditer(instance, parent, flags=re.S))
    if len(matches) != 1:
        sys.exit('%s: %d instances match %r, expected one' % (parent_file, len(matches), instance))
    start, end = matches[0].span(1)
    parent_copy = os.path.join(args.out_dir, os.path.basename(parent_file))
    open(parent_copy, 'w').write(parent[:start] + renamed + parent[end:])

    # FILE LIST
    # The mutated module follows its original, and the parent copy takes the place of the parent.
    lines = []
    for line in open('rtl/files.f').read().split():
        if line == parent_file:
            lines.append(parent_copy)
        else:
            lines.append(line)
        if line == module_file:
            lines.append(mutant_file)
    if parent_copy not in lines or mutant_file not in lines:
        sys.exit('rtl/files.f does not list %s and %s' % (module_file, parent_file))
    open(os.path.join(args.out_dir, 'files.f'), 'w').write('\n'.join(lines) + '\n')

    with open(os.path.join(args.out_dir, 'mutation.diff'), 'w') as diff:
        diff.writelines(difflib.unified_diff(original.splitlines(True), text.splitlines(True),
                                             module_file, mutant_file))
    print('mutant %s: %s in %s, instantiated in %s' % (args.mutant, renamed, mutant_file, parent_copy))


if __name__ == '__main__':
    main()
