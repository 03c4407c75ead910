"""Find the endpoints whose logic differs between the patched synthesis netlist and the routed
netlist of one level, and write the patch that rebuilds them in the routed database as Tcl data.

Usage: cone_patch.py PATCHED_SYNTH ROUTED_NETLIST OUT.tcl --lib LIB ... [--scope PATTERN ...] [--report CSV]
"""

import argparse
import fnmatch
import hashlib
import random
import gzip
import re
import sys

# CELL CLASSES
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|DFFASR)")
STANDARD_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([\w\[\]\\]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", re.M)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module"):]
    body = module[module.index(";") + 1:]
    ports = {}
    for direction, width, names in PORT_DECLARATION.findall(body):
        bits = None
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            bits = range(min(high, low), max(high, low) + 1)
        for name in names.split(","):
            name = clean(name)
            if bits is None:
                ports[name] = direction
            else:
                for bit in bits:
                    ports[f"{name}[{bit}]"] = direction
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            pin = clean(pin)
            net = net.strip()
            if net.startswith("{"):
                bits = [clean(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif net:
                connections[pin] = clean(net)
        instances[clean(name)] = (master, connections)
    if re.search(r"^\s*assign\s", body, re.M):
        sys.exit(f"{path}: assign statements are not handled")
    return ports, instances


def read_liberty(paths):
    """Output pins of every cell, with the Boolean function where Liberty gives one."""
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    outputs.setdefault(cell, {})
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    pin = found.group(2)
                    direction = None
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and cell and pin:
                    direction = found.group(1)
                    if direction == "output":
                        outputs[cell].setdefault(pin, None)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin and direction == "output":
                    outputs[cell][pin] = found.group(1)
    return outputs


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"v['{match.group(1)}']", text).strip()


WIDTH = 4096
MASK = (1 << WIDTH) - 1


def leaf_value(key):
    """The same pseudo-random vector for a leaf of the same name in every netlist."""
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest(), "big")
    return random.Random(seed).getrandbits(WIDTH)


