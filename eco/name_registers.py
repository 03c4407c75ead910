"""Copy a netlist with spare flops renamed to the RTL registers that an ECO made of them."""

import re
import sys


def main():
    netlist, names, out = sys.argv[1:4]
    with open(netlist) as handle:
        text = handle.read()
    with open(names) as handle:
        pairs = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    for pair in pairs:
        if len(pair) != 2:
            sys.exit(f"name_registers: a line of {names} needs two names: {' '.join(pair)}")
        spare, register = pair
        pattern = re.compile(rf"^(\s*\S+\s+){re.escape(spare)}(\s+\()", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
        if count != 1:
            sys.exit(f"name_registers: {spare} is declared {count} times in {netlist}")
    with open(out, "w") as handle:
        handle.write(text)
    print(f"name_registers: {len(pairs)} cells renamed")


if __name__ == "__main__":
    main()
