#!/usr/bin/env python3
"""Run-time copy of an SRAM timing view"""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as channel:
        lines = channel.read().split("\n")

    # Find the view's default input slew limit
    defaults = [re.match(r"\s*default_max_transition\s*:\s*([0-9.]+)\s*;", line) for line in lines]
    defaults = [match.group(1) for match in defaults if match]
    if len(defaults) != 1:
        sys.exit(f"sram_view_copy: {source} has {len(defaults)} default_max_transition lines, not one")

    # Drop the 0.04 ns limit of the address and mask pins, which no cell meets,
    # and give every other input pin the default as a limit of its own, because
    # the timer reads no library default
    output = []
    dropped = 0
    given = 0
    for number, line in enumerate(lines):
        if re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line):
            dropped += 1
            continue
        output.append(line)
        if re.match(r"\s*direction\s*:\s*input\s*;", line):
            block = []
            for later in lines[number + 1:]:
                if re.match(r"\s*(pin|bus)\s*\(", later) or later.strip() == "}":
                    break
                block.append(later)
            if not any(re.match(r"\s*max_transition\s*:", later) for later in block):
                indent = line[:len(line) - len(line.lstrip())]
                output.append(f"{indent}max_transition : {defaults[0]} ;")
                given += 1
    if dropped == 0 or given == 0:
        sys.exit(f"sram_view_copy: {source}: dropped {dropped} limits and gave {given}, expected some of each")

    with open(target, "w") as channel:
        channel.write("\n".join(output))
    print(f"sram_view_copy: {target}: dropped {dropped} 0.04 ns limits, gave {given} input pins {defaults[0]} ns")


if __name__ == "__main__":
    main()
