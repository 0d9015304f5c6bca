# Nets between units of a synthesized netlist

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def unit_of(name, cell):
    match = re.match(r"(u_\w+)(\[\d+\])?", name.lstrip("\\"))
    unit = match.group(1) + (match.group(2) or "") if match else "top"
    if "sky130_sram" in cell:
        unit += ".macro"
    return unit


def main():
    netlist = open(sys.argv[1]).read()
    units = collections.defaultdict(set)
    for cell, name, body in INSTANCE.findall(netlist):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        unit = unit_of(name, cell)
        for _, net in PIN.findall(body):
            net = net.strip()
            if net and not net.startswith("1'"):
                units[net].add(unit)

    # Group nets by the units they join, the lanes counted but not named
    groups = collections.Counter()
    for members in units.values():
        if len(members) < 2:
            continue
        lanes = [unit for unit in members if unit.startswith("u_lane")]
        others = sorted({re.sub(r"\[\d+\]", "[k]", unit) for unit in members if not unit.startswith("u_lane")})
        key = (f"{len(lanes)} lane{'s' if len(lanes) > 1 else ''} " if lanes else "") + " ".join(others)
        groups[key] += 1
    print(f"unit_nets: {sum(groups.values())} nets join two or more units")
    print(f"{'nets':>6}  units")
    for key, count in groups.most_common(int(sys.argv[2]) if len(sys.argv) > 2 else 40):
        print(f"{count:6d}  {key}")


if __name__ == "__main__":
    main()
