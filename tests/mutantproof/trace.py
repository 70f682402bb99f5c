import re
import sys
from pathlib import Path

VARIABLE = re.compile(r'^\$var\s+\S+\s+\d+\s+(\S+)\s+\\?(\S+)')
VALUE = re.compile(r'^b?([01xz]+)\s*(\S+)$')


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: trace.py TRACE.vcd')
    names = {}
    steps = []
    values = {}
    opened = changed = False
    # The last timestamp of a yosys sat trace closes the trace and carries no values
    for line in Path(sys.argv[1]).read_text().splitlines() + ['#']:
        line = line.strip()
        match = VARIABLE.match(line)
        if match:
            names[match.group(1)] = match.group(2)
        elif line.startswith('#'):
            if opened and changed:
                steps.append(dict(values))
            opened = True
            changed = False
        else:
            match = VALUE.match(line)
            if match and match.group(2) in names:
                values[names[match.group(2)]] = match.group(1)
                changed = True

    # First cycle in which a gold output and its mutant copy differ
    ports = sorted(name[len('gold_'):] for name in names.values() if name.startswith('gold_'))
    if not ports or not steps:
        sys.exit('trace.py: no gold_* outputs or no cycles in the trace')
    for cycle, step in enumerate(steps, 1):
        differing = [port for port in ports if step.get(f'gold_{port}') != step.get(f'gate_{port}')]
        if differing:
            for port in differing:
                print(f'cycle {cycle} of {len(steps)}: {port} gold {step.get(f"gold_{port}")} '
                      f'mutant {step.get(f"gate_{port}")}')
            return
    sys.exit('trace.py: the outputs never differ in the trace')


if __name__ == '__main__':
    main()
