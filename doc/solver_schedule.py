#!/usr/bin/env python3
"""Print the solver schedule table from the issue table of cfa_solver.sv."""
import pathlib
import re
import sys

RECIP_CYCLES = 7
SOURCE = pathlib.Path(__file__).resolve().parent.parent / 'rtl' / 'cfa_solver.sv'


def entry(code):
    if code == 'FROM_FMA':
        return 'result reg.'
    if code == 'FROM_RECIP':
        return 'r (recip. reg.)'
    if code == 'ZERO':
        return '0'
    if code == 'FMA_WRITE':
        return 'result reg. (sel.)'
    if code == 'RECIP_WRITE':
        return 'r (sel.)'
    if code == 'DAMPED':
        return 'damping reg. (sel.)'
    if code.startswith('CONVERTED'):
        return 'cvt reg. %s (sel.)' % code[-1]
    if code.startswith('Q'):
        return 'q(%s)' % code[1]
    return '%s(%s,%s)' % ('l' if code[0] == 'L' else 'S', code[1], code[2])


def main():
    text = SOURCE.read_text()

    # read the issue, conversion and reciprocal tables
    issues = {}
    for match in re.finditer(r"7'd(\d+): issue(?:_at)? = '\{1'b1, 1'b(\d), (\w+), (\w+), (\w+), (\w+)\};", text):
        step, negate, a, b, c, dest = match.groups()
        product = '%s%s * %s' % ('-' if negate == '1' else '', entry(a), entry(b))
        addend = '' if c == 'ZERO' else ' + ' + entry(c)
        issues[int(step)] = '%s = %s%s' % (entry(dest), product, addend)
    recip_line = re.search(r"(7'd\d+(?:, 7'd\d+)+): recip_start <= 1'b1;", text)
    slot_table = re.search(r"CONVERT_SLOT \[3\]\[9\] = '\{(.*?)\};", text, re.S)
    if not issues or not recip_line or not slot_table:
        sys.exit('solver_schedule: issue table not found in %s' % SOURCE)
    recips = [int(value) for value in re.findall(r"7'd(\d+)", recip_line.group(1))]
    lanes = [re.findall(r'\w+', row) for row in re.findall(r"'\{([^{}]*)\}", slot_table.group(1))]
    # each phase converts in the cycle after its beat and is written a cycle later
    converts = {phase + 2: [lane[phase] for lane in lanes] for phase in range(9)}
    dampings = {int(step): 'S%d%d' % (int(index), int(index)) for index, step in
                re.findall(r"damping_phase\[(\d)\]\s+<= next_active & \(next_step == 7'd(\d+)\);", text)}
    last = int(re.search(r"LAST_STEP = 7'd(\d+);", text).group(1))

    # print one row a cycle
    rows = []
    for step in range(0, last + 2):
        other = []
        if step <= 6:
            other.append('Gram beat %d in' % step)
        if step in converts:
            other.append('cvt reg. -> ' + ', '.join(entry(name) for name in converts[step]))
        if step in dampings:
            other.append('%s + lambda, align' % entry(dampings[step]))
        if step - 1 in dampings:
            other.append('%s + lambda, add and round' % entry(dampings[step - 1]))
        if step - 2 in dampings:
            other.append('damping reg. -> %s' % entry(dampings[step - 2]))
        if step in recips:
            pivot = recips.index(step)
            other.append('recip d%d start, pivot held for the test' % pivot)
            other.append('(d%d from %s)' % (pivot, 'damping reg.' if pivot == 0 else 'result reg.'))
        for pivot, begin in enumerate(recips):
            if step == begin + RECIP_CYCLES:
                other.append('r%d -> S(%d,%d)' % (pivot, pivot, pivot))
        if step == last - 2:
            other.append('largest exponent of y1 to y5')
        if step == last - 1:
            other.append('y0 in result reg., y test, shared exponent')
        if step == last:
            other.append('y mantissas')
        if step == last + 1:
            other.append('y_valid')
        if step not in issues and not other:
            continue
        rows.append((step, issues.get(step, ''), '; '.join(other)))

    print('.. list-table:: Solver schedule, cycle 0 is Gram beat 0')
    print('   :header-rows: 1')
    print('   :widths: 8 52 40')
    print()
    print('   * - cycle')
    print('     - multiply-add issue')
    print('     - conversion, reciprocal and output')
    for step, issue, other in rows:
        print('   * - %d' % step)
        print('     - %s' % (issue.replace('*', r'\*') or ''))
        print('     - %s' % other)


if __name__ == '__main__':
    main()
