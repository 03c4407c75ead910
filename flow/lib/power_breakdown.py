import argparse
import csv
import gzip
import json
import math
import os
import re
import sys
import tempfile
import tomllib

TILE = "txffe_tile"
TOP = "txffe"
TILES = 8
TYPICAL = "TT"
CORNERS = ["SS", "TT", "FF"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["clock", "registers", "combinational", "macros"]
CLASS_TITLES = {"clock": "Clock tree", "registers": "Registers", "combinational": "Combinational",
                "macros": "Macros", "leakage": "Leakage"}

STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
FLAVOURS = ["L", "SL", "R"]
ALLOWANCE = "allowance"
SCAN = "scan"
SCAN_PINS = {"SE", "SI"}
CONE_GROUPS = {"logic": "Logic with synthesis names", "repair": "Repair, port and scan buffers"}
SIGNOFF_FIGURES = {"clock": "clock_power_mw", "registers": "sequential_power_mw",
                   "combinational": "combinational_power_mw", "macros": "macro_power_mw"}
ALLOWANCE_RULE = ("``power.macro_mw`` of the top's limits for each SRAM macro, which sign-off adds to its "
                  "Liberty power")
FAMILIES = [
    ("Full adders and majority gates", re.compile(r"(FA|HA|MAJ)")),
    ("AND-OR and OR-AND gates", re.compile(r"((AOI|OAI|AO|OA)\d|A2O1A1I|O2A1O1I)")),
    ("NAND, NOR, AND and OR gates", re.compile(r"(NAND|NOR|AND|OR)\d")),
    ("XOR and XNOR gates", re.compile(r"X(N)?OR\d")),
    ("Inverters and buffers", re.compile(r"(INV|BUF|HB)")),
]


class Failure(Exception):
    pass


# GROUPS
# Each level's groups in the order of its table. A rule is (group, field, pattern, how it is
# described), field "name" or "cell", and the first rule that matches an instance takes it.
# Tie cells go with fill and taps even where a hierarchy names them (the REVISION ties, the
# SRAM pin ties). The flattened logic and the layout's repair cells carry no hierarchy, so
# the rules only find them, and the netlist gives each to the groups of what it feeds.
LEVELS = {
    TILE: {
        "groups": [
            ("window", "Symbol input and window (T1, T2)"),
            ("taps", "Tap registers and products"),
            ("sums", "Product select and carry-save sums (T3)"),
            ("round", "Final add, rounding and saturation (T4)"),
            ("output", "Output registers (T5)"),
            ("corr", "Correction table"),
            ("spares", "Spare cells"),
            ("tree", "Clock tree buffers"),
            ("scan", "Scan enable, scan chain and scan port buffers"),
            ("physical", "Tie, fill and tap cells"),
        ],
        "ports": [
            ("output", r"dac_code$"),
            ("scan", r"scan_out$"),
        ],
        "pins": [],
        "rules": [
            ("physical", "cell", r"(FILLER|TAPCELL|DECAP)", "masters ``FILLER*``, ``TAPCELL*``, ``DECAP*``"),
            ("spares", "name", r"spare_", "names ``spare_*``"),
            ("physical", "cell", r"TIE(HI|LO)", "masters ``TIEHI*``, ``TIELO*``"),
            ("tree", "name", r"(clkbuf_|dac_clock_root\d+$)", "names ``clkbuf_*``, ``dac_clock_root*``"),
            ("repair", "name", r"(rebuffer|hold|remap|port_buffer|scan_enable_root)\d+$|scan_out_\d+_driver$",
             "names ``rebuffer``, ``hold``, ``remap``, ``port_buffer``, ``scan_enable_root`` and a number, "
             "``scan_out_*_driver``"),
            ("logic", "name", r"_\d+_$", "names ``_<number>_``"),
            ("window", "name", r"(sym_q|window_q|last_sym_q)\[",
             "registers ``sym_q``, ``window_q``, ``last_sym_q``"),
            ("taps", "name", r"u_taps\.", "``u_taps.*``"),
            ("sums", "name", r"g_symbol\[\d+\]\.u_symbol\.partial_(sum|carry)_q\[",
             "``g_symbol[*].u_symbol.partial_sum_q``, ``partial_carry_q``"),
            ("round", "name", r"g_symbol\[\d+\]\.u_symbol\.fir_code\[", "``g_symbol[*].u_symbol.fir_code``"),
            ("output", "name", r"g_symbol\[\d+\]\.u_symbol\.dac_code_q\[", "``g_symbol[*].u_symbol.dac_code_q``"),
            ("corr", "name", r"u_corr_table\.", "``u_corr_table.*``"),
        ],
    },
    TOP: {
        "groups": [
            ("feeders", "Lane feeders"),
            ("engine", "Adaptation engine and write-back"),
            ("ring", "Ring node, bridge and configuration bus"),
            ("dac", "DAC port strip"),
            ("sram", "SRAM macros"),
            (ALLOWANCE, "SRAM allowance"),
            ("tiles", "Lane tiles"),
            ("spares", "Spare cells"),
            ("tree", "Clock tree buffers"),
            ("scan", "Scan enable, scan chain and scan port buffers"),
            ("resets", "Reset synchronizers"),
            ("physical", "Tie, fill and tap cells"),
        ],
        "ports": [
            ("dac", r"dac_code$"),
            ("ring", r"ring_out_(valid|data)$"),
            ("scan", r"scan_out$"),
        ],
        "pins": [
            ("feeders", r"(sym_in|tap_pre2|tap_pre1|tap_main|tap_post1|tap_load|tx_rst_n)$"),
            ("engine", r"corr_wr_(valid|entry|data)$"),
            ("scan", r"scan_(en|in)$"),
        ],
        "rules": [
            ("physical", "cell", r"(FILLER|TAPCELL|DECAP)", "masters ``FILLER*``, ``TAPCELL*``, ``DECAP*``"),
            ("spares", "name", r"spare_", "names ``spare_*``"),
            ("physical", "cell", r"TIE(HI|LO)", "masters ``TIEHI*``, ``TIELO*``"),
            ("tiles", "cell", rf"{TILE}$", f"master ``{TILE}``, each at its own {TYPICAL} run"),
            ("sram", "cell", r"(fakeram_256x64|fakeregfile_128x64)$",
             "masters ``fakeram_256x64``, ``fakeregfile_128x64``, at their typical Liberty views"),
            ("tree", "name", r"(clkbuf_|tx_clk_|sram_clock\d+$)",
             "names ``clkbuf_*``, ``tx_clk_*``, ``sram_clock*``"),
            ("dac", "name", r"dac_buffer\d+$", "names ``dac_buffer*``"),
            ("repair", "name",
             r"(rebuffer|hold|remap|load_slew|max_length|port_buffer|scan_enable_root)\d+$|scan_out_\d+_driver$",
             "names ``rebuffer``, ``hold``, ``remap``, ``load_slew``, ``max_length``, ``port_buffer``, "
             "``scan_enable_root`` and a number, ``scan_out_*_driver``"),
            ("logic", "name", r"_\d+_$", "names ``_<number>_``"),
            ("resets", "name", r"(u_tx_reset_sync|u_ring_reset_sync)\.|(tx|ring)_reset_pipe_q\[",
             "``u_tx_reset_sync``, ``u_ring_reset_sync``, ``tx_reset_pipe_q``, ``ring_reset_pipe_q``"),
            ("feeders", "name", r"g_lane\[\d+\]\.(u_feeder\.|feeder_reset_n\b|tile_reset_n\b)",
             "``g_lane[*].u_feeder.*`` and the lane reset stages ``g_lane[*].feeder_reset_n``, ``tile_reset_n``"),
            ("engine", "name", r"u_engine\.", "``u_engine.*``"),
            ("ring", "name", r"(u_ring_node|u_bridge_ring|u_bridge_tx|g_cfg\[\d+\]\.u_cfg_pipe)\.",
             "``u_ring_node``, ``u_bridge_ring``, ``u_bridge_tx``, ``g_cfg[*].u_cfg_pipe``"),
        ],
    },
}


# TABLES
def folder_of(build, level, corner):
    if corner == TYPICAL:
        return os.path.join(build, "signoff", level, "power")
    return os.path.join(build, "signoff", f"{level}-power-{corner}", "power")


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{path}:{line}: unparsed power '{text}'")
    if not math.isfinite(value):
        raise Failure(f"{path}:{line}: power '{text}' is not a figure")
    return value


# The run's log must end as a finished run ends, and every kit Liberty that it read must be
# the corner's, so that a table from a run that stopped, or two folders swapped, is caught.
def check_run(folder, corner):
    script = os.path.join(folder, "power.tcl")
    log = os.path.join(folder, "power.log")
    for path in (script, log):
        if not os.path.isfile(path):
            raise Failure(f"missing input {path}")
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if not lines or lines[-1] != "SCRIPT FINISHED" or any(line.startswith("Error") for line in lines):
        raise Failure(f"{log}: the power run did not finish")
    with open(script) as handle:
        kit = re.findall(r"asap7sc7p5t_\w+?_(?:RVT|LVT|SLVT)_(\w\w)_nldm", handle.read())
    if not kit or set(kit) != {corner}:
        found = ", ".join(sorted(set(kit))) or "no corner"
        raise Failure(f"{script}: the run read Liberty of {found}, not {corner}")


def read_table(folder):
    path = os.path.join(folder, "instances.tsv")
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise Failure(f"{path}: header {header}, expected {COLUMNS}")
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                raise Failure(f"{path}:{line}: unparsed line {fields}")
            internal, switching, leakage, total = (number(text, path, line) for text in fields[2:])
            # Liberty's internal power can be a little negative where inputs toggle and the
            # output holds, as on some idle flops at FF, so only the other parts must be positive.
            if switching < 0.0 or leakage < 0.0:
                raise Failure(f"{path}:{line}: negative switching or leakage power of {fields[0]}")
            # The timer keeps power in single precision, so the parts meet the total to about 1e-7.
            if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
                raise Failure(f"{path}:{line}: {fields[0]} total {total} is not the sum of its parts")
            rows.append((fields[0], fields[1], total - leakage, leakage))
    if not rows:
        raise Failure(f"{path}: no instance")
    return path, rows


# CLASSES
# The clock tree is the tree group's buffers and every clock gate, which is what sign-off's
# own clock figure counts.
def cell_class(cell):
    if STANDARD_CELL.match(cell) is None:
        return "macros"
    if CLOCK_GATE.match(cell):
        return "clock"
    if REGISTER.match(cell):
        return "registers"
    return "combinational"


def match_rules(level, path, rows):
    rules = [(group, field, re.compile(pattern)) for group, field, pattern, _ in LEVELS[level]["rules"]]
    found = {}
    for name, cell, _, _ in rows:
        group = next((group for group, field, pattern in rules
                      if pattern.match(name if field == "name" else cell)), None)
        if group is None:
            raise Failure(f"{path}: instance {name} ({cell}) is in no group")
        found[name] = group
    return found


# A cone cell with n groups gives each of them 1/n of its power, in every class and corner.
def classify(level, path, rows, found, cones):
    placed = []
    counts = {}
    shared = {}
    for name, cell, dynamic, leakage in rows:
        groups = cones.get(name, (found[name],))
        kind = "clock" if groups == ("tree",) else cell_class(cell)
        for group in groups:
            placed.append((name, cell, group, kind, dynamic / len(groups), leakage / len(groups), found[name]))
            tally = counts if len(groups) == 1 else shared
            tally[group] = tally.get(group, 0) + 1
    for group, title in LEVELS[level]["groups"]:
        if group != ALLOWANCE and not counts.get(group) and not shared.get(group):
            raise Failure(f"{path}: no instance in the group {title}")
    return placed, counts, shared


# NETLIST
# The hand-off netlist is plain structural Verilog without fill and taps: declarations and
# instances with named connections of nets, bits or concatenations. Any other statement stops
# the generator, so that a connection is never lost unseen.
HEADER = re.compile(r"module\s+(\w+)\s*\((.*)\)\s*;", re.S)
DECLARATION = re.compile(r"(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|[A-Za-z_][\w$]*)\s*;")
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;", re.S)
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^{}()]*\}|[^{}()]*?)\s*\)\s*(,|$)")
NET = re.compile(r"(\\\S+)(?:\s*\[(\d+)\])?|([A-Za-z_][\w$]*)(?:\[(\d+)\])?|\d*'[bBhHdD][0-9a-fA-F_]+")


