#!/usr/bin/env bash
# Hold cell report against known bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."

export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export MACRO_NAMES=${MACRO_NAMES:-fakeram7_64x256 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64}
runner=${HOLD_RUNNER:?set HOLD_RUNNER, as make test-hold-cells does}
cases=tests/cases
work=${HOLD_TEST_DIR:-build/flow/hold_cells_test}
mkdir -p "$work"
passed=0
failed=0

# Expect the report to exit non-zero with a FAIL line for the item
expect_failure() {
    local name=$1 item=$2
    echo "test $name: expecting FAIL of $item"
    $runner -exit scripts/hold_cells.tcl > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "^FAIL $item:" "$work/$name.log"; then
        echo "test $name: passed"
        grep "^FAIL" "$work/$name.log" | sed 's/^/  /'
        passed=$((passed + 1))
    else
        echo "test $name: FAILED, exit $status, see $work/$name.log"
        failed=$((failed + 1))
    fi
}

# A hold cell on a path to an output port, beside one on a scan input
HOLD_DEF=$cases/hold_unclassified.def HOLD_SDC=$cases/hold_unclassified.sdc \
    expect_failure hold_unclassified classify

# A layout without hold cells
HOLD_DEF=$cases/clock_skewed.def HOLD_SDC=$cases/clock_skewed.sdc \
    expect_failure hold_none cells

# A layout that cannot be read
HOLD_DEF=$cases/missing.def HOLD_SDC=$cases/hold_unclassified.sdc \
    expect_failure hold_unreadable setup

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
