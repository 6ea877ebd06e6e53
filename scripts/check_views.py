"""Hand-off views of teide_sgw against the final layout and against each other: make check-views"""
import argparse
import os
import re
import sys
from collections import Counter

# Port classes, from constraints/func.sdc
CLOCKS = ("core_clk", "pcie_clk")
DATA_CLOCK = {"ing_": "core_clk", "vd_": "core_clk", "cr_": "pcie_clk", "pw_": "pcie_clk"}
# Asynchronous resets: each needs a setup or recovery arc to its own clock
RESETS = {"core_rst_n": "core_clk", "pcie_rst_n": "pcie_clk"}
# Ports with no arc required, by reason (a name ending in [ stands for the bus)
TEST_PORTS = ("test_mode", "scan_en", "scan_in[", "scan_out[", "mbist_start", "mbist_done", "mbist_fail[")
UNREAD = ("ing_tuser[6]",)
UNTIMED = [
    (TEST_PORTS,
     "test and MBIST pins: func.sdc holds test_mode, scan_en and mbist_start at 0; "
     "they are timed in the shift and mbist modes"),
    (UNREAD,
     "unread by specification (doc/interface.rst, Ports; [[allow]] unread_input in signoff/teide_sgw.toml)"),
]

# The abstract blocks Metal1 to TopMetal1 and has its supply pins on
# TopMetal1, since TopMetal2 belongs to the chip
BLOCK_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"

# Capacitance of each corner's SPEF against the typical one, as sign-off scales it
CORNER_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
SCALE_TOLERANCE = 0.002

# Port budgets of constraints/*.sdc in ns, counted from the mean clock
# arrival. Every -min budget is 0, and the test pins get half their clock's
# period.
INGRESS_BUDGET = 3.4
PORT_BUDGET = 3.2
TEST_SHARE = 0.5
ARRIVAL_TOLERANCE = 0.0005

# The SDC's -max delays count from the slow corner's arrivals and its -min
# delays from the fast corner's
SETUP_CORNER = "slow"
HOLD_CORNER = "fast"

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


def listed(port, entries):
    return port in entries or port.startswith(tuple(name for name in entries if name.endswith("[")))


def plain(name):
    return name.replace("\\", "")


def box_text(rect):
    return "(" + " ".join(f"{value:.3f}" for value in rect) + ")"


# DEF: die, pins with their shapes, and components
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    die = None
    units = None
    ports = {}
    components = {}
    section = None
    current = None
    shapes = []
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
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS":
                    break
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                components[plain(words[1])] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    current = words[1]
                    ports[current] = {"direction": None, "use": "SIGNAL", "rects": []}
                    shapes = []
                for key in ("DIRECTION", "USE"):
                    if key in words and current is not None:
                        ports[current][key.lower()] = words[words.index(key) + 1]
                if "LAYER" in words and current is not None:
                    at = words.index("LAYER")
                    numbers = [float(word) for word in words[at + 2:] if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise ValueError(f"pin {current}: shape '{line.strip()}' is not a rectangle")
                    shapes.append((words[at + 1], numbers))
                for key in ("FIXED", "PLACED", "COVER"):
                    if key in words and current is not None:
                        at = words.index(key)
                        x, y, orient = float(words[at + 2]), float(words[at + 3]), words[at + 5]
                        if orient not in ORIENT:
                            raise ValueError(f"pin {current}: orientation {orient}")
                        for layer, (x1, y1, x2, y2) in shapes:
                            corners = [ORIENT[orient](*point) for point in ((x1, y1), (x2, y2))]
                            xs = sorted(x + corner[0] for corner in corners)
                            ys = sorted(y + corner[1] for corner in corners)
                            ports[current]["rects"].append((layer, (xs[0], ys[0], xs[1], ys[1])))
                        shapes = []
        else:
            raise ValueError("no END PINS")
    if units is None or die is None:
        raise ValueError("no UNITS or DIEAREA")
    if not ports:
        raise ValueError("no PINS section")
    for port in ports.values():
        port["rects"] = [(layer, tuple(value / units for value in rect)) for layer, rect in port["rects"]]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return width, height, ports, components


# LEF abstract: the macro's size, its pins with shapes and antenna figures,
# and its obstructions
def read_lef(path, design):
    macro = None
    size = None
    pins = {}
    obstructions = set()
    pin = None
    in_obs = False
    layer = None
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
            elif words[0] == "END" and len(words) > 1 and words[1] == macro and pin is None and not in_obs:
                break
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "rects": [], "antenna": {}}
                layer = None
            elif words[0] == "OBS":
                in_obs = True
                layer = None
            elif words[0] == "LAYER" and (pin is not None or in_obs):
                layer = words[1]
                if in_obs:
                    obstructions.add(layer)
            elif words[0] == "RECT" and (pin is not None or in_obs):
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                if "MASK" in words:
                    numbers = numbers[1:]
                if len(numbers) != 4 or layer is None:
                    raise ValueError(f"RECT '{line.strip()}' of {'OBS' if in_obs else pin}")
                if pin is not None:
                    pins[pin]["rects"].append((layer, tuple(numbers)))
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pins[pin][words[0].lower()] = words[1]
            elif pin is not None and words[0].startswith("ANTENNA") and words[0] != "ANTENNAMODEL":
                value = float(words[1])
                key = words[0] + (f" {words[3]}" if len(words) > 3 and words[2] == "LAYER" else "")
                pins[pin]["antenna"][key] = value
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
        else:
            raise ValueError(f"MACRO {macro} is not closed" if macro else "no MACRO")
    if macro != design:
        raise ValueError(f"the macro is {macro}, not {design}")
    if size is None:
        raise ValueError("the macro has no SIZE")
    return size, pins, obstructions


