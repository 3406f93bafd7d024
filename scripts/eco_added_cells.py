#!/usr/bin/env python3
"""List the cells that an ECO added: instances of the new DEF that the old DEF does not have.

Fill, decap and tap cells are left out, since the finishing stage places them anew. Each line of
the output holds an instance name and its master. A DEF without components fails.
"""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")


def components(path):
    cells = {}
    section = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = True
            elif stripped.startswith("END COMPONENTS"):
                break
            elif section and stripped.startswith("-"):
                words = stripped.split()
                if len(words) < 3:
                    raise SystemExit(f"eco_added_cells FAIL: cannot read '{stripped}' in {path}")
                cells[words[1].replace("\\", "")] = words[2]
    if not cells:
        raise SystemExit(f"eco_added_cells FAIL: no components in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="DEF before the ECO")
    parser.add_argument("--new", required=True, help="DEF after the ECO")
    parser.add_argument("--out", required=True, help="list of added cells")
    args = parser.parse_args()
    old = components(args.old)
    new = components(args.new)
    added = sorted((name, master) for name, master in new.items()
                   if name not in old and not PHYSICAL.match(master))
    gone = sorted(name for name, master in old.items() if name not in new and not PHYSICAL.match(master))
    with open(args.out, "w") as handle:
        for name, master in added:
            handle.write(f"{name} {master}\n")
    print(f"eco_added_cells: {len(added)} cells added, {len(gone)} logic cells of the old DEF gone, "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
