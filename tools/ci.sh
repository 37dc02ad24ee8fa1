#!/usr/bin/env bash
# the CI sequence; every step runs, and the summary line counts them
set -uo pipefail
cores="${NUM_CORES:-8}"
build="${BUILD:-build/toe_slice}"
passed=0
failed=0

step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    echo "=== $name: FAIL"
  fi
}

# specification, bench, coverage and mutants
step function signoff run signoff/toe_slice.toml --only lock,design,bench,coverage,mutants \
  -j "$cores" --out build/signoff/ci_function

# flow through global placement, held to its constraints, then legalised,
# because global placement leaves cells over the keep-out that only the
# detailed placer moves out
step flow make place NUM_CORES="$cores"

# constraints and taps on the placed database
step early signoff run signoff/toe_slice.toml --early "$build/placed.odb" \
  -j "$cores" --out build/signoff/ci_early

# floorplan and scan targets, and the same check on two bad copies
step floorplan make check
step floorplan_bad make check-bad

# control outputs known after reset, SLVT share and a flush of every chain
step xcheck make xcheck
step vt make vt
step scan make scan

echo "$passed passed, $failed failed"
test "$failed" -eq 0
