#!/bin/bash
# Fixed latency between partition boundaries, probed inside the tile during the latency run.
set -u
cd "$(dirname "$0")/.."
work=build/tb/latency_probe
mkdir -p "$work"

cells="tb/icg_cell.v tb/and2_cell.v"
rtl="rtl/link_pkg.sv $(ls rtl/*.sv | grep -v link_pkg)"
bench="tb/tile_model.sv tb/neighbour_pkg.sv tb/tile_tests.sv tb/link_neighbour.sv tb/tile_tb.sv"

if ! verilator --binary --timing -O1 -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module latency_probe_tb --Mdir "$work" -o probe \
    $cells sim/fakeregfile_128x64.v sim/fakeram7_256x32.v $rtl $bench tests/probe_pkg.sv tests/latency_probe_tb.sv > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "latency_probe: FAIL (build)"
  exit 1
fi

timeout 600 "$work/probe" +test=latency +period_ns=0.941 > "$work/run.log" 2>&1
status=$?
grep -E "probe|FIGURE|BENCH" "$work/run.log"
if [ $status -ne 0 ] || ! grep -q "^LATENCY PROBE PASS" "$work/run.log"; then
  echo "latency_probe: FAIL"
  exit 1
fi
echo "latency_probe: PASS"