# Cell LEFs of the kit: each master's class and its pins' directions and uses
def read_cell_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": "", "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[macro]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif pin is not None and words[0] in ("DIRECTION", "USE"):
                    masters[macro]["pins"][pin][words[0].lower()] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not masters:
        raise ValueError("no MACRO")
    return masters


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


# Verilog netlist of write_verilog: ports, nets, instances and assigns
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{};:,.=]")


def read_verilog(path, design):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = [match.group() for match in VERILOG_TOKEN.finditer(text)]
    position = 0
    module = None
    ports = {}
    nets = set()
    instances = {}
    assigns = []

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ValueError("unexpected end of file")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise ValueError(f"'{expected}' expected, '{token}' found near token {position}")
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expression():
        # A net, a bit of a bus, a constant or a concatenation, as bit names
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression()
                token = take()
                if token == "}":
                    return bits
                if token != ",":
                    raise ValueError(f"',' or '}}' expected, '{token}' found")
        if re.fullmatch(r"\d+'\S+", token):
            return [token]
        base = name(token)
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            high = take()
            if tokens[position] == ":":
                take(":")
                low = take()
                take("]")
                step = -1 if int(high) >= int(low) else 1
                return [f"{base}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            take("]")
            return [f"{base}[{high}]"]
        return [base]

    while position < len(tokens):
        token = take()
        if token == "module":
            module = name(take())
            take("(")
            while take() != ")":
                pass
            take(";")
        elif token in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                width = range(high, low + step, step)
            while True:
                base = name(take())
                bits = [f"{base}[{bit}]" for bit in width] if width is not None else [base]
                for bit in bits:
                    nets.add(bit)
                    if token != "wire":
                        ports[bit] = token
                separator = take()
                if separator == ";":
                    break
                if separator != ",":
                    raise ValueError(f"',' or ';' expected after {base}, '{separator}' found")
        elif token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            assigns.append((tuple(left), tuple(right)))
        elif token == "endmodule":
            break
        else:
            cell = name(token)
            instance = name(take())
            take("(")
            pins = {}
            if tokens[position] != ")":
                while True:
                    take(".")
                    pin = name(take())
                    take("(")
                    bits = [] if tokens[position] == ")" else expression()
                    take(")")
                    pins[pin] = bits
                    separator = take()
                    if separator == ")":
                        break
                    if separator != ",":
                        raise ValueError(f"',' or ')' expected in {instance}, '{separator}' found")
            else:
                take(")")
            take(";")
            if instance in instances:
                raise ValueError(f"instance {instance} twice")
            instances[instance] = (cell, pins)
    if module != design:
        raise ValueError(f"the module is {module}, not {design}")
    return {"ports": ports, "nets": nets, "instances": instances, "assigns": assigns}


# SPEF: design, capacitance unit, and each D_NET with its total capacitance
def read_spef(path):
    design = None
    unit = None
    name_map = {}
    nets = {}
    in_map = False
    with open(path) as handle:
        for line in handle:
            if not line.startswith("*"):
                continue
            if line.startswith("*D_NET "):
                words = line.split()
                net = words[1]
                if net.startswith("*"):
                    if net not in name_map:
                        raise ValueError(f"D_NET {net} is not in the name map")
                    net = name_map[net]
                nets[plain(net)] = float(words[2])
                in_map = False
            elif in_map and line[1:2].isdigit():
                index, value = line.split(None, 1)
                name_map[index] = value.strip()
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*C_UNIT "):
                words = line.split()
                unit = float(words[1]) * {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9}[words[2].upper()]
            elif line[1:2].isalpha():
                in_map = False
    if design is None or unit is None:
        raise ValueError("no *DESIGN or *C_UNIT")
    if not nets:
        raise ValueError("no D_NET")
    return design, unit, nets


