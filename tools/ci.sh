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
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass, $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "=== $name: FAIL, $((SECONDS - start)) s"
  fi
}

# The function checks and the flow share nothing, so they run side by side,
# each on half of the cores.
function_cores=$(( cores > 1 ? cores / 2 : 1 ))
flow_cores=$(( cores - function_cores > 0 ? cores - function_cores : 1 ))

# specification, bench, coverage and mutants
mkdir -p build
function_log=build/ci_function.log
( signoff run signoff/toe_slice.toml --only lock,design,bench,coverage,mutants \
    -j "$function_cores" --out build/signoff/ci_function > "$function_log" 2>&1
  echo $? > "$function_log.rc" ) &
function_job=$!
function_start=$SECONDS

# flow through global placement, held to its constraints, then legalised,
# because global placement leaves cells over the keep-out that only the
# detailed placer moves out
step flow make place NUM_CORES="$flow_cores"

# constraints and taps on the placed database, beside the checks below,
# which only read it or copies of it
early_log=build/ci_early.log
early_start=$SECONDS
( signoff run signoff/toe_slice.toml --early "$build/placed.odb" \
    -j "$flow_cores" --out build/signoff/ci_early > "$early_log" 2>&1
  echo $? > "$early_log.rc" ) &
early_job=$!

# floorplan and scan targets, and the same check on its bad copies
step floorplan make check
step floorplan_bad make check-bad

# control outputs known after reset, SLVT share and a flush of every chain
step xcheck make xcheck
step vt make vt
step scan make scan

finish() {
  local name="$1" log="$2" start="$3"
  echo "=== $name"
  cat "$log"
  if [ "$(cat "$log.rc" 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: pass, $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "=== $name: FAIL, $((SECONDS - start)) s"
  fi
}

wait "$early_job"
finish early "$early_log" "$early_start"

wait "$function_job"
finish function "$function_log" "$function_start"

echo "$passed passed, $failed failed"
test "$failed" -eq 0
