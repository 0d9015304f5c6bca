#!/usr/bin/env python3
"""Reset-domain crossing check of the RTL"""

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESET_SYNC_MODULE = "mme_reset_sync"
HELD_LOW = ("test_mode", "scan_en")

KINDS = {
    "a": "registers cleared by the other pin only",
    "b": "SRAM macro inputs",
    "c": "registers with no asynchronous clear",
    "s": "first stages of two-flop synchronizers",
}

# Register cells: asynchronous controls, asynchronous data and synchronous inputs
REGISTERS = {
    "$ff": ((), (), ("D",)),
    "$dff": ((), (), ("D",)),
    "$dffe": ((), (), ("D", "EN")),
    "$adff": (("ARST",), (), ("D",)),
    "$adffe": (("ARST",), (), ("D", "EN")),
    "$aldff": (("ALOAD",), ("AD",), ("D",)),
    "$aldffe": (("ALOAD",), ("AD",), ("D", "EN")),
    "$dffsr": (("CLR", "SET"), (), ("D",)),
    "$dffsre": (("CLR", "SET"), (), ("D", "EN")),
    "$sdff": ((), (), ("D", "SRST")),
    "$sdffe": ((), (), ("D", "EN", "SRST")),
    "$sdffce": ((), (), ("D", "EN", "SRST")),
    "$dlatch": ((), (), ("D", "EN")),
    "$adlatch": (("ARST",), (), ("D", "EN")),
    "$dlatchsr": (("CLR", "SET"), (), ("D", "EN")),
    "$sr": (("CLR", "SET"), (), ()),
}
PER_BIT_PORTS = {"D", "AD", "CLR", "SET"}

BITWISE = {"$and", "$or", "$xor", "$xnor"}
BITWISE_UNARY = {"$not", "$pos", "$buf"}
COMBINATIONAL = {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod",
    "$divfloor", "$modfloor", "$pow", "$bmux", "$demux", "$lut", "$sop", "$tribuf", "$concat", "$slice",
    "$alu", "$lcu", "$fa", "$macc", "$macc_v2", "$bweqx",
}
IGNORED = {"$scopeinfo", "$meminit", "$meminit_v2", "$print", "$check", "$assert", "$assume", "$cover"}


class CheckError(Exception):
    pass


class Register:
    def __init__(self, name, scope, kind, width):
        self.name = name
        self.scope = scope
        self.kind = kind
        self.width = width
        self.q = []
        self.d = []
        self.controls = [[] for _ in range(width)]
        self.stage = False
        self.clears = [set() for _ in range(width)]
        self.asserts = [set() for _ in range(width)]


def say(text):
    print(f"check_rdc: {text}", flush=True)


def is_net(bit):
    return isinstance(bit, int) and bit >= 0


def clean_name(name):
    if name.startswith("$flatten\\"):
        name = name[len("$flatten\\"):]
    return name.replace(".\\", ".").lstrip("\\")


def parameter(cell_name, cell, name):
    value = cell.get("parameters", {}).get(name)
    if isinstance(value, int):
        return value
    if not isinstance(value, str) or not value or any(digit not in "01" for digit in value):
        raise CheckError(f"cell {cell_name} has no usable parameter {name} ({value!r})")
    return int(value, 2)


def glob_pattern(text):
    """Only * and ? are wildcards, so that array indices need no quoting."""
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in text) + r"\Z")


