#!/usr/bin/env bash
# Routing of the repaired nets, with retries
set -u
openroad_run=$1
logs=$FLOW_DIR/logs
blocked=$FLOW_DIR/eco_blocked_cells.txt
rm -f "$blocked"

# Route again after each stop on a pin without access, with that cell's nets taken off too
for attempt in 1 2 3 4; do
    log=$logs/eco_route_$attempt.log
    echo "[eco_route] attempt $attempt, log in $log"
    if $openroad_run "$FLOW_SCRIPTS/eco_route.tcl" > "$log" 2>&1; then
        tail -n 12 "$log"
        exit 0
    fi
    cells=$(sed -n 's/.*DRT-1231\] Pin \(.*\)\/[^/ ]* does not have access point.*/\1/p' "$log" | sort -u)
    if [ -z "$cells" ]; then
        tail -n 30 "$log"
        echo "[eco_route] failed without a pin-access stop"
        exit 1
    fi
    echo "[eco_route] no access to pins of: $cells"
    echo "$cells" >> "$blocked"
done
echo "[eco_route] still failing after $attempt attempts"
exit 1
