#!/usr/bin/env bash
# Floorplan check against known bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."

export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export MACRO_NAMES=${MACRO_NAMES:-fakeram7_64x256 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64}
build=build/flow
cases=tests/cases
work=$build/check_floorplan_test
mkdir -p "$work"
passed=0
failed=0

# Expect the check to fail with the given item
expect_failure() {
    local name=$1 item=$2 floorplan=$3 placed=$4 settings=$5
    echo "test $name: expecting FAIL $item"
    CHECK_FLOORPLAN_DEF=$floorplan CHECK_PLACED_DEF=$placed CHECK_SETTINGS=$settings CHECK_PENDING=${pending:-signoff/pending} \
        QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/check_floorplan.tcl > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "^FAIL $item:" "$work/$name.log"; then
        echo "test $name: passed ($(grep "^FAIL $item:" "$work/$name.log"))"
        passed=$((passed + 1))
    else
        echo "test $name: FAILED, exit $status, see $work/$name.log"
        failed=$((failed + 1))
    fi
}

for file in $build/floorplan.def $build/placed.def flow/config.mk; do
    if [ ! -r "$file" ]; then
        echo "test setup: missing $file, run make place first"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Settings that route signals on M8 and M9 and clock trunks below M5
expect_failure bad_settings routing_layers $build/floorplan.def $build/placed.def $cases/check_floorplan_bad_settings.mk

# Settings whose die differs from the layout's
expect_failure bad_outline outline $build/floorplan.def $build/placed.def $cases/check_floorplan_bad_outline.mk

# A mirrored data macro turned back, so that its pins face away from its channel
echo "test turned_macro: turning the first mirrored data macro"
awk 'BEGIN { done = 0 }
     !done && / fakeram7_64x256 / && / FN ;/ { sub(/ FN ;/, " N ;"); done = 1 }
     { print }' $build/placed.def > "$work/turned_macro.def"
if cmp -s $build/placed.def "$work/turned_macro.def"; then
    echo "test turned_macro: FAILED, found no macro to turn"
    failed=$((failed + 1))
else
    expect_failure turned_macro macro_orientation $build/floorplan.def "$work/turned_macro.def" flow/config.mk
fi

# A utilization miss fails once no pending row names it, and a row of another key does not excuse it
echo "test unlisted_utilization: a utilization target of 30% and a pending file that lists only outline"
sed 's/set target 62/set target 30/' scripts/check_floorplan.tcl > "$work/check_floorplan_30.tcl"
printf 'outline  a row of another check\n' > "$work/other_pending"
if CHECK_FLOORPLAN_DEF=$build/floorplan.def CHECK_PLACED_DEF=$build/placed.def CHECK_SETTINGS=flow/config.mk \
    CHECK_PENDING="$work/other_pending" QT_QPA_PLATFORM=offscreen openroad -no_init -exit "$work/check_floorplan_30.tcl" \
    > "$work/unlisted_utilization.log" 2>&1; then
    echo "test unlisted_utilization: FAILED, the check passed, see $work/unlisted_utilization.log"
    failed=$((failed + 1))
elif grep -q "^FAIL utilization:" "$work/unlisted_utilization.log"; then
    echo "test unlisted_utilization: passed ($(grep "^FAIL utilization:" "$work/unlisted_utilization.log"))"
    passed=$((passed + 1))
else
    echo "test unlisted_utilization: FAILED, no FAIL utilization line, see $work/unlisted_utilization.log"
    failed=$((failed + 1))
fi

# The good inputs pass, with the misses that signoff/pending lists
echo "test built_design: expecting every check to pass"
if CHECK_FLOORPLAN_DEF=$build/floorplan.def CHECK_PLACED_DEF=$build/placed.def CHECK_SETTINGS=flow/config.mk \
    QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/check_floorplan.tcl > "$work/built_design.log" 2>&1; then
    echo "test built_design: passed"
    passed=$((passed + 1))
else
    echo "test built_design: FAILED, see $work/built_design.log"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
