#!/usr/bin/env python3
"""Bench runs from random register starts"""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUN_SECONDS = 300


def say(text):
    print(f"random_start: {text}", flush=True)


def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs.split())


def first_error(lines):
    for line in lines:
        if line.startswith("ERROR") or "%Error" in line or "Assertion failed" in line or "BENCH FAIL" in line:
            return line.strip()
    return None


def judge(lines, returncode):
    """Return why a run failed, or None when it ended with BENCH PASS and printed no error."""
    verdicts = [line.strip() for line in lines if line.strip() and not line.startswith("- ")]
    error = first_error(lines)
    if error:
        return error
    if returncode != 0:
        return f"the simulation exited with status {returncode}"
    if not verdicts or verdicts[-1] != "BENCH PASS":
        return "the run ended without BENCH PASS"
    return None


def main():
    build = os.path.abspath(os.environ.get("BUILD_DIR", os.path.join(ROOT, "build")))
    parser = argparse.ArgumentParser(description="Run every bench run from random register starts")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--work", default=os.path.join(build, "checks", "random_start"))
    parser.add_argument("--seeds", type=int, nargs="+", default=[3, 4])
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    started = time.time()

    # Collect the design's and the bench's files, the SRAM models and the kit's cell models
    with open(arguments.design) as channel:
        design = json.load(channel)
    source_root = os.path.dirname(os.path.abspath(arguments.design))
    bench = design["bench"]
    cell_models = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    sources = [os.path.join(cell_models, "primitives.v"), os.path.join(cell_models, "sky130_fd_sc_hd.v")]
    sources += [os.path.join(source_root, "tb", "models", f"{macro}.v") for macro in design["macros"]]
    sources += [os.path.join(source_root, path) for path in design["files"] + bench["files"]]
    includes = [os.path.join(source_root, path) for path in design["inc"] + bench["inc"]]
    missing = [path for path in sources if not os.path.isfile(path)]
    missing += [path for path in includes if not os.path.isdir(path)]
    missing += [tool for tool in ("verilator",) if shutil.which(tool) is None]
    if missing:
        say(f"FAIL missing: {', '.join(missing)}")
        return 1
    period_ns = design["clocks"][0]["period_ns"]

    # Build with Verilator in two states, with every register and memory given a random start. The C++ is
    # compiled without optimization, which takes under a minute where -Os took 12, and the runs stay short.
    os.makedirs(arguments.work, exist_ok=True)
    object_dir = os.path.join(arguments.work, "obj")
    binary = os.path.join(object_dir, f"V{bench['top']}")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/1ps",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", bench["top"], "-Mdir", object_dir,
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += [f"-I{path}" for path in includes] + sources
    digest = hashlib.sha256(" ".join(command).encode())
    command += ["--build-jobs", str(arguments.jobs)]
    for path in sources:
        with open(path, "rb") as channel:
            digest.update(channel.read())
    stamp_path = os.path.join(arguments.work, "build.stamp")
    stamp = digest.hexdigest()
    built = os.path.isfile(binary) and os.path.isfile(stamp_path) and open(stamp_path).read() == stamp
    if built:
        say(f"the build in {object_dir} matches the sources")
    else:
        say(f"building {bench['top']} with {len(design['files'])} RTL files, random starts")
        if os.path.isfile(stamp_path):
            os.remove(stamp_path)
        build_log = os.path.join(arguments.work, "build.log")
        with open(build_log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode or not os.path.isfile(binary):
            say(f"FAIL the bench does not build, see {build_log}")
            return 1
        with open(stamp_path, "w") as channel:
            channel.write(stamp)
        say(f"built in {time.time() - started:.0f} s")

    # Run every plusargs entry of the bench on every seed, from the design's folder
    log_dir = os.path.join(arguments.work, "logs")
    os.makedirs(log_dir, exist_ok=True)
    failures = []
    count = 0
    for seed in arguments.seeds:
        for plusargs in bench["plusargs"]:
            count += 1
            name = run_name(plusargs)
            log_path = os.path.join(log_dir, f"seed{seed}.{name}.log")
            run_command = [binary, "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
            run_command += plusargs.split() + [f"+period_ns={period_ns}"]
            run_started = time.time()
            try:
                result = subprocess.run(run_command, cwd=source_root, capture_output=True, text=True,
                                        timeout=RUN_SECONDS)
                output = result.stdout + result.stderr
                reason = judge(output.splitlines(), result.returncode)
            except subprocess.TimeoutExpired as expired:
                output = expired.stdout if isinstance(expired.stdout, str) else \
                    (expired.stdout or b"").decode(errors="replace")
                reason = f"no verdict within {RUN_SECONDS} s"
            with open(log_path, "w") as log:
                log.write(output)
            seconds = time.time() - run_started
            if reason:
                failures.append((seed, name))
                say(f"seed {seed} {name}: FAIL {reason}, {seconds:.1f} s")
            else:
                say(f"seed {seed} {name}: pass, {seconds:.1f} s")

    # Report
    elapsed = time.time() - started
    seeds = ", ".join(str(seed) for seed in arguments.seeds)
    if failures:
        say(f"FAIL {len(failures)} of {count} runs from random starts (seeds {seeds}), logs in {log_dir}, "
            f"{elapsed:.0f} s")
        return 1
    say(f"pass all {count} runs from random starts (seeds {seeds}), {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
