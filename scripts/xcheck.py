#!/usr/bin/env python3
"""Unknown-value check of the RTL's outputs"""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def say(text):
    print(f"xcheck: {text}", flush=True)


def main():
    build = os.path.abspath(os.environ.get("BUILD_DIR", os.path.join(ROOT, "build")))
    parser = argparse.ArgumentParser(description="Four-state simulation of the RTL after reset")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--work", default=os.path.join(build, "checks", "xcheck"))
    arguments = parser.parse_args()
    started = time.time()

    # Collect the sources: the design's files, the SRAM models and the kit's
    # model of the clock gate cell
    with open(arguments.design) as channel:
        design = json.load(channel)
    source_root = os.path.dirname(os.path.abspath(arguments.design))
    cell_models = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    sources = [os.path.join(ROOT, "tb", "xcheck", "xcheck_tb.sv")]
    sources += [os.path.join(source_root, path) for path in design["files"]]
    sources += [os.path.join(ROOT, "tb", "models", f"{macro}.v") for macro in design["macros"]]
    sources += [os.path.join(cell_models, "primitives.v"), os.path.join(cell_models, "sky130_fd_sc_hd.v")]
    missing = [path for path in sources if not os.path.isfile(path)]
    missing += [tool for tool in ("iverilog", "vvp") if shutil.which(tool) is None]
    if missing:
        say(f"FAIL missing: {', '.join(missing)}")
        return 1

    # Build. Icarus warns that it makes some processes sensitive to whole
    # vectors, which is harmless here, so those lines are dropped.
    os.makedirs(arguments.work, exist_ok=True)
    binary = os.path.join(arguments.work, "xcheck.vvp")
    say(f"compiling {len(design['files'])} RTL files with Icarus Verilog")
    result = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "xcheck_tb", "-o", binary]
                            + sources, capture_output=True, text=True)
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if "constant selects in always_* processes" not in line]
    if result.returncode:
        say("FAIL the testbench does not compile")
        print("\n".join(messages))
        return 1

    # Run, passing the testbench's progress through
    log_path = os.path.join(arguments.work, "xcheck.log")
    verdict = None
    with open(log_path, "w") as log:
        process = subprocess.Popen(["vvp", "-n", binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("xcheck:"):
                print(line, end="", flush=True)
            elif line.startswith("XCHECK"):
                verdict = line.strip()
        process.wait()
    elapsed = time.time() - started
    if process.returncode or verdict is None:
        say(f"FAIL the simulation ended without a verdict, see {log_path}")
        return 1
    if verdict != "XCHECK PASS":
        say(f"FAIL {verdict[len('XCHECK FAIL '):]}, {elapsed:.0f} s")
        return 1
    say(f"pass no control output unknown after reset, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
