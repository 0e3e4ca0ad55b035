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
    CHECK_FLOORPLAN_DEF=$floorplan CHECK_PLACED_DEF=$placed CHECK_SETTINGS=$settings \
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

# The good inputs pass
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
