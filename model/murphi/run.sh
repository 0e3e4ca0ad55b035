#!/usr/bin/env bash
# Protocol model runs
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/murphi}
threads=4
mkdir -p "$out" || exit 1

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "run.sh: $tool not found (install the Debian package rumur)" >&2
    exit 1
  fi
done

passed=0
failed=0

# Build one variant of a model and check its outcome. expect is "pass" or an
# extended regular expression for the known counterexample. The threads race,
# so a counterexample with two symptoms may report either of them.
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local src=$out/$name.m
  cp "$here/$model" "$src" || return 1
  local edit
  for edit in "$@"; do
    grep -q "${edit%%=*}" "$src" || { echo "  $name: constant ${edit%%=*} not found"; return 1; }
    sed -i "s/^\(  ${edit%%=*}:\) [^;]*;/\1 ${edit#*=};/" "$src"
  done

  echo "== $name: $model ${*:-(amended rules)}, expecting ${expect}"
  rumur --quiet --threads "$threads" --deadlock-detection stuck -o "$out/$name.c" "$src" || return 1
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || return 1

  local start=$SECONDS rc
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  rc=$?
  local took=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1)
  echo "  exit $rc after ${took} s, ${states:-no state count}"

  if [ $rc -eq 124 ]; then
    echo "  time-out after 300 s"
    return 1
  fi
  if [ "$expect" = pass ]; then
    [ $rc -eq 0 ] && grep -q "No error found" "$out/$name.log" && return 0
    grep -m1 -A2 "error trace for\|violated" "$out/$name.log" | sed 's/^/  /'
    return 1
  fi
  if [ $rc -ne 0 ] && grep -qE "$expect" "$out/$name.log"; then
    return 0
  fi
  echo "  the known counterexample was not reported"
  grep -m1 -A2 "error trace for\|violated" "$out/$name.log" | sed 's/^/  /'
  return 1
}

run() {
  if check "$@"; then
    passed=$((passed + 1))
    echo "  ok"
  else
    failed=$((failed + 1))
    echo "  FAIL"
  fi
}

# amended rules: every property holds
run messages stpw_messages.m pass
run pipeline stpw_pipeline.m pass

# original rules: the known counterexamples
stale='load returned a value the host never stored|invariant "drained cache matches the remote" failed'
run messages_rule1 stpw_messages.m "$stale" ORIGINAL_RULE1=true
run messages_rule2 stpw_messages.m '^	deadlock$' ORIGINAL_RULE2=true
run messages_rule4 stpw_messages.m 'invariant "every pending load is owned exactly once" failed' ORIGINAL_RULE4=true
run pipeline_rule1 stpw_pipeline.m "$stale" ORIGINAL_RULE1=true
run pipeline_rule2 stpw_pipeline.m 'liveness property "every state can drain" violated' ORIGINAL_RULE2=true
run pipeline_rule4 stpw_pipeline.m 'invariant "every pending load is owned exactly once" failed' ORIGINAL_RULE4=true

# bypasses and compares that the pipeline needs, each removed once
run pipeline_no_merge_bypass stpw_pipeline.m 'a load joined a get whose fill was already merged' MERGE_BYPASS=false
run pipeline_no_fill_wait stpw_pipeline.m 'read of undefined value in store_data' FILL_WAITS_FOR_STORE_WRITE=false
run pipeline_no_way_compare stpw_pipeline.m "$stale" FILL_WAY_COMPARE=false HOST_OPS=4

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
