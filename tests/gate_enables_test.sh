#!/usr/bin/env bash
# Clock gate enable report against a port-fed gate and a registered one
set -uo pipefail
cd "$(dirname "$0")/.."

export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export MACRO_NAMES=${MACRO_NAMES:-fakeram7_64x256 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64}
runner=${GATE_RUNNER:?set GATE_RUNNER, as make test-gate-enables does}
work=build/flow/gate_enables_test
mkdir -p "$work"
failed=0

# Run the report on one case and compare its verdict and exit status with the expected ones
run_case() {
    local top=$1 verdict=$2 expected_status=$3
    echo "test $top: expecting $verdict"
    GATE_NETLIST=tests/cases/gate_enable_port.v GATE_TOP=$top GATE_SDC=tests/cases/gate_enable.sdc \
        $runner -exit scripts/gate_enables.tcl > "$work/$top.log" 2>&1
    local status=$?
    if [ $status -eq $expected_status ] && grep -q "^$verdict " "$work/$top.log"; then
        echo "test $top: passed"
        grep -E "^(port_fed|PASS|FAIL)" "$work/$top.log" | sed 's/^/  /'
    else
        echo "test $top: FAILED, exit $status, see $work/$top.log"
        failed=$((failed + 1))
    fi
}

run_case gate_enable_port FAIL 1
run_case gate_enable_registered PASS 0

if [ $failed -ne 0 ]; then
    echo "gate enable tests: $failed failed"
    exit 1
fi
echo "gate enable tests: passed"
