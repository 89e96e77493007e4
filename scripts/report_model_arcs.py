#!/usr/bin/env python3
"""Port arcs of the hand-off timing models, for the integration notes' Measured figures.

Reads build/views/stettler_slow.lib and stettler_fast.lib (or the files given) and prints, for each, the largest
setup and hold constraint over the inputs, and the largest clock-to-output delay over the outputs at a load of
4 fF (linear between the table's load points), each with its port. The scan_en, scan_in and scan_out arcs are
left out, since they matter in the shift mode only; the largest scan_en setup and scan_out clock-to-output are
printed on lines of their own.
Exits with status 1 if a file is missing or holds no arc of a kind.
"""
import re
import sys

LOAD_FF = 4.0


def pins(text):
    """Yields (name, body) for each pin group of the cell."""
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        depth, start = 1, match.end()
        i = start
        while depth:
            depth += {'{': 1, '}': -1}.get(text[i], 0)
            i += 1
        yield match.group(1), text[start:i]


def timings(body):
    """Yields (timing_type, body) for each timing group of a pin."""
    for match in re.finditer(r'timing\(\)\s*\{', body):
        depth, start = 1, match.end()
        i = start
        while depth:
            depth += {'{': 1, '}': -1}.get(body[i], 0)
            i += 1
        group = body[start:i]
        kind = re.search(r'timing_type\s*:\s*(\w+)', group)
        yield (kind.group(1) if kind else ''), group


def tables(group, names):
    """Yields (index_1, values) of each named table in a timing group."""
    for match in re.finditer(r'(%s)\([^)]*\)\s*\{([^}]*)\}' % '|'.join(names), group):
        index = re.search(r'index_1\("([^"]*)"\)', match.group(2))
        values = re.search(r'values\("([^)]*)"\)', match.group(2))
        numbers = [float(v) for v in re.findall(r'-?[\d.]+(?:e-?\d+)?', values.group(1))]
        yield ([float(v) for v in index.group(1).split(',')] if index else None), numbers


def at_load(index, values, load):
    if index is None:
        return values[0]
    for (x0, y0), (x1, y1) in zip(zip(index, values), zip(index[1:], values[1:])):
        if x0 <= load <= x1:
            return y0 + (y1 - y0) * (load - x0) / (x1 - x0)
    return values[0] if load < index[0] else values[-1]


def report(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f'FAIL {path}: {error}')
        return False
    worst = {'setup': None, 'hold': None, 'clock-to-output': None, 'scan_en setup': None,
             'scan_out clock-to-output': None}

    def keep(kind, value, port):
        if worst[kind] is None or value > worst[kind][0]:
            worst[kind] = (value, port)

    for name, body in pins(text):
        for kind, group in timings(body):
            shift = name == 'scan_en' or name.startswith('scan_in') or name.startswith('scan_out')
            if kind in ('setup_rising', 'hold_rising'):
                value = max(max(v) for _, v in tables(group, ['rise_constraint', 'fall_constraint']))
                if name == 'scan_en' and kind == 'setup_rising':
                    keep('scan_en setup', value, name)
                elif not shift:
                    keep(kind.split('_')[0], value, name)
            elif kind == 'rising_edge':
                value = max(at_load(i, v, LOAD_FF) for i, v in tables(group, ['cell_rise', 'cell_fall']))
                keep('scan_out clock-to-output' if shift else 'clock-to-output', value, name)
    ok = True
    for kind, found in worst.items():
        if found is None:
            print(f'FAIL {path}: no {kind} arc')
            ok = False
        else:
            print(f'{path}: largest {kind}{" at 4 fF" if kind.endswith("clock-to-output") else ""}: '
                  f'{found[0]:.1f} ps ({found[1]})')
    return ok


if __name__ == '__main__':
    files = sys.argv[1:] or ['build/views/stettler_slow.lib', 'build/views/stettler_fast.lib']
    results = [report(f) for f in files]
    sys.exit(0 if all(results) else 1)
