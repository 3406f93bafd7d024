#!/usr/bin/env python3
"""Mutant equivalence and bridge protocol proofs"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))


def run_task(sby_file, task, work, environment):
    # Run one SBY task and read its verdict
    prefix = os.path.join(work, os.path.splitext(os.path.basename(sby_file))[0])
    log_path = f"{prefix}_{task}.log"
    print(f"prove_mutants: running {os.path.basename(sby_file)} {task}", flush=True)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["sby", "-f", "--prefix", prefix, sby_file, task], cwd=ROOT,
                                    env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=2400)
            returncode = result.returncode
        except subprocess.TimeoutExpired:
            returncode = "time-out"
    with open(log_path) as log:
        text = log.read()
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    verdict = done[-1][0] if done else "NO VERDICT"
    for line in text.splitlines():
        if re.search(r"summary: +(failed assertion|unreached cover|reached cover|successful proof|"
                     r"engine_\d .*returned|\w+\.\w+ at )", line):
            print("prove_mutants:   " + line.split("summary: ", 1)[1].strip(), flush=True)
    passed = returncode == 0 and verdict == "PASS"
    print(f"prove_mutants: {os.path.basename(sby_file)} {task} {verdict} (exit {returncode}), log {log_path}",
          flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--mutant", default="request_load")
    parser.add_argument("--hclk-phase-steps", default="4")
    parser.add_argument("--reset-hclk-cycles", default="0")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # Generate the mutant from the current RTL
    mutant_file = os.path.join(work, "lce_param_fetch_mutant.sv")
    result = subprocess.run([sys.executable, os.path.join(HERE, "make_mutant.py"), "--mutant", arguments.mutant,
                             "--source", "rtl/lce_param_fetch.sv", "--output", mutant_file], cwd=ROOT)
    if result.returncode != 0:
        print("prove_mutants FAIL: the mutant was not generated", flush=True)
        sys.exit(1)

    environment = dict(os.environ)
    environment["FORMAL_MUTANT_FILE"] = mutant_file
    environment["FORMAL_HCLK_PHASE_STEPS"] = arguments.hclk_phase_steps
    environment["FORMAL_RESET_HCLK_CYCLES"] = arguments.reset_hclk_cycles

    # Prove the equivalence under the protocol, then the protocol itself
    results = {}
    for sby_name in ["param_fetch_equivalence.sby", "bridge_protocol.sby"]:
        for task in ["prove", "cover"]:
            sby_file = os.path.join("tests", "formal", sby_name)
            results[f"{sby_name} {task}"] = run_task(sby_file, task, work, environment)

    failed = [name for name, passed in results.items() if not passed]
    if failed:
        print(f"prove_mutants FAIL: {', '.join(failed)} did not pass for mutant {arguments.mutant}", flush=True)
        sys.exit(1)
    print(f"prove_mutants PASS: mutant {arguments.mutant} is equivalent under the bridge protocol, "
          f"and the bridge keeps the protocol", flush=True)


if __name__ == "__main__":
    main()
