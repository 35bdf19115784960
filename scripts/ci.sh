#!/usr/bin/env bash
# Landing checks: each step runs even when an earlier one fails
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Sign-off verdicts: PASS, OPEN and PARTIAL exit 0, FAIL and ERROR do not
signoff_only() {
  local config=$1
  local groups=$2
  local out=$3
  signoff run "$config" --only "$groups" --out "$out"
}

signoff_early() {
  local config=$1
  local input=$2
  local out=$3
  [ -f "$input" ] || { echo "missing $input"; return 1; }
  signoff run "$config" --early "$input" --out "$out"
}

step lock signoff lock
step model-tests python3 -m unittest discover -s model -p 'test_*.py'
step function-top signoff_only signoff/thermal_tm.toml "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" build/signoff/ci_thermal_tm
step function-port signoff_only signoff/tm_port.toml "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" build/signoff/ci_tm_port
step flow-port make ci-flow
step equivalence-port make eq-tm_port EQ_NETLIST_tm_port=build/tm_port/place/tm_port.v
step early-port signoff_early signoff/tm_port.toml build/tm_port/place/tm_port.def build/signoff/early_tm_port
step synth-top make synth-thermal_tm
# The top's configuration names the memory views without power groups
step macro-views make macro-views
step early-top signoff_early signoff/thermal_tm.toml build/thermal_tm/synth/thermal_tm.synth.v build/signoff/early_thermal_tm

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
