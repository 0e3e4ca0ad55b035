#!/usr/bin/env bash
# Gate-level checks against broken netlists and runs that cannot finish
set -uo pipefail
cd "$(dirname "$0")/.."

database=${GATE_DATABASE:?set GATE_DATABASE, as make test-gate-checks does}
chains=${GATE_CHAINS:?set GATE_CHAINS, as make test-gate-checks does}
work=${GATE_DIR:-build/gatesim}/test
check="python3 scripts/gate_check.py"
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Expect the check to exit non-zero with a FAIL line that matches every given pattern (grep's basic expressions)
expect_failure() {
    local name=$1
    shift
    local patterns=()
    while [ "$1" != "--" ]; do patterns+=("$1"); shift; done
    shift
    echo "test $name: expecting FAIL with ${patterns[*]}"
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    local result
    result=$(grep "^FAIL " "$work/$name.log" | tail -1)
    local missing=""
    for pattern in "${patterns[@]}"; do
        grep -q -- "$pattern" <<< "$result" || missing="$missing '$pattern'"
    done
    if [ $status -ne 0 ] && [ -n "$result" ] && [ -z "$missing" ]; then
        echo "test $name: passed"
        echo "  $result"
        passed=$((passed + 1))
    else
        echo "test $name: FAILED, exit $status, missing:$missing, see $work/$name.log"
        failed=$((failed + 1))
    fi
}

# Write the good netlist once, and see that it passes
echo "test good_netlist: expecting PASS"
if $check scan-shift --database "$database" --chains "$chains" --work "$work/good" > "$work/good_netlist.log" 2>&1; then
    echo "test good_netlist: passed"
    passed=$((passed + 1))
else
    echo "test good_netlist: FAILED, see $work/good_netlist.log"
    failed=$((failed + 1))
    echo "$passed passed, $failed failed"
    exit 1
fi
layout=$work/good/layout.v

# The length of a chain in the chain file, which follows the layout
chain_length() {
    awk -v chain="$1" '/^chain / {current = $2; next} /^  / && current == chain {count++} END {print count + 0}' "$chains"
}
length17=$(chain_length 17)
length40=$(chain_length 40)
if [ "$length17" -lt 201 ] || [ "$length40" -lt 101 ]; then
    echo "test chain_lengths: FAILED, chains 17 and 40 hold $length17 and $length40 flops in $chains"
    exit 1
fi

# Take flop 200 off chain 17, which shortens it by one and turns its polarity, whichever the chain had
python3 tests/break_netlist.py "$layout" "$work/bypass.v" --chains "$chains" --bypass 17 200 > "$work/bypass_edit.log" || exit 1
expect_failure scan_bypass "1 of 64 chains failed" "chain 17 length $((length17 - 1)) of $length17, \\(direct (inverted\\|inverted (direct\\) expected)" -- \
    $check scan-shift --netlist "$work/bypass.v" --chains "$chains" --work "$work/bypass"

# Leave the scan input of flop 100 of chain 40 open, so that X follows it out
python3 tests/break_netlist.py "$layout" "$work/open_scan.v" --chains "$chains" --open-scan 40 100 > "$work/open_scan_edit.log" || exit 1
expect_failure scan_open "1 of 64 chains failed" "chain 40 length none of $length40" -- \
    $check scan-shift --netlist "$work/open_scan.v" --chains "$chains" --work "$work/open_scan"

# Leave host_cpl_valid unknown through an open input of its output buffer
python3 tests/break_netlist.py "$layout" "$work/open_output.v" --open-output host_cpl_valid > "$work/open_output_edit.log" || exit 1
expect_failure reset_output_x "unknown or wrong control outputs" -- \
    $check reset-x --netlist "$work/open_output.v" --work "$work/open_output"
grep -q "host_cpl_valid is x" "$work/reset_output_x.log" || { echo "test reset_output_x: FAILED, no miss on host_cpl_valid"; failed=$((failed + 1)); }

# Add a spare flop whose scan enable is the port, not a tie net
sed '$ d' "$layout" > "$work/loose_spare.v"
printf ' SDFHx1_ASAP7_75t_L spare_r99_c99_flop (.CLK(core_clk),\n    .D(scan_en),\n    .SE(scan_en),\n    .SI(scan_en));\nendmodule\n' >> "$work/loose_spare.v"
tail -1 "$layout" | grep -q "^endmodule" || { echo "test loose_spare: FAILED, the netlist does not end with endmodule"; failed=$((failed + 1)); }
expect_failure loose_spare "spare flop spare_r99_c99_flop has scan enable on scan_en" -- \
    $check scan-shift --netlist "$work/loose_spare.v" --chains "$chains" --work "$work/loose_spare"

# A chain file of another layout, a missing simulator, a time-out and a run that prints nothing
awk '/^chain 3 / {print; getline; print "  u_other_layout.flop_q"; next} {print}' "$chains" > "$work/other_chains.txt"
expect_failure other_chains "chain flops are not in the netlist" -- \
    $check scan-shift --netlist "$layout" --chains "$work/other_chains.txt" --work "$work/other_chains"
GATE_SIM_COMMAND="no-such-simulator" expect_failure missing_simulator "not installed" -- \
    $check reset-x --netlist "$layout" --work "$work/missing_simulator"
GATE_SIM_COMMAND="sleep 60" GATE_TIMEOUT=2 expect_failure time_out "time-out" -- \
    $check reset-x --netlist "$layout" --work "$work/time_out"
GATE_SIM_COMMAND="true" expect_failure no_output "no complete summary" -- \
    $check reset-x --netlist "$layout" --work "$work/no_output"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
