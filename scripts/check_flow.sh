#!/usr/bin/env bash
# Overflow and slack of the flow's last stages against signoff/pending
set -uo pipefail
cd "$(dirname "$0")/.."

pending=${FLOW_PENDING:-signoff/pending}
# Slack keys of an estimate before routing carry its stage, so that no pending row of one stage excuses the other
stage=${FLOW_STAGE:+${FLOW_STAGE}_}
failed=0
passed=0
number='^-?[0-9]+(\.[0-9]+)?$'

# A miss fails unless signoff/pending lists its key
judge() {
    local key=$1 ok=$2 detail=$3
    if [ "$ok" = 1 ]; then
        echo "PASS $key: $detail"
        passed=$((passed + 1))
    elif [ -r "$pending" ] && grep -q "^$key[[:space:]]" "$pending"; then
        echo "OPEN $key: $detail (listed in $pending)"
        passed=$((passed + 1))
    else
        echo "FAIL $key: $detail"
        failed=$((failed + 1))
    fi
}

# Global routing: the total of the router's final congestion table
if [ -n "${FLOW_ROUTE_LOG:-}" ]; then
    if [ ! -r "$FLOW_ROUTE_LOG" ]; then
        judge global_route_overflow 0 "cannot read $FLOW_ROUTE_LOG"
    else
        total=$(awk '/Final congestion report/ { found = 1 } found && /^Total/ { value = $NF } END { print value }' "$FLOW_ROUTE_LOG")
        if [ -z "$total" ]; then
            judge global_route_overflow 0 "no final congestion table in $FLOW_ROUTE_LOG"
        else
            judge global_route_overflow $([ "$total" -eq 0 ] && echo 1 || echo 0) "$total tracks of overflow"
        fi
    fi
fi

# Slack of the last timing report
if [ -n "${FLOW_TIMING_REPORT:-}" ]; then
    if [ ! -r "$FLOW_TIMING_REPORT" ]; then
        judge ${stage}setup_slack 0 "cannot read $FLOW_TIMING_REPORT"
        judge ${stage}hold_slack 0 "cannot read $FLOW_TIMING_REPORT"
    else
        setup=$(awk '/^setup wns/ { print $3 }' "$FLOW_TIMING_REPORT")
        hold=$(awk '/^hold worst [^sf]/ { print $3 }' "$FLOW_TIMING_REPORT")

        # Judge one number per kind, so that a repeated or unreadable value fails
        for kind in setup hold; do
            value=${!kind}
            if [ -z "$value" ]; then
                judge ${stage}${kind}_slack 0 "no $kind slack in $FLOW_TIMING_REPORT"
            elif ! [[ $value =~ $number ]]; then
                judge ${stage}${kind}_slack 0 "unreadable $kind slack '${value//$'\n'/ }' in $FLOW_TIMING_REPORT"
            else
                judge ${stage}${kind}_slack $(awk -v s="$value" 'BEGIN { print (s >= 0) }') "worst $kind slack $value ps"
            fi
        done
    fi
fi

# Share of SLVT cells in the last timing report
if [ -n "${FLOW_TIMING_REPORT:-}" ] && [ -r "$FLOW_TIMING_REPORT" ]; then
    slvt=$(awk '/^cells [0-9]+, area/ { for (i = 1; i <= NF; i++) if ($i == "SLVT") { sub(/%,?/, "", $(i + 1)); print $(i + 1) } }' "$FLOW_TIMING_REPORT")
    if [ -z "$slvt" ]; then
        judge slvt_share 0 "no SLVT share in $FLOW_TIMING_REPORT"
    elif ! [[ $slvt =~ $number ]]; then
        judge slvt_share 0 "unreadable SLVT share '${slvt//$'\n'/ }' in $FLOW_TIMING_REPORT"
    else
        judge slvt_share $(awk -v s="$slvt" 'BEGIN { print (s <= 28) }') "SLVT $slvt% of the cells, limit 28%"
    fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
