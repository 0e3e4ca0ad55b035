#!/usr/bin/env bash
# Spare script and spare check against bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."

work=${SPARES_TEST_WORK:?}
passed=0
failed=0
rm -rf "$work" && mkdir -p "$work"

# Record one case
report() {
    local name=$1 status=$2 log=$3 message=$4
    if [ "$status" -ne 0 ] && grep -q "$message" "$log"; then
        echo "test $name: passed"
        passed=$((passed + 1))
    else
        echo "test $name: FAILED, exit $status, see $log"
        failed=$((failed + 1))
    fi
}

# Expect the spare check to fail on a damaged layout or spare list
expect_check_failure() {
    local name=$1 def=$2 list=$3 message=$4
    echo "test $name: expecting the spare check to fail with '$message'"
    # shellcheck disable=SC2086
    python3 flow/spares.py check "$def" "$SPARES_TEST_PLAN" "$list" $SPARES_TEST_LEFS > "$work/$name.log" 2>&1
    report "$name" $? "$work/$name.log" "$message"
}

# Drop one spare from the list
grep -v "^spare_r[0-9]*_c[0-9]*_nand1" "$SPARES_TEST_LIST" > "$work/short_list.tsv"
expect_check_failure short_list "$SPARES_TEST_DEF" "$work/short_list.tsv" "the spare list names"

# Rename the cells of one group in the layout
group=$(grep -v "^#" "$SPARES_TEST_PLAN" | head -1 | cut -f1)
sed "s/^\( *- \)${group}_/\1lost_${group}_/" "$SPARES_TEST_DEF" > "$work/renamed.def"
expect_check_failure renamed_group "$work/renamed.def" "$SPARES_TEST_LIST" "planned spares missing"

# Expect the spare script to stop when a group's grid point lies inside a macro, so that its cells land far away
name=point_in_macro
echo "test $name: expecting the spare script to stop with 'farther from their grid point'"
results=$work/$name/orfs/results/asap7/stpw/base
mkdir -p "$results"
cp "$SPARES_TEST_START" "$results/6_start.odb"
cp "$SPARES_TEST_SDC" "$results/6_start.sdc"
printf '# group\tx_um\ty_um\tmoved_um\nspare_r99_c99\t18.7\t25.6\t0.0\n' > "$work/$name.tsv"
SPARE_PLAN=$work/$name.tsv SPARE_LIST=$work/$name.spares.tsv \
    $SPARES_TEST_MAKE -C "$work/$name" WORK_HOME="$work/$name/orfs" run RUN_SCRIPT="$PWD/flow/spares.tcl" RUN_LOG_NAME_STEM=6_spares \
    > "$work/$name.log" 2>&1
status=$?
report "$name" $status "$work/$name.log" "spare cells farther from their grid point than the plan allows"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
