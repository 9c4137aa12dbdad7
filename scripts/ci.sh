#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.result

# one step: its output goes to its own log, its verdict to a result file
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" > "$logs/$name.result"
  else
    echo "FAIL $((SECONDS - start))" > "$logs/$name.result"
  fi
}

# sign-off groups and own tests on the sources
sources() {
  step tile-bench signoff run signoff/tile.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci-tile
  step port-bench signoff run signoff/port.toml --only lock,design,bench,coverage -j 4 --out build/signoff/ci-port
  step latency-probe bash tests/latency_probe.sh
  step depth-sweep bash tests/depth_sweep.sh
  step four-state bash tests/four_state.sh
  step congestion-check bash tests/congestion_check.sh
  step merge-spef bash tests/merge_spef.sh
  step scan-data-hold bash -c 'tclsh scripts/scan_data_hold.tcl tests/cases/scan_next_state_asap7.txt && ! tclsh scripts/scan_data_hold.tcl tests/cases/scan_next_state_uses_data.txt'
}

# the partition through placement, the tile's netlist and floorplan, early sign-off of both
layout() {
  step port-place make ci-place
  step port-views make ci-port-views
  step port-early signoff run signoff/port.toml --early build/port/3_place.odb -j 4
  step tile-synth make tile-synth
  step tile-floorplan make ci-tile-floorplan
  step tile-early signoff run signoff/tile.toml --early build/tile/1_synth.v -j 4
}

sources &
sources_pid=$!
layout &
layout_pid=$!
wait $sources_pid $layout_pid

passed=0
failed=0
for name in tile-bench port-bench latency-probe depth-sweep four-state congestion-check merge-spef scan-data-hold port-place port-views port-early tile-synth tile-floorplan tile-early; do
  if [ ! -f "$logs/$name.result" ]; then
    echo "FAIL 0" > "$logs/$name.result"
  fi
  read -r verdict seconds < "$logs/$name.result"
  echo "=== $name: $verdict in $seconds s"
  tail -n 4 "$logs/$name.log"
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
