import argparse
import fnmatch
import os
import re
import sys

SHOWN = 10  # failing instances printed for each item

DECLARATION = re.compile(r"(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)$")
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
# An escaped name runs to the next white space, so it may hold brackets and parentheses.
CONNECTION = re.compile(r"\.(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\(((?:\\\S+\s|[^()\\])*)\)")


class Unparsed(Exception):
    pass


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.assigns = set()
        self.instances = {}  # name: (master, {pin: connection})


# LEF
# The supply pins of every macro, by the USE of each pin.
def read_supplies(paths):
    supplies = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if macro is None:
                    if words[0] == "MACRO" and len(words) == 2:
                        macro = words[1]
                        supplies[macro] = {}
                elif pin is None:
                    if words[0] == "PIN" and len(words) == 2:
                        pin = words[1]
                    elif words == ["END", macro]:
                        macro = None
                elif words == ["END", pin]:
                    pin = None
                elif words[0] == "USE" and len(words) >= 2 and words[1].rstrip(";") in ("POWER", "GROUND"):
                    supplies[macro][pin] = words[1].rstrip(";")
    return supplies


# VERILOG
# One flat module, as the layout's netlist writer puts it: declarations, assigns and
# instances with named connections.
def read_netlist(path):
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    ended = False
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            ended = True
            break
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            match = re.match(r"module\s+(\S+)\s*\(", statement)
            if not match or netlist.module:
                raise Unparsed(f"{path}: a second or malformed module header")
            netlist.module = match.group(1)
        elif keyword in ("input", "output", "inout"):
            match = DECLARATION.match(statement)
            if not match:
                raise Unparsed(f"{path}: unparsed declaration '{statement[:80]}'")
            netlist.ports[match.group(3)] = (match.group(1), (match.group(2) or "").strip())
        elif keyword == "wire":
            continue
        elif keyword == "assign":
            netlist.assigns.add(" ".join(statement.split()))
        else:
            match = INSTANCE.match(statement)
            if not match:
                raise Unparsed(f"{path}: unparsed statement '{statement[:80]}'")
            master, name, body = match.groups()
            connections = {}
            for pin, net in CONNECTION.findall(body):
                connections[pin.strip()] = " ".join(net.split())
            if CONNECTION.sub("", body).strip(" \n,"):
                raise Unparsed(f"{path}: instance {name} has connections the reader does not take")
            if name in netlist.instances:
                raise Unparsed(f"{path}: instance {name} appears twice")
            netlist.instances[name] = (master, connections)
    if not netlist.module or not ended:
        raise Unparsed(f"{path} holds no complete module")
    return netlist