class Netlist:
    def __init__(self, document, top):
        module = document.get("modules", {}).get(top)
        if module is None:
            raise CheckError(f"the netlist has no module {top}")
        self.fanout = collections.defaultdict(list)
        self.fanin = collections.defaultdict(list)
        self.reset_links = collections.defaultdict(list)
        self.assert_links = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        self.registers = []
        self.memories = {}
        self.driver_scope = {}
        self.next_hub = -1
        self.cell_count = 0

        # Collect instance scopes and their modules
        self.scopes = {}
        for name, cell in module.get("cells", {}).items():
            if cell.get("type") == "$scopeinfo":
                self.scopes[clean_name(name)] = cell.get("attributes", {}).get("module", "").split("$")[0]

        # Collect the names of every bit
        self.candidates = collections.defaultdict(list)
        for name, info in module.get("netnames", {}).items():
            bits = info.get("bits")
            if not isinstance(bits, list):
                raise CheckError(f"net {name} has no bit list")
            public = not info.get("hide_name") and "$" not in name
            offset = info.get("offset", 0)
            for position, bit in enumerate(bits):
                if is_net(bit):
                    index = offset + (len(bits) - 1 - position if info.get("upto") else position)
                    self.candidates[bit].append((public, clean_name(name), index, len(bits)))

        # Test controls are held low in function, so a mux that they select passes only its A input
        ports = module.get("ports", {})
        self.held_low = {bit for name in HELD_LOW for bit in ports.get(name, {}).get("bits", []) if is_net(bit)}

        # Map the cells
        for name, cell in module.get("cells", {}).items():
            self.add_cell(name, cell)

        # Name the registers after their variables, or else after their outputs
        for register in self.registers:
            if "$driver$" in register.name:
                variable = register.name.split("$driver$", 1)[1]
                register.name = f"{register.scope}.{variable}" if register.scope else variable
            elif register.q:
                choice = self.choose(register.q[0], register.scope)
                if choice:
                    register.name = choice[1]

        # Show each register output under the register's own name
        self.display_cache = {}
        for register in self.registers:
            for position, bit in enumerate(register.q):
                own = [option for option in self.candidates.get(bit, ()) if option[1] == register.name]
                if own:
                    _, name, index, width = own[0]
                    self.display_cache[bit] = name if width == 1 else f"{name}[{index}]"
                elif is_net(bit):
                    self.display_cache[bit] = register.name if register.width == 1 else f"{register.name}[{position}]"
        self.ports = {name: port.get("bits", []) for name, port in module.get("ports", {}).items()}
        self.ports_out = [port.get("bits", []) for port in module.get("ports", {}).values()
                          if port.get("direction") == "output"]

    def scope_of(self, name):
        position = len(name)
        while position > 0:
            position = name.rfind(".", 0, position)
            if position <= 0:
                break
            if name[:position] in self.scopes:
                return name[:position]
        return ""

    def link(self, source, target):
        if isinstance(source, int):
            self.fanout[source].append(target)
            self.fanin[target].append(source)

    def drive(self, bits, scope):
        for bit in bits:
            if is_net(bit):
                self.driver_scope[bit] = scope

    def new_register(self, name, scope, kind, width):
        register = Register(name, scope, kind, width)
        self.registers.append(register)
        return len(self.registers) - 1, register

    def add_sink(self, bits, index, pin, per_bit):
        for position, bit in enumerate(bits):
            if is_net(bit):
                self.sinks[bit].append((index, pin, (position,) if per_bit else None))

    def add_hub(self, inputs, outputs):
        hub = self.next_hub
        self.next_hub -= 1
        for bit in inputs:
            if is_net(bit):
                self.link(bit, hub)
        for bit in outputs:
            if is_net(bit):
                self.link(hub, bit)

    def memory(self, memid):
        name = clean_name(memid)
        if name not in self.memories:
            index, _ = self.new_register(name, self.scope_of(name), "memory", 1)
            self.memories[name] = index
        return self.memories[name]

    def add_cell(self, name, cell):
        kind = cell.get("type")
        connections = cell.get("connections")
        if not isinstance(kind, str) or not isinstance(connections, dict):
            raise CheckError(f"cell {name} has no type or connections")
        self.cell_count += 1
        local = clean_name(name)
        scope = self.scope_of(local)
        directions = cell.get("port_directions", {})

        def port(label):
            if label not in connections:
                raise CheckError(f"cell {name} ({kind}) has no port {label}")
            return connections[label]

        if kind in IGNORED:
            return

        # Bitwise cells map bit to bit
        if kind in BITWISE or kind in BITWISE_UNARY:
            output = port("Y")
            operands = [(port("A"), cell["parameters"].get("A_SIGNED", "0").strip("0") != "")]
            if kind in BITWISE:
                operands.append((port("B"), cell["parameters"].get("B_SIGNED", "0").strip("0") != ""))
            for position, bit in enumerate(output):
                for bits, signed in operands:
                    if position < len(bits):
                        self.link(bits[position], bit)
                    elif signed and bits:
                        self.link(bits[-1], bit)
            self.drive(output, scope)
            return

        if kind in ("$mux", "$bwmux"):
            output, select = port("Y"), port("S")
            held = kind == "$mux" and all(bit in self.held_low for bit in select)
            for position, bit in enumerate(output):
                self.link(port("A")[position], bit)
                if held:
                    continue
                self.link(port("B")[position], bit)
                for choice in (select if kind == "$mux" else [select[position]]):
                    self.link(choice, bit)
            self.drive(output, scope)
            return

        if kind == "$pmux":
            output, others, select = port("Y"), port("B"), port("S")
            width = len(output)
            for position, bit in enumerate(output):
                self.link(port("A")[position], bit)
                for case in range(len(select)):
                    self.link(others[case * width + position], bit)
                for choice in select:
                    self.link(choice, bit)
            self.drive(output, scope)
            return

        # Other logic maps every input bit to every output bit
        if kind in COMBINATIONAL:
            if not directions:
                raise CheckError(f"cell {name} ({kind}) has no port directions")
            inputs = [bit for label, bits in connections.items() if directions.get(label) == "input" for bit in bits]
            outputs = [bit for label, bits in connections.items() if directions.get(label) == "output" for bit in bits]
            self.add_hub(inputs, outputs)
            self.drive(outputs, scope)
            return

        # Registers
        if kind in REGISTERS:
            controls, async_data, synchronous = REGISTERS[kind]
            width = parameter(name, cell, "WIDTH")
            index, register = self.new_register(local, scope, "flop", width)
            register.q = port("Q")
            if len(register.q) != width:
                raise CheckError(f"cell {name} ({kind}) has {len(register.q)} output bits, not {width}")
            register.stage = self.scopes.get(scope) == RESET_SYNC_MODULE
            for label in controls:
                bits = port(label)
                for position in range(width):
                    bit = bits[position] if label in PER_BIT_PORTS else bits[0]
                    if is_net(bit):
                        register.controls[position].append(bit)
            for label in synchronous + async_data:
                self.add_sink(port(label), index, label, label in PER_BIT_PORTS)
            register.d = port("D") if "D" in synchronous else []

            # A reset synchroniser stage carries the reset network from its inputs to its
            # output, and an asynchronous assertion only from its asynchronous controls
            if register.stage:
                for label, bits in connections.items():
                    if label not in ("Q", "CLK"):
                        for bit in bits:
                            for target in register.q:
                                self.link_reset(bit, target)
                                if label in controls and is_net(bit):
                                    self.assert_links[bit].append(target)
            self.drive(register.q, scope)
            return

        # Memories
        if kind == "$memwr_v2":
            index = self.memory(cell.get("parameters", {}).get("MEMID", local))
            for label in ("ADDR", "DATA", "EN"):
                self.add_sink(port(label), index, f"write {label}", False)
            return

        if kind == "$memrd_v2":
            data = port("DATA")
            if parameter(name, cell, "CLK_ENABLE"):
                self.read_port(local, scope, data, port("ARST"), port("ADDR"), port("EN"), port("SRST"))
            else:
                self.add_hub(port("ADDR") + port("EN"), data)
                self.drive(data, scope)
            return

        if kind in ("$mem_v2", "$mem"):
            memory = self.memory(cell.get("parameters", {}).get("MEMID", local))
            width = parameter(name, cell, "WIDTH")
            address_bits = parameter(name, cell, "ABITS")
            clocked = parameter(name, cell, "RD_CLK_ENABLE")
            for read in range(parameter(name, cell, "RD_PORTS")):
                data = port("RD_DATA")[read * width:(read + 1) * width]
                address = port("RD_ADDR")[read * address_bits:(read + 1) * address_bits]
                enable = port("RD_EN")[read:read + 1]
                if (clocked >> read) & 1:
                    reset = port("RD_ARST")[read:read + 1] if kind == "$mem_v2" else []
                    synchronous = port("RD_SRST")[read:read + 1] if kind == "$mem_v2" else []
                    self.read_port(f"{local}.read{read}", scope, data, reset, address, enable, synchronous)
                else:
                    self.add_hub(address + enable, data)
                    self.drive(data, scope)
            for label in ("WR_ADDR", "WR_DATA", "WR_EN"):
                self.add_sink(port(label), memory, f"write {label[3:]}", False)
            return

        # SRAM macros, whose contents no reset clears
        if kind.startswith("sky130_sram_"):
            if not directions:
                raise CheckError(f"macro {name} ({kind}) has no port directions")
            index, register = self.new_register(local, scope, "macro", 1)
            for label, bits in connections.items():
                if directions.get(label) == "input" and not label.startswith("clk"):
                    self.add_sink(bits, index, label, False)
                elif directions.get(label) == "output":
                    self.drive(bits, scope)
            return

        # Kit cells: ties and clock gates
        if kind.startswith("sky130_fd_sc_hd__"):
            function = kind[len("sky130_fd_sc_hd__"):].rsplit("_", 1)[0]
            if function == "conb":
                if any(directions.get(label) != "output" for label in connections):
                    raise CheckError(f"tie cell {name} has an input")
                return
            if function in ("sdlclkp", "dlclkp"):
                index, register = self.new_register(local, scope, "clock gate", 1)
                for label in ("GATE", "SCE"):
                    if label in connections:
                        self.add_sink(connections[label], index, label, False)
                self.drive(port("GCLK"), scope)
                return

        raise CheckError(f"cell {name} has the unknown type {kind}")

    def read_port(self, name, scope, data, reset, address, enable, synchronous):
        index, register = self.new_register(name, scope, "flop", len(data))
        register.q = data
        for position in range(len(data)):
            register.controls[position] = [bit for bit in reset if is_net(bit)]
        self.add_sink(address, index, "ADDR", False)
        self.add_sink(enable, index, "EN", False)
        self.add_sink(synchronous, index, "SRST", False)
        self.drive(data, scope)

    def link_reset(self, source, target):
        if is_net(source):
            self.reset_links[source].append(target)

    def choose(self, bit, scope):
        """Pick a public name, preferring one of the driving scope, then the shallowest."""
        options = self.candidates.get(bit)
        if not options:
            return None
        prefix = f"{scope}." if scope else ""

        def rank(option):
            public, name, _, _ = option
            local = name.startswith(prefix) and "." not in name[len(prefix):]
            return (not public, not local, name.count("."), name)

        return min(options, key=rank)

    def display(self, bit):
        if bit not in self.display_cache:
            choice = self.choose(bit, self.driver_scope.get(bit, ""))
            if choice is None or not choice[0]:
                text = None
            else:
                _, name, index, width = choice
                text = name if width == 1 else f"{name}[{index}]"
            self.display_cache[bit] = text
        return self.display_cache[bit]


