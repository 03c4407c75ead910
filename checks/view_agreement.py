#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# PORT GROUPS
# A port belongs to the first group whose pattern matches its name without the bit index.
GROUPS = [
    ("lane_data", r"lane_data"),
    ("bc_*", r"bc_.*"),
    ("ring_in_*", r"ring_in_.*"),
    ("ring_out_*", r"ring_out_.*"),
    ("sym_in", r"sym_in"),
    ("tap_*", r"tap_.*"),
    ("corr_wr_*", r"corr_wr_.*"),
    ("scan_in", r"scan_in"),
    ("scan_out", r"scan_out"),
    ("dac_code", r"dac_code"),
    ("resets", r"(tx|ring)_rst_n"),
]

CHECKS = [
    ("slack_max", "input", "setup"),
    ("slack_min", "input", "hold"),
    ("slack_max", "output", "clock to output late"),
    ("slack_min", "output", "clock to output early"),
]


def group_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for group, pattern in GROUPS:
        if re.fullmatch(pattern, base):
            return group
    return None


def read_table(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["port", "direction", "slack_max", "slack_min"]:
            raise ValueError(f"{path}: unexpected columns {reader.fieldnames}")
        for row in reader:
            values = {}
            for item in ("slack_max", "slack_min"):
                text = row[item]
                values[item] = None if text == "none" else float(text)
            rows[row["port"]] = (row["direction"], values)
    if not rows:
        raise ValueError(f"{path}: no ports")
    return rows


def compare(flat, view):
    """Return the result rows and the list of faults."""
    faults = []
    if set(flat) != set(view):
        missing = sorted(set(flat) ^ set(view))
        faults.append(f"ports differ between the sides: {missing[:5]}")
    results = []
    for item, direction, label in CHECKS:
        for group, _ in GROUPS + [("other", None)]:
            pairs = []
            for port, (port_direction, values) in flat.items():
                if port_direction != direction or port not in view:
                    continue
                if (group_of(port) or "other") != group:
                    continue
                flat_slack = values[item]
                view_slack = view[port][1][item]
                if (flat_slack is None) != (view_slack is None):
                    faults.append(f"{port} {label}: timed on one side only "
                                  f"(flat {flat_slack}, view {view_slack})")
                    continue
                if flat_slack is None:
                    continue
                pairs.append((port, flat_slack, view_slack))
            if not pairs:
                continue
            worst = min(pairs, key=lambda pair: pair[1])
            best = max(pairs, key=lambda pair: pair[1])
            optimistic = max(pairs, key=lambda pair: pair[2] - pair[1])
            for port, flat_slack, view_slack in pairs:
                if view_slack > flat_slack:
                    faults.append(f"{port} {label}: view slack {view_slack:.2f} ps "
                                  f"above flat {flat_slack:.2f} ps")
            results.append({
                "check": label,
                "group": group,
                "ports": len(pairs),
                "worst": worst,
                "best": best,
                "largest_difference": optimistic[2] - optimistic[1],
            })
    return results, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--flat", required=True, type=Path)
    parser.add_argument("--view", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        flat = read_table(arguments.flat)
        view = read_table(arguments.view)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL inputs: {error}")
        return 1

    results, faults = compare(flat, view)
    with open(arguments.report, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "corner", "check", "group", "ports",
                         "worst_port", "worst_flat_ps", "worst_view_ps",
                         "best_port", "best_flat_ps", "best_view_ps", "view_minus_flat_max_ps"])
        for result in results:
            writer.writerow([arguments.level, arguments.corner, result["check"], result["group"],
                             result["ports"], result["worst"][0], f"{result['worst'][1]:.2f}",
                             f"{result['worst'][2]:.2f}", result["best"][0], f"{result['best'][1]:.2f}",
                             f"{result['best'][2]:.2f}", f"{result['largest_difference']:.2f}"])

    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more")
    largest = max(result["largest_difference"] for result in results)
    verdict = "PASS" if not faults else "FAIL"
    print(f"{verdict} views of {arguments.level} at {arguments.corner}: {len(results)} group checks, "
          f"view slack minus flat slack at most {largest:+.2f} ps, table in {arguments.report.name}")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