def statements(path):
    with open(path) as handle:
        text = []
        first = None
        for line_number, line in enumerate(handle, start=1):
            stripped = line.strip()
            if not stripped:
                continue
            if first is None:
                first = line_number
            text.append(stripped)
            if stripped.endswith(";") or stripped == "endmodule":
                yield first, " ".join(text)
                text = []
                first = None
    if text:
        yield first, " ".join(text)


def nets_of(expression, vectors, where):
    nets = []
    body = expression[1:-1] if expression.startswith("{") else expression
    for element in (part.strip() for part in body.split(",")) if body.strip() else []:
        match = NET.fullmatch(element)
        if match is None:
            raise Failure(f"{where}: unparsed connection '{element}'")
        escaped, escaped_bit, plain, plain_bit = match.groups()
        name = escaped or plain
        bit = escaped_bit or plain_bit
        if name is None:
            continue
        if bit is None and name in vectors:
            low, high = vectors[name]
            nets.extend(f"{name}[{index}]" for index in range(low, high + 1))
        else:
            nets.append(name if bit is None else f"{name}[{bit}]")
    return nets


def read_netlist(path, level):
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    ports = {}
    vectors = {}
    instances = {}
    lines = statements(path)
    line, text = next(lines, (0, ""))
    header = HEADER.fullmatch(text)
    if header is None or header.group(1) != level:
        raise Failure(f"{path}:{line}: no module {level} here")
    ended = False
    for line, text in lines:
        where = f"{path}:{line}"
        if ended:
            raise Failure(f"{where}: unparsed netlist line after endmodule")
        if text == "endmodule":
            ended = True
            continue
        declaration = DECLARATION.fullmatch(text)
        if declaration:
            kind, high, low, name = declaration.groups()
            bits = [name]
            if high is not None:
                vectors[name] = (min(int(low), int(high)), max(int(low), int(high)))
                bits = [f"{name}[{index}]" for index in range(vectors[name][0], vectors[name][1] + 1)]
            if kind != "wire":
                ports.update((bit, (kind, name)) for bit in bits)
            continue
        instance = INSTANCE.fullmatch(text)
        if instance is None:
            raise Failure(f"{where}: unparsed netlist line '{text[:60]}'")
        cell, name, body = instance.groups()
        connections = []
        position = 0
        while position < len(body):
            connection = CONNECTION.match(body, position)
            if connection is None or connection.end() == position:
                raise Failure(f"{where}: unparsed connection of {name} at '{body[position:position + 40]}'")
            connections.append((connection.group(1), nets_of(connection.group(2), vectors, where)))
            position = connection.end()
        name = name[1:] if name.startswith("\\") else name
        if name in instances:
            raise Failure(f"{where}: instance {name} appears twice")
        instances[name] = (cell, connections, line)
    if not ended:
        raise Failure(f"{path}: no endmodule")
    return ports, instances


