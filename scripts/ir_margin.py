#!/usr/bin/env python3
# Static IR margin at 1.25 times peak power

# Static drop is linear in current, so each level's drop from signoff's ir
# check at peak power is scaled by 1.25. VDD_ARR and VSS reach the cells
# through the top's grid and then the slice's, so their drops add. VDD feeds
# the spine alone. The slice calls its supplies VDD and VSS.

import json
import os
import re
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCALE = 1.25
LIMIT_PCT = 3.0
RAILS = {'VDD': [('top', 'VDD')],
         'VDD_ARR': [('top', 'VDD_ARR'), ('slice', 'VDD')],
         'VSS': [('top', 'VSS'), ('slice', 'VSS')]}


class Failure(Exception):
    pass


def drops(run_folder):
    """Drop in percent of the supply for each net, and the run's power figures."""
    report_file = os.path.join(PROJECT, run_folder, 'report.json')
    if not os.path.exists(report_file):
        raise Failure('no file %s' % os.path.relpath(report_file, PROJECT))
    report = json.load(open(report_file))
    found = {}
    figures = dict(report.get('figures', {}))
    for name, check in report.get('checks', {}).items():
        if not isinstance(check, dict):
            continue
        figures.update(check.get('figures', {}))
        for item in check.get('items', []):
            match = re.match(r'drop/(\S+)$', item.get('name', ''))
            if not match:
                continue
            value = re.match(r'\s*([-0-9.eE+]+) %', item.get('text', ''))
            if not value:
                raise Failure('%s: no drop in "%s"' % (report_file, item.get('text')))
            found[match.group(1)] = float(value.group(1))
    if not found:
        raise Failure('%s has no drop/NET item; the ir check did not run' % report_file)
    print('%s: verdict %s, power %s mW over %s ns, drop %s' % (
        report_file, report.get('verdict'), figures.get('power_mw', 'none'), figures.get('workload_ns', 'none'),
        ', '.join('%s %.3f %%' % item for item in sorted(found.items()))))
    return found


def main():
    runs = {'slice': os.environ.get('SLICE_RUN') or 'build/signoff/ccu_slice',
            'top': os.environ.get('TOP_RUN') or 'build/signoff/ccu'}
    measured = {level: drops(folder) for level, folder in runs.items()}

    print('\n%-8s %-28s %12s %14s' % ('rail', 'levels', 'peak %', '1.25 x peak %'))
    misses = []
    for rail, parts in RAILS.items():
        total = 0.0
        names = []
        for level, net in parts:
            if net not in measured[level]:
                raise Failure('the %s run has no drop on %s' % (level, net))
            total += measured[level][net]
            names.append('%s %s %.3f' % (level, net, measured[level][net]))
        print('%-8s %-36s %8.3f %14.3f' % (rail, ', '.join(names), total, SCALE * total))
        if SCALE * total > LIMIT_PCT:
            misses.append('%s %.2f %% at 1.25 x peak (at most %.1f)' % (rail, SCALE * total, LIMIT_PCT))
    if misses:
        raise Failure('; '.join(misses))


if __name__ == '__main__':
    try:
        main()
    except Failure as failure:
        print('FAIL ir-margin: %s' % failure)
        sys.exit(1)
    except Exception as error:
        print('FAIL ir-margin: %s: %s' % (type(error).__name__, error))
        sys.exit(1)
    print('PASS ir-margin')
