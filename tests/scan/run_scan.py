#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHAIN_LINE = re.compile(r"^chain (\d+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")
MEMBER_LINE = re.compile(r"^(flop|lockup) (\S+) (\S+)$")
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]


def fail(message):
    print(f"check_scan FAIL: {message}", flush=True)
    sys.exit(1)


# Read the flow's chain list
def read_chains(path, expected):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        chain_match = CHAIN_LINE.match(line)
        member_match = MEMBER_LINE.match(line)
        if chain_match:
            chain, length, input_port, output_port = (int(value) for value in chain_match.groups())
            if chain != len(chains):
                fail(f"{path}:{number}: chain {chain} out of order")
            chains.append({"chain": chain, "length": length, "in": input_port, "out": output_port, "flops": 0})
        elif member_match and chains:
            if member_match.group(1) == "flop":
                chains[-1]["flops"] += 1
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")

    # Check the list against itself
    if len(chains) != expected:
        fail(f"{path} lists {len(chains)} chains, expected {expected}")
    for chain in chains:
        if chain["flops"] != chain["length"]:
            fail(f"chain {chain['chain']} counts {chain['length']} flops but lists {chain['flops']}")
        if chain["length"] == 0:
            fail(f"chain {chain['chain']} is empty")
    for port in ("in", "out"):
        used = [chain[port] for chain in chains]
        if len(set(used)) != len(used):
            fail(f"two chains share a scan_{port} port")
    return chains


# Copy the netlist onto the kit's RVT models
# The kit has Verilog models for RVT only, and the flavours share their functions. Sequential
# cells go to the delayed wrappers, so that no register captures data changed on its own edge.
def prepare_netlist(source, target):
    text = source.read_text()
    text = re.sub(r"\b((?:DFF|SDF|DHL|DLL)\w*?)_ASAP7_75t_(?:R|L|SL)\b", r"delayed_\1", text)
    text = re.sub(r"\b(\w+?)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text)
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--count", type=int, default=16)
    parser.add_argument("--work", default="build/checks/scan")
    arguments = parser.parse_args()

    # Find the tools and inputs
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    netlist = Path(arguments.netlist)
    chain_list = Path(arguments.chains)
    for path in (netlist, chain_list):
        if not path.is_file():
            fail(f"{path} not found")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    model_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    kit_models = [model_dir / name for name in KIT_MODELS]
    for path in kit_models:
        if not path.is_file():
            fail(f"{path} not found")

    # Read the chains
    chains = read_chains(chain_list, arguments.count)
    lengths = [chain["length"] for chain in chains]
    print(f"{len(chains)} chains in {chain_list}, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain",
          flush=True)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    table = work / "chains.txt"
    table.write_text("".join(f"{chain['chain']} {chain['in']} {chain['out']} {chain['length']}\n"
                             for chain in chains))

    # Check that every flip-flop of the netlist is on a chain
    flops = len(re.findall(r"^\s*(?:DFF|SDF)\w*_ASAP7_75t_(?:R|L|SL)\s", netlist.read_text(), re.MULTILINE))
    print(f"{flops} flip-flops in {netlist}", flush=True)
    if flops != sum(lengths):
        fail(f"{netlist} holds {flops} flip-flops but the chains list {sum(lengths)}")

    # Compile
    print(f"Compiling {netlist}", flush=True)
    copy = work / "netlist.v"
    prepare_netlist(netlist, copy)
    program = work / "scan.vvp"
    command = ["iverilog", "-g2012", "-o", str(program), "-s", "scan_tb",
               str(ROOT / "tests/scan/scan_tb.sv"),
               str(ROOT / "tests/fourstate/delayed_cells.v"),
               str(ROOT / "tests/fourstate/fakeram_256x64.v"),
               str(ROOT / "tests/fourstate/fakeram7_256x32.v"),
               str(copy)]
    for path in kit_models:
        command += ["-l", str(path)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail("iverilog ran past 600 s")
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if re.search(r": error:|error\(s\)", line)]
        print("\n".join((errors or result.stderr.splitlines())[:20]))
        fail(f"iverilog stopped with status {result.returncode}")

    # Shift
    print("Shifting", flush=True)
    verdict = None
    try:
        process = subprocess.Popen(["vvp", "-n", str(program), f"+chains={table}"], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            line = line.rstrip()
            print(line, flush=True)
            if line.startswith("SCAN FAIL") or (line.startswith("SCAN PASS") and verdict is None):
                verdict = line
        process.wait(timeout=1200)
    except subprocess.TimeoutExpired:
        process.kill()
        fail("vvp ran past 1200 s")
    if process.returncode != 0:
        fail(f"vvp stopped with status {process.returncode}")
    if verdict is None:
        fail("the simulation gave no verdict")
    if not verdict.startswith("SCAN PASS"):
        fail(verdict[len("SCAN FAIL: "):])
    print(f"check_scan PASS: {len(chains)} chains, {sum(lengths)} flops, each shifts with its listed length")


if __name__ == "__main__":
    main()
