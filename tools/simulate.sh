#!/bin/bash
# Simulator run judged by its verdict line

log=$1
verdict=$2
shift 2
mkdir -p "$(dirname "$log")"

# Run and show the testbench's progress with its first few errors
${SIM:-poppy} sim "$@" 2>&1 | tee "$log" | awk '
    /^ERROR/ && ++errors > 5 { next }
    /^(four-state|scan-shift|ERROR|[A-Z-]+ (PASS|FAIL))/ { print; fflush() }'
status=${PIPESTATUS[0]}

# Take a pass only with a clean exit, and a failure only from the testbench itself
case $verdict in
    *PASS)
        grep -qx "$verdict" "$log" && [ "$status" -eq 0 ]
        ;;
    *FAIL)
        grep -q "^$verdict" "$log" && [ "$status" -ne 0 ]
        ;;
    *)
        false
        ;;
esac || {
    echo "simulate: expected '$verdict' with its exit status, got exit $status, log in $log"
    tail -n 5 "$log"
    exit 1
}
echo "simulate: $verdict as expected, log in $log"
