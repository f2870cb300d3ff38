#!/usr/bin/env python3
"""Write the [frozen] except list of the ECO's sign-off configuration from the layout ECO's own lists."""

import argparse
import json
import re
import sys

BEGIN = "# except list written by eco/force_scheme2/frozen_except.py from the layout ECO's lists"


def names(path):
    with open(path) as handle:
        found = [line.strip().replace("\\", "") for line in handle if line.strip()]
    if not found:
        sys.exit(f"frozen_except: {path} is empty")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--removed", required=True, help="start cells that the ECO removed")
    parser.add_argument("--leaves", required=True, help="clock leaf buffers that the ECO added")
    args = parser.parse_args()

    changes = json.load(open(args.changes))
    flops = sorted(register["name"] for register in changes["new_registers"])
    removed = names(args.removed)
    leaves = names(args.leaves)
    if not flops:
        sys.exit(f"frozen_except: {args.changes} lists no new register")

    text = open(args.config).read()
    table = re.search(r"^\[frozen\]\n(?:(?!^\[).*\n)*", text, re.M)
    if table is None:
        sys.exit(f"frozen_except: {args.config} has no [frozen] table")
    # the table ends at its first blank line, and what follows belongs to the next table
    body, _, trailer = table.group(0).partition("\n\n")
    kept = [line for line in body.splitlines() if line and not line.startswith(("except", "reason", BEGIN))]
    listed = sorted(removed) + sorted(leaves) + flops
    block = "\n".join(kept + [
        BEGIN,
        "except = [" + ", ".join(json.dumps(name) for name in listed) + "]",
        'reason = "the ECO removes the gates of the old cones that no longer drive a load, adds the new '
        'registers as clock sinks, and clocks them from new leaf buffers where no ungated leaf with fewer than '
        'eight sinks is in reach"',
    ]) + "\n\n" + trailer.lstrip("\n")
    text = text[:table.start()] + block + text[table.end():]
    open(args.config, "w").write(text)
    print(f"frozen_except: {len(removed)} removed cells, {len(leaves)} new leaf buffers, {len(flops)} new registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
