#!/usr/bin/env python3
# Insert the grade's repairs into one of the grade's copied stage scripts
#
# The grade's flow runs a copy of release 1.x's stage scripts (the Makefile's flow_copy rule).
# This writes the text of the repairs file into the copy, before or after the one line that
# matches the anchor, behind a line that names the stage, so that the copy's content, and with
# it the stage's stamp, changes with the repairs. It fails unless exactly one line matches.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("script", help="the copied stage script, rewritten in place")
    parser.add_argument("--anchor", required=True, help="regular expression for one whole line")
    parser.add_argument("--where", required=True, choices=("before", "after"))
    parser.add_argument("--stage", required=True, help="Tcl expression for the stage's name")
    parser.add_argument("--repairs", required=True, help="the grade's repairs file")
    args = parser.parse_args()

    with open(args.script) as handle:
        lines = handle.read().splitlines()
    with open(args.repairs) as handle:
        repairs = handle.read().splitlines()
    anchor = re.compile(args.anchor)
    matches = [index for index, line in enumerate(lines) if anchor.fullmatch(line)]
    if len(matches) != 1:
        print(f"grade_insert: {len(matches)} lines of {args.script} match {args.anchor!r}, "
              "not one", file=sys.stderr)
        sys.exit(1)
    block = [f"# Repairs of the grade, copied from {args.repairs}",
             f"set grade_stage {args.stage}"] + repairs + [""]
    index = matches[0] + (1 if args.where == "after" else 0)
    lines[index:index] = block
    with open(args.script, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
