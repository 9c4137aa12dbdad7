#!/bin/bash
# Scan shift through every chain of a partition or tile netlist.
set -u
cd "$(dirname "$0")/.."

work=""
case_file=""
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --case) case_file=$2; shift 2 ;;
    *) break ;;
  esac
done
level=${1:-}

fail() {
  echo "scan-shift: FAIL ${level:+$level }$*"
  exit 1
}

case $level in
  port)
    netlists=("${2:-build/port/6_final.v}")
    chains=4
    define=""
    ;;
  tile)
    netlists=("${2:-build/tile/6_final.v}" "${3:-build/port/6_final.v}")
    chains=36
    define="-DTILE"
    ;;
  *)
    level=""
    fail "usage: tests/scan_shift.sh [--work DIR] [--case FILE] port|tile [NETLIST...]"
    ;;
esac
work=${work:-build/scan_shift/$level}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=build/flow/lib

# inputs and tools
for tool in openroad yosys verilator timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "no netlist $netlist"
done
ls $lib_dir/asap7sc7p5t_SEQ_*_TT_*.lib > /dev/null 2>&1 || fail "no Liberty in $lib_dir (make flow-setup)"
rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# bad-input case, applied to a copy of the level's own netlist
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "no case $case_file"
  copy=$work/$(basename "${netlists[0]}" .v)_case.v
  bash "$case_file" "${netlists[0]}" "$copy" || fail "case $case_file did not apply"
  cmp -s "${netlists[0]}" "$copy" && fail "case $case_file changed nothing"
  echo "scan-shift: case $case_file applied to ${netlists[0]}"
  netlists[0]=$copy
fi

# cell models: kit Liberty functions, the project's clock gate, empty physical cells
libraries=$(ls $lib_dir/asap7sc7p5t_*_TT_*.lib | tr '\n' ' ')
yosys -q -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 ||
  fail "cell models: yosys failed, see $work/cells.log"
gates=$(grep -ho 'cell (ICG[^)]*)' $lib_dir/asap7sc7p5t_SEQ_*_TT_*.lib | sed 's/cell (\(.*\))/\1/' | sort -u)
[ -n "$gates" ] || fail "no clock gate cells in $lib_dir"
for gate in $gates; do
  sed -e '/^`timescale/d' -e '/^\/\//d' -e "s/\bICGx1_ASAP7_75t_R\b/$gate/" tb/icg_cell.v
done > "$work/gates.v"
for cell in $(awk '$1 == "MACRO" && $2 ~ /^(TAPCELL|FILLER|DECAP)/ {print $2}' $flow_home/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef | sort -u); do
  echo "module $cell; endmodule"
done > "$work/physical.v"
[ -s "$work/physical.v" ] || fail "no physical-only cells in the kit LEF"

# chain trace
LEVEL=$level WORK=$work NETLISTS="${netlists[*]}" FLOW_HOME=$flow_home \
  timeout 900 openroad -exit -no_init tests/scan_shift_trace.tcl > "$work/trace.log" 2>&1
trace_status=$?
grep '^scan trace:' "$work/trace.log"
if ! grep -q '^scan trace: .* failures$' "$work/trace.log"; then
  tail -5 "$work/trace.log"
  fail "trace did not finish (status $trace_status), see $work/trace.log"
fi
[ "$(wc -l < "$work/chains.txt")" -eq $chains ] || fail "chain table has not $chains lines"

# simulation
# DFG and C++ optimization are switched off because they take most of a
# tile build, while the shift itself runs in seconds either way.
timeout 1800 verilator --binary --timing -O1 -fno-dfg -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -j 4 -Wno-fatal -Wno-lint -Wno-style $define --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift_tb \
  tests/scan_shift_tb.sv "$work/cells.v" "$work/gates.v" "$work/physical.v" \
  sim/fakeregfile_128x64.v sim/fakeram7_256x32.v "${netlists[@]}" > "$work/build.log" 2>&1
build_status=$?
if [ $build_status -ne 0 ]; then
  grep -m5 '%Error' "$work/build.log"
  fail "simulation build failed (status $build_status), see $work/build.log"
fi
timeout 600 "$work/obj/scan_shift_tb" +chains="$work/chains.txt" > "$work/run.log" 2>&1
run_status=$?
grep -v '^- ' "$work/run.log"
summary=$(grep '^scan-shift sim: [0-9]* chains passed' "$work/run.log")
[ -n "$summary" ] || fail "simulation did not finish (status $run_status), see $work/run.log"

# verdict
flops=$(awk '{sum += $4} END {print sum + 0}' "$work/chains.txt")
passed=$(echo "$summary" | awk '{print $3}')
if [ $trace_status -ne 0 ] || [ $run_status -ne 0 ] || [ "$passed" -ne $chains ]; then
  fail "$passed of $chains chains passed, $flops flops traced"
fi
echo "scan-shift: PASS $level $chains chains, $flops flops"
