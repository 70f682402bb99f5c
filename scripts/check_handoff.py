"""Consistency of one level's hand-off set.

Usage: check_handoff.py LEVEL FOLDER

Every file of the set must be there, the SDC files must equal the committed ones, and the LEF,
the Liberty of each corner and the netlist must name the same signal ports with the same
directions. The SPEF must be of the level, and the GDS must have the level as its top cell on
the LEF's outline. It needs KLayout's Python module for the GDS, and fails when a file can't
be read.
"""
import filecmp
import os
import re
import sys

from check_lane_port_buffers import parse

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
OUTLINE_TOLERANCE = 0.05
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def expected_files(level):
    files = [f"{level}.odb", f"{level}.gds", f"{level}.v", f"views/{level}.lef"]
    files += [f"{level}_{corner}.spef" for corner in CORNERS]
    files += [f"views/{level}_{corner}.lib" for corner in CORNERS]
    files += [f"{level}.{mode}.sdc" for mode in MODES]
    if level == "dsm_lane":
        files.append("dsm_lane_port_budgets.rst")
    return files


def read_lef(path, level):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro or macro.group(1) != level:
        raise ValueError(f"{path} has no MACRO {level}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(2), re.M)
    if not size:
        raise ValueError(f"{path} has no SIZE")
    signals, supplies = {}, set()
    for pin in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", macro.group(2), re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", pin.group(2))
        use = re.search(r"USE (\w+) ;", pin.group(2))
        if not direction or not use:
            raise ValueError(f"{path}: pin {pin.group(1)} has no DIRECTION or USE")
        if use.group(1) in ("POWER", "GROUND"):
            supplies.add(pin.group(1))
        else:
            signals[pin.group(1)] = direction.group(1).lower()
    return (float(size.group(1)), float(size.group(2))), signals, supplies


def read_liberty(path, level, corner):
    text = open(path).read()
    # The views open with a comment that names their generator.
    library = re.match(r"\s*(?:/\*.*?\*/\s*)*library \((\S+)\)", text, re.S)
    if not library or library.group(1) != f"{level}_{corner}":
        raise ValueError(f"{path} is not library {level}_{corner}")
    if not re.search(rf'^\s*cell \("{level}"\)', text, re.M):
        raise ValueError(f"{path} has no cell {level}")
    pins = {}
    for name, direction in re.findall(r'pin\("([^"]+)"\) \{\s*direction : (\w+);', text):
        pins[name] = direction
    if not pins:
        raise ValueError(f"{path} has no pins")
    return pins


def read_gds_outline(path, level):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    names = [cell.name for cell in layout.top_cells()]
    if names != [level]:
        raise ValueError(f"{path} has top cells {names}, not {level}")
    box = layout.top_cells()[0].dbbox()
    return box.left, box.bottom, box.right, box.top


def compare(label, ports, reference, failures):
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    turned = sorted(name for name in set(ports) & set(reference) if ports[name] != reference[name])
    for names, what in ((missing, "missing"), (extra, "not in the LEF"), (turned, "other direction")):
        if names:
            failures.append(f"{label}: {len(names)} ports {what}: {' '.join(names[:6])}")


def check(level, folder):
    failures = []
    lines = []
    for name in expected_files(level):
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"missing or empty: {name}")
    if failures:
        return lines, failures

    for mode in MODES:
        committed = os.path.join(ROOT, "constraints", f"{level}.{mode}.sdc")
        if not filecmp.cmp(committed, os.path.join(folder, f"{level}.{mode}.sdc"), shallow=False):
            failures.append(f"{level}.{mode}.sdc differs from the committed SDC")
    if level == "dsm_lane":
        committed = os.path.join(ROOT, "doc", "lane_port_budgets.rst")
        if not filecmp.cmp(committed, os.path.join(folder, "dsm_lane_port_budgets.rst"), shallow=False):
            failures.append("dsm_lane_port_budgets.rst differs from the committed table")

    size, lef_ports, supplies = read_lef(os.path.join(folder, "views", f"{level}.lef"), level)
    lines.append(f"LEF: {size[0]:.3f} x {size[1]:.3f} um, {len(lef_ports)} signal pins, "
                 f"supplies {' '.join(sorted(supplies))}")
    if not supplies >= {"VDD", "VSS"}:
        failures.append("LEF: no VDD and VSS pins")

    for corner in CORNERS:
        pins = read_liberty(os.path.join(folder, "views", f"{level}_{corner}.lib"), level, corner)
        pins = {name: direction for name, direction in pins.items() if name not in supplies}
        compare(f"Liberty {corner}", pins, lef_ports, failures)

    module = parse(os.path.join(folder, f"{level}.v")).get(level)
    if module is None:
        failures.append(f"netlist: no module {level}")
    else:
        compare("netlist", module["ports"], lef_ports, failures)
        lines.append(f"netlist: {len(module['ports'])} port bits, {len(module['cells'])} cells")

    for corner in CORNERS:
        with open(os.path.join(folder, f"{level}_{corner}.spef")) as spef:
            head = spef.read(4096)
        design = re.search(r'^\*DESIGN "([^"]+)"', head, re.M)
        if not design or design.group(1) != level:
            failures.append(f"{level}_{corner}.spef is not of {level}")

    left, bottom, right, top = read_gds_outline(os.path.join(folder, f"{level}.gds"), level)
    overhang = max(-left, -bottom, right - size[0], top - size[1], 0.0)
    lines.append(f"GDS: ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top:.3f}) um, "
                 f"at most {abs(overhang):.3f} um outside the LEF outline")
    if abs(left) > OUTLINE_TOLERANCE or abs(bottom) > OUTLINE_TOLERANCE \
            or abs(right - size[0]) > OUTLINE_TOLERANCE or abs(top - size[1]) > OUTLINE_TOLERANCE:
        failures.append(f"GDS outline differs from the LEF's by more than {OUTLINE_TOLERANCE} um")
    return lines, failures


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    level, folder = sys.argv[1], sys.argv[2]
    try:
        lines, failures = check(level, folder)
    except (OSError, ValueError, ImportError) as error:
        lines, failures = [], [f"error: {error}"]
    for line in lines + failures:
        print(line)
    print(f"HANDOFF {'FAIL' if failures else 'PASS'} {level}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