# SDC as write_sdc gives it: one statement a line, continued by backslashes
SDC_COMMANDS = ("current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
                "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
                "set_multicycle_path", "set_case_analysis", "set_timing_derate", "set_load",
                "set_driving_cell", "set_input_transition", "set_max_transition", "set_max_fanout",
                "set_max_capacitance", "set_clock_groups", "set_disable_timing")


def sdc_words(statement):
    words = []
    word = ""
    depth = 0
    for char in statement:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth != 0:
        raise ValueError(f"unbalanced brackets in '{statement}'")
    if word:
        words.append(word)
    return words


def object_names(word):
    match = re.fullmatch(r"\[get_(ports|clocks|pins) (.*)\]", word)
    if not match:
        return None, []
    body = match.group(2).strip()
    if body.startswith("{") and body.endswith("}"):
        body = body[1:-1]
    return match.group(1), body.split()


def read_sdc(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    clocks = {}
    delays = {}
    held = set()
    errors = []
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        try:
            words = sdc_words(line)
        except ValueError as error:
            errors.append(f"line {number}: {error}")
            continue
        command = words[0]
        if command not in SDC_COMMANDS:
            errors.append(f"line {number}: unknown command {command}")
            continue
        if "-reference_pin" in words:
            errors.append(f"line {number}: a reference pin is left")
            continue
        bare = re.sub(r"\{[^{}]*\}", "", line)
        if "$" in bare or "[expr" in bare:
            errors.append(f"line {number}: a Tcl variable or expression is left")
            continue
        if command == "create_clock":
            kind, sources = object_names(words[-1])
            try:
                clocks[words[words.index("-name") + 1]] = (float(words[words.index("-period") + 1]), sources)
            except (ValueError, IndexError):
                errors.append(f"line {number}: create_clock without -name and -period")
        elif command in ("set_input_delay", "set_output_delay"):
            kind, targets = object_names(words[-1])
            clock_kind, clock = object_names(words[words.index("-clock") + 1]) if "-clock" in words else (None, [])
            try:
                value = float(words[1])
            except ValueError:
                errors.append(f"line {number}: delay '{words[1]}' is not a number")
                continue
            if kind != "ports" or clock_kind != "clocks" or len(clock) != 1:
                errors.append(f"line {number}: no port or no single clock")
                continue
            sides = [side for side in ("max", "min") if f"-{side}" in words] or ["max", "min"]
            for port in targets:
                for side in sides:
                    delays.setdefault((command.split("_")[1], port, clock[0]), {})[side] = value
        elif command == "set_case_analysis":
            kind, targets = object_names(words[-1])
            if kind == "ports":
                held.update(targets)
    return clocks, delays, held, errors


# GDS: top cells, the design cell's outline and its macro instances
def read_gds(path, design):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    cell = layout.cell(design)
    if cell is None:
        return layout.dbu, tops, None, {}
    box = cell.bbox()
    outline = tuple(value * layout.dbu for value in (box.left, box.bottom, box.right, box.top))
    children = Counter()
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        children[child.name] += instance.cell_inst.size()
    return layout.dbu, tops, outline, children


def port_class(port):
    if port in CLOCKS:
        return "clock", port
    if port in RESETS:
        return "reset", RESETS[port]
    for index, (entries, reason) in enumerate(UNTIMED):
        if listed(port, entries):
            return "untimed", index
    for prefix, clock in DATA_CLOCK.items():
        if port.startswith(prefix):
            return "data", clock
    return None, None


def direction(value):
    return (value or "").lower()


def check_lef(lef_path, design, die, ports, signal, supply, north):
    size, lef_pins, obstructions = read_lef(lef_path, design)
    check(True, f"LEF {lef_path} read: macro {design}, {len(lef_pins)} pins")
    if die:
        same = abs(size[0] - die[0]) < 0.0005 and abs(size[1] - die[1]) < 0.0005
        check(same, f"LEF size {size[0]:.3f} x {size[1]:.3f} um "
              f"{'equals' if same else 'differs from'} the die {die[0]:.3f} x {die[1]:.3f} um")
    if not ports:
        return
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

    # Pin shapes of the layout
    def shapes(rects):
        return sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in rects)

    moved = [name for name in ports if name in lef_pins and shapes(lef_pins[name]["rects"]) != shapes(ports[name]["rects"])]
    check(not moved, f"LEF pin shapes equal the DEF's ({sum(len(port['rects']) for port in ports.values())} shapes)"
          if not moved else f"LEF pin shapes differ from the DEF ({len(moved)}): {names(moved)}")

    # Edges: the north pins west to east in the order of the pin order file,
    # the test and MBIST pins on the south edge
    if die:
        def on_edge(name, low):
            return any(abs((rect[1] if low else rect[3]) - (0.0 if low else die[1])) < 0.0005
                       for layer, rect in lef_pins[name]["rects"])

        found = sorted((min(rect[0] for layer, rect in lef_pins[name]["rects"]), name)
                       for name in lef_pins if name in signal and on_edge(name, False))
        found = [name for x, name in found]
        differ = [index for index in range(max(len(found), len(north)))
                  if index >= len(found) or index >= len(north) or found[index] != north[index]]
        if differ:
            first = differ[0]
            check(False, f"north pins out of the order of the pin order file ({len(differ)} places differ, "
                  f"{len(found)} pins for {len(north)}): first at place {first + 1}, "
                  f"{north[first] if first < len(north) else 'none'} expected, "
                  f"{found[first] if first < len(found) else 'none'} found")
        else:
            check(True, f"{len(found)} north pins west to east in the order of the pin order file")
        test = [name for name in signal if listed(name, TEST_PORTS)]
        south = [name for name in lef_pins if name in signal and on_edge(name, True)]
        off = [name for name in test if name not in south]
        check(not off, f"{len(test)} test and MBIST pins on the south edge" if not off
              else f"test and MBIST pins off the south edge ({len(off)}): {names(off)}")
        stray = [name for name in south if name not in test]
        check(not stray, "no other pin on the south edge" if not stray
              else f"pins on the south edge that are no test or MBIST pin ({len(stray)}): {names(stray)}")

    # Layers
    off = [f"{name} on {layer}" for name in supply if name in lef_pins
           for layer in sorted({layer for layer, rect in lef_pins[name]["rects"] if layer != SUPPLY_LAYER})]
    off += [f"{name} without shapes" for name in supply if name in lef_pins and not lef_pins[name]["rects"]]
    check(not off, f"supply pins {' and '.join(sorted(supply))} on {SUPPLY_LAYER} only"
          if not off else f"supply pin shapes off {SUPPLY_LAYER} ({len(off)}): {names(off)}")
    chip = [f"pin {name}" for name, pin in lef_pins.items() if any(layer == CHIP_LAYER for layer, rect in pin["rects"])]
    chip += ["obstruction"] if CHIP_LAYER in obstructions else []
    check(not chip, f"nothing on {CHIP_LAYER}" if not chip else f"LEF draws on {CHIP_LAYER}: {names(chip)}")
    open_layers = [layer for layer in BLOCK_LAYERS if layer not in obstructions]
    check(not open_layers, f"obstructions on {', '.join(BLOCK_LAYERS)}" if not open_layers
          else f"layers without an obstruction ({len(open_layers)}): {', '.join(open_layers)}")

    # Antenna figures of every signal pin
    bare = [name for name in signal if name in lef_pins
            and not {"ANTENNAGATEAREA", "ANTENNADIFFAREA"} <= set(lef_pins[name]["antenna"])]
    check(not bare, f"antenna gate and diffusion areas on all {len(signal)} signal pins" if not bare
          else f"signal pins without antenna figures ({len(bare)}): {names(bare)}")
    empty = [name for name in signal if name in lef_pins and name not in bare
             and ((direction(signal[name]["direction"]) == "input" and not listed(name, UNREAD)
                   and lef_pins[name]["antenna"]["ANTENNAGATEAREA"] <= 0)
                  or (direction(signal[name]["direction"]) == "output"
                      and lef_pins[name]["antenna"]["ANTENNADIFFAREA"] <= 0))]
    check(not empty, "every input pin has gate area and every output pin diffusion area (the unread inputs aside)"
          if not empty else f"signal pins with a zero antenna area ({len(empty)}): {names(empty)}")


