import argparse
import os
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "lib"))
from tables import ORIENTATIONS, write_table

SHOWN = 20  # failing pins printed, the rest are in the report
COLUMNS = ["pin", "class", "result", "differences", "lef_direction", "def_direction",
           "lef_layers", "def_layers", "lef_shapes", "def_shapes", "lef_box", "def_box"]


class Unparsed(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.shapes = []  # (layer, x1, y1, x2, y2) in DEF units from the die's lower-left corner


def normal_box(x1, y1, x2, y2):
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


# DEF
# Only the header and the PINS section are read. Any statement there that the reader does not
# know fails the check, so that a pin written in a form it skips is never passed unseen.
def read_def(path):
    header = {}
    pins = {}
    statement = []
    start = 0
    in_pins = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if not in_pins:
                if text.startswith("DESIGN "):
                    header["design"] = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    header["units"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
                    if len(points) != 2:
                        raise Unparsed(f"{path} line {number}: the die area is not a rectangle")
                    header["die"] = normal_box(*points[0], *points[1])
                elif re.fullmatch(r"PINS\s+\d+\s*;", text):
                    header["count"] = int(text.split()[1])
                    in_pins = True
                continue
            if text.startswith("END PINS"):
                for key in ("design", "units", "die"):
                    if key not in header:
                        raise Unparsed(f"{path} gives no {key} before its PINS section")
                if len(pins) != header["count"]:
                    raise Unparsed(f"{path} announces {header['count']} pins and lists {len(pins)}")
                return header, pins
            if not statement:
                start = number
            statement.append(text)
            if text.endswith(";"):
                pin = def_pin(" ".join(statement), header, f"{path} line {start}")
                if pin.name in pins:
                    raise Unparsed(f"{path} line {start}: pin {pin.name} appears twice")
                pins[pin.name] = pin
                statement = []
    raise Unparsed(f"{path} has no complete PINS section")


def def_pin(statement, header, where):
    tokens = re.findall(r"[()]|[^\s()]+", statement.rstrip(";"))
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unparsed(f"{where}: not a pin statement")
    pin = Pin(tokens[1])
    ports = []
    port = None
    position = 2

    def take(count):
        nonlocal position
        if position + count > len(tokens):
            raise Unparsed(f"{where}: pin {pin.name} ends early")
        taken = tokens[position:position + count]
        position += count
        return taken

    def point():
        opening, x, y, closing = take(4)
        if opening != "(" or closing != ")":
            raise Unparsed(f"{where}: pin {pin.name} has a malformed point")
        return int(x), int(y)

    while position < len(tokens):
        plus, keyword = take(2)
        if plus != "+":
            raise Unparsed(f"{where}: pin {pin.name}: unparsed '{plus} {keyword}'")
        if keyword == "NET":
            take(1)
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin.direction = take(1)[0]
        elif keyword == "USE":
            pin.use = take(1)[0]
        elif keyword == "PORT":
            port = {"shapes": [], "placement": None}
            ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "placement": None}
                ports.append(port)
            layer = take(1)[0]
            while position < len(tokens) and tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                take(2)
            port["shapes"].append((layer, *point(), *point()))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None or port["placement"] is not None:
                raise Unparsed(f"{where}: pin {pin.name} has a placement without shapes")
            x, y = point()
            orientation = take(1)[0]
            if orientation not in ORIENTATIONS:
                raise Unparsed(f"{where}: pin {pin.name} has an unknown orientation {orientation}")
            port["placement"] = (x, y, orientation)
        else:
            raise Unparsed(f"{where}: pin {pin.name}: unparsed '+ {keyword}'")

    # Shapes are turned about the placement point, then taken to the die's lower-left corner.
    die_x, die_y = header["die"][:2]
    for port in ports:
        if port["placement"] is None:
            raise Unparsed(f"{where}: pin {pin.name} has a port that is not placed")
        origin_x, origin_y, orientation = port["placement"]
        turn = ORIENTATIONS[orientation]
        for layer, x1, y1, x2, y2 in port["shapes"]:
            a = turn(x1, y1)
            b = turn(x2, y2)
            box = normal_box(a[0] + origin_x - die_x, a[1] + origin_y - die_y,
                             b[0] + origin_x - die_x, b[1] + origin_y - die_y)
            pin.shapes.append((layer, *box))
    return pin


# LEF
# One statement a line, as the abstract writer puts them. OBS is skipped whole.
def read_lef(path, design, units):
    macro = None
    outline = {}
    pins = {}
    pin = None
    layer = None
    in_port = False
    in_obs = False

    def dbu(value, number):
        try:
            scaled = Decimal(value) * units
        except InvalidOperation:
            raise Unparsed(f"{path} line {number}: '{value}' is not a number")
        if scaled != scaled.to_integral_value():
            raise Unparsed(f"{path} line {number}: {value} um is off the DEF's {units} units per um")
        return int(scaled)

    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            where = f"{path} line {number}"

            if in_obs:
                if words == ["END"]:
                    in_obs = False
                continue

            if macro is None:
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE") or words in (["UNITS"], ["END", "UNITS"]):
                    continue
                if keyword == "MACRO" and len(words) == 2:
                    macro = words[1]
                    outline = {"origin": (0, 0), "size": None, "foreign": None}
                    pins = {}
                    continue
                if words == ["END", "LIBRARY"]:
                    break
                raise Unparsed(f"{where}: unparsed '{line.strip()}'")

            if pin is None:
                if keyword == "PIN" and len(words) == 2:
                    pin = Pin(words[1])
                elif keyword == "OBS" and len(words) == 1:
                    in_obs = True
                elif words == ["END", macro]:
                    if macro == design:
                        if outline["size"] is None:
                            raise Unparsed(f"{where}: macro {design} has no SIZE")
                        return outline, pins
                    macro = None
                elif keyword in ("CLASS", "SYMMETRY", "SITE", "PROPERTY"):
                    pass
                elif keyword == "FOREIGN":
                    outline["foreign"] = " ".join(words[1:]).rstrip(" ;")
                elif keyword == "ORIGIN" and len(words) == 4:
                    outline["origin"] = (dbu(words[1], number), dbu(words[2], number))
                elif keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
                    outline["size"] = (dbu(words[1], number), dbu(words[3], number))
                else:
                    raise Unparsed(f"{where}: unparsed '{line.strip()}'")
                continue

            if in_port:
                if keyword == "LAYER" and len(words) >= 3:
                    layer = words[1]
                elif keyword == "RECT":
                    values = [word for word in words[1:] if word != ";"]
                    if values[:1] == ["MASK"]:
                        values = values[2:]
                    if layer is None or len(values) != 4:
                        raise Unparsed(f"{where}: unparsed '{line.strip()}'")
                    x1, y1, x2, y2 = (dbu(value, number) for value in values)
                    pin.shapes.append((layer, *normal_box(x1, y1, x2, y2)))
                elif keyword == "CLASS":
                    pass
                elif words == ["END"]:
                    in_port = False
                else:
                    raise Unparsed(f"{where}: unparsed '{line.strip()}'")
                continue

            if keyword == "DIRECTION":
                pin.direction = words[1].rstrip(";")
            elif keyword == "USE":
                pin.use = words[1].rstrip(";")
            elif keyword == "SHAPE":
                pass
            elif words == ["PORT"]:
                in_port = True
                layer = None
            elif words == ["END", pin.name]:
                if pin.name in pins:
                    raise Unparsed(f"{where}: pin {pin.name} appears twice")
                pins[pin.name] = pin
                pin = None
            else:
                raise Unparsed(f"{where}: unparsed '{line.strip()}'")

    raise Unparsed(f"{path} has no complete macro {design}")


# COMPARISON
def layers(pin):
    return "/".join(sorted({shape[0] for shape in pin.shapes})) if pin else ""


def bounding_box(pin):
    if not pin or not pin.shapes:
        return ""
    return " ".join(str(value) for value in (
        min(shape[1] for shape in pin.shapes), min(shape[2] for shape in pin.shapes),
        max(shape[3] for shape in pin.shapes), max(shape[4] for shape in pin.shapes)))


def differences(lef_pin, def_pin):
    found = []
    if lef_pin.direction and def_pin.direction and lef_pin.direction != def_pin.direction:
        found.append("direction")
    if (lef_pin.use or "SIGNAL") != (def_pin.use or "SIGNAL"):
        found.append("use")
    lef_shapes = sorted(lef_pin.shapes)
    def_shapes = sorted(def_pin.shapes)
    if len(lef_shapes) != len(def_shapes):
        found.append("shape count")
        return found
    for lef_shape, def_shape in zip(lef_shapes, def_shapes):
        if lef_shape[0] != def_shape[0]:
            found.append("layer")
        if (lef_shape[3] - lef_shape[1], lef_shape[4] - lef_shape[2]) != (def_shape[3] - def_shape[1], def_shape[4] - def_shape[2]):
            found.append("size")
        if lef_shape[1:3] != def_shape[1:3]:
            found.append("position")
    return list(dict.fromkeys(found))


def pin_class(lef_pin, def_pin):
    use = (def_pin or lef_pin).use or "SIGNAL"
    return use.lower()


def point_text(point):
    return "(" + " ".join(str(value) for value in point) + ")"


def main():
    parser = argparse.ArgumentParser(description="Compare a level's hand-off LEF with its final DEF, pin by pin.")
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--report", help="per-pin table (csv)")
    args = parser.parse_args()

    missing = [path for path in (args.lef, args.def_file) if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"FAIL inputs: missing input {path}")
        print("pin agreement: missing input")
        sys.exit(1)

    try:
        header, def_pins = read_def(args.def_file)
        outline, lef_pins = read_lef(args.lef, header["design"], header["units"])
    except Unparsed as problem:
        print(f"FAIL parse: {problem}")
        print("pin agreement: 1 failed")
        sys.exit(1)
    design = header["design"]
    failures = 0

    # OUTLINE
    # The abstract is placed by its lower-left corner, which stands for the die's, and its shapes
    # move by ORIGIN when it is placed. SIZE must be the die's.
    die = header["die"]
    die_size = (die[2] - die[0], die[3] - die[1])
    origin_x, origin_y = outline["origin"]
    for pin in lef_pins.values():
        pin.shapes = [(layer, x1 + origin_x, y1 + origin_y, x2 + origin_x, y2 + origin_y)
                      for layer, x1, y1, x2, y2 in pin.shapes]
    outline_ok = outline["size"] == die_size
    if not outline_ok:
        failures += 1
    print(f"{'PASS' if outline_ok else 'FAIL'} outline: LEF size {point_text(outline['size'])} with origin {point_text(outline['origin'])}, "
          f"DEF die area {point_text(die[:2])} to {point_text(die[2:])}, {header['units']} units per um")

    # PINS
    rows = []
    tally = {}
    for name in sorted(set(lef_pins) | set(def_pins)):
        lef_pin = lef_pins.get(name)
        def_pin = def_pins.get(name)
        kind = pin_class(lef_pin, def_pin)
        if lef_pin is None:
            result, found = "only in DEF", []
        elif def_pin is None:
            result, found = "only in LEF", []
        else:
            found = differences(lef_pin, def_pin)
            result = "differ" if found else "agree"
        tally.setdefault(kind, Counter())[result] += 1
        rows.append([name, kind, result, " ".join(found),
                     lef_pin.direction if lef_pin else "", def_pin.direction if def_pin else "",
                     layers(lef_pin), layers(def_pin),
                     len(lef_pin.shapes) if lef_pin else "", len(def_pin.shapes) if def_pin else "",
                     bounding_box(lef_pin), bounding_box(def_pin)])
    if args.report:
        write_table(args.report, COLUMNS, rows)

    total = Counter()
    for kind in sorted(tally):
        counts = tally[kind]
        total.update(counts)
        pins = sum(counts.values())
        bad = pins - counts["agree"]
        print(f"{'FAIL' if bad else 'PASS'} {kind} pins: {counts['agree']} of {pins} agree, {counts['differ']} differ, "
              f"{counts['only in LEF']} only in LEF, {counts['only in DEF']} only in DEF")
    failing = [row for row in rows if row[2] != "agree"]
    for name, kind, result, found, *_ in failing[:SHOWN]:
        print(f"  {name}: {result} {found}".rstrip())
    if len(failing) > SHOWN:
        print(f"  and {len(failing) - SHOWN} more")
    pins = sum(total.values())
    bad = pins - total["agree"]
    failures += bad
    print(f"{'FAIL' if bad else 'PASS'} total: {total['agree']} of {pins} pins agree, compared exactly in DEF units"
          + (f", table in {args.report}" if args.report else ""))
    print(f"pin agreement of {design}: {failures} failed")
    if failures:
        sys.exit(1)


main()