class Netlist:
    def __init__(self, path, liberty):
        self.ports, self.instances = read_netlist(path)
        self.liberty = liberty
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}
        self.compiled = {}

    def is_output(self, master, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        if master in self.liberty:
            return base in self.liberty[master] or pin in self.liberty[master]
        return pin in STANDARD_OUTPUTS

    def is_leaf_cell(self, master):
        return bool(SEQUENTIAL.match(master)) or "ASAP7" not in master

    def evaluate(self, master, pin, values):
        key = (master, pin)
        if key not in self.compiled:
            function = self.liberty.get(master, {}).get(pin)
            if function is None:
                sys.exit(f"no function for {master} pin {pin}")
            if function.strip() in ("0", "1"):
                self.compiled[key] = int(function.strip())
            else:
                self.compiled[key] = compile(python_expression(function), master, "eval")
        code = self.compiled[key]
        if isinstance(code, int):
            return MASK if code else 0
        return eval(code, {}, {"v": values}) & MASK

    def signature(self, net):
        """The net's value over the random leaf vectors, or a leaf key where it is a leaf."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                sys.exit(f"net {current} has no driver")
            if driver[0] == "PORT":
                self.memo[current] = leaf_value(f"PORT:{current}")
                stack.pop()
                continue
            name, pin = driver
            master, connections = self.instances[name]
            if self.is_leaf_cell(master):
                self.memo[current] = leaf_value(f"LEAF:{name}:{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in connections.items() if not self.is_output(master, p)}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.memo[n] for p, n in inputs.items()}
            self.memo[current] = self.evaluate(master, pin, values)
            stack.pop()
        return self.memo[net]

    def depends_on(self, net, registers):
        """Whether the net's cone reaches the output of one of the registers."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.driver.get(current)
            if driver is None or driver[0] == "PORT":
                continue
            master, connections = self.instances[driver[0]]
            if self.is_leaf_cell(master):
                if driver[0] in registers:
                    return True
                continue
            stack.extend(n for p, n in connections.items() if not self.is_output(master, p))
        return False

    def endpoints(self):
        found = {}
        for name, (master, connections) in self.instances.items():
            if self.is_leaf_cell(master):
                for pin, net in connections.items():
                    if not self.is_output(master, pin):
                        found[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[("PORT", port)] = port
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched", help="synthesis netlist of the patched RTL")
    parser.add_argument("routed", help="netlist of the released routed database")
    parser.add_argument("out", help="Tcl file with the patch")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--report")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--scope", action="append", default=[],
                        help="instance name patterns of the modules that the patch changes")
    args = parser.parse_args()

    liberty = read_liberty(args.lib)
    patched = Netlist(args.patched, liberty)
    routed = Netlist(args.routed, liberty)

    # CHANGED ENDPOINTS
    # An endpoint is changed where its cone reads a new register, or gives another value than
    # the routed one on any of the random leaf vectors. Leaves are ports and the outputs of
    # registers and macros, named alike in both netlists. Random vectors rarely reach a deep
    # condition, so the equivalence checks of the result decide what this misses.
    new_registers = sorted(name for name, (master, _) in patched.instances.items()
                           if patched.is_leaf_cell(master) and name not in routed.instances)
    changed = []
    for (name, pin), net in sorted(patched.endpoints().items()):
        if args.scope and not any(fnmatch.fnmatchcase(name, scope) for scope in args.scope):
            continue
        if name in new_registers or pin in ("CLK", "SE", "SI"):
            continue
        routed_net = routed.instances[name][1].get(pin) if name != "PORT" else pin
        if routed_net is None:
            sys.exit(f"endpoint {name}/{pin} is not connected in the routed netlist")
        if patched.depends_on(net, new_registers) or patched.signature(net) != routed.signature(routed_net):
            changed.append(((name, pin), net))

    # NETS THAT THE ROUTED NETLIST ALREADY CARRIES
    # A net is reused only where its vector is far from constant, because two functions that
    # differ in a rare condition give the same vector. An input port is read behind its buffer.
    def telling(signature):
        ones = bin(signature).count("1")
        return WIDTH // 20 < ones < WIDTH - WIDTH // 20

    by_signature = {}
    for net, driver in routed.driver.items():
        if driver[0] == "PORT":
            continue
        master = routed.instances[driver[0]][0]
        if routed.is_leaf_cell(master) or not master.startswith(("AND", "AO", "AOI", "BUF", "HB", "INV",
                                                                  "MAJ", "NAND", "NOR", "OA", "OAI", "OR",
                                                                  "XNOR", "XOR", "A2O1A1", "O2A1O1")):
            continue
        signature = routed.signature(net)
        if telling(signature):
            by_signature.setdefault(signature, net)

    cells = []
    created = {}
    counter = [0]

    def reference(net):
        """Tcl reference to a net of the routed database that carries the patched net's value."""
        driver = patched.driver.get(net)
        if driver is None:
            sys.exit(f"patched net {net} has no driver")
        if driver[0] == "PORT":
            same = by_signature.get(patched.signature(net))
            return ["net", same] if same is not None else ["port", net]
        name, pin = driver
        master, connections = patched.instances[name]
        if patched.is_leaf_cell(master):
            if name in new_registers:
                return ["new", f"{args.prefix}{clean_name(name)}_{pin}"]
            if name not in routed.instances:
                sys.exit(f"register {name} is not in the routed netlist")
            return ["pin", name, pin]
        same = None
        if not patched.depends_on(net, new_registers):
            same = by_signature.get(patched.signature(net))
        if same is not None:
            return ["net", same]
        if net in created:
            return ["new", created[net]]
        counter[0] += 1
        cell = f"{args.prefix}{counter[0]}"
        for p, n in connections.items():
            if patched.is_output(master, p):
                created[n] = f"{args.prefix}net{counter[0]}_{p}"
        pins = []
        for p, n in sorted(connections.items()):
            if patched.is_output(master, p):
                pins.append([p, ["new", created[n]]])
            else:
                pins.append([p, reference(n)])
        cells.append([cell, master, pins])
        return ["new", created[net]]

    endpoints = []
    for (name, pin), net in changed:
        endpoints.append([name, pin, reference(net)])

    registers = []
    for name in new_registers:
        master, connections = patched.instances[name]
        pins = []
        for p, n in sorted(connections.items()):
            if patched.is_output(master, p):
                pins.append([p, ["new", f"{args.prefix}{clean_name(name)}_{p}"]])
            elif p == "CLK":
                clock = patched.driver.get(n)
                if clock is None or clock[0] != "PORT":
                    sys.exit(f"new register {name} is not clocked from a port")
                pins.append([p, ["clock", n]])
            else:
                pins.append([p, reference(n)])
        registers.append([name, master, pins])

    with open(args.out, "w") as handle:
        handle.write("# Written by eco/cone_patch.py from the patched synthesis netlist and the routed netlist.\n")
        handle.write(f"set eco_registers {tcl(registers)}\n")
        handle.write(f"set eco_cells {tcl(cells)}\n")
        handle.write(f"set eco_endpoints {tcl(endpoints)}\n")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("kind,instance,pin,master\n")
            for name, master, _ in registers:
                handle.write(f"new register,{name},,{master}\n")
            for name, master, _ in cells:
                handle.write(f"new cell,{name},,{master}\n")
            for name, pin, _ in endpoints:
                handle.write(f"changed endpoint,{name},{pin},\n")
    print(f"cone patch: {len(endpoints)} changed endpoints, {len(registers)} new registers, "
          f"{len(cells)} new cells")


def clean_name(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def tcl(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if re.fullmatch(r"[A-Za-z0-9_.:/\[\]$]+", text) and "[" not in text and "$" not in text:
        return text
    return "{" + text + "}"


if __name__ == "__main__":
    main()
