#!/usr/bin/env bash
# ============================================================================
# measure.sh : elapsed time and peak memory of a command
# ============================================================================
# Usage: flow/measure.sh REPORT COMMAND [ARGUMENT...]
# The command's exit status is passed on.

set -u
report=$1
shift

# Memory in use on the whole machine, sampled every five seconds, since
# the checks run as many processes side by side
used_kib() {
    awk '/^MemTotal:/ { total = $2 } /^MemAvailable:/ { available = $2 } END { print total - available }' /proc/meminfo
}

start=$(date +%s)
baseline=$(used_kib)
"$@" &
child=$!
peak=$baseline
while kill -0 "$child" 2>/dev/null; do
    used=$(used_kib)
    if [ "$used" -gt "$peak" ]; then
        peak=$used
    fi
    sleep 5
done
wait "$child"
status=$?

elapsed=$(( $(date +%s) - start ))
awk -v elapsed="$elapsed" -v peak="$peak" -v baseline="$baseline" -v status="$status" 'BEGIN {
    printf "elapsed_min         %.1f\n", elapsed / 60
    printf "peak_memory_gb      %.1f\n", peak / 1048576
    printf "baseline_memory_gb  %.1f\n", baseline / 1048576
    printf "exit_status         %d\n", status
}' > "$report"
exit $status
