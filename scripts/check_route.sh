#!/usr/bin/env bash
# Router violations, unrouted nets and antennas of detailed routing against signoff/pending
set -uo pipefail
cd "$(dirname "$0")/.."

pending=${ROUTE_PENDING:-signoff/pending}
log=${ROUTE_LOG:-}
failed=0
passed=0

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

zero() { [ "$1" -eq 0 ] && echo 1 || echo 0; }

echo "reading the detailed routing log ${log:-(ROUTE_LOG not set)}"
if [ -z "$log" ] || [ ! -r "$log" ]; then
    for key in route_violations unrouted_nets wiring_faults antenna_violations; do
        judge $key 0 "cannot read the routing log ${log:-(ROUTE_LOG not set)}"
    done
    echo "$passed passed, $failed failed"
    exit 1
fi

# Violations that the router left: its last count, once routing is complete
violations=$(awk '/Number of violations =/ { value = $NF } END { sub(/\.$/, "", value); print value }' "$log")
if ! grep -q "Complete detail routing" "$log"; then
    judge route_violations 0 "detailed routing did not complete"
elif [ -z "$violations" ]; then
    judge route_violations 0 "no violation count in the log"
else
    judge route_violations $(zero "$violations") "$violations violations left by the router"
fi

# Nets without wires and wiring faults, as the route stage counts them
count=$(grep -o "route: [0-9]* signal nets without wires, [0-9]* wiring faults" "$log" | tail -1)
if [ -z "$count" ]; then
    judge unrouted_nets 0 "no wiring count in the log"
    judge wiring_faults 0 "no wiring count in the log"
else
    unrouted=$(echo "$count" | awk '{ print $2 }')
    faults=$(echo "$count" | awk '{ print $7 }')
    judge unrouted_nets $(zero "$unrouted") "$unrouted signal nets without wires"
    judge wiring_faults $(zero "$faults") "$faults opens, dead ends or rings"
fi

# Antenna violations of the final check on the routed wires
nets=$(sed -n 's/.*Found \([0-9]*\) net violations.*/\1/p' "$log" | tail -1)
pins=$(sed -n 's/.*Found \([0-9]*\) pin violations.*/\1/p' "$log" | tail -1)
if [ -z "$nets" ] || [ -z "$pins" ]; then
    judge antenna_violations 0 "no antenna check in the log"
else
    judge antenna_violations $(zero $((nets + pins))) "$nets nets and $pins pins over the antenna ratio"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
