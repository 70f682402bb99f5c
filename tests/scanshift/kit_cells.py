import argparse
import gzip
import os
import re
import sys
from pathlib import Path

MODEL_FILES = ('asap7sc7p5t_AO_RVT_TT_201020.v', 'asap7sc7p5t_INVBUF_RVT_TT_201020.v',
               'asap7sc7p5t_OA_RVT_TT_201020.v', 'asap7sc7p5t_SEQ_RVT_TT_220101.v',
               'asap7sc7p5t_SIMPLE_RVT_TT_201020.v', 'empty.v')
CELL_NAME = re.compile(r'^(\w+)_ASAP7_75t_(R|L|SL)$')
MODULE = re.compile(r'^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule', re.M | re.S)
PRIMITIVE = re.compile(r'^primitive\s+(\w+)\b.*?^endprimitive', re.M | re.S)
SPECIFY = re.compile(r'^\s*specify\b.*?^\s*endspecify\s*$', re.M | re.S)
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\(', re.M)
NOT_CELLS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'endmodule'}
FAMILY = re.compile(r'asap7sc7p5t_([A-Z]+)_RVT_')
FLAVOURS = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT'}
LOGIC_ATTRIBUTE = re.compile(r'\b(function|state_function|next_state|clocked_on|clock_gating_integrated_cell)'
                             r'\s*:\s*"?([^";]*)"?\s*;')


def fail(message):
    print(f'kit_cells: {message}', file=sys.stderr)
    sys.exit(1)


def read_kit(folder):
    modules = {}
    families = {}
    primitives = {}
    for name in MODEL_FILES:
        path = folder / name
        if not path.is_file():
            fail(f'missing kit model file {path}')
        text = path.read_text()
        family = FAMILY.match(name)
        for match in MODULE.finditer(text):
            modules[match.group(1)] = match
            families[match.group(1)] = family.group(1) if family else None
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
    if not modules or not primitives:
        fail(f'no modules or primitives found under {folder}')
    return modules, families, primitives


# LIBERTY FUNCTIONS
# An LVT or SLVT cell is modelled by the RVT body only when the kit's TT Liberty of its own
# flavour gives every pin the same logic attributes as the RVT cell.
liberty_texts = {}


def liberty_text(folder, family, flavour):
    key = (family, flavour)
    if key not in liberty_texts:
        paths = sorted(folder.glob(f'asap7sc7p5t_{family}_{FLAVOURS[flavour]}_TT_nldm_*.lib*'))
        if len(paths) != 1:
            fail(f'expected one TT Liberty file for {family} {FLAVOURS[flavour]} in {folder}, found {len(paths)}')
        opener = gzip.open if paths[0].suffix == '.gz' else open
        with opener(paths[0], 'rt') as handle:
            liberty_texts[key] = handle.read()
    return liberty_texts[key]


def logic_of(text, cell):
    start = text.find(f'cell ({cell})')
    if start < 0:
        fail(f'{cell} is not in its Liberty file')
    depth = 0
    for position in range(text.index('{', start), len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                break
    body = re.sub(r'\\\n', ' ', text[start:position])
    body = re.sub(r'\bpower_down_function\s*:[^;]*;', '', body)
    found = [(name, re.sub(r'\s+', '', value)) for name, value in LOGIC_ATTRIBUTE.findall(body)]
    table = re.search(r'statetable\s*\(([^)]*)\)\s*\{(.*?)\}', body, re.S)
    if table:
        found.append(('statetable', re.sub(r'\s+', '', table.group(1) + table.group(2))))
    return found


def check_flavour(cell, kit_name, family, liberty_folder):
    flavour = CELL_NAME.match(cell).group(2)
    if flavour == 'R' or family is None:
        return
    own = logic_of(liberty_text(liberty_folder, family, flavour), cell)
    kit = logic_of(liberty_text(liberty_folder, family, 'R'), kit_name)
    if not own or own != kit:
        fail(f'{cell} and {kit_name} differ in their Liberty logic, so the RVT model cannot stand in')


def cells_of_netlist(path):
    text = path.read_text()
    return sorted({match.group(1) for match in INSTANCE.finditer(text)
                   if CELL_NAME.match(match.group(1)) and match.group(1) not in NOT_CELLS})


def model_text(cell, modules, families, liberty_folder):
    parsed = CELL_NAME.match(cell)
    if not parsed:
        fail(f'{cell} is not an ASAP7 standard cell name')
    kit_name = f'{parsed.group(1)}_ASAP7_75t_R'
    if kit_name not in modules:
        fail(f'no kit model for {cell} (looked for {kit_name})')
    check_flavour(cell, kit_name, families[kit_name], liberty_folder)
    match = modules[kit_name]
    ports = [port.strip() for port in (match.group(2) or '').split(',') if port.strip()]
    body, removed = SPECIFY.subn('', match.group(3))
    if 'specify' in body:
        fail(f'{kit_name}: specify block not removed')

    # Tie each delayed_ pin copy that the removed timing checks drove
    ties = []
    for port in ports:
        if re.search(rf'\bdelayed_{port}\b', body):
            ties.append(f'\tassign delayed_{port} = {port};\n')
    named = {re.sub(r'__bar$', '', name) for name in re.findall(r'\bdelayed_(\w+)', body)}
    leftover = named - set(ports)
    if leftover:
        fail(f'{kit_name}: delayed_ nets without a pin: {sorted(leftover)}')
    if ties and not removed:
        fail(f'{kit_name}: delayed_ pins but no specify block')
    port_list = f' ({", ".join(ports)})' if ports else ''
    return f'module {cell}{port_list};{body}{"".join(ties)}endmodule\n'


def main():
    parser = argparse.ArgumentParser(description='Write Icarus models of ASAP7 cells from the kit models.')
    parser.add_argument('--output', required=True, type=Path)
    parser.add_argument('--netlist', type=Path, action='append', default=[],
                        help='take the cell names from the instances of this netlist')
    parser.add_argument('cells', nargs='*', help='cell names, such as ICGx1_ASAP7_75t_R')
    arguments = parser.parse_args()

    flow_home = os.environ.get('FLOW_HOME')
    if not flow_home:
        fail('FLOW_HOME is not set')
    platform = Path(flow_home) / 'platforms' / 'asap7'
    modules, families, primitives = read_kit(platform / 'verilog' / 'stdcell')

    cells = set(arguments.cells)
    for netlist in arguments.netlist:
        if not netlist.is_file():
            fail(f'missing netlist {netlist}')
        cells.update(cells_of_netlist(netlist))
    if not cells:
        fail('no cells asked for')

    models = [model_text(cell, modules, families, platform / 'lib' / 'NLDM') for cell in sorted(cells)]
    used = sorted({name for name in primitives if any(re.search(rf'\b{name}\b', text) for text in models)})
    lines = ['// Generated by tests/scanshift/kit_cells.py from the ASAP7 kit models. Do not edit.\n',
             '`timescale 1ns/1ps\n']
    lines += [primitives[name] + '\n' for name in used]
    lines += models
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text('\n'.join(lines))
    print(f'kit_cells: {len(models)} cell models, {len(used)} primitives in {arguments.output}')


if __name__ == '__main__':
    main()
