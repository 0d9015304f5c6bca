#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16
EXTRA_CYCLES = 128
PASS_THROUGH = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
PORT_BIT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")


def say(text):
    print(f"scan_shift: {text}", flush=True)


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """Return the cells of a flat netlist as name -> (master, {pin: net})."""
    with open(path) as channel:
        text = channel.read()
    body = text.split(");", 1)[1] if text.lstrip().startswith("module") else text
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("input", "output", "wire", "assign", "endmodule"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            continue
        master, name, pins = match.groups()
        cells[net_name(name)] = (master, {pin: net_name(net) for pin, net in CONNECTION.findall(pins)})
    return cells


def trace_chains(cells):
    """Follow each scan_in port through buffers and SCD pins to a scan_out."""
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin == "SCD" or (pin == "A" and PASS_THROUGH.search(master)):
                loads.setdefault(net, []).append((name, pin))
    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        seen = set()
        fault = None
        while fault is None:
            ends = []
            pending = [net]
            while pending:
                current = pending.pop()
                port = PORT_BIT.match(current)
                if port and port.group(1) == "scan_out":
                    ends.append(("port", current))
                for name, pin in loads.get(current, []):
                    master, pins = cells[name]
                    if pin == "SCD":
                        ends.append(("flop", name))
                    elif "X" in pins:
                        pending.append(pins["X"])
            if len(ends) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                fault = f"{'forks' if ends else 'breaks'} after {where}"
                break
            kind, name = ends[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    fault = f"ends on {name}"
                break
            if name in seen:
                fault = f"meets {name} twice"
                break
            seen.add(name)
            flops.append(name)
            net = cells[name][1].get("Q")
            if net is None:
                fault = f"stops at {name}, whose Q is open"
        chains.append((len(flops), fault))
    return chains


def read_report(path):
    lengths = {}
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit() and fields[2].isdigit():
                lengths[int(fields[0])] = int(fields[2])
    return lengths


def find_length(output, inputs, cycles):
    """Find the chain and length whose input the output repeats."""
    for length in range(1, cycles - 31):
        tail = output[length - 1:]
        for source, sequence in enumerate(inputs):
            if tail == sequence[:len(tail)]:
                return source, length
    return None, None


def main():
    build = os.path.abspath(os.environ.get("BUILD_DIR", os.path.join(ROOT, "build")))
    parser = argparse.ArgumentParser(description="Shift through every scan chain of a gate netlist")
    parser.add_argument("--netlist", default=os.path.join(build, "final", "ferrol_mme.v"))
    parser.add_argument("--report", default=os.path.join(build, "place_global", "scan_chains.rpt"))
    parser.add_argument("--work", default=os.path.join(build, "checks", "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    started = time.time()

    # Check the tools and inputs
    pdk = os.environ.get("PDK_ROOT", "")
    cell_models = os.path.join(pdk, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    sources = [
        os.path.join(ROOT, "tb", "scan", "scan_shift_tb.sv"),
        arguments.netlist,
        os.path.join(cell_models, "primitives.v"),
        os.path.join(cell_models, "sky130_fd_sc_hd.v"),
        os.path.join(ROOT, "tb", "models", "sky130_sram_1kbyte_1rw1r_32x256_8.v"),
        os.path.join(ROOT, "tb", "models", "sky130_sram_2kbyte_1rw1r_32x512_8.v"),
    ]
    missing = [path for path in sources if not os.path.isfile(path)]
    missing += [tool for tool in ("iverilog", "vvp") if shutil.which(tool) is None]
    if missing:
        say(f"FAIL missing: {', '.join(missing)}")
        return 1

    # Trace the chains in the netlist
    say(f"reading {arguments.netlist}")
    cells = read_netlist(arguments.netlist)
    chains = trace_chains(cells)
    say(f"{len(cells)} cells, {sum(length for length, _ in chains)} flops on the traced chains")
    if os.path.isfile(arguments.report):
        reported = read_report(arguments.report)
        say(f"comparing with {arguments.report}")
    else:
        reported = None
        say(f"no chain report at {arguments.report}, lengths taken from the netlist alone")

    # Draw a distinct sequence for each chain, long enough to flush the
    # longest chain and then compare a few hundred bits
    cycles = max([length for length, _ in chains] + list((reported or {}).values())) + EXTRA_CYCLES
    draw = random.Random(arguments.seed)
    inputs = ["".join(draw.choice("01") for _ in range(cycles)) for _ in range(CHAINS)]
    os.makedirs(arguments.work, exist_ok=True)
    pattern_path = os.path.join(arguments.work, "patterns.hex")
    with open(pattern_path, "w") as channel:
        for cycle in range(cycles):
            word = sum(int(inputs[chain][cycle]) << chain for chain in range(CHAINS))
            channel.write(f"{word:04x}\n")

    # Build and run the testbench
    binary = os.path.join(arguments.work, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb",
                       "-o", binary] + sources
    say("compiling with Icarus Verilog and the kit's functional cell models")
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode:
        say("FAIL the testbench does not compile")
        print(result.stdout + result.stderr)
        return 1
    say(f"shifting {cycles} cycles into {CHAINS} chains")
    outputs = [[] for _ in range(CHAINS)]
    shifted = 0
    log_path = os.path.join(arguments.work, "scan_shift.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen(["vvp", "-n", binary, f"+patterns={pattern_path}", f"+cycles={cycles}"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            fields = line.split()
            if len(fields) == 3 and fields[0] == "shift":
                bits = fields[2].lower().rjust(CHAINS, "x")
                for chain in range(CHAINS):
                    outputs[chain].append(bits[CHAINS - 1 - chain] if bits[CHAINS - 1 - chain] in "01" else "x")
                shifted += 1
            elif fields and fields[0] == "progress":
                say(line.strip())
        process.wait()
    if process.returncode or shifted != cycles:
        say(f"FAIL the simulation stopped after {shifted} of {cycles} cycles, see {log_path}")
        return 1
    outputs = ["".join(bits) for bits in outputs]

    # Judge each chain
    failures = 0
    say(f"{'chain':>5} {'netlist':>8} {'report':>7} {'shifted':>8}  result")
    for chain, (length, fault) in enumerate(chains):
        problems = []
        if fault:
            problems.append(f"the netlist trace {fault}")
        expected = length if not fault else (reported or {}).get(chain, 0)
        report_length = (reported or {}).get(chain)
        if reported is not None and report_length != length:
            problems.append(f"the report gives {report_length} flops")
        if expected and outputs[chain][expected - 1:] == inputs[chain][:cycles - expected + 1]:
            shifted_length = expected
        else:
            source, shifted_length = find_length(outputs[chain], inputs, cycles)
            if source is None:
                problems.append("scan_out repeats no scan_in at any length")
            elif source != chain:
                problems.append(f"scan_out repeats scan_in[{source}]")
            else:
                problems.append(f"scan_out repeats scan_in after {shifted_length} cycles, not {expected}")
        result = "pass" if not problems else "FAIL " + "; ".join(problems)
        failures += bool(problems)
        say(f"{chain:>5} {length if not fault else '-':>8} {report_length if reported is not None else '-':>7} "
            f"{shifted_length if shifted_length else '-':>8}  {result}")

    elapsed = time.time() - started
    if failures:
        say(f"FAIL {failures} of {CHAINS} chains, {elapsed:.0f} s")
        return 1
    say(f"pass all {CHAINS} chains shift, {sum(length for length, _ in chains)} flops, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