def check_liberty(corner, path, design, ports, signal):
    """The model of one corner; gives its mean clock-to-output and its clock tree latencies"""
    with open(path) as handle:
        library = parse_liberty(handle.read())
    cells = [cell for cell in library.children("cell") if cell.args == [design]]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells named {design}")
    pins = liberty_pins(cells[0])
    check(True, f"{corner}: Liberty {path} read: library {library.args[0]}, {len(pins)} pins")
    # The corner it claims: library name, nominal voltage and temperature
    claim = re.search(r"(\d+)p(\d+)V_(m?)(\d+)C$", corner)
    found = (library.args[0], library.attrs.get("nom_voltage"), library.attrs.get("nom_temperature"))
    try:
        same = claim is not None and found[0] == f"{design}_{corner}" \
            and abs(float(found[1]) - float(f"{claim.group(1)}.{claim.group(2)}")) < 1e-6 \
            and abs(float(found[2]) - float(f"{'-' if claim.group(3) else ''}{claim.group(4)}")) < 1e-6
    except (TypeError, ValueError):
        same = False
    check(same, f"{corner}: library {found[0]} at {found[1]} V, {found[2]} C"
          + ("" if same else f", not {design}_{corner}"))
    if not ports:
        return None, {}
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

    # Clock tree latency of each clock port, from the earliest to the latest register
    latency = {}
    for clock in CLOCKS:
        values = {}
        for related, kind, timing in pins.get(clock, {"arcs": []})["arcs"]:
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for table in ("cell_rise", "cell_fall"):
                    value = first_value(timing, table)
                    if value is not None:
                        values.setdefault(kind, []).append(value)
        if len(values) == 2:
            latency[clock] = (min(values["min_clock_tree_path"]), max(values["max_clock_tree_path"]))
    check(len(latency) == len(CLOCKS), f"{corner}: clock tree latency "
          + ", ".join(f"{clock} {low:.3f} to {high:.3f} ns" for clock, (low, high) in latency.items())
          if len(latency) == len(CLOCKS) else
          f"{corner}: clock ports without clock tree path arcs: {names(set(CLOCKS) - set(latency))}")
    return (sum(delays) / len(delays) if delays else None), latency


