#!/usr/bin/env python3
"""Functional ECO of release 1.3's synthesized netlist to the current RTL.

Release 1.3's layout was built from the netlist that gatesyn made of release 1.3's RTL. The two
RTL changes after it are small, and a netlist synthesized afresh from the current RTL differs in
thousands of cells, which moved the placement far from release 1.3's (runs/closure.rst). This
script instead edits release 1.3's netlist by hand-mapped cells, in each of the three slices:

* corr: shift_select loads min(repetitions, 3). Bits 1 and 0 take repetitions[j] | repetitions[2];
  the register of bit 2 is removed and its net tied low.
* slice_timing: while an occasion is abandoned (collecting and not (cfg_enable and not smp_down)),
  skip_count loads min(7, skip_count + occasion_skipped). In that cycle no start is skipped, since
  a skip needs cfg_enable and no smp_down, so the RTL's third term is zero there.

make equivalence proves the result equal to the current RTL. Every edit must match exactly once
in each of the three slices, or the script stops.
Usage: netlist_patch.py IN.v OUT.v
"""

import re
import sys

SLICE_MODULES = {'corr': ['corr', 'corr$1', 'corr$2'],
                 'slice_timing': ['slice_timing', 'slice_timing$1', 'slice_timing$2']}


def split_modules(text):
    """(name, start, end) of each module in the netlist text."""
    spans = []
    for match in re.finditer(r'^module (\S+?)\(', text, re.M):
        end = text.index('\nendmodule', match.start()) + len('\nendmodule')
        spans.append((match.group(1), match.start(), end))
    return spans


def cell_block(body, instance):
    """The text of one cell instance, from its type to ');'."""
    pattern = re.compile(r'^  (\S+) ' + re.escape(instance) + r' \(\n(.*?)\n  \);\n', re.M | re.S)
    found = list(pattern.finditer(body))
    if len(found) != 1:
        raise SystemExit('netlist_patch: %d instances named %s' % (len(found), instance))
    return found[0]


def pin_net(block_text, pin):
    match = re.search(r'\.' + pin + r'\(([^()]*)\)', block_text)
    if not match:
        raise SystemExit('netlist_patch: no pin %s in %s' % (pin, block_text[:60]))
    return match.group(1)


def set_pin(body, instance, pin, net):
    match = cell_block(body, instance)
    old = match.group(0)
    new = re.sub(r'\.' + pin + r'\([^()]*\)', '.' + pin + '(' + net + ')', old)
    return body[:match.start()] + new + body[match.end():]


def add_cells(body, wires, cells):
    end = body.rindex('\nendmodule')
    declarations = ''.join('  wire %s;\n' % wire for wire in wires)
    first_cell = re.search(r'^  sky130_', body, re.M).start()
    body = body[:first_cell] + declarations + body[first_cell:]
    end = body.rindex('\nendmodule')
    return body[:end] + '\n' + ''.join(cells).rstrip('\n') + body[end:]


def cell(kind, name, pins):
    text = ',\n'.join('    .%s(%s)' % pin for pin in pins)
    return '  sky130_fd_sc_hd__%s %s (\n%s\n  );\n' % (kind, name, text)


def patch_corr(body):
    flop = '\\shift_select[2]$_DFFE_PN0P_ '
    match = cell_block(body, flop)
    if pin_net(match.group(0), 'D') != 'repetitions[2]':
        raise SystemExit('netlist_patch: shift_select[2] is not loaded from repetitions[2]')
    body = body[:match.start()] + body[match.end():]
    for bit in (0, 1):
        instance = '\\shift_select[%d]$_DFFE_PN0P_ ' % bit
        if pin_net(cell_block(body, instance).group(0), 'D') != 'repetitions[%d]' % bit:
            raise SystemExit('netlist_patch: shift_select[%d] is not loaded from repetitions[%d]' % (bit, bit))
        body = set_pin(body, instance, 'D', 'eco_shift_select_d%d' % bit)
    cells = [cell('or2_1', 'eco_shift_select_or%d' % bit,
                  [('A', 'repetitions[%d]' % bit), ('B', 'repetitions[2]'), ('X', 'eco_shift_select_d%d' % bit)])
             for bit in (0, 1)]
    cells.append(cell('conb_1', 'eco_shift_select_tie', [('HI', 'eco_shift_select_hi'), ('LO', '\\shift_select[2] ')]))
    return add_cells(body, ['eco_shift_select_d0', 'eco_shift_select_d1', 'eco_shift_select_hi'], cells)


