"""Rewrite the except list of the ECO's frozen table from the cells that the ECO stage removed."""

import re
import sys
import textwrap

KEPT = ['"u_bridge_ring.flush_q*"', '"u_bridge_ring.reset_q*"', '"u_bridge_ring.u_flushed_sync.*"', '"u_bridge_tx.u_flush_sync.*"']


def main():
    config, removed_list = sys.argv[1], sys.argv[2]
    names = [line.strip() for line in open(removed_list) if line.strip()]
    items = ", ".join(KEPT + [f'"{name}"' for name in names])
    body = textwrap.fill(items, width=100, initial_indent="  ", subsequent_indent="  ",
                         break_on_hyphens=False, break_long_words=False)
    text = open(config).read()
    text, count = re.subn(r"except = \[\n.*?\n\]", lambda _: f"except = [\n{body}\n]", text, flags=re.S)
    if count != 1:
        sys.exit(f"{config}: no except list found")
    open(config, "w").write(text)
    print(f"{config}: {len(names)} removed cells listed")


if __name__ == "__main__":
    main()