def reach(start, *graphs):
    seen = set(start)
    stack = list(start)
    while stack:
        bit = stack.pop()
        for graph in graphs:
            for target in graph.get(bit, ()):
                if target not in seen:
                    seen.add(target)
                    stack.append(target)
    return seen


def destination_of(netlist, index, pin, kinds):
    register = netlist.registers[index]
    if register.kind == "macro":
        return f"{register.name}.{pin}", "b"
    return register.name, kinds[index]


def first_stages(netlist):
    """Register bits whose D comes straight from another register and whose output
    goes straight to the D of one register and nowhere else."""
    register_outputs = {}
    for index, register in enumerate(netlist.registers):
        if register.kind == "flop":
            for bit in register.q:
                if is_net(bit):
                    register_outputs[bit] = index
    outputs = {bit for bits in netlist.ports_out for bit in bits}
    stages = set()
    for index, register in enumerate(netlist.registers):
        if register.kind != "flop" or register.stage:
            continue
        for position, bit in enumerate(register.q):
            source = register.d[position] if position < len(register.d) else None
            if source not in register_outputs or register_outputs[source] == index:
                continue
            if bit in outputs or netlist.fanout.get(bit):
                continue
            readers = netlist.sinks.get(bit, [])
            if len(readers) == 1 and readers[0][1] == "D" and netlist.registers[readers[0][0]].kind == "flop":
                stages.add((index, position))
    return stages


