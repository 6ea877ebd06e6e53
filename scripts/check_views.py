"""Abstract views of teide_sgw against the final layout: make check-views

Reads the LEF abstract and each corner's Liberty timing model that flow/views.tcl
wrote, and the final DEF (die and ports). Fails when a file is missing or does
not parse, the LEF size is not the die, a port is missing or has another
direction, a functional data port has no arc to its clock, or the corners'
clock-to-output does not fall from the slowest corner to the fastest.
Python 3 standard library only.
"""
import argparse
import os
import re
import sys

# Port classes, from constraints/func.sdc
CLOCKS = ("core_clk", "pcie_clk")
DATA_CLOCK = {"ing_": "core_clk", "vd_": "core_clk", "cr_": "pcie_clk", "pw_": "pcie_clk"}
# Asynchronous resets: each needs a setup or recovery arc to its own clock
RESETS = {"core_rst_n": "core_clk", "pcie_rst_n": "pcie_clk"}
# Ports with no arc required, by reason (a name ending in [ stands for the bus)
UNTIMED = [
    (("test_mode", "scan_en", "scan_in[", "scan_out[", "mbist_start", "mbist_done", "mbist_fail["),
     "test and MBIST pins: func.sdc holds test_mode, scan_en and mbist_start at 0; "
     "they are timed in the shift and mbist modes"),
    (("ing_tuser[6]",),
     "unread by specification (doc/interface.rst, Ports; [[allow]] unread_input in signoff/teide_sgw.toml)"),
]
LIST_MAX = 6

failures = 0


def check(ok, message):
    global failures
    if ok:
        print(f"pass  {message}")
    else:
        print(f"FAIL  {message}")
        failures += 1
    return ok


def names(items):
    items = sorted(items)
    shown = ", ".join(items[:LIST_MAX])
    return shown + (f" and {len(items) - LIST_MAX} more" if len(items) > LIST_MAX else "")


def readable(path, what):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        check(False, f"{what} {path} is missing")
        return False
    return True


# DEF: die and the PINS section
def read_def(path):
    die = None
    units = None
    ports = {}
    in_pins = False
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                if len(numbers) != 4:
                    raise ValueError("DIEAREA is not a rectangle")
                die = numbers
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                if words[0] == "-":
                    current = words[1]
                    ports[current] = {"direction": None, "use": "SIGNAL"}
                for key in ("DIRECTION", "USE"):
                    if key in words and current is not None:
                        ports[current][key.lower()] = words[words.index(key) + 1]
    if units is None or die is None:
        raise ValueError("no UNITS or DIEAREA")
    if not ports:
        raise ValueError("no PINS section")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return width, height, ports


# LEF: the macro's size and its pins
def read_lef(path, design):
    macro = None
    size = None
    pins = {}
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    raise ValueError(f"MACRO {words[1]} opens inside MACRO {macro}")
                macro = words[1]
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro and pin is None:
                break
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL"}
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pins[pin][words[0].lower()] = words[1]
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
        else:
            raise ValueError(f"MACRO {macro} is not closed" if macro else "no MACRO")
    if macro != design:
        raise ValueError(f"the macro is {macro}, not {design}")
    if size is None:
        raise ValueError("the macro has no SIZE")
    return size, pins