def check_gds(path, design, die, components, masters):
    try:
        dbu, tops, outline, children = read_gds(path, design)
    except ImportError as error:
        check(False, f"GDS {path} can't be read: {error}")
        return
    except RuntimeError as error:
        check(False, f"GDS {path} does not parse: {error}")
        return
    check(True, f"GDS {path} read: {len(tops)} top cell{'' if len(tops) == 1 else 's'}, database unit {dbu} um")
    if not check(design in tops, f"GDS top cell {design}" if design in tops else f"GDS has no top cell {design}"):
        return
    others = [name for name in tops if name != design]
    check(not others, "GDS has no other top cell" if not others
          else f"GDS top cells other than {design} ({len(others)}): {names(others)}")
    if die:
        same = outline is not None and all(abs(a - b) < 0.0005 for a, b in zip(outline, (0.0, 0.0, die[0], die[1])))
        check(same, f"GDS outline of {design} {box_text(outline)} "
              f"{'equals' if same else 'differs from'} the die {box_text((0.0, 0.0, die[0], die[1]))}")
    # Macros: the same instances as the DEF's, each with its layout
    if components:
        blocks = Counter(master for master in components.values()
                         if masters.get(master, {}).get("class", "").startswith("BLOCK"))
        wrong = [f"{master} (DEF {count}, GDS {children.get(master, 0)})" for master, count in blocks.items()
                 if children.get(master, 0) != count]
        check(blocks and not wrong, f"GDS holds the {sum(blocks.values())} macros of the DEF with their layout"
              if blocks and not wrong else f"macro instances differ from the DEF ({len(wrong)}): {names(wrong)}")