def find_hazards(netlist, pin_name, stages):
    registers = netlist.registers

    # Classify each register against the pin: cleared, or the kind of destination it makes
    uncleared = {}
    kinds = {}
    for index, register in enumerate(registers):
        positions = {position for position in range(register.width) if pin_name not in register.clears[position]}
        uncleared[index] = positions
        other = any(register.clears[position] for position in positions)
        kinds[index] = "a" if other else "c"
        if positions and all((index, position) in stages for position in positions):
            kinds[index] = "s"

    def hazardous(entry):
        index, _, positions = entry
        if positions is None:
            return bool(uncleared[index])
        return positions[0] in uncleared[index]

    # Find every bit that reaches a synchronous input the pin does not clear
    bad = [bit for bit, entries in netlist.sinks.items() if any(hazardous(entry) for entry in entries)]
    cone = reach(bad, netlist.fanin)

    # Group the source bits by register name
    sources = collections.defaultdict(list)
    for register in registers:
        if register.stage or register.kind != "flop":
            continue
        for position, bit in enumerate(register.q):
            if pin_name in register.asserts[position] and bit in cone:
                sources[register.name].append(bit)

    # Walk forward from each source register, keeping the first path to each destination
    hazards = {}
    for source, start in sorted(sources.items()):
        previous = {bit: None for bit in start}
        queue = collections.deque(start)
        while queue:
            bit = queue.popleft()
            for entry in netlist.sinks.get(bit, ()):
                if not hazardous(entry):
                    continue
                destination, kind = destination_of(netlist, entry[0], entry[1], kinds)
                key = (source, destination)
                if key not in hazards:
                    path = []
                    step = bit
                    while step is not None:
                        if step >= 0:
                            name = netlist.display(step)
                            if name and (not path or path[-1] != name):
                                path.append(name)
                        step = previous[step]
                    hazards[key] = {"pin": pin_name, "source": source, "destination": destination, "kind": kind,
                                    "inputs": set(), "path": path[::-1]}
                hazards[key]["inputs"].add(entry[1])
            for target in netlist.fanout.get(bit, ()):
                if target not in previous and target in cone:
                    previous[target] = bit
                    queue.append(target)
    return list(hazards.values())


