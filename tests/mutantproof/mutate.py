import argparse
import copy
import json
import sys
from pathlib import Path

OTHER_STATE = {'$dff', '$dffe', '$sdff', '$sdffe', '$sdffce', '$adff', '$adffe', '$aldff', '$aldffe', '$dffsr',
               '$dffsre', '$dlatch', '$adlatch', '$dlatchsr', '$anyinit', '$mem_v2', '$memrd_v2', '$memwr_v2'}


def fail(message):
    print(f'mutate: {message}', file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description='Write the block scheduler and a mutant of it with one mux pin bit tied.')
    parser.add_argument('--design', required=True, type=Path, help='yosys JSON of the flattened module')
    parser.add_argument('--module', required=True)
    parser.add_argument('--source', required=True, help='file:line that the first src entry of the mux names')
    parser.add_argument('--target', required=True, help='register bit that the mux holds, such as remaining[24]')
    parser.add_argument('--pin', required=True, choices=['A', 'B'])
    parser.add_argument('--bit', required=True, type=int)
    parser.add_argument('--value', required=True, choices=['0', '1'])
    parser.add_argument('--gold', required=True, type=Path, help='JSON of the unchanged module, named block_scheduler_gold')
    parser.add_argument('--mutant', required=True, type=Path, help='JSON of the mutant, named block_scheduler_mutant')
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    module = design['modules'].get(arguments.module)
    if module is None:
        fail(f'no module {arguments.module} in {arguments.design}')
    cells = module['cells']

    # NET NAMES
    # Public names come first, and a bit without one takes an internal name
    names = {}
    for name, net in sorted(module['netnames'].items(), key=lambda item: item[1]['hide_name']):
        offset = net.get('offset', 0)
        for index, bit in enumerate(net['bits']):
            if isinstance(bit, int):
                names.setdefault(bit, []).append(f'{name}[{index + offset}]')
    register = arguments.target.partition('[')[0]
    target_bits = [bit for bit, labels in names.items() if arguments.target in labels]
    if register not in module['netnames'] or len(target_bits) != 1:
        fail(f'{arguments.target} is not a single named bit of {arguments.module}')
    target = target_bits[0]

    # CANDIDATES
    # The mux of the held value has the register itself on pin A. Among the muxes written for
    # the source line, the one with the target bit anywhere on that pin is the mutated one.
    file_line = arguments.source
    candidates = []
    at_line = 0
    for name, cell in cells.items():
        first_source = cell['attributes'].get('src', '').split('|')[0]
        if cell['type'] != '$mux' or not first_source.rpartition('/')[2].startswith(file_line + '.'):
            continue
        at_line += 1
        pin = [names.get(bit, [str(bit)])[0] for bit in cell['connections']['A']]
        print(f'mutate: {name} at {first_source}, pin A is {pin[-1]} down to {pin[0]}')
        if target in cell['connections']['A']:
            candidates.append(name)
    if len(candidates) != 1:
        fail(f'{len(candidates)} muxes at {file_line} hold {arguments.target} on pin A, expected exactly one')
    name = candidates[0]
    print(f'mutate: of the {at_line} muxes at {file_line}, only {name} has {arguments.target} on pin A')
    cell = cells[name]
    width = int(cell['parameters']['WIDTH'], 2)
    if not 0 <= arguments.bit < width:
        fail(f'bit {arguments.bit} is outside the {width}-bit pins of {name}')

    # OUTPUT PATH
    # The chosen bit of Y must reach the D pin of the register bit that pin A holds at that
    # position, through the muxes of the enclosing branches only.
    held = cell['connections']['A'][arguments.bit]
    readers = {}
    for other_name, other in cells.items():
        for port in ('A', 'B', 'D'):
            for position, bit in enumerate(other['connections'].get(port, [])):
                if isinstance(bit, int):
                    readers.setdefault(bit, []).append((other_name, port, position))
    bit = cell['connections']['Y'][arguments.bit]
    path = [name]
    while True:
        steps = readers.get(bit, [])
        if len(steps) != 1:
            fail(f'{path[-1]} output bit is read by {len(steps)} cells, expected one mux or flop')
        other_name, port, position = steps[0]
        other = cells[other_name]
        if other['type'] == '$ff' and port == 'D':
            if other['connections']['Q'][position] != held:
                fail(f'{name} bit {arguments.bit} reaches {other_name}, which does not hold the same register bit')
            break
        if other['type'] != '$mux' or port not in ('A', 'B') or len(path) > 8:
            fail(f'{name} bit {arguments.bit} leaves the mux chain at {other_name} ({other["type"]})')
        path.append(other_name)
        bit = other['connections']['Y'][position]
    print(f'mutate: {name} drives {", ".join(names.get(held, ["?"]))} through {" ".join(path[1:])} '
          f'to flop {other_name}')

    # SHARED INITIAL STATE
    # Every flop takes its value in the first cycle from an input of its own. The miter ties
    # the inputs of the same name together, so the two copies start in one state, any state.
    free_bit = 1 + max(bit for net in module['netnames'].values() for bit in net['bits'] if isinstance(bit, int))
    first = free_bit
    free_bit += 1
    cells['$first_cycle'] = {'hide_name': 1, 'type': '$initstate', 'parameters': {}, 'attributes': {},
                             'port_directions': {'Y': 'output'}, 'connections': {'Y': [first]}}
    flops = sorted(name for name, cell in cells.items() if cell['type'] == '$ff')
    other_state = sorted({cell['type'] for cell in cells.values() if cell['type'] in OTHER_STATE})
    if not flops or other_state:
        fail(f'expected all state in $ff cells of the global clock, found {", ".join(other_state) or "none"}')
    for index, flop in enumerate(flops):
        cell = cells[flop]
        width = len(cell['connections']['Q'])
        stored = list(range(free_bit, free_bit + width))
        start = list(range(free_bit + width, free_bit + 2 * width))
        free_bit += 2 * width
        port = f'initial_{index}'
        module['ports'][port] = {'direction': 'input', 'bits': start}
        module['netnames'][port] = {'hide_name': 0, 'bits': start, 'attributes': {}}
        module['netnames'][f'{port}_stored'] = {'hide_name': 0, 'bits': stored, 'attributes': {'init': '0' * width}}
        cells[f'$initial_{index}'] = {
            'hide_name': 1, 'type': '$mux', 'parameters': {'WIDTH': format(width, '032b')}, 'attributes': {},
            'port_directions': {'A': 'input', 'B': 'input', 'S': 'input', 'Y': 'output'},
            'connections': {'A': stored, 'B': start, 'S': [first], 'Y': cell['connections']['Q']}}
        cell['connections']['Q'] = stored
    print(f'mutate: {len(flops)} flops ({(free_bit - first - 1) // 2} bits) take their first value from initial_* inputs')

    # UNDEFINED VALUES
    # Each undefined constant, such as an out-of-range read, becomes an input of its own, so
    # the two copies see the same value for it in every cycle, any value.
    free_values = sorted(name for name, cell in cells.items() if cell['type'] == '$anyseq')
    for index, free_value in enumerate(free_values):
        port = f'undefined_{index}'
        bits = cells.pop(free_value)['connections']['Y']
        module['ports'][port] = {'direction': 'input', 'bits': bits}
        module['netnames'][port] = {'hide_name': 0, 'bits': bits, 'attributes': {}}
    print(f'mutate: {len(free_values)} undefined constants become undefined_* inputs')

    # GOLD AND MUTANT
    arguments.gold.write_text(json.dumps({'modules': {'block_scheduler_gold': module}}))
    mutant = copy.deepcopy(module)
    pin = mutant['cells'][name]['connections'][arguments.pin]
    was = pin[arguments.bit]
    was_label = names.get(was, [f"'{was}'" if isinstance(was, str) else f'net {was}'])[0]
    pin[arguments.bit] = arguments.value
    arguments.mutant.write_text(json.dumps({'modules': {'block_scheduler_mutant': mutant}}))
    print(f'mutate: pin {arguments.pin} bit {arguments.bit} of {name} ({was_label}) tied to {arguments.value}')


if __name__ == '__main__':
    main()