# The table and the netlist must hold the same instances of the same masters, fill and taps
# aside, which the hand-off netlist leaves out.
def same_instances(table_path, rows, netlist_path, instances):
    masters = {}
    for name, cell, _, _ in rows:
        masters[name] = cell
        if name not in instances and not PHYSICAL.match(cell):
            raise Failure(f"{table_path}: {name} ({cell}) is not in {netlist_path}")
    for name, (cell, _, line) in instances.items():
        if name not in masters:
            raise Failure(f"{netlist_path}:{line}: {name} ({cell}) is not in {table_path}")
        if masters[name] != cell:
            raise Failure(f"{netlist_path}:{line}: {name} is {cell} here and {masters[name]} in {table_path}")


# Pin directions come from the Liberty files that the TT power run read, tile and macro views
# included. A bus takes the direction of its group.
LIBERTY_LIST = re.compile(r"^set ::so::libs \[list (.*)\]$", re.M)
LIBERTY_CELL = re.compile(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
LIBERTY_PIN = re.compile(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)")
LIBERTY_DIRECTION = re.compile(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;")


def pin_directions(folder):
    script = os.path.join(folder, "power.tcl")
    with open(script) as handle:
        listed = LIBERTY_LIST.search(handle.read())
    if listed is None:
        raise Failure(f"{script}: no Liberty list")
    directions = {}
    for path in re.findall(r'"([^"]+)"', listed.group(1)):
        if not os.path.isfile(path):
            raise Failure(f"missing input {path}")
        cell = pin = None
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
            for line in handle:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell = directions.setdefault(match.group(1), {})
                    pin = None
                    continue
                match = LIBERTY_PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = LIBERTY_DIRECTION.match(line)
                if match and cell is not None and pin is not None:
                    cell.setdefault(pin, match.group(1))
    return directions


# CONES
# A cone cell (flattened logic or repair cell) belongs to the groups of the first registers,
# clock gates, macro pins and output ports that its outputs reach through other cone cells.
# A macro pin counts with the hierarchy that holds the macro, a tile pin with the top group
# that drives it, and a scan pin (SE, SI, the scan ports) as scan only where a cell reaches
# nothing else, because a buffer that also drives a data pin is there for that path.
def owner(level, name):
    hierarchy = [(group, re.compile(pattern)) for group, field, pattern, _ in LEVELS[level]["rules"]
                 if field == "name" and group not in CONE_GROUPS]
    return next((group for group, pattern in hierarchy if pattern.match(name)), None)


def cone_groups(level, path, found, ports, instances, directions):
    port_rules = [(group, re.compile(pattern)) for group, pattern in LEVELS[level]["ports"]]
    pin_rules = [(group, re.compile(pattern)) for group, pattern in LEVELS[level]["pins"]]
    driven = {}
    loads = {}
    outputs = {}
    for name, (cell, connections, line) in instances.items():
        pins = directions.get(cell)
        if pins is None:
            raise Failure(f"{path}:{line}: no Liberty cell {cell} for {name}")
        for pin, nets in connections:
            direction = pins.get(pin)
            if direction not in ("input", "output"):
                raise Failure(f"{path}:{line}: pin {pin} of {cell} has direction {direction}")
            for net in nets:
                if direction == "input":
                    loads.setdefault(net, []).append((name, pin))
                    continue
                if net in driven or ports.get(net, ("",))[0] == "input":
                    raise Failure(f"{path}:{line}: net {net} of {name} has a second driver")
                driven[net] = name
                outputs.setdefault(name, []).append(net)

    def endpoint(name, pin):
        cell = instances[name][0]
        if pin in SCAN_PINS and (REGISTER.match(cell) or CLOCK_GATE.match(cell)):
            return SCAN
        if cell == TILE:
            return next((group for group, pattern in pin_rules if pattern.match(pin)), None)
        if found[name] == "sram":
            return owner(level, name)
        if found[name] in ("tree", "spares", "physical", "tiles"):
            return None
        return found[name]

    def reached(name):
        groups = set()
        for net in outputs.get(name, []):
            if net in ports:
                port = ports[net][1]
                group = next((group for group, pattern in port_rules if pattern.match(port)), None)
                if group is None:
                    raise Failure(f"{path}: {name} drives the port {net}, which is in no group")
                groups.add(group)
            for load, pin in loads.get(net, []):
                if found[load] in CONE_GROUPS:
                    groups |= raw[load]
                    continue
                group = endpoint(load, pin)
                if group is None:
                    raise Failure(f"{path}: {name} drives pin {pin} of {load} ({instances[load][0]}), "
                                  f"which is in no group")
                groups.add(group)
        return groups

    # Depth first, so that every cell is reached once. A cell met again while open is on a
    # combinational loop.
    raw = {}
    state = {}
    for start in instances:
        if found[start] not in CONE_GROUPS or start in raw:
            continue
        stack = [start]
        while stack:
            name = stack[-1]
            if name in raw:
                stack.pop()
                continue
            if name not in state:
                state[name] = "open"
                for net in outputs.get(name, []):
                    for load, _ in loads.get(net, []):
                        if found[load] not in CONE_GROUPS or load in raw:
                            continue
                        if state.get(load) == "open":
                            raise Failure(f"{path}: {load} is on a combinational loop")
                        stack.append(load)
                continue
            raw[name] = frozenset(reached(name))
            stack.pop()

    cones = {}
    for name, groups in raw.items():
        if not groups:
            raise Failure(f"{path}: {name} ({instances[name][0]}) ends in no group")
        data = groups - {SCAN}
        cones[name] = tuple(sorted(data or groups))
    return cones


# SIGN-OFF FIGURES
def signoff_figures(build, level, classes):
    path = os.path.join(build, "signoff", level, "report.json")
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    for kind, key in SIGNOFF_FIGURES.items():
        value = figures.get(key)
        if not isinstance(value, (int, float)):
            raise Failure(f"{path}: no figure {key}")
        if abs(classes[kind] - value) >= 5e-4:
            raise Failure(f"{level}: the {CLASS_TITLES[kind].lower()} class adds up to {classes[kind]:.6f} mW, "
                          f"sign-off's {key} is {value:.6f} mW")


# LEVEL FIGURES
def breakdown(placed, macro_mw, tile_figure):
    figures = {}
    present = set()
    classes = dict.fromkeys(CLASSES, 0.0)
    for name, cell, group, kind, dynamic, leakage, _ in placed:
        row = figures.setdefault(group, dict.fromkeys(CLASSES + ["leakage"], 0.0))
        classes[kind] += 1e3 * (dynamic + leakage)
        present.add((group, kind))
        row[kind] += 1e3 * dynamic
        row["leakage"] += 1e3 * leakage
        if cell == TILE:
            row["macros"] += tile_figure["dynamic"]
            row["leakage"] += tile_figure["leakage"]
            classes["macros"] += tile_figure["dynamic"] + tile_figure["leakage"]
        if cell in macro_mw:
            figures.setdefault(ALLOWANCE, dict.fromkeys(CLASSES + ["leakage"], 0.0))["macros"] += macro_mw[cell]
            present.add((ALLOWANCE, "macros"))
            classes["macros"] += macro_mw[cell]
    return figures, present, classes


def allowance(limits):
    if not os.path.isfile(limits):
        raise Failure(f"missing input {limits}")
    with open(limits, "rb") as handle:
        power = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if not power or not all(isinstance(value, (int, float)) for value in power.values()):
        raise Failure(f"{limits}: no power.macro_mw allowance per macro")
    return {cell: float(value) for cell, value in power.items()}


# THRESHOLD VOLTAGE MIX
# Cells are the level's own standard cells without fill, taps and decaps, as the cell-mix
# check counts them. Macros have no flavour and stay out of both counts.
def vt_mix(rows):
    cells = {}
    leakage = {}
    for _, cell, _, cell_leakage in rows:
        match = STANDARD_CELL.match(cell)
        if match is None or PHYSICAL.match(cell):
            continue
        flavour = match.group(2)
        cells[flavour] = cells.get(flavour, 0) + 1
        leakage[flavour] = leakage.get(flavour, 0.0) + 1e3 * cell_leakage
    return cells, leakage


def same_layout(typical, other, path):
    masters = {name: cell for name, cell, _, _ in typical}
    for name, cell, _, _ in other:
        if name not in masters:
            raise Failure(f"{path}: {name} ({cell}) is not in the {TYPICAL} table")
        if masters[name] != cell:
            raise Failure(f"{path}: {name} is {cell} here and {masters[name]} in the {TYPICAL} table")
    if len(other) != len(masters):
        raise Failure(f"{path}: {len(other)} instances, the {TYPICAL} table has {len(masters)}")


# RESTRUCTUREDTEXT
def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def mw(value):
    return f"{value:,.3f}"


def uw(value, digits=1):
    return f"{1e3 * value:,.{digits}f}"


def percent(value, total):
    return f"{100.0 * value / total:.1f}%"


# A class that no instance of the level has, such as the tile's macros, gets no column, and
# a group without an instance of a class shows none there. A split cell counts once in the
# total, and in the split column of each group that takes a part of it.
def group_tables(level, title, figures, present, counts, shared, split, classes):
    groups = LEVELS[level]["groups"]
    total = sum(sum(row.values()) for row in figures.values())
    sums = {kind: sum(row[kind] for row in figures.values()) for kind in CLASSES + ["leakage"]}
    rows = []
    for group, name in groups:
        row = figures[group]
        if group == ALLOWANCE:
            instances = ["n/a", "n/a"]
        else:
            instances = [f"{counts.get(group, 0):,}", f"{shared.get(group, 0):,}"]
        rows.append([name] + instances + [mw(row[kind]) if (group, kind) in present else "none" for kind in classes]
                    + [uw(row["leakage"]), mw(sum(row.values())), percent(sum(row.values()), total)])
    rows.append(["Total", f"{sum(counts.values()) + split:,}", f"{split:,}"]
                + [mw(sums[kind]) for kind in classes] + [uw(sums["leakage"]), mw(total), "100.0%"])
    header = ["Group", "Own instances", "Split cells"] + [f"{CLASS_TITLES[kind]} (mW)" for kind in classes] \
        + ["Leakage (uW)", "Total (mW)", "Share"]
    lines = list_table(f"{title}, power by group at {TYPICAL}", header, rows)

    shares = [[CLASS_TITLES[kind], mw(sums[kind]), percent(sums[kind], total)] for kind in classes + ["leakage"]]
    lines += list_table(f"{title}, power by class at {TYPICAL}", ["Class", "Power (mW)", "Share"], shares)
    return lines, total, sums


def cone_table(level, title, placed, cones, found):
    cells = {}
    power = {}
    for name, _, group, _, dynamic, leakage, rule in placed:
        if rule not in CONE_GROUPS:
            continue
        key = rule if len(cones[name]) == 1 else "split"
        cells[group, key] = cells.get((group, key), 0) + 1
        power[group, rule] = power.get((group, rule), 0.0) + 1e3 * (dynamic + leakage)
    kinds = list(CONE_GROUPS) + ["split"]
    totals = {key: 0 for key in kinds}
    for name, groups in cones.items():
        totals[found[name] if len(groups) == 1 else "split"] += 1
    total = sum(power.values())
    rows = []
    for group, name in LEVELS[level]["groups"]:
        if any(key[0] == group for key in power):
            given = [power.get((group, rule), 0.0) for rule in CONE_GROUPS]
            rows.append([name] + [f"{cells.get((group, key), 0):,}" for key in kinds]
                        + [mw(value) for value in given] + [mw(sum(given)), percent(sum(given), total)])
    given = [sum(value for key, value in power.items() if key[1] == rule) for rule in CONE_GROUPS]
    rows.append(["Total"] + [f"{totals[key]:,}" for key in kinds] + [mw(value) for value in given]
                + [mw(total), "100.0%"])
    header = ["Group"] + [f"{CONE_GROUPS[key]}, own" for key in CONE_GROUPS] + ["Split cells"] \
        + [f"{CONE_GROUPS[key]} (mW)" for key in CONE_GROUPS] + ["Total (mW)", "Share"]
    return list_table(f"{title}, logic and repair cells given out by the cones they feed, at {TYPICAL}",
                      header, rows)


def family_table(level, placed, title):
    figures = {}
    cells = {}
    for name, cell, group, _, dynamic, leakage, rule in placed:
        if rule != "logic":
            continue
        base = STANDARD_CELL.match(cell)
        family = next((family for family, pattern in FAMILIES if base and pattern.match(base.group(1))), None)
        if family is None:
            raise Failure(f"instance {name} ({cell}) is in no cell family")
        cells.setdefault(family, set()).add(name)
        figures[family, group] = figures.get((family, group), 0.0) + 1e3 * (dynamic + leakage)
    groups = [(group, title) for group, title in LEVELS[level]["groups"]
              if any(key[1] == group for key in figures)]
    total = sum(figures.values())
    rows = []
    for family, _ in FAMILIES:
        if family not in cells:
            continue
        power = sum(figures.get((family, group), 0.0) for group, _ in groups)
        rows.append([family, f"{len(cells[family]):,}"] + [mw(figures.get((family, group), 0.0)) for group, _ in groups]
                    + [mw(power), percent(power, total)])
    header = ["Cell family", "Instances"] + [f"{name} (mW)" for _, name in groups] + ["Total (mW)", "Share"]
    return list_table(title, header, rows)


def rule_table(level, title, found_counts):
    rules = LEVELS[level]["rules"]
    rows = []
    for group, name in LEVELS[level]["groups"]:
        if group == ALLOWANCE:
            rows.append([name, ALLOWANCE_RULE, "n/a"])
        elif group == SCAN:
            rows.append([name, "no rule, the cells of the last two rows whose outputs reach only scan pins "
                         "(``SE``, ``SI``) and scan ports", "n/a"])
        else:
            rows.append([name, "; ".join(how for rule_group, _, _, how in rules if rule_group == group),
                         f"{found_counts[group]:,}"])
    for group, name in CONE_GROUPS.items():
        how = "; ".join(how for rule_group, _, _, how in rules if rule_group == group)
        rows.append([name, f"{how}, then given to the groups of the cone that it feeds", f"{found_counts[group]:,}"])
    return list_table(f"{title}, groups and how their instances were matched",
                      ["Group", "Matched by (first rule that matches)", "Instances"], rows, [30, 55, 15])


def vt_table(mix):
    rows = []
    for label, corner, cells, leakage in mix:
        count = sum(cells.values())
        leak = sum(leakage.values())
        lvt_leak = leakage.get("L", 0.0)
        rows.append([label, corner, f"{count:,}"] + [f"{cells.get(flavour, 0):,}" for flavour in FLAVOURS]
                    + [percent(cells.get("L", 0), count), uw(leak, 2), uw(lvt_leak, 2), percent(lvt_leak, leak)])
    header = ["Level", "Corner", "Cells", "LVT", "SLVT", "RVT", "LVT share", "Leakage (uW)", "LVT leakage (uW)",
              "LVT share of leakage"]
    return list_table("LVT share of cells and of standard-cell leakage", header, rows)


# The groups are those of the TT table, which every corner's table repeats instance for instance.
# A split cell counts in each of its groups by its share of the leakage, as in the group table.
def lvt_group_table(level, title, placed, tables):
    groups_of = {}
    for name, _, group, _, _, _, _ in placed:
        groups_of.setdefault(name, []).append(group)
    cells = {}
    leakage = {}
    for corner in CORNERS:
        for name, cell, _, cell_leakage in tables[level, corner][1]:
            match = STANDARD_CELL.match(cell)
            if match is None or match.group(2) != "L" or PHYSICAL.match(cell):
                continue
            groups = groups_of[name]
            for group in groups:
                if corner == TYPICAL:
                    key = (group, "own" if len(groups) == 1 else "split")
                    cells[key] = cells.get(key, 0) + 1
                leakage[group, corner] = leakage.get((group, corner), 0.0) + 1e3 * cell_leakage / len(groups)
    totals = {corner: sum(value for key, value in leakage.items() if key[1] == corner) for corner in CORNERS}
    rows = []
    for group, name in LEVELS[level]["groups"]:
        if (group, TYPICAL) in leakage:
            rows.append([name, f"{cells.get((group, 'own'), 0):,}", f"{cells.get((group, 'split'), 0):,}"]
                        + [uw(leakage[group, corner], 2) for corner in CORNERS]
                        + [percent(leakage[group, TYPICAL], totals[TYPICAL])])
    header = ["Group", "Own LVT cells", "Split LVT cells"] + [f"LVT leakage at {corner} (uW)" for corner in CORNERS] \
        + [f"Share at {TYPICAL}"]
    return list_table(title, header, rows)


def write_text(path, text):
    folder = os.path.dirname(os.path.abspath(path))
    os.makedirs(folder, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=folder, suffix=".rst")
    with os.fdopen(handle, "w") as out:
        out.write(text)
    os.chmod(temporary, 0o644)
    os.replace(temporary, path)


def block_table(top_sums, tile_sums, tile_figure):
    block = {kind: top_sums[kind] + TILES * tile_sums[kind] for kind in CLASSES + ["leakage"]}
    block["macros"] -= TILES * tile_figure["dynamic"]
    block["leakage"] -= TILES * tile_figure["leakage"]
    total = sum(block.values())
    rows = [[CLASS_TITLES[kind], mw(block[kind]), percent(block[kind], total)] for kind in CLASSES + ["leakage"]]
    return list_table(f"Whole block with each tile's own classes, power by class at {TYPICAL}",
                      ["Class", "Power (mW)", "Share"], rows)


# Each level's groups at TT, with its cone cells given out from the netlist. Every class must
# come to sign-off's own figure for the level, the tiles and the allowance included.
def level_breakdown(build, level, tables, macro_mw, tile_figure):
    path, rows = tables[level, TYPICAL]
    found = match_rules(level, path, rows)
    netlist = os.path.join(build, "handoff", level, f"{level}.v")
    ports, instances = read_netlist(netlist, level)
    same_instances(path, rows, netlist, instances)
    directions = pin_directions(folder_of(build, level, TYPICAL))
    cones = cone_groups(level, netlist, found, ports, instances, directions)
    placed, counts, shared = classify(level, path, rows, found, cones)
    figures, present, classes = breakdown(placed, macro_mw, tile_figure)
    signoff_figures(build, level, classes)
    split = sum(1 for groups in cones.values() if len(groups) > 1)
    print(f"{level}: {len(instances)} instances in {netlist}, {len(cones)} given out by cone, {split} split")
    print(f"{level}: " + ", ".join(f"{CLASS_TITLES[kind].lower()} {classes[kind]:.3f}" for kind in CLASSES)
          + " mW with leakage, as sign-off's report.json")
    return {"found": found, "cones": cones, "placed": placed, "counts": counts, "shared": shared,
            "split": split, "figures": figures, "present": present}


def breakdown_text(build, limits, run):
    tables = {}
    for level in (TILE, TOP):
        for corner in CORNERS:
            folder = folder_of(build, level, corner)
            check_run(folder, corner)
            tables[level, corner] = read_table(folder)
            print(f"{level} {corner}: {len(tables[level, corner][1])} instances in {tables[level, corner][0]}")
    for level in (TILE, TOP):
        for corner in CORNERS:
            if corner != TYPICAL:
                same_layout(tables[level, TYPICAL][1], tables[level, corner][1], tables[level, corner][0])

    macro_mw = allowance(limits)
    top_cells = {row[1] for row in tables[TOP, TYPICAL][1]}
    for cell in macro_mw:
        if cell not in top_cells:
            raise Failure(f"{limits}: the allowance names {cell}, which the top does not hold")

    # TILE AT TT
    tile_path, tile_rows = tables[TILE, TYPICAL]
    tile = level_breakdown(build, TILE, tables, {}, None)
    tile_figure = {"dynamic": 1e3 * sum(row[2] for row in tile_rows),
                   "leakage": 1e3 * sum(row[3] for row in tile_rows)}
    tile_classes = [kind for kind in CLASSES if any(entry[1] == kind for entry in tile["present"])]
    tile_lines, tile_total, tile_sums = group_tables(TILE, "Tile", tile["figures"], tile["present"], tile["counts"],
                                                     tile["shared"], tile["split"], tile_classes)
    try:
        family_lines = family_table(TILE, tile["placed"],
                                    f"Tile logic with synthesis names by cell family and group at {TYPICAL}")
    except Failure as problem:
        raise Failure(f"{tile_path}: {problem}")

    # TOP AT TT
    top_path = tables[TOP, TYPICAL][0]
    top = level_breakdown(build, TOP, tables, macro_mw, tile_figure)
    if top["counts"].get("tiles") != TILES:
        raise Failure(f"{top_path}: {top['counts'].get('tiles')} instances of {TILE}, expected {TILES}")
    top_lines, top_total, top_sums = group_tables(TOP, "Top", top["figures"], top["present"], top["counts"],
                                                  top["shared"], top["split"], CLASSES)

    # LVT AT EVERY CORNER
    mix = {}
    for corner in CORNERS:
        tile_cells, tile_leakage = vt_mix(tables[TILE, corner][1])
        top_cells, top_leakage = vt_mix(tables[TOP, corner][1])
        mix["Tile", corner] = (tile_cells, tile_leakage)
        mix["Top, own cells", corner] = (top_cells, top_leakage)
        mix["Whole block", corner] = (
            {key: top_cells.get(key, 0) + TILES * tile_cells.get(key, 0) for key in FLAVOURS},
            {key: top_leakage.get(key, 0.0) + TILES * tile_leakage.get(key, 0.0) for key in FLAVOURS})
    mix_rows = [(label, corner) + mix[label, corner] for label in ("Tile", "Top, own cells", "Whole block")
                for corner in CORNERS]

    print(f"tile {TYPICAL}: {tile_total:.3f} mW, top {TYPICAL}: {top_total:.3f} mW")
    for kind in CLASSES + ["leakage"]:
        print(f"  {CLASS_TITLES[kind]:<14} tile {tile_sums[kind]:9.3f}  top {top_sums[kind]:9.3f}  mW")

    first = f".. Generated by make power-breakdown from the sign-off power tables of {run}. Do not edit by hand."
    lines = [first, ""]
    for level, title, figures in ((TILE, "Tile", tile), (TOP, "Top", top)):
        found_counts = {}
        for group in figures["found"].values():
            found_counts[group] = found_counts.get(group, 0) + 1
        lines += tile_lines if level == TILE else top_lines
        lines += cone_table(level, title, figures["placed"], figures["cones"], figures["found"])
        if level == TILE:
            lines += family_lines
        lines += rule_table(level, title, found_counts)
    lines += block_table(top_sums, tile_sums, tile_figure) + vt_table(mix_rows)
    lines += lvt_group_table(TILE, "Tile, LVT cells and their leakage by group", tile["placed"], tables)
    lines += lvt_group_table(TOP, "Top, LVT cells and their leakage by group", top["placed"], tables)
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Power of each level by group and class, from sign-off's tables and the hand-off netlists.")
    parser.add_argument("--build", required=True,
                        help="build folder whose signoff/ holds the power runs and handoff/ the netlists")
    parser.add_argument("--limits", required=True, help="the top's limits, which hold each macro's allowance")
    parser.add_argument("--run", required=True, help="the run that the build folder is from, for the first line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        text = breakdown_text(args.build, args.limits, args.run)
    except Failure as problem:
        print(f"FAIL {problem}")
        print(f"power breakdown: failed, {args.output} not written")
        sys.exit(1)
    write_text(args.output, text)
    print(f"power breakdown: 0 failed, {args.output}")


main()
