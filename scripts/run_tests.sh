#!/bin/bash
# Project tests
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one test and count it
run_test() {
  local name=$1
  shift
  echo "test: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "test: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "test: $name FAILED after $((SECONDS - start)) s"
  fi
}

run_test "signoff lock, design, bench, coverage and mutants" \
  signoff run signoff/sldc_enc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench
run_test "flow through placement" make place
run_test "signoff early on the placed database" \
  signoff run signoff/sldc_enc.toml --early build/flow/3_3_place.odb --out build/signoff/ci_early
run_test "floorplan and scan targets" make check-floorplan

for name in "${failures[@]}"; do
  echo "test: failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
