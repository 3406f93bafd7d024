#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests/fourstate"
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]


def fail(message):
    print(f"check_fourstate FAIL: {message}", flush=True)
    sys.exit(1)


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
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", nargs="+")
    source.add_argument("--netlist")
    parser.add_argument("--work", default="build/checks/fourstate")
    parser.add_argument("--seconds", type=int, default=60)
    arguments = parser.parse_args()

    # Find the tools and inputs
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    model_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    kit_models = [model_dir / name for name in KIT_MODELS]
    design = [Path(name) for name in (arguments.rtl or [arguments.netlist])]
    for path in design + kit_models:
        if not path.is_file():
            fail(f"{path} not found")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Compile
    if arguments.netlist:
        print(f"Compiling the netlist {arguments.netlist}", flush=True)
        copy = work / "netlist.v"
        prepare_netlist(design[0], copy)
        design = [HERE / "delayed_cells.v", copy]
    else:
        print(f"Compiling {len(design)} RTL files", flush=True)
    program = work / "fourstate.vvp"
    command = ["iverilog", "-g2012", "-o", str(program), "-s", "fourstate_tb",
               str(HERE / "fourstate_tb.sv"),
               str(HERE / "fakeram_256x64.v"),
               str(HERE / "fakeram7_256x32.v")]
    command += [str(path) for path in design]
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

    # Simulate
    print("Simulating", flush=True)
    verdict = None
    process = subprocess.Popen(["vvp", "-n", str(program)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True)
    try:
        output, _ = process.communicate(timeout=arguments.seconds)
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"vvp ran past {arguments.seconds} s")
    for line in output.splitlines():
        print(line, flush=True)
        if line.startswith("FOURSTATE FAIL") or (line.startswith("FOURSTATE PASS") and verdict is None):
            verdict = line
    if process.returncode != 0:
        fail(f"vvp stopped with status {process.returncode}")
    if verdict is None:
        fail("the simulation gave no verdict")
    if not verdict.startswith("FOURSTATE PASS"):
        fail(verdict[len("FOURSTATE FAIL: "):])
    print(f"check_fourstate PASS: {verdict[len('FOURSTATE PASS: '):]}")


if __name__ == "__main__":
    main()