def read_waivers(path):
    waivers = []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 1)
            if len(fields) < 2:
                raise CheckError(f"{path}:{number} has a pattern without a reason")
            waivers.append({"pattern": fields[0], "match": glob_pattern(fields[0]), "reason": fields[1], "used": 0})
    return waivers


def run_yosys(design, source_root, netlist_path, log_path):
    missing = [path for path in design["files"] if not os.path.isfile(os.path.join(source_root, path))]
    if shutil.which("yosys") is None:
        missing.append("yosys")
    if missing:
        raise CheckError(f"missing: {', '.join(missing)}")
    environment = dict(os.environ)
    environment.setdefault("PDK_ROOT", "/opt/pdk")
    environment.setdefault("BUILD_DIR", os.path.join(ROOT, "build"))
    environment["RTL_FILES"] = " ".join(os.path.join(source_root, path) for path in design["files"])
    environment["RDC_TOP"] = design["top"]
    environment["RDC_NETLIST"] = netlist_path
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-c", os.path.join(ROOT, "scripts", "check_rdc.tcl")],
                            env=environment, capture_output=True, text=True)
    print(result.stdout, end="", flush=True)
    if result.returncode or not os.path.isfile(netlist_path):
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "ERROR" in line]
        raise CheckError(f"Yosys stopped ({'; '.join(errors[:3]) or 'status ' + str(result.returncode)}), see {log_path}")


