#!/usr/bin/env bash
# =============================================================================
# ci.sh : landing checks, one line of verdict each
# =============================================================================
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s, log $log)"
    tail -n 30 "$log"
  fi
}

# Reference model and vectors
step model-test   make model-test
step cases-check  make cases-check

# Sources, testbench, mutants and coverage
step signoff-function make check-function
step mutant-proofs make mutant-proofs

# Flow through scan stitching, its checks and equivalence
step flow-ci      make flow-ci
step equiv        make equiv
step early        make early

# Metal change: the patch applies and the bench passes on the patched RTL with the change's ID byte
step eco-bench    make eco-bench

# Reset to known control outputs, unit gates closed at rest, and a flush of
# every scan chain
step reset-x      make measure-reset-x-rtl
step unit-gates   make measure-unit-gates
step gate-audit   make unit-gate-audit
step scan-shift   python3 scripts/scan_shift.py --netlist build/pnr/5_stitch.v

echo
echo "failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
