#!/usr/bin/env python3
"""Writes a reStructuredText table of every figure in two or more sign-off reports (report.json),
one column a run, for the run records, and with two reports a last column with the change from the
first to the second. A figure that a report lacks is shown as '-'.

    python3 scripts/figure_table.py R13=path/to/report.json R17=path/to/report.json
"""

import json
import sys


def number(value):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        return str(value)
    if value == int(value) and abs(value) >= 1:
        return '{:,}'.format(int(value))
    return '{:.6g}'.format(value)


def main():
    runs = []
    for argument in sys.argv[1:]:
        if '=' not in argument:
            sys.exit('figure_table: give NAME=report.json, not %s' % argument)
        name, path = argument.split('=', 1)
        try:
            with open(path) as stream:
                report = json.load(stream)
        except (OSError, ValueError) as error:
            sys.exit('figure_table: cannot read %s: %s' % (path, error))
        figures = report.get('figures')
        if not isinstance(figures, dict) or not figures:
            sys.exit('figure_table: %s has no figures' % path)
        runs.append((name, report.get('verdict', '?'), figures))
    if len(runs) < 2:
        sys.exit('figure_table: give at least two reports')
    names = []
    for _, _, figures in runs:
        names += [key for key in figures if key not in names]
    print('.. list-table::')
    print('   :header-rows: 1')
    print('')
    print('   * - Figure')
    for name, verdict, _ in runs:
        print('     - %s (%s)' % (name, verdict))
    if len(runs) == 2:
        print('     - Change')
    for key in names:
        print('   * - ``%s``' % key)
        for _, _, figures in runs:
            print('     - %s' % (number(figures[key]) if key in figures else '-'))
        if len(runs) == 2:
            print('     - %s' % change(runs[0][2].get(key), runs[1][2].get(key)))


def change(first, second):
    numeric = all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in (first, second))
    if not numeric:
        return 'same' if first == second else 'differs'
    if first == second:
        return 'same'
    return '%+.4g' % (second - first)


if __name__ == '__main__':
    main()
