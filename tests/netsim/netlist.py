#!/usr/bin/env python3
"""Flat gate-level netlists of teide_sgw for the netlist simulations."""

import argparse
import collections
import json
import re
import sys

KIT_SEQUENTIAL = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w+)$")
WRAPPED = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2",
           "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_1", "sg13g2_dfrbp_2"}
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
BUFFER = re.compile(r"sg13g2_(buf|clkbuf|dlygate\w+)_\d+$")
INVERTER = re.compile(r"sg13g2_(inv|clkinv)_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
CHAIN_CLOCKS = {0: "core_clk", 1: "core_clk", 2: "core_clk", 3: "core_clk",
                4: "core_clk", 5: "core_clk", 6: "core_clk", 7: "pcie_clk"}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK"}

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + IDENT + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + IDENT + r"|\d+'[bh][0-9a-fA-Fxz]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENT + r")\s*=\s*(" + IDENT + r"|\d+'[bh][01xz]+)\s*$", re.S)
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)


def net_name(text):
    """Canonical net name: escaped names lose the backslash and end space."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = ATTRIBUTE.sub(" ", text)
        text = re.sub(r"//[^\n]*", "", text)
        self.cells = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.aliases = []

        # split the body of the top module into statements
        modules = re.findall(r"\bmodule\s+(\w+)", text)
        if len(modules) != 1:
            raise SystemExit(f"netlist: expected one flat module in {path}, found {len(modules)}")
        self.top = modules[0]
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self._statements(body):
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                continue
            if keyword == "assign":
                match = ASSIGN.match(statement)
                if not match:
                    raise SystemExit(f"netlist: cannot read '{statement.strip()[:120]}'")
                self.aliases.append((net_name(match.group(1)), net_name(match.group(2))))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise SystemExit(f"netlist: cannot read '{statement.strip()[:120]}'")
            cell, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
            pins = {}
            for pin in PIN.finditer(connections):
                if pin.group(2) is not None:
                    pins[pin.group(1)] = net_name(pin.group(2))

            # macro buses are concatenations, which no trace follows
            declared = re.findall(r"\.(\w+)\s*\(", connections)
            if not cell.startswith("RM_") and len(declared) != len(PIN.findall(connections)):
                raise SystemExit(f"netlist: cannot read the pins of {name} ({cell})")
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        # an assign is a zero-delay buffer from its right side to its left side
        for left, right in self.aliases:
            self.loads[right].append(("assign " + left, "A"))
            self.cells["assign " + left] = "assign"
            self.pins["assign " + left] = {"A": right, "X": left}
            self.driver[left] = ("assign " + left, "X")

    @staticmethod
    def _statements(body):
        statement = []
        escaped = False
        for char in body:
            if escaped:
                statement.append(char)
                if char.isspace():
                    escaped = False
                continue
            if char == "\\":
                escaped = True
            if char == ";":
                text = "".join(statement)
                if text.strip():
                    yield text
                statement = []
            else:
                statement.append(char)

    def cell_counts(self):
        return collections.Counter(self.cells[name] for name in self.cells if self.cells[name] != "assign")

    def is_repeater(self, name):
        cell = self.cells[name]
        return cell == "assign" or bool(BUFFER.match(cell)) or bool(INVERTER.match(cell))

    def repeater_output(self, name):
        pins = self.pins[name]
        return pins.get("X", pins.get("Y"))

    def root_port(self, net):
        """Input port at the root of a net, through repeaters and clock gates."""
        for _ in range(64):
            if net in self.ports_in:
                return net
            if net not in self.driver:
                return None
            name, _pin = self.driver[net]
            cell = self.cells[name]
            if CLOCK_GATE.match(cell):
                net = self.pins[name].get("CLK")
            elif self.is_repeater(name):
                net = self.pins[name].get("A")
            else:
                return None
        return None

    def scan_successors(self, net):
        """Scan inputs and output ports reached from a net through repeaters."""
        found = []
        inverted_nets = {net: False}
        queue = [net]
        while queue:
            current = queue.pop()
            inverted = inverted_nets[current]
            if current.startswith("scan_out["):
                found.append(("port", current, inverted))
            for name, pin in self.loads.get(current, []):
                cell = self.cells[name]
                if self.is_repeater(name) and pin == "A":
                    following = self.repeater_output(name)
                    if following is not None and following not in inverted_nets:
                        inverted_nets[following] = inverted != bool(INVERTER.match(cell))
                        queue.append(following)
                elif pin == "SCD" and SCAN_FLOP.match(cell) and not name.startswith("spare_"):
                    found.append(("flop", name, inverted))
        return found


def read_ports(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = net_name(name)
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def load(path):
    netlist = Netlist(path)
    ports = read_ports(path)
    netlist.ports_in = {name for name, direction in ports.items() if direction == "input"}
    netlist.ports_out = {name for name, direction in ports.items() if direction == "output"}
    return netlist


def trace_chains(netlist):
    """Follow each scan_in[k] from SCD to Q to scan_out[k].

    The length is the number of flops whose SCD is reached from scan_in[k], so
    a flop on a side branch is counted even though the shift path skips it.
    """
    chains = {}
    seen_anywhere = {}
    for chain in range(8):
        problems = []
        flops = []
        clocks = collections.Counter()
        ends = []
        inversions = 0
        without_scan_en = 0
        frontier = [(f"scan_in[{chain}]", False)]
        visited = set()
        while frontier:
            net, inverted = frontier.pop()
            successors = netlist.scan_successors(net)
            if not successors:
                problems.append(f"net {net} reaches no scan input and no scan_out")
            if len(successors) > 1:
                problems.append(f"net {net} fans out to {len(successors)} scan inputs or ports")
            for kind, name, more_inverted in successors:
                parity = inverted != more_inverted
                if kind == "port":
                    ends.append(name)
                    inversions += parity
                    continue
                if name in visited:
                    problems.append(f"flop {name} is reached twice")
                    continue
                visited.add(name)
                if name in seen_anywhere:
                    problems.append(f"flop {name} is also on chain {seen_anywhere[name]}")
                seen_anywhere[name] = chain
                flops.append(name)
                clocks[netlist.root_port(netlist.pins[name].get("CLK", "")) or "unknown"] += 1
                if netlist.root_port(netlist.pins[name].get("SCE", "")) != "scan_en":
                    without_scan_en += 1
                q_net = netlist.pins[name].get("Q")
                if q_net is None:
                    problems.append(f"flop {name} has no Q net")
                else:
                    frontier.append((q_net, parity))
        if ends != [f"scan_out[{chain}]"]:
            problems.append(f"chain ends at {ends or 'no port'}, not scan_out[{chain}]")
        if inversions:
            problems.append("the path to scan_out is inverted")
        if without_scan_en:
            problems.append(f"{without_scan_en} flops take SCE from elsewhere than scan_en")
        expected_clock = CHAIN_CLOCKS[chain]
        for clock, count in clocks.items():
            if clock != expected_clock:
                problems.append(f"{count} flops clocked from {clock}, not {expected_clock}")
        chains[chain] = {"length": len(flops), "clocks": dict(clocks),
                         "first": flops[0] if flops else None, "last": flops[-1] if flops else None,
                         "problems": problems}

    gates = [name for name, cell in netlist.cells.items()
             if CLOCK_GATE.match(cell) and not name.startswith("spare_")]
    closed = [name for name in gates
              if netlist.root_port(netlist.pins[name].get("SCE", "")) != "scan_en"]

    flops_total = sum(1 for name, cell in netlist.cells.items()
                      if SCAN_FLOP.match(cell) and not name.startswith("spare_"))
    return {"chains": chains, "scan_flops": flops_total, "on_chains": len(seen_anywhere),
            "clock_gates": len(gates), "gates_without_scan_en": closed}


def command_cells(args):
    netlist = load(args.netlist)
    counts = netlist.cell_counts()
    for cell, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        kind = "macro" if cell.startswith("RM_") else "sequential" if KIT_SEQUENTIAL.match(cell) else ""
        print(f"{count:8d}  {cell}  {kind}".rstrip())
    print(f"{sum(counts.values()):8d}  cells in {netlist.top}")


def command_wrap(args):
    with open(args.netlist) as handle:
        text = handle.read()
    used = set(re.findall(r"^\s*(sg13g2_\w+)\s", text, re.M))
    missing = sorted(cell for cell in used if KIT_SEQUENTIAL.match(cell) and cell not in WRAPPED)
    if missing:
        raise SystemExit(f"netlist: no delayed model for {', '.join(missing)} in tests/netsim/cells.v")
    pattern = re.compile(r"^(\s*)(" + "|".join(sorted(WRAPPED)) + r")(\s)", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + "netsim_" + match.group(2)[7:] + match.group(3), text)
    with open(args.output, "w") as handle:
        handle.write(f"// Generated by tests/netsim/netlist.py wrap from {args.netlist}\n")
        handle.write(text)
    print(f"netlist: {count} flops mapped to the delayed models in {args.output}")


def command_chains(args):
    netlist = load(args.netlist)
    result = trace_chains(netlist)
    result["netlist"] = args.netlist
    with open(args.output, "w") as handle:
        json.dump(result, handle, indent=1)
    for chain, info in result["chains"].items():
        clocks = ", ".join(f"{clock} {count}" for clock, count in info["clocks"].items())
        print(f"chain {chain}: {info['length']} flops ({clocks})")
        for problem in info["problems"]:
            print(f"chain {chain}: {problem}")
    print(f"{result['on_chains']} of {result['scan_flops']} scan flops are on a chain")
    print(f"{result['clock_gates'] - len(result['gates_without_scan_en'])} of {result['clock_gates']} "
          "clock gates take SCE from scan_en")


def command_break(args):
    """Reconnect the SCD of one flop to the scan net ahead of its predecessor.

    The skipped flop stays on a side branch, so the netlist still counts it
    while the shift path is one flop shorter.
    """
    netlist = load(args.netlist)
    path = []
    net = f"scan_in[{args.chain}]"
    while True:
        successors = [item for item in netlist.scan_successors(net) if item[0] == "flop"]
        if len(successors) != 1:
            break
        path.append((net, successors[0][1]))
        net = netlist.pins[successors[0][1]]["Q"]
    if args.position < 1 or args.position + 1 >= len(path):
        raise SystemExit(f"netlist: chain {args.chain} has {len(path)} flops, cannot skip flop {args.position}")
    skipped_net, skipped = path[args.position]
    _, victim = path[args.position + 1]
    old_net = netlist.pins[victim]["SCD"]

    with open(args.netlist) as handle:
        text = handle.read()
    found = re.search(r"^\s*\w+\s+" + re.escape(escape_name(victim)) + r"\s*\(", text, re.M)
    if not found:
        raise SystemExit(f"netlist: cannot find the instance {victim}")
    start = found.start()
    end = text.index(";", start)
    statement = text[start:end]
    # A bit of a flattened bus can be written plain or as an escaped name
    forms = {escape_name(old_net).strip(), "\\" + old_net}
    pin = re.compile(r"\.SCD\s*\(\s*(?:" + "|".join(re.escape(form) for form in forms) + r")\s*\)")
    skipped_text = "\\" + skipped_net + " " if ("\\" + skipped_net + " ") in text else escape_name(skipped_net)
    replacement = f".SCD({skipped_text})"
    new_statement, count = pin.subn(lambda _match: replacement, statement)
    if count != 1:
        raise SystemExit(f"netlist: cannot find the SCD pin of {victim}")
    with open(args.output, "w") as handle:
        handle.write(f"// Generated by tests/netsim/netlist.py break: chain {args.chain} skips {skipped}\n")
        handle.write(text[:start] + new_statement + text[end:])
    print(f"netlist: chain {args.chain}: SCD of {victim} moved from {old_net} to {skipped_net}, "
          f"so the shift path skips {skipped}")


MACRO = re.compile(r"RM_IHPSG13_(1P|2P)_(\d+)x\d+_\w+$")


def command_watch(args):
    """Watcher of every SRAM macro's BIST pins, to compile with mbist_watch.v."""
    netlist = load(args.netlist)
    macros = [name for name, cell in netlist.cells.items() if cell.startswith("RM_")]
    if not macros:
        raise SystemExit(f"netlist: no SRAM macro in {args.netlist}")
    lines = [f"// Generated by tests/netsim/netlist.py watch from {args.netlist}",
             "module mbist_watch;", "", "  reg window = 1'b0;", "  string skip;", ""]
    reports = []
    holds = []
    for index, name in enumerate(macros):
        cell = netlist.cells[name]
        match = MACRO.match(cell)
        if not match:
            raise SystemExit(f"netlist: no depth known for {name} ({cell})")
        depth = int(match.group(2))
        ports = ["A", "B"] if match.group(1) == "2P" else ["A"]
        instance = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "
        scope = f"{args.scope}.{instance}"
        parts = []
        held = []
        for port in ports:
            label = f"macro_{index}_{port.lower()}"
            lines += [f"  mbist_watch_port #(.DEPTH({depth}), .ADDR_WIDTH({depth.bit_length() - 1})) {label} (",
                      "    .window(window),"]
            lines += [f"    .{pin}({scope}.{port}_BIST_{pin.upper()})," for pin in ("clk", "en", "men", "wen", "ren")]
            lines += [f"    .addr({scope}.{port}_BIST_ADDR)", "  );", ""]
            parts.append(f"{label}.summary(\"{port}\")")

            # a forced input pin forces the whole net, so only a net that
            # feeds this pin alone may be held low
            net = netlist.pins[name].get(f"{port}_BIST_MEN")
            if net is not None and netlist.loads.get(net) == [(name, f"{port}_BIST_MEN")]:
                held.append(f"{scope}.{port}_BIST_MEN")
        if len(held) == len(ports):
            holds.append((name, held))
        summaries = ', "; ", '.join(parts)
        reports.append(f"    $display(\"macro: {name} {cell} %0s\", {{{summaries}}});")

    lines += ["  // +mbist_skip=INSTANCE keeps that macro out of the run",
              "  initial begin",
              "    skip = \"\";",
              "    if ($value$plusargs(\"mbist_skip=%s\", skip)) begin"]
    branch = "if"
    for name, held in holds:
        lines.append(f"      {branch} (skip == \"{name}\") begin")
        lines += [f"        force {pin} = 1'b0;" for pin in held]
        pins = ", ".join(pin.rsplit(".", 1)[1] for pin in held)
        lines += [f"        $display(\"watch: {name} held off, {pins} forced low\");", "      end"]
        branch = "else if"
    lines += ["      else begin" if holds else "      begin",
              "        $display(\"watch: no macro %0s that can be held off\", skip);",
              "      end", "    end", "  end", "",
              "  always @(posedge mbist_tb.mbist_start) window = 1'b1;", "",
              "  always @(posedge mbist_tb.mbist_done) begin",
              "    window = 1'b0;"]
    lines += reports
    lines += ["  end", "", "endmodule"]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"netlist: {len(macros)} macros watched in {args.output}, {len(holds)} of them can be held off")


def escape_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells", help="cell usage of a netlist")
    cells.add_argument("netlist")
    cells.set_defaults(run=command_cells)
    wrap = commands.add_parser("wrap", help="copy with flops mapped to tests/netsim/cells.v")
    wrap.add_argument("netlist")
    wrap.add_argument("output")
    wrap.set_defaults(run=command_wrap)
    chains = commands.add_parser("chains", help="trace the scan chains")
    chains.add_argument("netlist")
    chains.add_argument("output")
    chains.set_defaults(run=command_chains)
    broken = commands.add_parser("break", help="copy with one flop skipped on one chain")
    broken.add_argument("netlist")
    broken.add_argument("output")
    broken.add_argument("--chain", type=int, default=3)
    broken.add_argument("--position", type=int, default=700)
    broken.set_defaults(run=command_break)
    watch = commands.add_parser("watch", help="watcher of the SRAM macros for mbist_tb.v")
    watch.add_argument("netlist")
    watch.add_argument("output")
    watch.add_argument("--scope", default="mbist_tb.dut")
    watch.set_defaults(run=command_watch)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    sys.exit(main())
