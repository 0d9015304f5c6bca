#!/usr/bin/env python3
"""Wire-estimate calibration: estimated against extracted wire parasitics.

Reads the estimated wire capacitance of each net (scripts/calibrate_wire_rc.tcl)
and the SPEF of the same database at the two repair corners, and prints, for
signal and clock nets above a threshold of estimated capacitance:
  - extracted / estimated wire capacitance (the capacitance scale), and
  - extracted resistance per um of estimated length, against the LEF's
    sheet resistance of the estimate's layer (the resistance scale),
where the estimated length is the estimated capacitance over the LEF's
capacitance per um of that layer (met2 for signals, met3 for clocks). The
resistance figure sums every resistor of a net, vias included, so it is an
upper bound of what a wire's delay sees. Used for place_layer_rc_scale and
place_wire_rc in flow/settings.tcl.

    calibrate_wire_rc.py --caps caps.txt --lef TECH.lef \
        --spef ss_100C_1v60=ss.spef --spef ff_n40C_1v95=ff.spef [--min-ff 20]
"""
import argparse
import sys


def fail(message):
    print(f"calibrate: FAIL {message}")
    sys.exit(1)


def lef_layers(path):
    """Width, capacitance per um and resistance per um of each routing layer."""
    layers, name, values = {}, None, {}
    with open(path) as lef:
        for line in lef:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and name is None:
                name, values = words[1], {}
            elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                if {"WIDTH", "CPERSQDIST", "EDGECAPACITANCE", "RPERSQ"} <= values.keys():
                    width = values["WIDTH"]
                    layers[name] = (width, values["CPERSQDIST"] * width + 2 * values["EDGECAPACITANCE"],
                                    values["RPERSQ"] / width)
                name = None
            elif name:
                if words[0] == "WIDTH" and len(words) == 2:
                    values["WIDTH"] = float(words[1])
                elif words[0] == "CAPACITANCE" and words[1] == "CPERSQDIST":
                    values["CPERSQDIST"] = float(words[2])
                elif words[0] == "EDGECAPACITANCE":
                    values["EDGECAPACITANCE"] = float(words[1])
                elif words[0] == "RESISTANCE" and words[1] == "RPERSQ":
                    values["RPERSQ"] = float(words[2])
    return layers


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of each net."""
    names, nets = {}, {}
    net, section, resistance, total = None, None, 0.0, 0.0
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                fail(f"{path}: capacitance unit is {line.split()[1:]}, not 1 PF")
            if line.startswith("*R_UNIT") and line.split()[1:] != ["1", "OHM"]:
                fail(f"{path}: resistance unit is {line.split()[1:]}, not 1 OHM")
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and len(line) > 1 and line[1].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                words = line.split()
                net, total, resistance, section = names.get(words[1], words[1]), float(words[2]), 0.0, None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                if net is None:
                    fail(f"{path}: *END without *D_NET")
                nets[net] = (total, resistance)
                net = None
            elif net is not None and section == "res":
                words = line.split()
                if len(words) < 4:
                    fail(f"{path}: resistor line not understood: {line.strip()}")
                resistance += float(words[3])
    if not nets:
        fail(f"{path}: no net read")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--caps", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--spef", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--min-ff", type=float, default=20.0)
    args = parser.parse_args()

    layers = lef_layers(args.lef)
    for layer in ("met2", "met3"):
        if layer not in layers:
            fail(f"{args.lef}: no rules for {layer}")
    with open(args.caps) as caps:
        header = caps.readline().split()
        if header[:3] != ["#", "net", "type"]:
            fail(f"{args.caps}: header not understood")
        corners = header[3:]
        estimates = {}
        for line in caps:
            words = line.split()
            if len(words) != 2 + len(corners):
                fail(f"{args.caps}: line not understood: {line.strip()}")
            estimates[words[0].replace("\\", "")] = (words[1], [float(w) for w in words[2:]])
    spefs = dict(item.split("=", 1) for item in args.spef)
    for corner in spefs:
        if corner not in corners:
            fail(f"corner {corner} is not in {args.caps}")
    for corner, path in spefs.items():
        index = corners.index(corner)
        extracted = read_spef(path)
        for kind, layer in (("SIGNAL", "met2"), ("CLOCK", "met3")):
            _, cap_per_um, res_per_um = layers[layer]
            chosen = [(values[index], extracted[name]) for name, (type_, values) in estimates.items()
                      if type_ == kind and name in extracted and values[index] * 1e3 > args.min_ff]
            missing = sum(1 for name, (type_, _) in estimates.items() if type_ == kind and name not in extracted)
            if not chosen:
                fail(f"{corner} {kind}: no net above {args.min_ff} fF")
            estimated = sum(e for e, _ in chosen)
            length = estimated / cap_per_um
            cap = sum(x[0] for _, x in chosen)
            res = sum(x[1] for _, x in chosen)
            print(f"calibrate: {corner} {kind.lower()} nets above {args.min_ff:g} fF: {len(chosen)} "
                  f"({missing} not in the SPEF); extracted/estimated capacitance {cap / estimated:.3f}; "
                  f"per um of estimated {layer} length {cap / length * 1e3:.4f} fF and {res / length:.4f} ohm, "
                  f"{res / length / res_per_um:.3f} times the LEF's {res_per_um:.4f} ohm")


if __name__ == "__main__":
    main()
