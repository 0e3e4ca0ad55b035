#!/usr/bin/env bash
# ECO 1 script against damaged start databases
set -uo pipefail
cd "$(dirname "$0")/.."

work=${ECO1_TEST_WORK:?}
passed=0
failed=0

# Expect the ECO script to stop with the given message
expect_failure() {
    local name=$1 damage=$2 message=$3
    local results=$work/$name/orfs/results/asap7/stpw/base
    echo "test $name: expecting the ECO to stop with '$message'"
    rm -rf "$work/$name" && mkdir -p "$results"
    DAMAGE=$damage DAMAGE_INPUT=$ECO1_TEST_START DAMAGE_OUTPUT=$results/6_start.odb \
        $ECO1_TEST_RUNNER -exit tests/cases/eco1_damage.tcl > "$work/$name.damage.log" 2>&1
    cp "$ECO1_TEST_SDC" "$results/6_start.sdc"
    $ECO1_TEST_MAKE -C "$work/$name" WORK_HOME="$work/$name/orfs" run RUN_SCRIPT="$PWD/eco/eco1.tcl" RUN_LOG_NAME_STEM=6_eco1 \
        > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "$message" "$work/$name.log" && [ ! -e "$results/6_1_fill.odb" ]; then
        echo "test $name: passed"
        passed=$((passed + 1))
    else
        echo "test $name: FAILED, exit $status, see $work/$name.log"
        failed=$((failed + 1))
    fi
}

expect_failure renamed_flop rename "register put_err 7 not found exactly once"
expect_failure unhooked_register unhook "register u_ring_station.cfg_valid_q has no connected QN pin"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
