#!/usr/bin/env bash
# Adder map check
#
# Proves by SAT that a small multiplier and a three-term sum with a constant,
# mapped through flow/adder_map.v as synthesis maps them, equal their RTL.
# ADDER_MAP selects another map file, to see the check fail.
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
map="${ADDER_MAP:-$root/flow/adder_map.v}"
cases="$root/tests/adder_map"
log="$(mktemp)"
trap 'rm -f "$log"' EXIT

echo "check_adder_map: proving $map on $cases/sums.v"
if yosys -q -l "$log" -p "
    read_verilog -lib $cases/cells.v
    read_verilog -sv $cases/sums.v
    synth -top sums -run begin:fine
    maccmap
    techmap -map $map t:\$fa
    synth -top sums -run fine:
    select -assert-min 1 t:sky130_fd_sc_hd__maj3_1
    read_verilog -overwrite $cases/cells.v
    hierarchy -top sums
    flatten
    rename sums mapped
    read_verilog -sv $cases/sums.v
    proc
    rename sums gold
    miter -equiv -flatten -make_assert gold mapped miter
    hierarchy -top miter
    sat -verify -prove-asserts miter
"; then
    echo "check_adder_map: pass"
else
    grep -E "ERROR" "$log" | head -3
    echo "check_adder_map: FAIL"
    exit 1
fi
