#!/bin/bash
# The testbench at receive FIFO depths 8, 16 and 24, on a copy of the partition with its default changed.
set -u
cd "$(dirname "$0")/.."
runs="workload rate hotspot reset_rx"
cells="tb/icg_cell.v tb/and2_cell.v"
bench="tb/tile_model.sv tb/neighbour_pkg.sv tb/tile_tests.sv tb/link_neighbour.sv tb/tile_tb.sv"
failed=0
passed=0

for depth in 8 16 24; do
  work=build/tb/depth_$depth
  mkdir -p "$work"
  sed -E "s/(parameter[[:space:]]+(int[[:space:]]+)?RX_FIFO_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$depth/" rtl/port_partition.sv > "$work/port_partition.sv"
  if ! grep -Eq "RX_FIFO_DEPTH[[:space:]]*=[[:space:]]*$depth\b" "$work/port_partition.sv"; then
    echo "depth $depth: RX_FIFO_DEPTH default not found in rtl/port_partition.sv"
    failed=$((failed + 1))
    continue
  fi
  rtl="rtl/link_pkg.sv $(ls rtl/*.sv | grep -v -e link_pkg -e port_partition) $work/port_partition.sv"
  if ! verilator --binary --timing -O1 -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tile_tb --Mdir "$work/obj" -o tile_tb \
      $cells sim/fakeregfile_128x64.v sim/fakeram7_256x32.v $rtl $bench > "$work/build.log" 2>&1; then
    echo "depth $depth: build failed"
    failed=$((failed + 1))
    continue
  fi
  for run in $runs; do
    timeout 300 "$work/obj/tile_tb" +test=$run +period_ns=0.941 > "$work/$run.log" 2>&1
    if [ "$(grep -v '^- ' "$work/$run.log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$work/$run.log"; then
      echo "depth $depth $run: pass"
      passed=$((passed + 1))
    else
      echo "depth $depth $run: FAIL ($(grep -m1 ERROR "$work/$run.log"))"
      failed=$((failed + 1))
    fi
  done
done

echo "depth_sweep: $passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "depth_sweep: FAIL"
  exit 1
fi
echo "depth_sweep: PASS"