def check_netlists(paths, design, ports, signal, supply, components, masters):
    """Both netlists against the DEF and each other; gives the nets that have a load"""
    netlists = {}
    for key, path in paths.items():
        if not readable(path, "netlist"):
            continue
        try:
            netlists[key] = read_verilog(path, design)
        except (OSError, ValueError) as error:
            check(False, f"netlist {path} does not parse: {error}")
            continue
        netlist = netlists[key]
        check(True, f"netlist {path} read: {len(netlist['ports'])} ports, {len(netlist['instances'])} instances")
        if not ports:
            continue
        want = signal if key == "plain" else ports
        differ = sorted(set(want) ^ set(netlist["ports"]))
        differ += [name for name in want if name in netlist["ports"]
                   and direction(netlist["ports"][name]) != direction(want[name]["direction"])]
        check(not differ, f"{os.path.basename(path)}: ports and directions equal the DEF's"
              + (" supply included" if key == "pg" else " signal ports")
              if not differ else f"{os.path.basename(path)}: ports differ from the DEF ({len(differ)}): {names(differ)}")
        unknown = sorted({cell for cell, pins in netlist["instances"].values() if cell not in masters})
        check(not unknown, f"{os.path.basename(path)}: every cell has a LEF" if not unknown
              else f"{os.path.basename(path)}: cells without a LEF ({len(unknown)}): {names(unknown)}")
        if components:
            wrong = [f"{name} ({cell})" for name, (cell, pins) in netlist["instances"].items()
                     if components.get(name) != cell]
            check(not wrong, f"{os.path.basename(path)}: every instance is a component of the DEF" if not wrong
                  else f"{os.path.basename(path)}: instances that are no component of the DEF ({len(wrong)}): {names(wrong)}")
            left = Counter(master for name, master in components.items() if name not in netlist["instances"])
            physical = [f"{master} ({count})" for master, count in left.items()
                        if masters.get(master, {}).get("class") not in ("CORE SPACER", "CORE ANTENNACELL")]
            check(not physical, f"{os.path.basename(path)}: components left out are fill, decap and antenna cells only "
                  f"({sum(left.values())})" if not physical
                  else f"{os.path.basename(path)}: components missing from the netlist ({len(physical)}): {names(physical)}")
    if len(netlists) != 2:
        return None

    # The two agree apart from supply ports and pins
    plain_netlist, pg_netlist = netlists["plain"], netlists["pg"]

    def signal_pins(cell, pins):
        cell_pins = masters.get(cell, {}).get("pins", {})
        return {pin: bits for pin, bits in pins.items()
                if cell_pins.get(pin, {}).get("use", "SIGNAL").upper() not in ("POWER", "GROUND")}

    differ = [f"port {name}" for name in set(plain_netlist["ports"]) ^ set(pg_netlist["ports"]) if name not in supply]
    differ += [f"instance {name}" for name in set(plain_netlist["instances"]) ^ set(pg_netlist["instances"])]
    for name, (cell, pins) in plain_netlist["instances"].items():
        if name in pg_netlist["instances"]:
            other_cell, other_pins = pg_netlist["instances"][name]
            if cell != other_cell or signal_pins(cell, pins) != signal_pins(other_cell, other_pins):
                differ.append(f"{name} ({cell})")
    if sorted(plain_netlist["assigns"]) != sorted(pg_netlist["assigns"]):
        differ.append("assign statements")
    check(not differ, "the netlists agree apart from supply pins" if not differ
          else f"the netlists differ apart from supply pins ({len(differ)}): {names(differ)}")
    unpowered = []
    for name, (cell, pins) in pg_netlist["instances"].items():
        for pin, info in masters.get(cell, {}).get("pins", {}).items():
            use = info["use"].upper()
            if use in ("POWER", "GROUND"):
                bits = pins.get(pin, [])
                if len(bits) != 1 or bits[0] not in supply or ports[bits[0]]["use"].upper() != use:
                    unpowered.append(f"{name}/{pin}")
    check(not unpowered, f"{os.path.basename(paths['pg'])}: every supply pin on its supply port" if not unpowered
          else f"{os.path.basename(paths['pg'])}: supply pins off their supply port ({len(unpowered)}): {names(unpowered)}")

    # Nets with a load: an input pin of a cell or an output port
    loaded = {bit for bit, kind in plain_netlist["ports"].items() if kind == "output"}
    for cell, pins in plain_netlist["instances"].values():
        cell_pins = masters.get(cell, {}).get("pins", {})
        for pin, bits in signal_pins(cell, pins).items():
            if cell_pins.get(pin, {}).get("direction", "INPUT").upper() in ("INPUT", "INOUT"):
                loaded.update(bit for bit in bits if "'" not in bit)
    for left, right in plain_netlist["assigns"]:
        loaded.update(bit for bit in right if "'" not in bit)
    return plain_netlist["nets"], loaded


def check_spef(corner, path, design, nets, loaded):
    spef_design, unit, spef_nets = read_spef(path)
    check(spef_design == design, f"{corner}: SPEF {path} read: design {spef_design}, {len(spef_nets)} nets")
    if nets is not None:
        missing = [name for name in loaded if name not in spef_nets]
        check(not missing, f"{corner}: every loaded net of the netlist has a D_NET ({len(loaded)})" if not missing
              else f"{corner}: loaded nets of the netlist without a D_NET ({len(missing)}): {names(missing)}")
        extra = [name for name in spef_nets if name not in nets]
        check(not extra, f"{corner}: every SPEF net is a net of the netlist" if not extra
              else f"{corner}: SPEF nets not in the netlist ({len(extra)}): {names(extra)}")
    return set(spef_nets), unit * sum(spef_nets.values())


