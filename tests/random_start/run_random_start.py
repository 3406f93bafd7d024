#!/usr/bin/env python3
"""Bench runs from a random start state"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

# Lines that fail a run besides a missing BENCH PASS
FAILURE = re.compile(r"BENCH FAIL|%Error|Assertion failed|\$error|%Fatal")


def fail(message):
    print(f"check_random_start FAIL: {message}", flush=True)
    sys.exit(1)


def build(arguments, design):
    rtl_files = design["files"]
    if arguments.rtl_dir:
        rtl_files = [os.path.join(arguments.rtl_dir, os.path.basename(path)) for path in rtl_files]
    for path in rtl_files:
        if not os.path.isfile(path):
            fail(f"missing RTL file {path}")
    object_dir = os.path.join(arguments.work, "obj")
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--build-jobs", str(arguments.jobs), "--top-module", design["bench"]["top"],
               "-Mdir", object_dir, "-o", "bench"]
    command += design["bench"]["files"] + rtl_files + arguments.models + ["-v", arguments.kit_sequential]
    print(f"check_random_start: building the bench in {object_dir}", flush=True)
    log_path = os.path.join(arguments.work, "build.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            fail(f"the bench build timed out, see {log_path}")
    if result.returncode != 0:
        fail(f"the bench does not build, see {log_path}")
    return os.path.join(object_dir, "bench")


def run(binary, work, test, seed, period):
    # Randomize every variable and memory at time 0
    name = f"{test}.seed{seed}"
    log_path = os.path.join(work, f"{name}.log")
    command = [binary, "+verilator+rand+reset+2", f"+verilator+seed+{seed}", f"+test={test}",
               f"+period_ns={period}"]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=600)
            returncode = result.returncode
        except subprocess.TimeoutExpired:
            returncode = "time-out"
    with open(log_path) as log:
        lines = log.read().splitlines()
    failures = [line for line in lines if FAILURE.search(line)]
    passed = returncode == 0 and not failures and any(line == "BENCH PASS" for line in lines)
    if passed:
        return name, True, "BENCH PASS"
    first = failures[0] if failures else (lines[-1] if lines else "no output")
    return name, False, f"exit {returncode}, {first.strip()}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-dir", help="read the RTL files of design.json from this folder")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--kit-sequential", required=True)
    parser.add_argument("--tests", nargs="+", help="bench tests, by default every run of design.json")
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3, 4, 5])
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    # Read the design and build the bench
    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
        period = design["clocks"][0]["period_ns"]
    except (OSError, KeyError, IndexError, ValueError) as error:
        fail(f"cannot read {arguments.design}: {error}")
    if not arguments.tests:
        arguments.tests = []
        for plusargs in design["bench"]["plusargs"]:
            match = re.fullmatch(r"\+test=(\w+)", plusargs)
            if not match:
                fail(f"cannot read the bench run {plusargs!r} of {arguments.design}")
            arguments.tests.append(match.group(1))
    for path in arguments.models + [arguments.kit_sequential]:
        if not os.path.isfile(path):
            fail(f"missing model {path}")
    os.makedirs(arguments.work, exist_ok=True)
    binary = build(arguments, design)

    # Run every test with every seed
    runs = [(test, seed) for test in arguments.tests for seed in arguments.seeds]
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run, binary, arguments.work, test, seed, period) for test, seed in runs]
        for future in futures:
            name, passed, summary = future.result()
            results.append(passed)
            print(f"check_random_start: {name:24s} {'pass' if passed else 'FAIL'}  {summary}", flush=True)

    failed = results.count(False)
    if failed:
        fail(f"{failed} of {len(results)} runs failed from a random start, logs in {arguments.work}")
    print(f"check_random_start PASS: {len(results)} runs from a random start "
          f"({len(arguments.tests)} tests, seeds {' '.join(map(str, arguments.seeds))})", flush=True)


if __name__ == "__main__":
    main()
