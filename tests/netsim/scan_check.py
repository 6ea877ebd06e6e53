#!/usr/bin/env python3
"""Compare the shift log of scan_tb with the chain lengths traced in the netlist."""

import json
import re
import sys

# Bits past the chain length that must also come out, beyond one full load
MARGIN = 64


def read_log(path, chains):
    streams = {chain: ([], []) for chain in chains}
    line_format = re.compile(r"^(core|pcie) (\d+) ([01xz]+) ([01xz]+)$")
    counts = {"core": 0, "pcie": 0}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = line_format.match(line.strip())
            if not match:
                raise SystemExit(f"scan: cannot parse line {number} of {path}: {line.strip()!r}")
            domain, shift, outputs, inputs = match.groups()
            if int(shift) != counts[domain] or len(outputs) != len(inputs):
                raise SystemExit(f"scan: line {number} of {path} is out of order")
            counts[domain] += 1
            width = len(outputs)
            members = range(7) if domain == "core" else [7]
            for position, chain in enumerate(members):
                if chain in streams:
                    streams[chain][0].append(outputs[width - 1 - position])
                    streams[chain][1].append(inputs[width - 1 - position])
    return {chain: ("".join(out), "".join(into)) for chain, (out, into) in streams.items()}


def measured_shifts(outputs, inputs, least):
    """Number of shifts after which the driven stream appears whole on scan_out.

    outputs[j] is scan_out after j shifts and inputs[i] enters at shift i + 1,
    so a chain of N flops gives outputs[N + i] == inputs[i].
    """
    for lag in range(1, len(outputs)):
        span = len(outputs) - lag
        if span < least:
            return None
        if outputs[lag:] == inputs[:span]:
            return lag
    return None


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: scan_check.py CHAINS.json SHIFT.log")
    with open(sys.argv[1]) as handle:
        traced = json.load(handle)
    chains = {int(chain): info for chain, info in traced["chains"].items()}
    if sorted(chains) != list(range(8)):
        raise SystemExit(f"scan: {sys.argv[1]} does not hold chains 0 to 7")
    streams = read_log(sys.argv[2], chains)

    failed = 0
    print(f"scan: netlist {traced['netlist']}")
    for chain, info in sorted(chains.items()):
        outputs, inputs = streams[chain]
        length = info["length"]
        shifts = measured_shifts(outputs, inputs, length + MARGIN)
        problems = list(info["problems"])
        if len(outputs) < 2 * length + MARGIN:
            problems.append(f"only {len(outputs)} shifts logged")
        if shifts is None:
            problems.append("the pattern never came out whole")
            seen = "not seen"
        else:
            seen = f"out after {shifts} shifts"
            if shifts != length:
                problems.append(f"{shifts} shifts for {length} flops")
        result = "FAIL" if problems else "PASS"
        failed += bool(problems)
        detail = f" ({'; '.join(problems)})" if problems else ""
        print(f"chain {chain}: {length} flops in the netlist, pattern {seen}, {result}{detail}")

    if traced["on_chains"] != traced["scan_flops"]:
        print(f"scan: {traced['scan_flops'] - traced['on_chains']} scan flops are on no chain")
        failed += 1
    if traced["gates_without_scan_en"]:
        print(f"scan: clock gates without scan_en on SCE: {', '.join(traced['gates_without_scan_en'][:10])}")
        failed += 1
    print("SCAN FAIL" if failed else "SCAN PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
