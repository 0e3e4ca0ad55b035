#!/usr/bin/env bash
# Routed slack check against bad timing reports and databases
set -uo pipefail
cd "$(dirname "$0")/.."

cases=$PWD/tests/cases
work=$PWD/build/flow/check_slack_test
run_make=${SLACK_TEST_MAKE:-make --no-print-directory}
unrouted=${SLACK_TEST_UNROUTED:?set SLACK_TEST_UNROUTED, as make test-check-slack does}
export FLOW_PENDING=signoff/pending
rm -rf "$work" && mkdir -p "$work"
passed=0
failed=0

# Run make check-slack with a case folder as the build, and compare its exit and log lines (grep's basic
# expressions) with those expected. Words after -- go to make.
run_case() {
    local name=$1 expected=$2
    shift 2
    local lines=()
    while [ "$1" != "--" ]; do lines+=("$1"); shift; done
    shift
    echo "test $name: expecting $expected${lines[*]:+ with ${lines[*]}}"
    mkdir -p "$work/$name"
    $run_make "$@" check-slack BUILD="$work/$name" > "$work/$name.log" 2>&1
    local status=$?
    local missing=""
    for line in "${lines[@]}"; do
        grep -q "^$line" "$work/$name.log" || missing="$missing '$line'"
    done
    local outcome=pass
    [ $status -eq 0 ] || outcome=fail
    if [ -z "$missing" ] && [ "$outcome" = "$expected" ]; then
        echo "test $name: passed"
        grep -E "^(FAIL|OPEN)" "$work/$name.log" | sed 's/^/  /'
        passed=$((passed + 1))
    else
        echo "test $name: FAILED, exit $status, missing:${missing:- none}, see $work/$name.log"
        failed=$((failed + 1))
    fi
}

# Put the reports of both modes where the check reads them, in place of timing a database
place_reports() {
    local name=$1 func=$2 shift_mode=$3
    mkdir -p "$work/$name"
    [ -z "$func" ] || cp "$func" "$work/$name/timing_final.rpt"
    [ -z "$shift_mode" ] || cp "$shift_mode" "$work/$name/timing_final_shift.rpt"
}

# Hold below zero at FF after routing, which signoff/pending does not list
place_reports routed_hold $cases/timing_routed_hold.rpt $cases/timing_routed_good.rpt
run_case routed_hold fail "FAIL hold_slack" "PASS setup_slack" -- -o report-final

# The same miss, listed as pending
place_reports routed_hold_listed $cases/timing_routed_hold.rpt $cases/timing_routed_good.rpt
printf 'hold_slack  -6.8 ps at FF on the routed wires\n' > "$work/pending"
FLOW_PENDING=$work/pending run_case routed_hold_listed pass "OPEN hold_slack" -- -o report-final

# The same miss, where pending lists only the estimate behind the clock tree
place_reports routed_hold_tree_listed $cases/timing_routed_hold.rpt $cases/timing_routed_good.rpt
printf 'tree_hold_slack  -6.8 ps at FF behind the clock tree\n' > "$work/pending_tree"
FLOW_PENDING=$work/pending_tree run_case routed_hold_tree_listed fail "FAIL hold_slack" -- -o report-final

# Negative setup in the shift mode alone
place_reports shift_setup $cases/timing_routed_good.rpt $cases/timing_negative.rpt
run_case shift_setup fail "FAIL setup_slack: worst setup slack -12.5" -- -o report-final

# No shift report
place_reports shift_missing $cases/timing_routed_good.rpt ""
run_case shift_missing fail "FAIL setup_slack: cannot read" "FAIL hold_slack: cannot read" -- -o report-final

# A slack that is not a number, and a hold slack given twice
place_reports unreadable $cases/timing_unreadable.rpt $cases/timing_routed_good.rpt
run_case unreadable fail "FAIL setup_slack: unreadable" "FAIL hold_slack: unreadable" -- -o report-final

# A database without routed wires, whose slack would be timed on the pins alone
run_case unrouted fail "extraction: too few routed wires" "make.*report-final\] Error" -- ROUTED_DATABASE="$unrouted"

# A file that is not a database
run_case not_a_database fail "make.*report-final\] Error" -- ROUTED_DATABASE="$cases/timing_routed_good.rpt"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
