#!/usr/bin/env python3
"""Pin moves between two revisions, from their pin-order files (scripts/pin_order.tcl)."""
import argparse
import fnmatch
import sys


def read_pins(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith('#') or line.startswith('edge '):
                continue
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6:
                raise ValueError(f'{path}: cannot read line: {line.rstrip()}')
            edge, index, name, layer, x, y = fields
            pins[name] = (edge, int(index), layer, float(x), float(y))
    if not pins:
        raise ValueError(f'{path}: no pins')
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base')
    parser.add_argument('narrow')
    parser.add_argument('--moved', default='ahb_*', help='the pins that may move: same edge, layer and order, and one shift of height for all, which keeps their pitch')
    args = parser.parse_args()
    try:
        base = read_pins(args.base)
        narrow = read_pins(args.narrow)
    except (OSError, ValueError) as error:
        print(f'pin_moves: FAIL ({error})')
        return 1

    failures = []
    for name in sorted(set(base) ^ set(narrow)):
        failures.append(f'{name} is in one revision only')

    moved = []
    still = 0
    for name in sorted(set(base) & set(narrow), key=lambda pin: (base[pin][0], base[pin][1])):
        old, new = base[name], narrow[name]
        if old[0] == new[0] and old[2:] == new[2:]:
            still += 1
            continue
        moved.append(name)
        if not fnmatch.fnmatchcase(name, args.moved):
            failures.append(f'{name} moved from {old} to {new}')
        elif old[0] != new[0] or old[2] != new[2]:
            failures.append(f'{name} changed edge or layer: {old} to {new}')

    # The pins that move keep their pitch: one shift of height for all
    # (the late change asks for their order; eco/narrow/top_floorplan.tcl
    # raises the whole field beside the register block)
    shifts = [narrow[name][4] - base[name][4] for name in moved if fnmatch.fnmatchcase(name, args.moved)]
    if shifts and max(shifts) - min(shifts) > 0.0005:
        failures.append(f'{args.moved} moved by different heights ({min(shifts):.3f} to {max(shifts):.3f} um)')

    # Order along the edge of the pins that move
    group = [name for name in base if fnmatch.fnmatchcase(name, args.moved)]
    old_order = sorted(group, key=lambda pin: (base[pin][0], base[pin][1]))
    new_order = sorted(group, key=lambda pin: (narrow[pin][0], narrow[pin][1])) if set(group) <= set(narrow) else []
    if old_order != new_order:
        failures.append(f'the order of {args.moved} differs')

    print(f'{"pin":<24} {"layer":<5} {"old x":>10} {"old y":>10} {"new x":>10} {"new y":>10}')
    for name in moved:
        old, new = base[name], narrow[name]
        print(f'{name:<24} {new[2]:<5} {old[3]:10.3f} {old[4]:10.3f} {new[3]:10.3f} {new[4]:10.3f}')
    shift = f', heights {shifts[0]:+.3f} um' if shifts else ''
    print(f'pin_moves: {len(moved)} pins moved{shift}, {still} pins did not move')
    if failures:
        for failure in failures:
            print(f'pin_moves: {failure}')
        print(f'pin_moves: FAIL ({len(failures)} faults)')
        return 1
    print('pin_moves: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
