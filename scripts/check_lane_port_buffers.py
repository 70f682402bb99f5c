"""Lane port buffers behind the top's straight ports.

Usage: check_lane_port_buffers.py TOP_NETLIST LANE_NETLIST

Sign-off's port_buffers check asks for a buffer or pad at every port that switches. At the top
it reads each lane as an abstract, so a top port wired straight to a lane pin (the SerDes data
and resets on the south edge, where each lane abuts its SerDes with no row between) counts as
unbuffered even though the lane buffers that pin itself. This check reads both netlists and
passes only when every top port wired straight to a lane pin meets, inside the lane, one
buffer and nothing else: a buffer's input as the lane input's only load, or a buffer's output
as the lane output's only connection. It fails on a netlist it cannot read.
"""
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[\d+:\d+\]|[(){},;.:\[\]]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def parse(path):
    """Modules by name: ports {bit: direction}, widths {name: [bits msb first]}, cells."""
    modules = {}
    stream = list(tokens(open(path).read()))
    index = 0
    while index < len(stream):
        if stream[index] != "module":
            index += 1
            continue
        name = stream[index + 1]
        module = {"ports": {}, "bits": {}, "cells": []}
        modules[name] = module
        index = stream.index(";", index) + 1
        while stream[index] != "endmodule":
            word = stream[index]
            end = stream.index(";", index)
            statement = stream[index:end]
            index = end + 1
            if word in ("input", "output", "inout", "wire"):
                span = None
                names = [token for token in statement[1:] if token != ","]
                if names and re.fullmatch(r"\[\d+:\d+\]", names[0]):
                    span = [int(value) for value in names[0][1:-1].split(":")]
                    names = names[1:]
                for port in names:
                    if span:
                        step = -1 if span[0] >= span[1] else 1
                        bits = [f"{port}[{bit}]" for bit in range(span[0], span[1] + step, step)]
                    else:
                        bits = [port]
                    module["bits"][port] = bits
                    if word != "wire":
                        for bit in bits:
                            module["ports"][bit] = word
                continue
            if word == "assign" and len(statement) == 3:
                module["cells"].append(("assign", "assign", {"left": [statement[1]], "right": [statement[2]]}))
                continue
            if len(statement) < 3 or statement[2] != "(":
                raise SystemExit(f"FAIL: unread statement in {name}: {' '.join(statement[:8])}")
            cell, instance = statement[0], statement[1]
            pins = {}
            position = 3
            while position < len(statement):
                if statement[position] == ".":
                    pin = statement[position + 1]
                    close = position + 2
                    depth = 0
                    nets = []
                    while True:
                        token = statement[close]
                        if token == "(":
                            depth += 1
                        elif token == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        elif token not in ("{", "}", ","):
                            nets.append(token)
                        close += 1
                    pins[pin] = nets
                    position = close + 1
                else:
                    position += 1
            module["cells"].append((cell, instance, pins))
    return modules


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    top = parse(sys.argv[1]).get("dsm_top")
    lane = parse(sys.argv[2]).get("dsm_lane")
    if top is None or lane is None:
        raise SystemExit("FAIL: dsm_top or dsm_lane not found in the netlists")

    loads = {}
    for cell, instance, pins in top["cells"]:
        for pin, nets in pins.items():
            if cell == "dsm_lane":
                bits = lane["bits"].get(pin)
                if bits is None or len(bits) != len(nets):
                    raise SystemExit(f"FAIL: {instance}.{pin} does not match the lane's port")
                for bit, net in zip(bits, nets):
                    loads.setdefault(net, []).append((cell, instance, bit))
            else:
                for net in nets:
                    loads.setdefault(net, []).append((cell, instance, pin))

    lane_nets = {}
    for cell, instance, pins in lane["cells"]:
        for pin, nets in pins.items():
            for net in nets:
                lane_nets.setdefault(net, []).append((cell, instance, pin))

    straight = []
    for port, direction in sorted(top["ports"].items()):
        connections = loads.get(port, [])
        if len(connections) == 1 and connections[0][0] == "dsm_lane":
            straight.append((port, direction, connections[0][1], connections[0][2]))
    misses = []
    for port, direction, instance, bit in straight:
        inside = lane_nets.get(bit, [])
        wanted = "A" if lane["ports"].get(bit) == "input" else "Y"
        good = len(inside) == 1 and inside[0][0].startswith(("BUF", "INV")) and inside[0][2] == wanted
        found = ", ".join(f"{cell} {name}/{pin}" for cell, name, pin in inside) or "nothing"
        print(f"{port:16s} {direction:6s} -> {instance}/{bit:14s} meets {found}")
        if not good:
            misses.append(port)
    print(f"{len(straight)} top ports run straight to a lane pin; {len(misses)} of them meet no lone buffer in the lane")
    if not straight:
        print("LANE_PORT_BUFFERS N/A: no top port runs straight to a lane pin")
        return 0
    if misses:
        print("LANE_PORT_BUFFERS FAIL: " + " ".join(misses[:10]) + (" ..." if len(misses) > 10 else ""))
        return 1
    print("LANE_PORT_BUFFERS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
