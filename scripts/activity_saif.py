#!/usr/bin/env python3
"""Write the sign-off power analysis's pin activity of one level as SAIF."""

import argparse
import re
import sys
import tomllib

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
RUN_END = re.compile(r'^([0-9.]+) ns: \d+ beats in \d+ batches checked')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;')

# The analysis keys an object by its full name without escapes and with the
# hierarchy divider written as a dot, so each netlist name is keyed the same way.
def key(name):
    return name.lstrip('\\').replace('/', '.')

def tcl_unescape(text):
    return re.sub(r'\\(.)', r'\1', text)

# Brackets are escaped as in the reader's own names. A slash in a cell's name
# cannot be written in an identifier, so such a cell goes in a nested instance.
def saif_name(name):
    return re.sub(r'([\[\]])', r'\\\1', name)

def fail(message):
    print(f'FAIL activity_saif: {message}')
    sys.exit(1)

def read_netlist(path, top):
    instances, ports = {}, set()
    in_top = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith('module '):
                in_top = line.split()[1].rstrip('(') == top
                continue
            if not in_top:
                continue
            if line.startswith('endmodule'):
                break
            port = PORT.match(line)
            if port:
                name = port.group(4).lstrip('\\')
                if port.group(2) is None:
                    ports.add(name)
                else:
                    high, low = int(port.group(2)), int(port.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f'{name}[{bit}]')
                continue
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in ('wire', 'assign', 'input', 'output', 'inout'):
                instances[key(instance.group(2))] = instance.group(2).lstrip('\\')
    if not instances:
        fail(f'no instances of module {top} in {path}')
    return instances, ports

def read_duration(path):
    duration = None
    with open(path) as log:
        for line in log:
            found = RUN_END.match(line)
            if found:
                duration = float(found.group(1))
    if duration is None:
        fail(f'{path} has no line with the end of the workload run')
    return duration

# The analysis takes activity over the configuration's power window, or over the
# whole run when it sets none
def read_window(path):
    try:
        with open(path, 'rb') as config:
            power = tomllib.load(config).get('power', {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f'cannot read {path}: {error}')
    if 'from_ns' not in power and 'to_ns' not in power:
        return None
    try:
        low, high = float(power['from_ns']), float(power['to_ns'])
    except (KeyError, TypeError, ValueError):
        fail(f'{path} sets no numeric window from_ns to to_ns')
    if high <= low:
        fail(f'the window {low} to {high} ns in {path} is empty')
    return high - low

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--activity', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--run-log', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--summary')
    parser.add_argument('--config', help="the level's sign-off configuration, for its power window")
    args = parser.parse_args()

    instances, ports = read_netlist(args.netlist, args.top)
    window = read_window(args.config) if args.config else None
    duration_ps = round((window if window is not None else read_duration(args.run_log)) * 1000)

    top_nets, pins = {}, {}
    with open(args.activity) as activity:
        for line in activity:
            if not line.startswith('set "::so::activity('):
                continue
            found = ACTIVITY.match(line.rstrip('\n'))
            if not found:
                fail(f'unparsed activity line: {line.strip()}')
            name = tcl_unescape(found.group(1))
            try:
                density, duty = float(found.group(2)), float(found.group(3))
            except ValueError:
                fail(f'unparsed activity line: {line.strip()}')
            toggles = round(density * duration_ps * 1e-12)
            high = round(duty * duration_ps)
            figures = (duration_ps - high, high, toggles)
            if name in ports:
                top_nets[name] = figures
                continue
            owner, _, pin = name.rpartition('.')
            if owner not in instances:
                fail(f'{name} names no port or instance pin of {args.top} in {args.netlist}')
            pins.setdefault(instances[owner], {})[pin] = figures

    count = len(top_nets) + sum(len(entry) for entry in pins.values())
    if count == 0:
        fail(f'no activity in {args.activity}')
    nested = sum(len(entry) for instance, entry in pins.items() if '/' in instance)

    def entries(nets, indent):
        for name in sorted(nets):
            low, high, toggles = nets[name]
            yield f'{indent}({saif_name(name)} (T0 {low}) (T1 {high}) (TX 0) (TC {toggles}) (IG 0))\n'

    with open(args.out, 'w') as saif:
        saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
        saif.write(f'(DESIGN "{args.top}")\n(PROGRAM_NAME "activity_saif.py")\n(DIVIDER / )\n')
        saif.write(f'(TIMESCALE 1 ps)\n(DURATION {duration_ps})\n(INSTANCE {args.top}\n')
        if top_nets:
            saif.write('  (NET\n')
            saif.writelines(entries(top_nets, '    '))
            saif.write('  )\n')
        open_levels = []
        for instance in sorted(pins, key=lambda name: name.split('/')):
            levels = instance.split('/')
            shared = 0
            while shared < min(len(open_levels), len(levels)) and open_levels[shared] == levels[shared]:
                shared += 1
            while len(open_levels) > shared:
                open_levels.pop()
                saif.write(f'{"  " * (len(open_levels) + 1)})\n')
            for level in levels[shared:]:
                saif.write(f'{"  " * (len(open_levels) + 1)}(INSTANCE {saif_name(level)}\n')
                open_levels.append(level)
            indent = '  ' * (len(levels) + 1)
            saif.write(f'{indent}(NET\n')
            saif.writelines(entries(pins[instance], indent + '  '))
            saif.write(f'{indent})\n')
        while open_levels:
            open_levels.pop()
            saif.write(f'{"  " * (len(open_levels) + 1)})\n')
        saif.write(')\n)\n')

    if args.summary:
        with open(args.summary, 'w') as summary:
            summary.write(f'entries {count}\nnested {nested}\n')
    print(f'{args.out}: {count} pins and ports of {args.top} over {duration_ps / 1000:.3f} ns, '
          f'{nested} of them on cells whose names hold a slash')

if __name__ == '__main__':
    main()
