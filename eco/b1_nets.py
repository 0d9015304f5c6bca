#!/usr/bin/env python3
"""B1 nets in an A0 netlist"""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

LANES = 6
TIE_CELL = "sky130_fd_sc_hd__conb_1"


def cell_outputs(liberty):
    """Output pins of every cell in a Liberty file, by cell name."""
    outputs = defaultdict(set)
    cell = None
    pin = None
    for line in Path(liberty).read_text().splitlines():
        found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if found:
            cell, pin = found.group(1), None
            continue
        found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
            outputs[cell].add(pin)
    return outputs


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


class Netlist:
    """Cells of a flat mapped netlist, with the driver and loads of each net."""

    def __init__(self, path, outputs):
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = set()
        text = Path(path).read_text()
        for found in re.finditer(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
            for name in found.group(2).split(","):
                self.ports.add(plain(name))
        instance = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\((\\\S+\s|[^()]*?)\)")
        for found in instance.finditer(text):
            master, name = found.group(1), plain(found.group(2))
            pins = {}
            for pin, net in connection.findall(found.group(3)):
                net = net.strip()
                if net and not re.match(r"\d+'b", net):
                    pins[pin] = plain(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_register(self, name):
        return re.search(r"__(s?df|edf|dl)", self.cells[name][0]) is not None

    def fan_in(self, net):
        """Registers, ports and ties that a net depends on, through logic."""
        found, seen, queue = set(), set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.ports:
                found.add("port:" + current)
            if current not in self.driver:
                continue
            cell, pin = self.driver[current]
            if self.is_register(cell) or self.cells[cell][0] == TIE_CELL:
                found.add(cell)
                continue
            master, pins = self.cells[cell]
            queue += [other for name, other in pins.items() if name != pin]
        return found

    def fan_out(self, net):
        """Register pins that a net reaches through logic."""
        found, seen, queue = set(), set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, pin in self.loads.get(current, ()):
                master, pins = self.cells[cell]
                if self.is_register(cell):
                    found.add(f"{cell}/{pin}")
                    continue
                queue += [net for name, net in pins.items() if net in self.driver
                          and self.driver[net] == (cell, name)]
        return found


def matches(name, patterns):
    """Glob match in which brackets are literal, as in bus bit names."""
    return any(fnmatch.fnmatchcase(name, re.sub(r"([\[\]])", r"[\1]", pattern)) for pattern in patterns)


def check_fan_in(netlist, net, required, allowed):
    """The net's fan-in holds every required register and nothing outside the allowed ones."""
    cone = netlist.fan_in(net)
    stray = sorted(name for name in cone if not matches(name, allowed))
    absent = sorted(name for name in required if name not in cone)
    problems = []
    if stray:
        problems.append(f"fan-in also holds {len(stray)} registers, " + ", ".join(stray[:4]))
    if absent:
        problems.append(f"fan-in lacks {len(absent)} registers, " + ", ".join(absent[:4]))
    return problems, f"fan-in of {len(cone)} registers"


def check_tie(netlist, net, reached):
    """The net is driven by the low output of a tie cell and reaches every listed flop D pin."""
    cell, pin = netlist.driver[net]
    problems = []
    if netlist.cells[cell][0] != TIE_CELL or pin != "LO":
        problems.append(f"driven by {cell}/{pin} ({netlist.cells[cell][0]}), not by a tie's LO")
    cone = netlist.fan_out(net)
    missing = [flop for flop in reached if f"{flop}/D" not in cone]
    if missing:
        problems.append("does not reach " + ", ".join(missing))
    return problems, f"tie {cell}, reaches {len(cone)} flop pins"


def plan():
    """Nets that B1 taps, with the check of each."""
    rows = []
    for lane in range(LANES):
        unit = f"u_lane[{lane}]"
        rows.append((f"{unit}.sat_add", "fan_in", ([f"{unit}.align_valid_reg"],
                     [f"{unit}.align_*", f"{unit}.aligned*", f"{unit}.acc_*"])))
        rows.append((f"{unit}.sat_round", "fan_in", ([f"{unit}.round_acc_reg"],
                     [f"{unit}.round_acc_reg", f"{unit}.acc_*"])))
        rows.append((f"{unit}.sum_last", "fan_in", ([f"{unit}.sum_last_reg"], [f"{unit}.sum_last_reg"])))
    beyond = [f"u_saturation.x[{bit}]_reg" for bit in range(30, 36)]
    rows.append(("u_saturation.sat_beyond", "fan_in", (beyond, beyond)))
    for bit in range(10):
        rows.append((f"u_saturation.sat_frac_carry[{bit}]", "fan_in", ([], beyond + ["u_saturation.x[*]_reg"])))
    # The access write flop takes the name of the port it drives, host_we
    address = [f"u_config.access_addr[{bit}]_reg" for bit in range(16)]
    rows.append(("u_config.status_write", "fan_in",
                 (["u_config.access_reg_en_reg", "u_config.host_we_reg"] + address,
                  ["u_config.access_reg_en_reg", "u_config.host_we_reg", "u_config.access_addr[*]_reg"])))
    rows.append(("u_config.status_overflow", "tie",
                 (["u_config.read2_reg_data[4]_reg", "u_config.resp_data[4]_reg", "u_monitor.wr_data[4]_reg"],)))
    rows.append(("u_config.id_stepping", "tie",
                 (["u_config.read2_reg_data[0]_reg", "u_config.read2_reg_data[8]_reg"],)))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Check that an A0 netlist holds the nets that the B1 patch taps.")
    parser.add_argument("netlist", type=Path, help="flat mapped netlist (build/synth/ferrol_mme.v)")
    parser.add_argument("--liberty", type=Path, default=Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
                        / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
    parser.add_argument("--report", type=Path, help="also write the table to this file")
    arguments = parser.parse_args()
    for path in (arguments.netlist, arguments.liberty):
        if not path.is_file():
            print(f"b1-nets: FAIL {path} is missing")
            return 1

    print(f"b1-nets: reading {arguments.netlist}", flush=True)
    netlist = Netlist(arguments.netlist, cell_outputs(arguments.liberty))
    print(f"b1-nets: {len(netlist.cells)} cells", flush=True)
    if not netlist.cells:
        print("b1-nets: FAIL the netlist holds no kit cells")
        return 1

    lines = []
    failures = 0
    for net, kind, arguments_of in plan():
        if net not in netlist.driver:
            present = net in netlist.loads
            problems, detail = [("undriven" if present else "missing")], ""
        elif kind == "tie":
            problems, detail = check_tie(netlist, net, *arguments_of)
        else:
            problems, detail = check_fan_in(netlist, net, *arguments_of)
        loads = len(netlist.loads.get(net, ()))
        verdict = "FAIL " + "; ".join(problems) if problems else "ok"
        failures += bool(problems)
        lines.append(f"  {net:32} {loads:3} loads  {detail:40} {verdict}")
        print(f"b1-nets: {net}: {verdict}", flush=True)

    table = [f"B1 nets in {arguments.netlist}", ""] + lines + ["", f"  {failures} failures"]
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text("\n".join(table) + "\n")
    print("\n".join(table))
    if failures:
        print(f"b1-nets: FAIL {failures} nets")
        return 1
    print("b1-nets: every net that B1 taps is present and carries its function")
    return 0


if __name__ == "__main__":
    sys.exit(main())
