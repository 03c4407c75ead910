import argparse
import csv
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
# The flattened logic and the layout's repair cells carry no hierarchy, so they get groups
# of their own and never fall to the stage whose registers they feed. Tie cells go with
# fill and taps even where a hierarchy names them (the REVISION ties, the SRAM pin ties).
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
            ("repair", "Repair, port and scan buffers"),
            ("logic", "Logic with synthesis names"),
            ("physical", "Tie, fill and tap cells"),
        ],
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
            ("repair", "Repair, port and scan buffers"),
            ("logic", "Logic with synthesis names"),
            ("resets", "Reset synchronizers"),
            ("physical", "Tie, fill and tap cells"),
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


def classify(level, path, rows):
    rules = [(group, field, re.compile(pattern)) for group, field, pattern, _ in LEVELS[level]["rules"]]
    placed = []
    counts = {}
    for name, cell, dynamic, leakage in rows:
        group = next((group for group, field, pattern in rules
                      if pattern.match(name if field == "name" else cell)), None)
        if group is None:
            raise Failure(f"{path}: instance {name} ({cell}) is in no group")
        kind = "clock" if group == "tree" else cell_class(cell)
        placed.append((name, cell, group, kind, dynamic, leakage))
        counts[group] = counts.get(group, 0) + 1
    for group, title in LEVELS[level]["groups"]:
        if group != ALLOWANCE and not counts.get(group):
            raise Failure(f"{path}: no instance in the group {title}")
    return placed, counts


# LEVEL FIGURES
def breakdown(placed, macro_mw, tile_figure):
    figures = {}
    present = set()
    for name, cell, group, kind, dynamic, leakage in placed:
        row = figures.setdefault(group, dict.fromkeys(CLASSES + ["leakage"], 0.0))
        present.add((group, kind))
        row[kind] += 1e3 * dynamic
        row["leakage"] += 1e3 * leakage
        if cell == TILE:
            row["macros"] += tile_figure["dynamic"]
            row["leakage"] += tile_figure["leakage"]
        if cell in macro_mw:
            figures.setdefault(ALLOWANCE, dict.fromkeys(CLASSES + ["leakage"], 0.0))["macros"] += macro_mw[cell]
            present.add((ALLOWANCE, "macros"))
    return figures, present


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
# a group without an instance of a class shows none there.
def group_tables(level, title, figures, present, counts, classes):
    groups = LEVELS[level]["groups"]
    total = sum(sum(row.values()) for row in figures.values())
    sums = {kind: sum(row[kind] for row in figures.values()) for kind in CLASSES + ["leakage"]}
    rows = []
    for group, name in groups:
        row = figures[group]
        instances = f"{counts[group]:,}" if group in counts else "n/a"
        rows.append([name, instances] + [mw(row[kind]) if (group, kind) in present else "none" for kind in classes]
                    + [uw(row["leakage"]), mw(sum(row.values())), percent(sum(row.values()), total)])
    rows.append(["Total", f"{sum(counts.values()):,}"] + [mw(sums[kind]) for kind in classes]
                + [uw(sums["leakage"]), mw(total), "100.0%"])
    header = ["Group", "Instances"] + [f"{CLASS_TITLES[kind]} (mW)" for kind in classes] \
        + ["Leakage (uW)", "Total (mW)", "Share"]
    lines = list_table(f"{title}, power by group at {TYPICAL}", header, rows)

    shares = [[CLASS_TITLES[kind], mw(sums[kind]), percent(sums[kind], total)] for kind in classes + ["leakage"]]
    lines += list_table(f"{title}, power by class at {TYPICAL}", ["Class", "Power (mW)", "Share"], shares)
    return lines, total, sums


