#!/usr/bin/env python3
"""Check that each configuration's power window lies in the steady part of its run."""

import argparse
import re
import sys
import tomllib

PROBE = re.compile(r'^PROBE (\w+) (-?[0-9.]+)$')

def fail(message):
    print(f'FAIL power_window: {message}')
    sys.exit(1)

def read_probe(path):
    events = {}
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    if 'BENCH PASS' not in lines:
        fail(f'{path}: the run did not pass')
    for line in lines:
        found = PROBE.match(line.strip())
        if found:
            events[found.group(1)] = float(found.group(2))
    return events

def read_window(path):
    try:
        with open(path, 'rb') as config:
            power = tomllib.load(config).get('power', {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f'cannot read {path}: {error}')
    if not isinstance(power.get('from_ns'), (int, float)) or not isinstance(power.get('to_ns'), (int, float)):
        fail(f'{path} sets no numeric power window')
    return float(power['from_ns']), float(power['to_ns'])

# Workload: the second batch is read and drained from the first hist_tlast on, while the third
# is written until its last beat. Self-test: the march runs while mbist_active is high.
BOUNDS = {
    'workload': ('first_tlast_ns', 'last_beat_ns'),
    'self_test': ('march_start_ns', 'march_end_ns'),
}

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--run', choices=sorted(BOUNDS), required=True)
    parser.add_argument('--log', required=True)
    parser.add_argument('configs', nargs='+')
    args = parser.parse_args()

    events = read_probe(args.log)
    start_name, end_name = BOUNDS[args.run]
    for name in (start_name, end_name):
        if name not in events or events[name] < 0:
            fail(f'{args.log} has no {name}')
    start, end = events[start_name], events[end_name]
    status = 0
    for config in args.configs:
        low, high = read_window(config)
        inside = start <= low < high <= end
        print(f'{"PASS" if inside else "FAIL"} power_window {config}: {low:.1f} to {high:.1f} ns, '
              f'steady part {start:.1f} to {end:.1f} ns ({start_name} to {end_name})')
        status |= not inside
    sys.exit(status)

if __name__ == '__main__':
    main()