def check_sdc(mode, path, source, signal, latency):
    """One mode's SDC: clocks, a -max and a -min delay on every port, and the
    arrival each delay counts from"""
    clocks, delays, held, errors = read_sdc(path)
    check(not errors, f"{mode}: SDC {path} read: {len(clocks)} clocks, {len(delays)} port delays"
          if not errors else f"{mode}: SDC {path} has lines that do not resolve ({len(errors)}): {names(errors)}")
    periods = {}
    if readable(source, f"{mode}: committed SDC"):
        with open(source) as handle:
            for match in re.finditer(r"create_clock -name (\S+) -period ([0-9.]+)", handle.read()):
                periods[match.group(1)] = float(match.group(2))
    same = set(clocks) == set(CLOCKS) == set(periods) \
        and all(clocks[name][1] == [name] and abs(clocks[name][0] - periods[name]) < 1e-6 for name in CLOCKS)
    shown = ", ".join(f"{name} {period:g} ns on {' '.join(sources)}" for name, (period, sources) in sorted(clocks.items()))
    check(same, f"{mode}: clocks {shown}" + ("" if same else f", not those of {source}: "
          + ", ".join(f"{name} {period:g} ns" for name, period in sorted(periods.items()))))
    if not same or not signal:
        return

    # Every port but the clocks and those held by case analysis, against its clock
    lacking = []
    for name, port in sorted(signal.items()):
        kind, clock = port_class(name)
        if kind == "clock" or name in held:
            continue
        way = "input" if direction(port["direction"]) == "input" else "output"
        wanted = [clock] if kind in ("data", "reset") else list(CLOCKS)
        found = [delays.get((way, name, each), {}) for each in wanted]
        if kind == "data" and not {"max", "min"} <= set(found[0]):
            lacking.append(f"{name} ({way} to {clock})")
        elif kind != "data" and not any({"max", "min"} <= set(each) for each in found):
            lacking.append(f"{name} ({way} to either clock)")
    check(not lacking, f"{mode}: every port but the clocks has -max and -min delays"
          + (f" or is held ({len(held)})" if held else "") if not lacking
          else f"{mode}: ports without their -max and -min delays ({len(lacking)}): {names(lacking)}")

    # One arrival behind the delays of each clock and side
    implied = {}
    for (way, name, clock), sides in delays.items():
        if listed(name, TEST_PORTS):
            budget = TEST_SHARE * clocks[clock][0]
        elif way == "input" and name.startswith("ing_"):
            budget = INGRESS_BUDGET
        else:
            budget = PORT_BUDGET
        for side, value in sides.items():
            need = budget if side == "max" else 0.0
            arrival = value - need if way == "input" else need - value
            implied.setdefault((clock, side), []).append((arrival, name))
    off = []
    arrivals = {}
    for (clock, side), values in sorted(implied.items()):
        middle = sorted(value for value, name in values)[len(values) // 2]
        arrivals[(clock, side)] = middle
        off += [f"{name} ({side} {value:.4f} for {middle:.4f})" for value, name in values
                if abs(value - middle) > ARRIVAL_TOLERANCE]
    check(not off, f"{mode}: port delays count from one arrival a clock and side: "
          + ", ".join(f"{clock} {side} {value:.3f} ns" for (clock, side), value in sorted(arrivals.items()))
          if not off else f"{mode}: port delays off the mean arrival of their clock ({len(off)}): {names(off)}")

    # The SDC's arrivals count the driving cell that it sets on the clock
    # ports and the models leave out, so they can lie past a model's latest
    # register, never before its earliest
    wrong = []
    for clock in CLOCKS:
        late, early = arrivals.get((clock, "max")), arrivals.get((clock, "min"))
        if late is None or early is None:
            wrong.append(f"{clock} (no -max or no -min delay)")
            continue
        if late <= early:
            wrong.append(f"{clock} -max {late:.3f} ns not after -min {early:.3f} ns")
        for side, value, corner in (("max", late, SETUP_CORNER), ("min", early, HOLD_CORNER)):
            if corner not in latency or clock not in latency[corner]:
                wrong.append(f"{clock} {side} (no {corner} model)")
            elif value < latency[corner][clock][0]:
                wrong.append(f"{clock} {side} {value:.3f} ns before the {corner} model's earliest register "
                             f"{latency[corner][clock][0]:.3f} ns")
    check(not wrong, f"{mode}: -max arrivals after -min ones, neither before the earliest register of the "
          f"{SETUP_CORNER} and {HOLD_CORNER} models" if not wrong
          else f"{mode}: arrivals out of step with the Liberty models ({len(wrong)}): {names(wrong)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF: die, ports and components")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--design", default="teide_sgw")
    parser.add_argument("--corners", nargs="+", required=True, help="from the slowest to the fastest")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--pin-order", required=True, help="north pins, west to east")
    parser.add_argument("--constraints", required=True, help="folder of the committed MODE.sdc")
    parser.add_argument("--cell-lefs", nargs="+", required=True, help="LEFs of the kit's cells and macros")
    args = parser.parse_args()
    design = args.design

    def view(suffix):
        return os.path.join(args.views, f"{design}{suffix}")

    # The layout's die, ports and components, and the kit's cells
    ports = {}
    components = {}
    die = None
    if readable(args.def_file, "DEF"):
        try:
            width, height, ports, components = read_def(args.def_file)
            die = (width, height)
            check(True, f"DEF {args.def_file} read: die {width:.3f} x {height:.3f} um, {len(ports)} ports, "
                  f"{len(components)} components")
        except (OSError, ValueError, IndexError) as error:
            check(False, f"DEF {args.def_file} does not parse: {error}")
    signal = {name: port for name, port in ports.items() if port["use"].upper() not in ("POWER", "GROUND")}
    supply = {name for name in ports if name not in signal}
    masters = {}
    if all(readable(path, "cell LEF") for path in args.cell_lefs):
        try:
            masters = read_cell_lefs(args.cell_lefs)
            check(True, f"cell LEFs read: {len(masters)} masters")
        except (OSError, ValueError, IndexError) as error:
            check(False, f"cell LEFs do not parse: {error}")
    north = []
    if readable(args.pin_order, "pin order"):
        with open(args.pin_order) as handle:
            north = [line.strip() for line in handle if line.strip() and not line.startswith("#")]

    unclassified = [name for name in signal if port_class(name)[0] is None]
    if ports:
        check(not unclassified, f"every signal port has a class (clock, data of a clock, reset, untimed)"
              if not unclassified else f"ports with no class in check_views.py ({len(unclassified)}): {names(unclassified)}")
        for index, (entries, reason) in enumerate(UNTIMED):
            untimed = [name for name in signal if port_class(name) == ("untimed", index)]
            check(True, f"untimed by reason ({len(untimed)} port{'' if len(untimed) == 1 else 's'}): {reason}")

    # LEF abstract
    if readable(view(".lef"), "LEF"):
        try:
            check_lef(view(".lef"), design, die, ports, signal, supply, north)
        except (OSError, ValueError, IndexError) as error:
            check(False, f"LEF {view('.lef')} does not parse: {error}")

    # Liberty timing model of each corner
    clock_to_output = {}
    latency = {}
    for corner in args.corners:
        path = view(f"_{corner}.lib")
        if not readable(path, f"{corner}: Liberty"):
            continue
        try:
            mean, latency[corner.split("_")[0]] = check_liberty(corner, path, design, ports, signal)
        except (OSError, ValueError) as error:
            check(False, f"{corner}: Liberty {path} does not parse: {error}")
            continue
        if mean is not None:
            clock_to_output[corner] = mean
    # One corner per session: each corner's own clock-to-output
    if len(clock_to_output) == len(args.corners) > 1:
        order = [clock_to_output[corner] for corner in args.corners]
        shown = ", ".join(f"{corner} {clock_to_output[corner]:.3f} ns" for corner in args.corners)
        check(all(a > b for a, b in zip(order, order[1:])),
              f"mean clock-to-output falls from the slowest corner to the fastest: {shown}")

    # GDS
    if readable(view(".gds"), "GDS"):
        check_gds(view(".gds"), design, die, components, masters)

    # Netlists, and the SPEF of each corner against them
    loaded_nets = check_netlists({"plain": view(".v"), "pg": view("_pg.v")}, design, ports, signal, supply,
                                 components, masters)
    nets, loaded = loaded_nets if loaded_nets else (None, None)
    extracted = {}
    for corner in args.corners:
        path = view(f"_{corner}.spef")
        if not readable(path, f"{corner}: SPEF"):
            continue
        try:
            extracted[corner] = check_spef(corner, path, design, nets, loaded)
        except (OSError, ValueError, KeyError, IndexError) as error:
            check(False, f"{corner}: SPEF {path} does not parse: {error}")
    typical = [corner for corner in extracted if corner.startswith("typ")]
    if len(extracted) == len(args.corners) and typical:
        base_nets, base_total = extracted[typical[0]]
        for corner, (corner_nets, total) in extracted.items():
            if corner in typical:
                continue
            differ = corner_nets ^ base_nets
            check(not differ, f"{corner}: the nets of the typical SPEF" if not differ
                  else f"{corner}: nets differ from the typical SPEF ({len(differ)}): {names(differ)}")
            expected = CORNER_SCALE.get(corner.split("_")[0])
            ratio = total / base_total
            check(expected is not None and abs(ratio - expected) < SCALE_TOLERANCE,
                  f"{corner}: total capacitance {total * 1e12:.1f} pF, {ratio:.4f} times typical"
                  + ("" if expected is not None and abs(ratio - expected) < SCALE_TOLERANCE else f", not {expected}"))

    # SDC of each mode
    for mode in args.modes:
        path = view(f"_{mode}.sdc")
        if not readable(path, f"{mode}: SDC"):
            continue
        try:
            check_sdc(mode, path, os.path.join(args.constraints, f"{mode}.sdc"), signal, latency)
        except (OSError, ValueError, IndexError) as error:
            check(False, f"{mode}: SDC {path} does not parse: {error}")

    if failures:
        print(f"check_views: {failures} failed")
        sys.exit(1)
    print("VIEWS PASS")


if __name__ == "__main__":
    main()