def patch_timing(body):
    old_d = []
    for bit in range(3):
        instance = '\\skip_count[%d]$_DFFE_PN0P_ ' % bit
        block = cell_block(body, instance).group(0)
        if pin_net(block, 'Q') != '\\skip_count[%d] ' % bit:
            raise SystemExit('netlist_patch: skip_count[%d] drives another net' % bit)
        old_d.append(pin_net(block, 'D'))
        body = set_pin(body, instance, 'D', 'eco_skip_d%d' % bit)
    collecting = pin_net(cell_block(body, 'collecting$_DFFE_PN0P_').group(0), 'Q')
    skipped = []
    for bit in range(3):
        skipped.append(pin_net(cell_block(body, '\\occasion_skipped[%d]$_DFFE_PN0P_ ' % bit).group(0), 'Q'))
    count = ['\\skip_count[%d] ' % bit for bit in range(3)]
    cells = [
        # abandon = collecting & ~(cfg_enable & ~smp_down)
        cell('and2b_1', 'eco_skip_enabled', [('A_N', 'smp_down'), ('B', 'cfg_enable'), ('X', 'eco_skip_enabled_n')]),
        cell('and2b_1', 'eco_skip_abandon', [('A_N', 'eco_skip_enabled_n'), ('B', collecting), ('X', 'eco_skip_abandon_n')]),
        # skip_count + occasion_skipped, saturated at 7
        cell('ha_1', 'eco_skip_add0', [('A', count[0]), ('B', skipped[0]), ('COUT', 'eco_skip_c1'), ('SUM', 'eco_skip_s0')]),
        cell('fa_1', 'eco_skip_add1', [('A', count[1]), ('B', skipped[1]), ('CIN', 'eco_skip_c1'), ('COUT', 'eco_skip_c2'),
                                       ('SUM', 'eco_skip_s1')]),
        cell('fa_1', 'eco_skip_add2', [('A', count[2]), ('B', skipped[2]), ('CIN', 'eco_skip_c2'), ('COUT', 'eco_skip_s3'),
                                       ('SUM', 'eco_skip_s2')]),
    ]
    for bit in range(3):
        cells.append(cell('or2_1', 'eco_skip_sat%d' % bit,
                          [('A', 'eco_skip_s%d' % bit), ('B', 'eco_skip_s3'), ('X', 'eco_skip_r%d' % bit)]))
        cells.append(cell('mux2_1', 'eco_skip_mux%d' % bit,
                          [('A0', old_d[bit]), ('A1', 'eco_skip_r%d' % bit), ('S', 'eco_skip_abandon_n'),
                           ('X', 'eco_skip_d%d' % bit)]))
    wires = ['eco_skip_enabled_n', 'eco_skip_abandon_n', 'eco_skip_c1', 'eco_skip_c2', 'eco_skip_s0', 'eco_skip_s1',
             'eco_skip_s2', 'eco_skip_s3'] + ['eco_skip_r%d' % b for b in range(3)] + ['eco_skip_d%d' % b for b in range(3)]
    return add_cells(body, wires, cells)


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    patched = {name: 0 for names in SLICE_MODULES.values() for name in names}
    pieces = []
    last = 0
    for name, start, end in split_modules(text):
        body = text[start:end]
        if name in SLICE_MODULES['corr']:
            body = patch_corr(body)
            patched[name] += 1
        elif name in SLICE_MODULES['slice_timing']:
            body = patch_timing(body)
            patched[name] += 1
        pieces.append(text[last:start])
        pieces.append(body)
        last = end
    pieces.append(text[last:])
    missing = [name for name, count in patched.items() if count != 1]
    if missing:
        raise SystemExit('netlist_patch: modules not patched once: %s' % ', '.join(missing))
    header = '/* functional ECO by flow/eco/netlist_patch.py of the netlist below */\n'
    with open(target, 'w') as out:
        out.write(header + ''.join(pieces))
    print('netlist_patch: 3 correlators and 3 slice timing units patched, 3 registers removed, 42 cells added')


if __name__ == '__main__':
    main()
