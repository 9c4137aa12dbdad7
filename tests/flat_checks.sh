#!/bin/bash
# usage: tests/flat_checks.sh [timing] [clocks]    both when neither is named
# LEVEL, VIEWS, SIGNOFF_OUT, SCHEDULE and the limit overrides pass through to the scripts.
set -u
cd "$(dirname "$0")/.."
export OUT=${OUT:-build/flat}
time_limit=${FLAT_TIME_LIMIT:-3600}

fail() {
  echo "flat_checks: FAIL $*"
  exit 1
}

command -v sta > /dev/null || fail "sta not found"
command -v timeout > /dev/null || fail "timeout not found"
mkdir -p "$OUT"

parts=("$@")
[ ${#parts[@]} -gt 0 ] || parts=(timing clocks)
runs=()
for part in "${parts[@]}"; do
  case $part in
    timing)
      runs+=("flat_timing func ss" "flat_timing func ff" "flat_timing shift ss" "flat_timing shift ff")
      ;;
    clocks)
      runs+=("clock_targets func ss" "clock_targets func ff")
      ;;
    *)
      fail "unknown part '$part', not timing or clocks"
      ;;
  esac
done

# one sta session for each mode and corner, so that no two corners mix
failed=0
for run in "${runs[@]}"; do
  read -r script mode corner <<< "$run"
  log=$OUT/${script}_${LEVEL:-tile}_${mode}_${corner}.log
  start=$SECONDS
  MODE=$mode CORNER=$corner timeout "$time_limit" sta -no_init -no_splash -exit -threads 4 scripts/$script.tcl > "$log" 2>&1
  status=$?
  last=$(tail -n 1 "$log")
  if [ $status -eq 124 ]; then
    last="$script: FAIL timed out after $time_limit s"
  elif [ $status -ne 0 ] && [[ $last != *": FAIL "* ]]; then
    last="$script: FAIL sta exit status $status, see $log"
  fi
  grep -E "^(flat: (func|shift) |flat: across|flat: hold not checked|clock_targets: (insertion|unscheduled|schedule|reference))" "$log"
  echo "$last ($((SECONDS - start)) s)"
  if [ $status -ne 0 ] || [[ $last != *": PASS "* ]]; then
    failed=$((failed + 1))
  fi
done

[ $failed -eq 0 ] || fail "$failed of ${#runs[@]} runs failed, logs in $OUT"
echo "flat_checks: PASS ${#runs[@]} runs, logs and reports in $OUT"