def write_report(path, top, pins, netlist, cleared, hazards, waivers):
    lines = [f"Reset-domain crossings of {top}", ""]

    # List what each pin clears
    for pin_name in pins:
        stages = sorted({register.name for register in netlist.registers
                         if register.stage and any(pin_name in clears for clears in register.clears)})
        lines.append(f"Pin {pin_name} clears {len(cleared[pin_name])} registers through the synchroniser stages "
                     + ", ".join(stages))
        for name, bits in sorted(cleared[pin_name].items()):
            lines.append(f"    {name} ({bits} bits)")
        lines.append("")

    # List the crossings by destination, with one path from each source
    lines.append("Paths leave out the unnamed nets of expressions.")
    lines.append("")
    for pin_name in pins:
        for kind, label in KINDS.items():
            chosen = [hazard for hazard in hazards if hazard["pin"] == pin_name and hazard["kind"] == kind]
            destinations = collections.defaultdict(list)
            for hazard in chosen:
                destinations[hazard["destination"]].append(hazard)
            lines.append(f"Pin {pin_name}, ({kind}) {label}: {len(chosen)} crossings to {len(destinations)} destinations")
            for destination, group in sorted(destinations.items()):
                group.sort(key=lambda hazard: hazard["source"])
                waiver = group[0]["waiver"]
                if kind == "s":
                    verdict = "synchronizer"
                else:
                    verdict = f"WAIVED {waiver['reason']}" if waiver else "HAZARD"
                inputs = sorted(set().union(*(hazard["inputs"] for hazard in group)))
                lines.append(f"    {destination} ({', '.join(inputs)}) {verdict}, from "
                             + ", ".join(hazard["source"] for hazard in group))
                for hazard in group:
                    lines.append(f"        {' > '.join(hazard['path'])}")
            lines.append("")

    for waiver in waivers:
        lines.append(f"Waiver {waiver['pattern']}: {waiver['used']} crossings, {waiver['reason']}")
    with open(path, "w") as channel:
        channel.write("\n".join(lines).rstrip() + "\n")


