#!/usr/bin/env python3
import argparse
import re
import sys

# The kit's clock gates make their clock arc conditional on (ENA) + (!ENA * SE). With the
# test enable held at 1 by case analysis, as in shift mode, the timer then passes no edge
# through the gate and leaves every register behind it unclocked. The copy drops that
# condition from the clock arcs of the ICG cells alone, as sign-off does, and keeps it on
# their pulse-width checks.
CONDITION = re.compile(r'\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    cell = None
    in_timing = False
    timing_type = None
    depth_at_timing = 0
    depth = 0
    dropped = 0
    output = []
    with open(arguments.source) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
            if re.match(r"\s*timing\s*\(\s*\)", line):
                in_timing = True
                timing_type = None
                depth_at_timing = depth
            match = re.match(r"\s*timing_type\s*:\s*([a-z_]+)", line)
            if in_timing and match:
                timing_type = match.group(1)
            clock_arc = timing_type is not None and timing_type.startswith("combinational")
            if in_timing and clock_arc and cell and cell.startswith("ICG") and CONDITION.fullmatch(line):
                dropped += 1
                continue
            depth += line.count("{") - line.count("}")
            if in_timing and depth <= depth_at_timing:
                in_timing = False
            output.append(line)

    if not dropped:
        print(f"clock gate liberty: no conditional clock-gate arc in {arguments.source}")
        return 1
    with open(arguments.target, "w") as handle:
        handle.writelines(output)
    print(f"clock gate liberty: {arguments.target}: {dropped} conditions dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
