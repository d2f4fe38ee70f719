#!/usr/bin/env bash
# =====================================================================
# run.sh
# Four-state simulation of rte_top from reset
# =====================================================================

set -uo pipefail

if [[ $# -ne 1 ]]; then
    echo "usage: $0 OUTDIR" >&2
    echo "FOUR STATE FAIL"
    exit 2
fi

out=$1
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
form=${FORM:-auto}
reset_cycles=${RESET_CYCLES:-8}
override=${OVERRIDE_DIR:-}
export TMPDIR=${TMPDIR:-/tmp}

fail() {
    echo "$1" >&2
    echo "FOUR STATE FAIL"
    exit 1
}

mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root" || fail "no repository at $root"
start=$SECONDS

# ---------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------

# The design's own file list, without the sensor's port stub. A file of
# the same name in OVERRIDE_DIR takes the place of the committed one.
mapfile -t sources < <(python3 -c '
import json, sys
for name in json.load(open("designs/rte_top.json"))["files"]:
    if not name.endswith("/rte_sensor.sv"):
        print(name)
') || fail "cannot read designs/rte_top.json"
if [[ -n $override ]]; then
    for index in "${!sources[@]}"; do
        replacement=$override/$(basename "${sources[$index]}")
        if [[ -f $replacement ]]; then
            echo "using $replacement"
            sources[$index]=$replacement
        fi
    done
fi

# The kit's SRAM models OR each write into the word, and Icarus does not
# parse their specify blocks, so run-time copies drop both.
for sram in fakeram_256x128 fakeram7_256x32; do
    sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/endspecify/d' \
        "$flow_home/platforms/asap7/verilog/$sram.v" > "$out/$sram.v" \
        || fail "no model of $sram"
    grep -q "mem\[addr_in\] <= wd_in;" "$out/$sram.v" || fail "the write of $sram was not corrected"
done
models=("$out/fakeram_256x128.v" "$out/fakeram7_256x32.v" "$here/icg_model.sv" "$here/sensor_model.sv")

# ---------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------

# Icarus rejects some of the RTL's constructs. The fallback elaborates
# the same sources with the synthesis front end, without optimization,
# and simulates that netlist of processes in four states.
built=""
if [[ $form == auto || $form == rtl ]]; then
    if iverilog -g2012 -o "$out/rtl.vvp" -s four_state_tb \
        "${models[@]}" "${sources[@]}" "$here/four_state_tb.sv" > "$out/rtl.log" 2>&1; then
        built=rtl
    else
        echo "Icarus rejects the RTL:"
        grep -oE "^[^ :]+\.s?v:[0-9]+: (error|syntax error)" "$out/rtl.log" | sed -E 's/: .*//' \
            | sort -u -t: -k1,1 -k2,2n | head -30 | sed 's/^/  /'
        [[ $form == rtl ]] && fail "see $out/rtl.log"
    fi
fi

if [[ -z $built ]]; then
    # The sensor enters as its port stub, since the parameters of a black
    # box would be written out as overrides of the model's own. The RTL's
    # assertions are dropped, because the functional bench checks them.
    stubs=("${models[@]:0:3}" rtl/top/rte_sensor.sv)
    blackboxes=()
    for module in ICGx1_ASAP7_75t_R fakeram_256x128 fakeram7_256x32 rte_sensor; do
        blackboxes+=(--blackboxed-module "$module")
    done
    yosys -m slang -q -l "$out/elaborate.log" -p "
        read_slang --top rte_top ${blackboxes[*]} ${stubs[*]} ${sources[*]}
        proc
        chformal -remove
        bwmuxmap
        demuxmap
        opt_clean
        write_verilog -noattr $out/elaborated.v" > /dev/null \
        || fail "yosys could not elaborate the RTL (see $out/elaborate.log)"
    iverilog -g2012 -o "$out/elaborated.vvp" -s four_state_tb \
        "${models[@]}" "$out/elaborated.v" "$here/four_state_tb.sv" > "$out/elaborated_build.log" 2>&1 \
        || fail "Icarus rejects the elaborated RTL (see $out/elaborated_build.log)"
    built=elaborated
fi
compiled=$SECONDS

# ---------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------

vvp -n "$out/$built.vvp" +reset_cycles="$reset_cycles" > "$out/sim.log" 2>&1
grep "FOUR STATE" "$out/sim.log"
echo "form $built, build $((compiled - start)) s, simulation $((SECONDS - compiled)) s"

if grep -q "FOUR STATE ERROR" "$out/sim.log" || ! grep -q "checked, .* records, 0 errors" "$out/sim.log"; then
    echo "FOUR STATE FAIL"
    exit 1
fi
echo "FOUR STATE PASS"
