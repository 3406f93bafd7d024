#!/usr/bin/env python3
# Pair latency check

import re
import sys
from collections import Counter
from pathlib import Path

LATENCY = 17
LIMIT = 19

PIXEL_LINE = re.compile(r"^LATENCY pix_out pair (\d+) admitted (\d+) cycles (-?\d+)$")
STATE_LINE = re.compile(r"^LATENCY st_out pair (\d+) admitted (\d+) cycles (-?\d+) ready ([01])$")
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (-?\d+(?:\.\d+)?)$")
SUMMARY = re.compile(r"admitted (\d+), discarded \d+, pix_out \d+, st_out \d+")
RUN_NAME = re.compile(r"^\[(\w+)\] [\d.]+ ns, cycle \d+: ")


# Collect the pairs, figures and verdict of one run
def read_log(path):
    problems = []
    pixel = {}
    state = {}
    figures = {}
    admitted = None
    verdict = None
    name = path.stem
    lines = path.read_text(errors="replace").splitlines()
    for number, line in enumerate(lines, 1):
        line = line.rstrip()
        where = f"{path}:{number}"

        # Name the run from its own notes
        found = RUN_NAME.match(line)
        if found and name == path.stem:
            name = found.group(1)

        if line.startswith("LATENCY"):
            pixel_match = PIXEL_LINE.match(line)
            state_match = STATE_LINE.match(line)
            if pixel_match:
                pair, accept, cycles = (int(value) for value in pixel_match.groups())
                if pair in pixel:
                    problems.append(f"{where}: pair {pair} left pix_out twice")
                pixel[pair] = (accept, cycles)
            elif state_match:
                pair, accept, cycles, ready = (int(value) for value in state_match.groups())
                if pair in state:
                    problems.append(f"{where}: pair {pair} left st_out twice")
                state[pair] = (accept, cycles, ready)
            else:
                problems.append(f"{where}: unparsed line '{line}'")
        elif line.startswith("FIGURE"):
            figure_match = FIGURE_LINE.match(line)
            if figure_match:
                figures[figure_match.group(1)] = float(figure_match.group(2))
            else:
                problems.append(f"{where}: unparsed line '{line}'")
        elif line.startswith("BENCH FAIL"):
            verdict = "fail"
            problems.append(f"{where}: {line}")
        elif line.startswith("BENCH PASS") and verdict is None:
            verdict = "pass"

        summary_match = SUMMARY.search(line)
        if summary_match:
            admitted = int(summary_match.group(1))

    if not pixel and not state:
        problems.append(f"{path}: no LATENCY lines, so the bench printed no pair")
    if verdict is None:
        problems.append(f"{path}: no BENCH PASS line, so the run stopped early or crashed")
    if admitted is None:
        problems.append(f"{path}: no run summary with the count of admitted pairs")
    return name, pixel, state, figures, admitted, problems


# Judge one run and print its table
def judge(path):
    name, pixel, state, figures, admitted, problems = read_log(path)
    print(f"Run {name} ({path})")

    # Match both outputs of every pair
    for pair in sorted(set(pixel) - set(state))[:10]:
        problems.append(f"{name}: pair {pair} left pix_out but never st_out")
    for pair in sorted(set(state) - set(pixel))[:10]:
        problems.append(f"{name}: pair {pair} left st_out but never pix_out")
    for pair in sorted(set(pixel) & set(state)):
        if pixel[pair][0] != state[pair][0]:
            problems.append(f"{name}: pair {pair} has two admission cycles, {pixel[pair][0]} and {state[pair][0]}")
            break
    if admitted is not None and admitted != len(state):
        problems.append(f"{name}: {admitted} pairs admitted but {len(state)} reported on st_out")
    if "pixels" in figures and int(figures["pixels"]) != 2 * len(state):
        problems.append(f"{name}: FIGURE pixels {int(figures['pixels'])} but {len(state)} pairs reported")

    # Judge pairs admitted while st_out_tready stayed high
    ready = [pair for pair in state if state[pair][2] == 1 and pair in pixel]
    stalled = [pair for pair in state if state[pair][2] == 0]
    late = []
    for pair in sorted(ready):
        pixel_cycles = pixel[pair][1]
        state_cycles = state[pair][1]
        if pixel_cycles != LATENCY or state_cycles != LATENCY:
            late.append(f"pair {pair} admitted at cycle {state[pair][0]}: pix_out {pixel_cycles}, st_out {state_cycles}")
    for text in late[:10]:
        problems.append(f"{name}: {text} cycles, expected {LATENCY}")
    if len(late) > 10:
        problems.append(f"{name}: {len(late) - 10} more pairs off the latency")

    # Reject early outputs of stalled pairs
    for pair in sorted(stalled):
        if state[pair][1] < LATENCY or (pair in pixel and pixel[pair][1] < LATENCY):
            problems.append(f"{name}: stalled pair {pair} left after fewer than {LATENCY} cycles")
            break
    if not ready:
        problems.append(f"{name}: no pair was admitted while st_out_tready was high")

    # Print latency counts
    print(f"  {'pairs':<28}{len(state):>8}")
    print(f"  {'with st_out_tready high':<28}{len(ready):>8}")
    print(f"  {'behind a stall':<28}{len(stalled):>8}")
    for label, pairs, output in (
        ("pix_out, tready high", ready, pixel),
        ("st_out, tready high", ready, state),
        ("st_out, behind a stall", stalled, state),
    ):
        counts = Counter(output[pair][1] for pair in pairs if pair in output)
        text = ", ".join(f"{cycles} cycles x {count}" for cycles, count in sorted(counts.items()))
        print(f"  {label:<28}{text or '-'}")
    for figure, value in sorted(figures.items()):
        print(f"  {'FIGURE ' + figure:<28}{value:>8g}")
    return problems, len(ready)


def main(arguments):
    if not arguments:
        print("check_latency FAIL: no bench log given")
        return 1

    problems = []
    judged = 0
    for argument in arguments:
        path = Path(argument)
        if not path.is_file():
            problems.append(f"{path}: bench log not found")
            continue
        run_problems, ready = judge(path)
        problems.extend(run_problems)
        judged += ready

    # Report
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"check_latency FAIL: {len(problems)} problems in {len(arguments)} bench logs" if len(problems) > 1
              else f"check_latency FAIL: {problems[0]}")
        return 1
    print(f"check_latency PASS: {judged} pairs admitted while st_out_tready was high, "
          f"all at {LATENCY} cycles (limit {LIMIT})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
