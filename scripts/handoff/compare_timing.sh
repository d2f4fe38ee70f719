#!/usr/bin/env bash
# =====================================================================
# compare_timing.sh
# Top on the partition view against flat timing
# =====================================================================

# From the project's root:
#   scripts/handoff/compare_timing.sh OUTDIR TOLERANCE_PERCENT MODE...
# HANDOFF_DIR names the hand-off (build/handoff). For every mode, at the
# slow and the fast corner, the worst setup and hold slack of the top on
# the partition's Liberty view (scripts/handoff/boundary_timing.tcl)
# must lie within TOLERANCE_PERCENT of the mode's period of the flat
# figure. A session that gives no figure fails.

set -uo pipefail

if [[ $# -lt 3 ]]; then
    echo "usage: $0 OUTDIR TOLERANCE_PERCENT MODE..." >&2
    echo "HANDOFF TIMING FAIL"
    exit 2
fi

out=$1
tolerance_percent=$2
shift 2
modes=("$@")

export TARGETS_OUT=$out
mkdir -p "$out/logs"
rm -f "$out"/logs/*.log

# ---------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------

# The two forms of one mode and corner run side by side, one thread each
for mode in "${modes[@]}"; do
    for corner in slow fast; do
        for form in view flat; do
            TIMING_FORM=$form TIMING_MODE=$mode TIMING_CORNER=$corner \
                sta -no_init -no_splash -threads 1 -exit scripts/handoff/boundary_timing.tcl \
                > "$out/logs/${form}_${mode}_$corner.log" 2>&1 &
        done
        wait
    done
done

# ---------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------

report=$out/boundary_timing.rpt
failures=0
{
    printf "Worst slack of rte_top on the partition view and flat, tolerance %s%% of the period\n\n" \
        "$tolerance_percent"
    printf "%-6s %-5s %-6s %10s %10s %10s %10s  %s\n" \
        mode corner check "view ps" "flat ps" "diff ps" "limit ps" verdict
} > "$report"

for mode in "${modes[@]}"; do
    for corner in slow fast; do
        view_log=$out/logs/view_${mode}_$corner.log
        flat_log=$out/logs/flat_${mode}_$corner.log
        period=$(awk '$1 == "PERIOD" && $2 == "view" {print $5}' "$view_log")
        for check in setup hold; do
            view=$(awk -v c=$check '$1 == "SLACK" && $2 == "view" && $5 == c {print $6}' "$view_log")
            flat=$(awk -v c=$check '$1 == "SLACK" && $2 == "flat" && $5 == c {print $6}' "$flat_log")
            if [[ -z $period || -z $view || -z $flat ]]; then
                printf "%-6s %-5s %-6s %10s %10s %10s %10s  %s\n" $mode $corner $check \
                    "${view:-none}" "${flat:-none}" - - "FAIL (no figure)" >> "$report"
                for log in "$view_log" "$flat_log"; do
                    grep -m 3 '^ERROR\|^Error' "$log" | sed "s|^|    $(basename "$log"): |" >> "$report"
                done
                failures=$((failures + 1))
                continue
            fi
            verdict=$(awk -v v=$view -v f=$flat -v p=$period -v t=$tolerance_percent 'BEGIN {
                d = v - f; if (d < 0) d = -d
                limit = p * t / 100
                printf "%.1f %.1f %s", d, limit, (d <= limit) ? "PASS" : "FAIL"
            }')
            read -r difference limit result <<< "$verdict"
            printf "%-6s %-5s %-6s %10s %10s %10s %10s  %s\n" $mode $corner $check \
                $view $flat $difference $limit $result >> "$report"
            if [[ $result != PASS ]]; then
                failures=$((failures + 1))
            fi
        done
    done
done

# Worst endpoints, to find where the view and the flat design part
{
    echo
    grep -h '^SLACK' "$out"/logs/*.log | sort -k3,3 -k4,4 -k5,5 -k2,2
} >> "$report"

if [[ $failures -ne 0 ]]; then
    echo "HANDOFF TIMING FAIL: $failures figures" >> "$report"
    cat "$report"
    exit 1
fi
echo "HANDOFF TIMING PASS" >> "$report"
cat "$report"