# Liberty: groups, simple and complex attributes
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|\\|[^\s{}();:,"\\]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    found = []
    last = 0
    for match in TOKEN.finditer(text):
        newline = "\n" in text[last:match.start()]
        last = match.end()
        if match.group() == "\\":
            continue
        found.append((match.group(), newline))
    return found


def parse_liberty(text):
    tokens = tokens_of(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ValueError("unexpected end of file")
        position += 1
        return tokens[position - 1][0]

    def body(group):
        nonlocal position
        while True:
            if position >= len(tokens):
                raise ValueError(f"group {group.kind} ({', '.join(group.args)}) is not closed")
            name = take()
            if name == "}":
                return
            if name in "{}();:,":
                raise ValueError(f"'{name}' where a statement starts in {group.kind}")
            mark = take()
            if mark == ":":
                value = []
                while position < len(tokens) and tokens[position][0] not in (";", "}") \
                        and not (value and tokens[position][1]):
                    value.append(take())
                if position < len(tokens) and tokens[position][0] == ";":
                    take()
                group.attrs[name] = " ".join(value).strip('"')
            elif mark == "(":
                args = []
                while True:
                    word = take()
                    if word == ")":
                        break
                    if word != ",":
                        args.append(word.strip('"'))
                if position < len(tokens) and tokens[position][0] == "{":
                    take()
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position][0] == ";":
                        take()
                    group.attrs[name] = args
            else:
                raise ValueError(f"'{mark}' after {name} in {group.kind}")

    top = Group("file", [])
    if not tokens:
        raise ValueError("empty file")
    tokens.append(("}", True))
    body(top)
    if position != len(tokens):
        raise ValueError("text after the last group")
    libraries = top.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups")
    return libraries[0]


def expand(name):
    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    stem, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{stem}[{bit}]" for bit in range(high, low + step, step)]


def liberty_pins(cell):
    pins = {}

    def add(group, direction):
        for name in group.args:
            for bit in expand(name):
                pins[bit] = {"direction": group.attrs.get("direction", direction),
                             "clock": group.attrs.get("clock", "false"),
                             "arcs": [(timing.attrs.get("related_pin", ""), timing.attrs.get("timing_type", "combinational"),
                                       timing) for timing in group.children("timing")]}

    for pin in cell.children("pin"):
        add(pin, None)
    for bus in cell.children("bus") + cell.children("bundle"):
        for pin in bus.children("pin"):
            add(pin, bus.attrs.get("direction"))
    return pins


def first_value(timing, table):
    groups = timing.children(table)
    if not groups or "values" not in groups[0].attrs or not groups[0].attrs["values"]:
        return None
    return float(groups[0].attrs["values"][0].split(",")[0])


def port_class(port):
    if port in CLOCKS:
        return "clock", port
    if port in RESETS:
        return "reset", RESETS[port]
    for index, (listed, reason) in enumerate(UNTIMED):
        if port in listed or port.startswith(tuple(name for name in listed if name.endswith("["))):
            return "untimed", index
    for prefix, clock in DATA_CLOCK.items():
        if port.startswith(prefix):
            return "data", clock
    return None, None


def direction(value):
    return (value or "").lower()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF: die and ports")
    parser.add_argument("--views", required=True, help="folder of DESIGN.lef and DESIGN_CORNER.lib")
    parser.add_argument("--design", default="teide_sgw")
    parser.add_argument("--corners", nargs="+", required=True, help="from the slowest to the fastest")
    args = parser.parse_args()

    lef_path = os.path.join(args.views, f"{args.design}.lef")
    lib_paths = [(corner, os.path.join(args.views, f"{args.design}_{corner}.lib")) for corner in args.corners]

    # The layout's die and ports
    ports = {}
    die = None
    if readable(args.def_file, "DEF"):
        try:
            width, height, ports = read_def(args.def_file)
            die = (width, height)
            check(True, f"DEF {args.def_file} read: die {width:.3f} x {height:.3f} um, {len(ports)} ports")
        except (OSError, ValueError) as error:
            check(False, f"DEF {args.def_file} does not parse: {error}")
    signal = {name: port for name, port in ports.items() if port["use"].upper() not in ("POWER", "GROUND")}
    supply = {name for name in ports if name not in signal}

    unclassified = [name for name in signal if port_class(name)[0] is None]
    if ports:
        check(not unclassified, f"every signal port has a class (clock, data of a clock, reset, untimed)"
              if not unclassified else f"ports with no class in check_views.py ({len(unclassified)}): {names(unclassified)}")
        for index, (listed, reason) in enumerate(UNTIMED):
            untimed = [name for name in signal if port_class(name) == ("untimed", index)]
            check(True, f"untimed by reason ({len(untimed)} port{'' if len(untimed) == 1 else 's'}): {reason}")

    # LEF abstract
    if readable(lef_path, "LEF"):
        try:
            size, lef_pins = read_lef(lef_path, args.design)
            check(True, f"LEF {lef_path} read: macro {args.design}, {len(lef_pins)} pins")
            if die:
                same = abs(size[0] - die[0]) < 0.0005 and abs(size[1] - die[1]) < 0.0005
                check(same, f"LEF size {size[0]:.3f} x {size[1]:.3f} um "
                      f"{'equals' if same else 'differs from'} the die {die[0]:.3f} x {die[1]:.3f} um")
            if ports:
                missing = [name for name in ports if name not in lef_pins]
                check(not missing, f"all {len(ports)} ports in the LEF" if not missing
                      else f"ports missing from the LEF ({len(missing)}): {names(missing)}")
                extra = [name for name in lef_pins if name not in ports]
                check(not extra, "no LEF pin outside the design's ports" if not extra
                      else f"LEF pins that are no port of the design ({len(extra)}): {names(extra)}")
                wrong = [f"{name} (DEF {ports[name]['direction']}, LEF {lef_pins[name]['direction']})"
                         for name in ports if name in lef_pins
                         and direction(ports[name]["direction"]) != direction(lef_pins[name]["direction"])]
                wrong += [f"{name} (DEF use {ports[name]['use']}, LEF use {lef_pins[name]['use']})"
                          for name in supply if name in lef_pins and ports[name]["use"].upper() != lef_pins[name]["use"].upper()]
                check(not wrong, "LEF pin directions and supply uses equal the DEF's" if not wrong
                      else f"LEF pin direction differs ({len(wrong)}): {names(wrong)}")
        except (OSError, ValueError, IndexError) as error:
            check(False, f"LEF {lef_path} does not parse: {error}")

    # Liberty timing model of each corner
    clock_to_output = {}
    for corner, path in lib_paths:
        if not readable(path, f"{corner}: Liberty"):
            continue
        try:
            with open(path) as handle:
                library = parse_liberty(handle.read())
            cells = [cell for cell in library.children("cell") if cell.args == [args.design]]
            if len(cells) != 1:
                raise ValueError(f"{len(cells)} cells named {args.design}")
            pins = liberty_pins(cells[0])
        except (OSError, ValueError) as error:
            check(False, f"{corner}: Liberty {path} does not parse: {error}")
            continue
        check(True, f"{corner}: Liberty {path} read: library {library.args[0]}, {len(pins)} pins")
        # The corner it claims: library name, nominal voltage and temperature
        claim = re.search(r"(\d+)p(\d+)V_(m?)(\d+)C$", corner)
        found = (library.args[0], library.attrs.get("nom_voltage"), library.attrs.get("nom_temperature"))
        try:
            same = claim is not None and found[0] == f"{args.design}_{corner}" \
                and abs(float(found[1]) - float(f"{claim.group(1)}.{claim.group(2)}")) < 1e-6 \
                and abs(float(found[2]) - float(f"{'-' if claim.group(3) else ''}{claim.group(4)}")) < 1e-6
        except (TypeError, ValueError):
            same = False
        check(same, f"{corner}: library {found[0]} at {found[1]} V, {found[2]} C"
              + ("" if same else f", not {args.design}_{corner}"))
        if not ports:
            continue
        missing = [name for name in signal if name not in pins]
        check(not missing, f"{corner}: all {len(signal)} signal ports in the Liberty" if not missing
              else f"{corner}: ports missing from the Liberty ({len(missing)}): {names(missing)}")
        # write_timing_model writes VDD and VSS as plain input pins; they are
        # ports of the DEF, and only signal ports are compared below
        extra = [name for name in pins if name not in ports]
        check(not extra, f"{corner}: no Liberty pin outside the design's ports" if not extra
              else f"{corner}: Liberty pins that are no port of the design ({len(extra)}): {names(extra)}")
        wrong = [f"{name} (DEF {signal[name]['direction']}, Liberty {pins[name]['direction']})"
                 for name in signal if name in pins and direction(signal[name]["direction"]) != direction(pins[name]["direction"])]
        check(not wrong, f"{corner}: Liberty pin directions equal the DEF's" if not wrong
              else f"{corner}: Liberty pin direction differs ({len(wrong)}): {names(wrong)}")

        # Arcs of the functional ports to their clocks
        unclocked = [name for name in CLOCKS if name in pins and pins[name]["clock"] != "true"]
        check(not unclocked, f"{corner}: {' and '.join(CLOCKS)} are clock pins" if not unclocked
              else f"{corner}: clock ports not marked clock: {names(unclocked)}")
        no_arc = []
        delays = []
        timed = 0
        for name, port in sorted(signal.items()):
            kind, clock = port_class(name)
            if kind not in ("data", "reset") or name not in pins:
                continue
            timed += 1
            arcs = [(kind_, timing) for related, kind_, timing in pins[name]["arcs"] if related == clock]
            types = {kind_ for kind_, timing in arcs}
            if kind == "reset":
                if not types & {"setup_rising", "recovery_rising"}:
                    no_arc.append(f"{name} (no setup or recovery arc to {clock})")
            elif direction(port["direction"]) == "input":
                for need in ("setup_rising", "hold_rising"):
                    if need not in types:
                        no_arc.append(f"{name} (no {need.split('_')[0]} arc to {clock})")
            else:
                edges = [timing for kind_, timing in arcs if kind_ == "rising_edge"]
                if not edges:
                    no_arc.append(f"{name} (no clock-to-output arc from {clock})")
                for timing in edges:
                    value = first_value(timing, "cell_rise")
                    if value is not None:
                        delays.append(value)
        check(not no_arc, f"{corner}: {timed} data and reset ports have their arcs to {' and '.join(CLOCKS)}"
              if not no_arc else f"{corner}: ports without a timing arc to their clock ({len(no_arc)}): {names(no_arc)}")
        if delays:
            clock_to_output[corner] = sum(delays) / len(delays)

    # One corner per session: each corner's own clock-to-output
    if len(clock_to_output) == len(lib_paths) > 1:
        order = [clock_to_output[corner] for corner, path in lib_paths]
        shown = ", ".join(f"{corner} {clock_to_output[corner]:.3f} ns" for corner, path in lib_paths)
        check(all(a > b for a, b in zip(order, order[1:])),
              f"mean clock-to-output falls from the slowest corner to the fastest: {shown}")

    if failures:
        print(f"check_views: {failures} failed")
        sys.exit(1)
    print("VIEWS PASS")


if __name__ == "__main__":
    main()