def family_table(placed, group, title):
    figures = {}
    for name, cell, cell_group, _, dynamic, leakage in placed:
        if cell_group != group:
            continue
        base = STANDARD_CELL.match(cell)
        family = next((family for family, pattern in FAMILIES if base and pattern.match(base.group(1))), None)
        if family is None:
            raise Failure(f"instance {name} ({cell}) is in no cell family")
        count, power = figures.get(family, (0, 0.0))
        figures[family] = (count + 1, power + 1e3 * (dynamic + leakage))
    total = sum(power for _, power in figures.values())
    rows = [[family, f"{figures[family][0]:,}", mw(figures[family][1]), percent(figures[family][1], total)]
            for family, _ in FAMILIES if family in figures]
    return list_table(title, ["Cell family", "Instances", "Power (mW)", "Share"], rows)


def rule_table(level, title, counts):
    rules = LEVELS[level]["rules"]
    rows = []
    for group, name in LEVELS[level]["groups"]:
        if group == ALLOWANCE:
            rows.append([name, ALLOWANCE_RULE, "n/a"])
        else:
            rows.append([name, "; ".join(how for rule_group, _, _, how in rules if rule_group == group),
                         f"{counts[group]:,}"])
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
def lvt_group_table(level, title, placed, tables):
    group_of = {name: group for name, _, group, _, _, _ in placed}
    cells = {}
    leakage = {}
    for corner in CORNERS:
        for name, cell, _, cell_leakage in tables[level, corner][1]:
            match = STANDARD_CELL.match(cell)
            if match is None or match.group(2) != "L" or PHYSICAL.match(cell):
                continue
            group = group_of[name]
            if corner == TYPICAL:
                cells[group] = cells.get(group, 0) + 1
            leakage[group, corner] = leakage.get((group, corner), 0.0) + 1e3 * cell_leakage
    totals = {corner: sum(leakage.get((group, corner), 0.0) for group in cells) for corner in CORNERS}
    rows = []
    for group, name in LEVELS[level]["groups"]:
        if group in cells:
            rows.append([name, f"{cells[group]:,}"] + [uw(leakage[group, corner], 2) for corner in CORNERS]
                        + [percent(leakage[group, TYPICAL], totals[TYPICAL])])
    header = ["Group", "LVT cells"] + [f"LVT leakage at {corner} (uW)" for corner in CORNERS] \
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
    tile_placed, tile_counts = classify(TILE, tile_path, tile_rows)
    tile_figures, tile_present = breakdown(tile_placed, {}, None)
    tile_figure = {"dynamic": 1e3 * sum(row[2] for row in tile_rows),
                   "leakage": 1e3 * sum(row[3] for row in tile_rows)}
    tile_classes = [kind for kind in CLASSES if any(entry[1] == kind for entry in tile_present)]
    tile_lines, tile_total, tile_sums = group_tables(TILE, "Tile", tile_figures, tile_present, tile_counts,
                                                     tile_classes)
    try:
        family_lines = family_table(tile_placed, "logic",
                                    f"Tile logic with synthesis names by cell family at {TYPICAL}")
    except Failure as problem:
        raise Failure(f"{tile_path}: {problem}")

    # TOP AT TT
    top_path, top_rows = tables[TOP, TYPICAL]
    top_placed, top_counts = classify(TOP, top_path, top_rows)
    if top_counts["tiles"] != TILES:
        raise Failure(f"{top_path}: {top_counts['tiles']} instances of {TILE}, expected {TILES}")
    top_figures, top_present = breakdown(top_placed, macro_mw, tile_figure)
    top_lines, top_total, top_sums = group_tables(TOP, "Top", top_figures, top_present, top_counts, CLASSES)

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
    lines += tile_lines + family_lines + rule_table(TILE, "Tile", tile_counts)
    lines += top_lines + rule_table(TOP, "Top", top_counts)
    lines += block_table(top_sums, tile_sums, tile_figure) + vt_table(mix_rows)
    lines += lvt_group_table(TILE, "Tile, LVT cells and their leakage by group", tile_placed, tables)
    lines += lvt_group_table(TOP, "Top, LVT cells and their leakage by group", top_placed, tables)
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power of each level by group and class, from sign-off's tables.")
    parser.add_argument("--build", required=True, help="build folder whose signoff/ holds the power runs")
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
