#!/usr/bin/env bash
# Route check against known bad logs
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases
work=build/flow/check_route_test
mkdir -p "$work"
passed=0
failed=0

# Expect the check to exit non-zero and to fail each named item
expect_failure() {
    local name=$1 log=$2 items=$3
    echo "test $name: expecting FAIL of $items"
    ROUTE_PENDING=/dev/null ROUTE_LOG=$log scripts/check_route.sh > "$work/$name.log" 2>&1
    local status=$?
    local missing=""
    for item in $items; do
        grep -q "^FAIL $item:" "$work/$name.log" || missing="$missing $item"
    done
    if [ $status -ne 0 ] && [ -z "$missing" ]; then
        echo "test $name: passed"
        grep "^FAIL" "$work/$name.log" | sed 's/^/  /'
        passed=$((passed + 1))
    else
        echo "test $name: FAILED, exit $status, not failed:$missing, see $work/$name.log"
        failed=$((failed + 1))
    fi
}

# Violations left, a net without wires, wiring faults and antennas
expect_failure route_violations $cases/route_violations.log "route_violations unrouted_nets wiring_faults antenna_violations"

# A route that stopped early, with no wiring count or antenna check
expect_failure route_unfinished $cases/route_unfinished.log "route_violations unrouted_nets wiring_faults antenna_violations"

# A log that cannot be read
expect_failure route_missing $cases/missing.log "route_violations unrouted_nets wiring_faults antenna_violations"

# A listed miss is open, not failed
echo "test route_pending: expecting OPEN of route_violations"
printf 'route_violations  three markers at macro pins\n' > "$work/pending"
ROUTE_PENDING=$work/pending ROUTE_LOG=$cases/route_violations.log scripts/check_route.sh > "$work/route_pending.log" 2>&1
if grep -q "^OPEN route_violations:" "$work/route_pending.log" && grep -q "^FAIL unrouted_nets:" "$work/route_pending.log"; then
    echo "test route_pending: passed"
    passed=$((passed + 1))
else
    echo "test route_pending: FAILED, see $work/route_pending.log"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
