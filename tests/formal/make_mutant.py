#!/usr/bin/env python3
"""Mutant copy of the parameter fetch"""

import argparse
import sys

# Each mutant replaces one whole source line
MUTANTS = {
    "request_load": (
        "  assign request_load = config_state == CONFIG_IDLE && cfg_request;",
        "  assign request_load = !(config_state == CONFIG_IDLE && cfg_request);",
    ),
    "capture_load": (
        "  assign capture_load = config_state == CONFIG_CAPTURE;",
        "  assign capture_load = !(config_state == CONFIG_CAPTURE);",
    ),
}

MODULE_LINE = "module lce_param_fetch #("
MUTANT_MODULE_LINE = "module lce_param_fetch_mutant #("


def replace_once(lines, original, replacement, source):
    matches = [index for index, line in enumerate(lines) if line == original]
    if len(matches) != 1:
        sys.exit(f"make_mutant FAIL: {source} holds the line {original.strip()!r} "
                 f"{len(matches)} times, expected exactly once")
    lines[matches[0]] = replacement
    return matches[0] + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default="rtl/lce_param_fetch.sv")
    parser.add_argument("--mutant", default="request_load", choices=sorted(MUTANTS))
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Read the current RTL
    try:
        with open(arguments.source) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        sys.exit(f"make_mutant FAIL: {error}")

    # Apply the mutation and rename the module
    original, replacement = MUTANTS[arguments.mutant]
    line_number = replace_once(lines, original, replacement, arguments.source)
    replace_once(lines, MODULE_LINE, MUTANT_MODULE_LINE, arguments.source)

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"make_mutant: {arguments.mutant} at {arguments.source}:{line_number}")
    print(f"make_mutant:   {original.strip()}")
    print(f"make_mutant:   {replacement.strip()}")


if __name__ == "__main__":
    main()