def main():
    build = os.path.abspath(os.environ.get("BUILD_DIR", os.path.join(ROOT, "build")))
    parser = argparse.ArgumentParser(description="Structural reset-domain crossing check of the RTL")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--work", default=os.path.join(build, "checks", "rdc"))
    parser.add_argument("--waivers", default=os.path.join(ROOT, "scripts", "rdc_waivers.txt"))
    parser.add_argument("--netlist", help="read this Yosys JSON netlist instead of elaborating the RTL")
    arguments = parser.parse_args()
    started = time.time()

    try:
        # Read the design, its reset pins and the waivers
        with open(arguments.design) as channel:
            design = json.load(channel)
        top = design["top"]
        pins = [reset["port"] for reset in [design["reset"]] + design.get("more_resets", [])]
        waivers = read_waivers(arguments.waivers)
        say(f"{top}, reset pins {', '.join(pins)}, {len(waivers)} waivers")

        # Elaborate the RTL
        os.makedirs(arguments.work, exist_ok=True)
        netlist_path = arguments.netlist or os.path.join(arguments.work, f"{top}.json")
        if not arguments.netlist:
            if os.path.exists(netlist_path):
                os.remove(netlist_path)
            source_root = os.path.dirname(os.path.abspath(arguments.design))
            run_yosys(design, source_root, netlist_path, os.path.join(arguments.work, "yosys.log"))
        say(f"parsing {netlist_path}")
        with open(netlist_path) as channel:
            try:
                document = json.load(channel)
            except json.JSONDecodeError as error:
                raise CheckError(f"{netlist_path} is not JSON ({error})")
        netlist = Netlist(document, top)
        flops = sum(register.width for register in netlist.registers if register.kind == "flop")
        say(f"{netlist.cell_count} cells, {flops} register bits, "
            f"{sum(register.kind == 'macro' for register in netlist.registers)} SRAM macros, "
            f"{len(netlist.memories)} memories, "
            f"{sum(register.kind == 'clock gate' for register in netlist.registers)} clock gates")

        # Find what each pin clears through its synchronisers
        cleared = {}
        for pin_name in pins:
            if pin_name not in netlist.ports:
                raise CheckError(f"{top} has no port {pin_name}")
            start = [bit for bit in netlist.ports[pin_name] if is_net(bit)]
            network = reach(start, netlist.fanout, netlist.reset_links)
            assertion = reach(start, netlist.fanout, netlist.assert_links)
            for register in netlist.registers:
                for position, controls in enumerate(register.controls):
                    if any(bit in network for bit in controls):
                        register.clears[position].add(pin_name)
                    if any(bit in assertion for bit in controls):
                        register.asserts[position].add(pin_name)
        for pin_name in pins:
            cleared[pin_name] = collections.Counter()
            for register in netlist.registers:
                if not register.stage:
                    cleared[pin_name][register.name] += sum(pin_name in clears for clears in register.clears)
            cleared[pin_name] = {name: bits for name, bits in cleared[pin_name].items() if bits}
            if not cleared[pin_name]:
                raise CheckError(f"{pin_name} clears no register")
            say(f"{pin_name} clears {len(cleared[pin_name])} registers, "
                f"{sum(cleared[pin_name].values())} bits")
        loose = sorted({register.name for register in netlist.registers
                        if any(register.controls[position] and not register.clears[position]
                               for position in range(register.width))})
        if loose:
            say(f"note: asynchronous controls from neither pin on {', '.join(loose)}")

        # Trace each pin's cleared registers to what it does not clear
        stages = first_stages(netlist)
        for pin_name in pins:
            clocked = sorted({register.name for register in netlist.registers if not register.stage
                              and any(pin_name in register.clears[position] and pin_name not in register.asserts[position]
                                      for position in range(register.width))})
            say(f"{pin_name} is asserted at clock edges on {len(clocked)} registers")
        hazards = []
        for pin_name in pins:
            found = find_hazards(netlist, pin_name, stages)
            say(f"{pin_name} traced, {len(found)} crossings")
            hazards += found
        for hazard in hazards:
            hazard["waiver"] = None
            if hazard["kind"] == "s":
                continue
            for waiver in waivers:
                if waiver["match"].match(hazard["destination"]):
                    hazard["waiver"] = waiver
                    waiver["used"] += 1
                    break

        # Report
        report = os.path.join(arguments.work, "rdc.rpt")
        write_report(report, top, pins, netlist, cleared, hazards, waivers)
        for pin_name in pins:
            for kind, label in KINDS.items():
                chosen = [hazard for hazard in hazards if hazard["pin"] == pin_name and hazard["kind"] == kind]
                waived = sum(hazard["waiver"] is not None for hazard in chosen)
                say(f"{pin_name} ({kind}) {label}: {len(chosen) - waived} crossings to "
                    f"{len({hazard['destination'] for hazard in chosen if not hazard['waiver']})} destinations, "
                    f"{waived} waived")
        for waiver in waivers:
            if not waiver["used"]:
                say(f"note: waiver {waiver['pattern']} matches no crossing")
    except (CheckError, OSError, KeyError, ValueError, IndexError, TypeError) as error:
        text = str(error) if isinstance(error, (CheckError, OSError)) else f"{type(error).__name__} {error}"
        say(f"FAIL cannot run: {text}")
        return 2

    elapsed = time.time() - started
    open_hazards = [hazard for hazard in hazards if hazard["waiver"] is None and hazard["kind"] != "s"]
    if open_hazards:
        say(f"FAIL {len(open_hazards)} unwaived reset-domain crossings, see {report}, {elapsed:.1f} s")
        return 1
    say(f"pass, no unwaived reset-domain crossing ({sum(hazard['kind'] != 's' for hazard in hazards)} waived), {elapsed:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