# REPORT
class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, bad, detail):
        print(f"{'FAIL' if bad else 'PASS'} {name}: {detail}")
        for line in bad[:SHOWN]:
            print(f"  {line}")
        if len(bad) > SHOWN:
            print(f"  and {len(bad) - SHOWN} more")
        if bad:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description="Compare a level's logical and physical hand-off netlists.")
    parser.add_argument("logical")
    parser.add_argument("physical")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the masters' supply pins")
    parser.add_argument("--physical-cells", default="TAPCELL* FILLER* DECAP*",
                        help="patterns of the physical-only masters")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()

    missing = [path for path in [args.logical, args.physical] + args.lef if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"FAIL inputs: missing input {path}")
        print("netlist agreement: missing input")
        sys.exit(1)

    try:
        supplies = read_supplies(args.lef)
        logical = read_netlist(args.logical)
        physical = read_netlist(args.physical)
    except Unparsed as problem:
        print(f"FAIL parse: {problem}")
        print("netlist agreement: 1 failed")
        sys.exit(1)
    patterns = args.physical_cells.split()
    nets = {"POWER": args.power, "GROUND": args.ground}

    def physical_only(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)

    report = Report()
    design = physical.module
    report.item("module", [] if logical.module == design else [f"{logical.module} against {design}"],
                f"{os.path.basename(args.logical)} holds {logical.module}, {os.path.basename(args.physical)} {design}")

    # SUPPLIES OF THE PHYSICAL NETLIST
    bad = [f"{net} is not a port" for net in nets.values() if physical.ports.get(net, ("",))[0] != "inout"]
    report.item("supply ports", bad, f"{args.power} and {args.ground} are inout ports of {design}")

    used = {master for master, _ in physical.instances.values()}
    bad = [f"{master}: no LEF" for master in sorted(used - set(supplies))] + \
          [f"{master}: no supply pin in its LEF" for master in sorted(used & set(supplies)) if not supplies[master]]
    report.item("masters", bad, f"{len(physical.instances)} instances of {len(used)} masters, "
                f"{len(bad)} without a LEF or supply pins")

    bad = []
    pins = 0
    for name, (master, connections) in sorted(physical.instances.items()):
        for pin, use in sorted(supplies.get(master, {}).items()):
            pins += 1
            if connections.get(pin) != nets[use]:
                bad.append(f"{name} ({master}) {pin}: '{connections.get(pin, 'absent')}', not {nets[use]}")
    report.item("supply pins", bad, f"{pins} supply pins, {len(bad)} not on {args.power} or {args.ground}")

    # LOGICAL AGAINST PHYSICAL
    kept = {name: value for name, value in physical.instances.items() if not physical_only(value[0])}
    removed = len(physical.instances) - len(kept)
    bad = [f"{name} ({master})" for name, (master, _) in sorted(logical.instances.items()) if physical_only(master)]
    report.item("physical-only", bad, f"{len(bad)} instances of {' '.join(patterns)} in the logical netlist, "
                f"{removed} in the physical one")

    bad = [f"{name} {pin}" for name, (master, pins) in sorted(logical.instances.items())
           for pin in pins if pin in supplies.get(master, {})]
    report.item("logical supplies", bad, f"{len(bad)} supply pins connected in the logical netlist")

    only_logical = sorted(set(logical.instances) - set(kept))
    only_physical = sorted(set(kept) - set(logical.instances))
    bad = [f"{name}: only in the logical netlist" for name in only_logical] + \
          [f"{name}: only in the physical netlist" for name in only_physical]
    report.item("instances", bad, f"{len(logical.instances)} in the logical netlist, {len(kept)} besides "
                f"the physical-only ones in the physical netlist, {len(only_logical)} and {len(only_physical)} unmatched")

    masters = []
    connections = []
    for name in sorted(set(logical.instances) & set(kept)):
        logical_master, logical_pins = logical.instances[name]
        physical_master, physical_pins = kept[name]
        if logical_master != physical_master:
            masters.append(f"{name}: {logical_master} against {physical_master}")
        signal_pins = {pin: net for pin, net in physical_pins.items()
                       if pin not in supplies.get(physical_master, {})}
        for pin in sorted(set(logical_pins) | set(signal_pins)):
            if logical_pins.get(pin) != signal_pins.get(pin):
                connections.append(f"{name} {pin}: '{logical_pins.get(pin, 'absent')}' against "
                                   f"'{signal_pins.get(pin, 'absent')}'")
    report.item("masters agree", masters, f"{len(masters)} instances with another master")
    report.item("connections", connections, f"{len(connections)} signal pins connected otherwise")

    signal_ports = {name: value for name, value in physical.ports.items() if name not in nets.values()}
    bad = sorted(set(logical.ports.items()) ^ set(signal_ports.items()))
    report.item("ports", [f"{name} {value}" for name, value in bad],
                f"{len(logical.ports)} port declarations in the logical netlist, "
                f"{len(signal_ports)} besides the supplies in the physical one")
    bad = sorted(logical.assigns ^ physical.assigns)
    report.item("assigns", bad, f"{len(logical.assigns)} and {len(physical.assigns)} assigns")

    print(f"netlist agreement of {design}: {report.failures} failed")
    if report.failures:
        sys.exit(1)


main()
