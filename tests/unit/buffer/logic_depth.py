#!/usr/bin/env python3
"""Longest chain of library cells between sequential cells in a mapped netlist.

Reads the JSON netlist that yosys writes after mapping to the SG13G2 cells and
prints the number of combinational cells on the deepest register-to-register,
input-to-register and register-to-output path, with the cell types on it.
Flops, latches, clock gates and SRAM macros end a path.
"""

import json
import sys

SEQUENTIAL_PREFIXES = ("sg13g2_dfrbp", "sg13g2_dfrbpq", "sg13g2_sdfbbp", "sg13g2_dlh",
                       "sg13g2_dll", "sg13g2_slgcp", "sg13g2_lgcp", "RM_IHPSG13")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: logic_depth.py NETLIST.json TOP")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    top = sys.argv[2]
    module = design["modules"].get(top)
    if module is None:
        sys.exit(f"module {top} not in {sys.argv[1]}")

    drivers = {}
    loads = {}
    cell_type = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if not directions:
            sys.exit(f"cell {name} of type {cell['type']} has no port directions")
        cell_type[name] = cell["type"]
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions[port] == "output":
                    drivers[bit] = name
                else:
                    loads.setdefault(bit, []).append(name)

    def sequential(name):
        return cell_type[name].startswith(SEQUENTIAL_PREFIXES)

    inputs_of = {}
    for name, cell in module["cells"].items():
        if sequential(name):
            continue
        sources = set()
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input":
                continue
            for bit in bits:
                if isinstance(bit, int) and bit in drivers and not sequential(drivers[bit]):
                    sources.add(drivers[bit])
        inputs_of[name] = sources

    depth = {}
    parent = {}
    order = []
    state = {}
    for start in inputs_of:
        if start in state:
            continue
        stack = [(start, iter(inputs_of[start]))]
        state[start] = 1
        while stack:
            node, children = stack[-1]
            advanced = False
            for child in children:
                if state.get(child) == 1:
                    sys.exit(f"combinational loop through {child}")
                if child not in state:
                    state[child] = 1
                    stack.append((child, iter(inputs_of[child])))
                    advanced = True
                    break
            if not advanced:
                stack.pop()
                state[node] = 2
                order.append(node)

    for node in order:
        best = 0
        best_parent = None
        for child in inputs_of[node]:
            if depth[child] > best:
                best = depth[child]
                best_parent = child
        depth[node] = best + 1
        parent[node] = best_parent

    if not depth:
        print(f"{top}: no combinational cells")
        return
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or names[bit].startswith("$")):
                names[bit] = name

    def net_of(cell, want):
        for port, bits in module["cells"][cell]["connections"].items():
            if module["cells"][cell]["port_directions"][port] != want:
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if want == "output" or bit not in drivers or sequential(drivers[bit]):
                    return names.get(bit, "?")
        return "?"

    def end_of(cell):
        for port, bits in module["cells"][cell]["connections"].items():
            if module["cells"][cell]["port_directions"][port] != "output":
                continue
            for bit in bits:
                for load in loads.get(bit, []):
                    if sequential(load):
                        return net_of(load, "output")
                for name, port_info in module["ports"].items():
                    if port_info["direction"] == "output" and bit in port_info["bits"]:
                        return name
        return net_of(cell, "output")

    deepest = max(depth, key=depth.get)
    chain = []
    node = deepest
    first = deepest
    while node is not None:
        chain.append(cell_type[node].replace("sg13g2_", ""))
        first = node
        node = parent[node]
    chain.reverse()
    print(f"{top}: deepest logic {depth[deepest]} cells, from {net_of(first, 'input')} to {end_of(deepest)}")
    print("  " + " ".join(chain))


if __name__ == "__main__":
    main()
