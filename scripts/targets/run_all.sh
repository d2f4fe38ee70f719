#!/bin/sh
# =====================================================================
# run_all.sh
# Every target script and flat timing, with one summary
# =====================================================================

# From the project's root. The scripts' own variables pass through.

set -u

out=${TARGETS_OUT:-build/targets}
export TARGETS_OUT=$out
mkdir -p "$out/logs"
rm -f "$out"/logs/*.status
names=""

# Each run leaves its log and its exit status
run() {
    name=$1
    shift
    names="$names $name"
    echo "running $name"
    "$@" > "$out/logs/$name.log" 2>&1
    echo $? > "$out/logs/$name.status"
}

# ---------------------------------------------------------------------
# Layout figures
# ---------------------------------------------------------------------

run partition_utilization openroad -no_init -no_splash -threads 1 -exit scripts/targets/partition_utilization.tcl
run partition_channels openroad -no_init -no_splash -threads 1 -exit scripts/targets/partition_channels.tcl
run slvt_share openroad -no_init -no_splash -threads 1 -exit scripts/targets/slvt_share.tcl
run sensor_ir_drop tclsh scripts/targets/sensor_ir_drop.tcl

# ---------------------------------------------------------------------
# Register stages on the netlists
# ---------------------------------------------------------------------

run node_path_stages sta -no_init -no_splash -threads 1 -exit scripts/targets/node_path_stages.tcl
run alarm_path_stages sta -no_init -no_splash -threads 1 -exit scripts/targets/alarm_path_stages.tcl
run chunk_allocation sta -no_init -no_splash -threads 1 -exit scripts/targets/chunk_allocation.tcl

# ---------------------------------------------------------------------
# Timing, one mode and corner a session
# ---------------------------------------------------------------------

for mode in func shift; do
    for corner in slow fast; do
        run sensor_slack_${mode}_$corner env TIMING_MODE=$mode TIMING_CORNER=$corner \
            sta -no_init -no_splash -threads 1 -exit scripts/targets/sensor_slack.tcl
    done
done

# The two corners of a mode run side by side, one thread each
for mode in func shift; do
    for corner in slow fast; do
        run flat_timing_${mode}_$corner env TIMING_MODE=$mode TIMING_CORNER=$corner \
            sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl &
    done
    wait
done
names="$names flat_timing_func_slow flat_timing_func_fast flat_timing_shift_slow flat_timing_shift_fast"

# ---------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------

# A script that prints no verdict, or exits nonzero, is a failure
summary=$out/summary.txt
: > "$summary"
failures=0
for name in $names; do
    log=$out/logs/$name.log
    status=$(cat "$out/logs/$name.status" 2> /dev/null || echo none)
    verdicts=$(grep '^TARGET ' "$log")
    if [ -n "$verdicts" ]; then
        echo "$verdicts" >> "$summary"
    else
        reason=$(grep -m 1 '^ERROR\|^Error' "$log")
        echo "TARGET $name none none CANNOT RUN: ${reason:-exit $status, see $log}" >> "$summary"
    fi
    if [ "$status" != 0 ]; then
        failures=$((failures + 1))
    fi
done

if [ $failures -ne 0 ]; then
    echo "TARGETS FAIL: $failures of the scripts failed or could not run" >> "$summary"
else
    echo "TARGETS PASS" >> "$summary"
fi
cat "$summary"
exit $((failures != 0))
