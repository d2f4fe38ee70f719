#!/usr/bin/env bash
# =====================================================================
# run.sh
# Scan shift simulation of a stitched netlist
# =====================================================================

set -uo pipefail

if [[ $# -lt 4 ]]; then
    echo "usage: $0 part|top NETLIST OUTDIR STITCH_LOG [PART_NETLIST]" >&2
    echo "SCAN SHIFT FAIL"
    exit 2
fi

level=$1
netlist=$2
out=$3
stitch_log=$4
part_netlist=${5:-}

here=$(cd "$(dirname "$0")" && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${THREADS:-2}
export TMPDIR=${TMPDIR:-/tmp}

fail() {
    echo "$1" >&2
    echo "SCAN SHIFT FAIL"
    exit 1
}

case $level in
    part) top=rte_part ;;
    top)  top=rte_top ;;
    *)    fail "level must be part or top, not $level" ;;
esac

netlists=("$netlist")
if [[ $level == top ]]; then
    [[ -n $part_netlist ]] || fail "the top needs the partition's netlist"
    netlists+=("$part_netlist")
fi
for file in "${netlists[@]}" "$stitch_log"; do
    [[ -r $file ]] || fail "cannot read $file"
done

mkdir -p "$out"
start=$SECONDS

# ---------------------------------------------------------------------
# Cell models from the Liberty files
# ---------------------------------------------------------------------

# The kit's Verilog models are built on UDPs, which Verilator does not
# read, so the models come from the typical-corner Liberty functions.
# read_liberty leaves out the clock gates (statetable), which
# scan_chains.py writes itself.
cells=$out/cells.v
if [[ ! -s $cells ]]; then
    script=""
    for library in "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_*.lib*; do
        script+="read_liberty -ignore_miss_func $library; "
    done
    yosys -q -l "$out/cells.log" -p "$script write_verilog -noattr $cells.tmp" >/dev/null \
        || fail "yosys could not write the cell models (see $out/cells.log)"
    mv "$cells.tmp" "$cells"
fi

# ---------------------------------------------------------------------
# Chains from the netlist
# ---------------------------------------------------------------------

python3 "$here/scan_chains.py" trace --top "$top" "${netlists[@]/#/--netlist=}" \
    --cells "$cells" --stitch-log "$stitch_log" --out "$out" \
    || fail "the chains could not be traced"

# ---------------------------------------------------------------------
# Bench
# ---------------------------------------------------------------------

rm -rf "$out/obj"
verilator --binary --timing --top-module scan_shift_tb \
    -j "$threads" --threads 1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-assign unique --x-initial unique \
    -CFLAGS -O1 \
    -I"$out" --Mdir "$out/obj" -o scan_shift_sim \
    "$cells" "$out/stubs.v" "${netlists[@]}" \
    "$out/scan_harness.sv" "$here/scan_shift_tb.sv" \
    > "$out/verilator.log" 2>&1 \
    || fail "verilator failed (see $out/verilator.log)"
built=$SECONDS

"$out/obj/scan_shift_sim" +verilator+rand+reset+2 +verilator+seed+1 > "$out/sim.log" 2>&1 \
    || fail "the simulation stopped (see $out/sim.log)"

# ---------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------

python3 "$here/scan_chains.py" report --out "$out" --sim-log "$out/sim.log" | tee "$out/result.log"
status=${PIPESTATUS[0]}
echo "build $((built - start)) s, simulation $((SECONDS - built)) s" | tee -a "$out/result.log"
exit "$status"
