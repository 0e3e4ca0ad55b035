#!/usr/bin/env bash
# Clock report and rule report against known bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."

export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export MACRO_NAMES=${MACRO_NAMES:-fakeram7_64x256 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64}
cases=tests/cases
work=build/flow/layout_checks_test
mkdir -p "$work"
passed=0
failed=0

# Expect the script to exit non-zero and to fail each named item
clock_runner=${CLOCK_RUNNER:?set CLOCK_RUNNER, as make test-layout-checks does}

expect_failure() {
    local name=$1 script=$2 items=$3
    echo "test $name: expecting FAIL of $items"
    # The clock report runs in the place-and-route tool, as make report-clock runs it
    if [[ $script == *report_clock.tcl ]]; then
        $clock_runner -exit "$script" > "$work/$name.log" 2>&1
    else
        QT_QPA_PLATFORM=offscreen openroad -no_init -exit "$script" > "$work/$name.log" 2>&1
    fi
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

# A register behind seven buffers, far later than the one at the root
CLOCK_DEF=$cases/clock_skewed.def CLOCK_SDC=$cases/clock_skewed.sdc \
    expect_failure clock_skewed scripts/report_clock.tcl "skew_slow skew_fast insertion_slow"

# A trunk on M3, a pin-dense cell against its neighbour and a wire on a reserved M7 track
RULES_DEF=$cases/rules_broken.def \
    expect_failure rules_broken scripts/check_rules.tcl "clock_trunks unpadded_cells reserved_tracks"

# A via, with no wire, on a reserved M7 track
RULES_DEF=$cases/rules_via.def \
    expect_failure rules_via scripts/check_rules.tcl "reserved_tracks"

# A layout that cannot be read
CLOCK_DEF=$cases/missing.def CLOCK_SDC=$cases/clock_skewed.sdc \
    expect_failure clock_unreadable scripts/report_clock.tcl "setup"

# Extraction of a layout without routed wires leaves the timer with pins alone
CLOCK_DEF=$cases/clock_skewed.def CLOCK_SDC=$cases/clock_skewed.sdc CLOCK_EXTRACT=1 \
    expect_failure clock_unextracted scripts/report_clock.tcl "setup"
RULES_DEF=$cases/missing.def \
    expect_failure rules_unreadable scripts/check_rules.tcl "setup"

# Overflow, negative slack and too many SLVT cells, which no pending row lists
echo "test flow_misses: expecting FAIL of global_route_overflow setup_slack hold_slack slvt_share"
FLOW_PENDING=/dev/null FLOW_ROUTE_LOG=$cases/route_overflow.log FLOW_TIMING_REPORT=$cases/timing_negative.rpt \
    scripts/check_flow.sh > "$work/flow_misses.log" 2>&1
status=$?
missing=""
for item in global_route_overflow setup_slack hold_slack slvt_share; do
    grep -q "^FAIL $item:" "$work/flow_misses.log" || missing="$missing $item"
done
if [ $status -ne 0 ] && [ -z "$missing" ]; then
    echo "test flow_misses: passed"
    grep "^FAIL" "$work/flow_misses.log" | sed 's/^/  /'
    passed=$((passed + 1))
else
    echo "test flow_misses: FAILED, exit $status, not failed:$missing, see $work/flow_misses.log"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
