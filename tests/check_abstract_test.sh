#!/usr/bin/env bash
# Abstract check against good and broken abstracts of a small block
set -uo pipefail
cd "$(dirname "$0")/.."

export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export MACRO_NAMES=${MACRO_NAMES:-fakeram7_64x256 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64}
cases=tests/cases
work=${ABSTRACT_TEST_WORK:-build/abstract_check_test}
mkdir -p "$work"
passed=0
failed=0

# Run the check on one abstract of the case block, and compare its exit and failed items with those expected
run_case() {
    local name=$1 lef=$2 items=$3
    echo "test $name: expecting ${items:-a pass}"
    ABSTRACT_LEF=$lef ABSTRACT_DEF=$cases/abstract_block.def \
        QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/check_abstract.tcl > "$work/$name.log" 2>&1
    local status=$?
    local missing=""
    for item in $items; do
        grep -q "^FAIL $item:" "$work/$name.log" || missing="$missing $item"
    done
    local failures
    failures=$(grep -c "^FAIL" "$work/$name.log")
    if [ -z "$items" ] && [ $status -eq 0 ] && [ "$failures" -eq 0 ] && grep -q "^5 checks, 0 failed" "$work/$name.log"; then
        echo "test $name: passed"
        passed=$((passed + 1))
    elif [ -n "$items" ] && [ $status -ne 0 ] && [ -z "$missing" ]; then
        echo "test $name: passed"
        grep "^FAIL" "$work/$name.log" | sed 's/^/  /'
        passed=$((passed + 1))
    else
        echo "test $name: FAILED, exit $status, not failed:${missing:- none}, see $work/$name.log"
        failed=$((failed + 1))
    fi
}

# The abstract as make views writes it
run_case good $cases/abstract_good.lef ""

# An M7 obstruction over a reserved track
run_case m7_over_track $cases/abstract_m7_over_track.lef "reserved_tracks"

# M7 left open between two reserved tracks
run_case m7_open $cases/abstract_m7_open.lef "reserved_tracks"

# A pin on the wrong layer, a missing pin, a supply without its M8 strap, M3 open and M8 blocked
run_case broken $cases/abstract_broken.lef "signal_pins supply_pins obstructions"

# An abstract that cannot be read
run_case unreadable $cases/missing.lef "setup"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
