#!/usr/bin/env bash
# =====================================================================
# check_views.sh
# Hand-off files of one level present and read back
# =====================================================================

# From the project's root:
#   scripts/handoff/check_views.sh OUTDIR CELL FILE...
# Every file must exist and hold something. Each LEF, Liberty and SDC is
# read back in a session of its own (scripts/handoff/read_view.tcl), and
# any warning or error of the tools fails it.

set -uo pipefail

if [[ $# -lt 3 ]]; then
    echo "usage: $0 OUTDIR CELL FILE..." >&2
    echo "HANDOFF VIEWS FAIL"
    exit 2
fi

out=$1
cell=$2
shift 2

flow_home=${FLOW_HOME:-/opt/orfs/flow}
export TECH_LEF=${TECH_LEF:-$flow_home/platforms/asap7/lef/asap7_tech_1x_201209.lef}
export TARGETS_OUT=$out
mkdir -p "$out/logs"

failures=0
fail() {
    echo "FAIL $1"
    failures=$((failures + 1))
}

for file in "$@"; do
    name=$(basename "$file")
    if [[ ! -s $file ]]; then
        fail "$name: missing or empty ($file)"
        continue
    fi

    case $file in
        *.lef) tool=(openroad -no_init -no_splash -threads 1 -exit) ;;
        *.lib | *.sdc) tool=(sta -no_init -no_splash -threads 1 -exit) ;;
        *)
            echo "present $name ($(stat -c %s "$file") bytes)"
            continue
            ;;
    esac

    # A mode's SDC is read on the level's own netlist
    log=$out/logs/$name.log
    VIEW_FILE=$file VIEW_CELL=$cell VIEW_NETLIST=$(dirname "$file")/$cell.v \
        "${tool[@]}" scripts/handoff/read_view.tcl > "$log" 2>&1
    status=$?

    complaints=$(grep -inE '^\[?(warning|error|critical)' "$log")
    if [[ -n $complaints ]]; then
        fail "$name: the tools complained ($log)"
        echo "$complaints" | head -20 | sed 's/^/    /'
    elif [[ $status -ne 0 ]] || ! grep -q '^VIEW READ OK' "$log"; then
        fail "$name: read back did not finish, exit $status ($log)"
        tail -5 "$log" | sed 's/^/    /'
    else
        echo "read back $name: $(grep -m 1 '^VIEW ' "$log" | cut -c 6-)"
    fi
done

if [[ $failures -ne 0 ]]; then
    echo "HANDOFF VIEWS FAIL: $cell, $failures of $# files"
    exit 1
fi
echo "HANDOFF VIEWS PASS: $cell, $# files"
