#!/usr/bin/env python3
"""Worst slack of the port paths of each interface, from sign-off's timing tables.

Reads TIMING/<mode>/<corner>/sta.tsv under a sign-off run's output folder
(build/signoff/<name>/timing) and prints, for each mode and corner, the worst
setup and hold slack of the paths that start at an input port or end at an
output port of each interface, in ps. A path from rst_n counts for the port it
ends at. Exits 1 when a table is missing, holds no slack rows, or a line
cannot be read, and 2 when a worst setup slack at SS is under --aim.
"""
import argparse
import os
import re
import sys

INTERFACES = ['cdef_', 'bnd_', 'prm_', 'wb_', 'apb_']


def interface(name):
    if '/' in name or '.' in name:
        return None
    base = re.sub(r'\[.*', '', name)
    for prefix in INTERFACES:
        if base.startswith(prefix):
            return prefix
    return None


def read_table(path):
    worst = {}
    rows = 0
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack':
                continue
            if len(fields) != 7 or fields[1] not in ('max', 'min'):
                sys.exit(f'{path}:{number}: unread slack line')
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                sys.exit(f'{path}:{number}: unread slack value')
            rows += 1
            kind = 'setup' if fields[1] == 'max' else 'hold'
            end, start = fields[5], fields[6]
            for side, name in (('in', start), ('out', end)):
                group = interface(name)
                if group is None:
                    continue
                key = (group, side, kind)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, start, end)
    if rows == 0:
        sys.exit(f'{path}: no slack rows')
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('timing', help="sign-off's timing folder")
    parser.add_argument('--modes', default='func idle')
    parser.add_argument('--corners', default='SS FF')
    parser.add_argument('--aim', type=float, default=None, help='least setup slack at SS, ps')
    args = parser.parse_args()
    short = []
    for mode in args.modes.split():
        for corner in args.corners.split():
            path = os.path.join(args.timing, mode, corner, 'sta.tsv')
            if not os.path.isfile(path):
                sys.exit(f'{path}: missing')
            worst = read_table(path)
            for group in INTERFACES:
                for side in ('in', 'out'):
                    for kind in ('setup', 'hold'):
                        key = (group, side, kind)
                        if key not in worst:
                            continue
                        slack, start, end = worst[key]
                        print(f'{mode:5s} {corner:3s} {group:6s} {side:3s} {kind:5s} {slack:9.1f}  {start} -> {end}')
                        if args.aim is not None and corner == 'SS' and kind == 'setup' and slack < args.aim:
                            short.append(f'{mode} {group} {side} {slack:.1f}')
    if short:
        print(f'PORT SLACK SHORT of {args.aim} ps: ' + '; '.join(short))
        sys.exit(2)
    if args.aim is not None:
        print(f'PORT SLACK PASS: every port path at SS has at least {args.aim} ps of setup slack')


if __name__ == '__main__':
    main()
