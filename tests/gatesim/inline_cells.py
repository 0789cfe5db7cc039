#!/usr/bin/env python3
# usage: inline_cells.py CELLS PRIMITIVES NETLIST OUTPUT
# Writes the netlist with every cell of CELLS replaced by the gates of its model, and the kit's
# primitives to PRIMITIVES.

import re
import sys

GATE = re.compile(r"^\s*(\w+)\s*(#[0-9.]+)?\s*\((.*)\);\s*$")
DECLARATION = re.compile(r"^\s*(input|output|wire|reg)\s+(.*);\s*$")
INSTANCE = re.compile(r"^ ([A-Za-z][A-Za-z0-9_]*) (\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s+\((.*)$")


def read_cells(path):
    cells = {}
    primitives = []
    seen = set()
    name = None
    primitive = None
    for line in open(path):
        if primitive is not None:
            primitive.append(line)
            if line.startswith("endprimitive"):
                key = primitive[0].split()[1]
                if key not in seen:
                    seen.add(key)
                    primitives.extend(primitive)
                primitive = None
            continue
        if line.startswith("primitive "):
            primitive = [line]
            continue
        if line.startswith("module "):
            name = re.match(r"module\s+(\w+)", line).group(1)
            cells[name] = {"pins": [], "locals": [], "gates": []}
            continue
        if line.startswith("endmodule"):
            name = None
            continue
        if name is None or not line.strip() or line.strip().startswith("//"):
            continue
        cell = cells[name]
        match = DECLARATION.match(line)
        if match:
            names = [item.strip() for item in match.group(2).split(",")]
            if match.group(1) in ("input", "output"):
                cell["pins"].extend(names)
            else:
                cell["locals"].extend((match.group(1), item) for item in names)
            continue
        match = GATE.match(line)
        if not match:
            sys.exit(f"inline_cells: cannot read the line of {name}: {line.rstrip()}")
        terminals = [item.strip() for item in match.group(3).split(",")]
        cell["gates"].append((match.group(1), match.group(2) or "", terminals))
    return cells, primitives


def connections(text):
    # named connections of one instance, .PIN(net) with plain or escaped nets
    pins = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        open_paren = text.index("(", start)
        pin = text[start + 1:open_paren].strip()
        index = open_paren + 1
        while text[index] == " ":
            index += 1
        if text[index] == "\\":
            end = index
            while not text[end].isspace():
                end += 1
            net = text[index:end + 1]
            close = text.index(")", end)
        else:
            close = text.index(")", index)
            net = text[index:close].strip()
        if "{" in net or "(" in net:
            sys.exit(f"inline_cells: cannot read the connection of pin {pin}: {net}")
        pins[pin] = net
        position = close + 1


def expand(cells, lines, output):
    counts = {"cells": 0, "gates": 0}
    index = 0
    statement = None
    for line in lines:
        if statement is None:
            match = INSTANCE.match(line)
            if not match or match.group(1) not in cells or match.group(1) in ("input", "output", "wire"):
                output.write(line)
                continue
            statement = [match.group(1), match.group(2), match.group(3)]
        else:
            statement[2] += line
        if not statement[2].rstrip().endswith(");"):
            continue

        cell_name, instance, text = statement
        statement = None
        cell = cells[cell_name]
        pins = connections(text)
        unknown = set(pins) - set(cell["pins"])
        if unknown:
            sys.exit(f"inline_cells: {instance} has pins {sorted(unknown)} that {cell_name} does not")
        if not cell["pins"]:
            continue
        index += 1
        nets = {}
        declarations = []
        for kind, local in cell["locals"]:
            nets[local] = f"cell{index}_{local}"
            declarations.append((kind, nets[local]))
        for pin in cell["pins"]:
            net = pins.get(pin, "")
            if net == "":
                net = f"cell{index}_{pin}"
                declarations.append(("wire", net))
            nets[pin] = net
        output.write(f" // {cell_name} {instance}\n")
        for kind, name in declarations:
            output.write(f" {kind} {name};\n")
        for kind, delay, terminals in cell["gates"]:
            mapped = ", ".join(nets.get(item, item) for item in terminals)
            output.write(f" {kind} {delay + ' ' if delay else ''}({mapped});\n")
            counts["gates"] += 1
        counts["cells"] += 1
    if statement is not None:
        sys.exit(f"inline_cells: unfinished instance {statement[1]}")
    return counts


# Icarus Verilog spends about 6 kB on every module instance before its gates, so the 944,000 cells of
# the top and its eight lanes would take nearly 10 GB to compile as instances.
def main():
    if len(sys.argv) != 5:
        sys.exit("usage: inline_cells.py CELLS PRIMITIVES NETLIST OUTPUT")
    cells, primitives = read_cells(sys.argv[1])
    with open(sys.argv[2], "w") as output:
        output.writelines(primitives)
    with open(sys.argv[3]) as netlist, open(sys.argv[4], "w") as output:
        output.write("`timescale 1ns/10ps\n")
        counts = expand(cells, netlist, output)
    print(f"{sys.argv[3]}: {counts['cells']} cells as {counts['gates']} gates")


main()
