"""Print design.json with its RTL and testbench paths moved into the ECO's source copy."""

import json
import sys

COPIED = ("rtl/", "tb/")


def moved(path, folder):
    if path.startswith(COPIED):
        return f"{folder}/{path}"
    return path


def main():
    source, folder = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, folder) for path in design["files"]]
    design["bench"]["files"] = [moved(path, folder) for path in design["bench"]["files"]]
    json.dump(design, sys.stdout, indent=1)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
