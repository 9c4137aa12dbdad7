#!/bin/bash
# Every control output of the tile must be known after reset in a four-state simulation.
# Arguments are plusargs for the testbench, or files holding them (tests/cases/four_state_*).
set -u
cd "$(dirname "$0")/.."
work=${FOUR_STATE_WORK:-build/tb/four_state}
mkdir -p "$work"

fail() {
  echo "four_state: FAIL $*"
  exit 1
}

# plusargs
plusargs=()
for argument in "$@"; do
  if [ -f "$argument" ]; then
    read -r -a words < "$argument"
    plusargs+=("${words[@]}")
  elif [[ $argument == +* ]]; then
    plusargs+=("$argument")
  else
    fail "argument '$argument' is neither a plusarg nor a file"
  fi
done

for tool in iverilog vvp jq; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# outputs of the tile
ports_file=$work/outputs.txt
declared=$(grep -cE '^[[:space:]]*output\b' rtl/switch_tile.sv)
sed -nE 's/^[[:space:]]*output[[:space:]]+logic[[:space:]]*(\[[^]]*\])?[[:space:]]*([A-Za-z_][A-Za-z0-9_]*)[[:space:]]*,?[[:space:]]*$/\2/p' \
  rtl/switch_tile.sv > "$ports_file"
parsed=$(wc -l < "$ports_file")
if [ "$parsed" -eq 0 ] || [ "$parsed" -ne "$declared" ]; then
  fail "parsed $parsed of $declared output declarations in rtl/switch_tile.sv"
fi

# build
rtl=$(jq -r '.files[]' designs/tile.json) || fail "no file list in designs/tile.json"
[ -n "$rtl" ] || fail "empty file list in designs/tile.json"
rm -f "$work/four_state.vvp"
if ! iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" \
    tb/icg_cell.v tb/and2_cell.v sim/fakeregfile_128x64.v sim/fakeram7_256x32.v $rtl tests/four_state_tb.sv > "$work/build.log" 2>&1; then
  grep -v "constant selects in always_" "$work/build.log" | tail -20
  fail "iverilog build, see $work/build.log"
fi
notes=$(sort -u "$work/build.log" | grep -c "sorry: constant selects in always_")
echo "four_state: icarus build done, $notes distinct notes on constant selects in always_ processes (sensitivity only)"

# run
timeout 120 vvp -n "$work/four_state.vvp" "${plusargs[@]}" > "$work/run.log" 2>&1
status=$?
grep -E "^four_state: .*(never asserted|stopped|released|done)" "$work/run.log"
[ $status -eq 0 ] || fail "vvp exit status $status, see $work/run.log"
grep -q "^four_state: done" "$work/run.log" || fail "no end of run in $work/run.log"
errors=$(grep -cE "^(ERROR|FATAL|WARNING):" "$work/run.log")
if [ "$errors" -ne 0 ]; then
  grep -m 3 -A 1 -E "^(ERROR|FATAL|WARNING):" "$work/run.log"
fi

# unknown outputs
problems=()
[ "$errors" -eq 0 ] || problems+=("$errors error messages from the simulation")
reported=$(grep -c "^four_state: port " "$work/run.log")
[ "$reported" -eq "$parsed" ] || problems+=("testbench reports $reported outputs against $parsed in the RTL")
control=0
data_bits=0
while read -r port; do
  line=$(grep -E "^four_state: port $port width " "$work/run.log")
  if [ -z "$line" ]; then
    problems+=("$port not sampled")
    continue
  fi
  read -r _ _ _ _ width _ samples _ unknown _ final _ first <<< "$line"
  if ! [[ $samples =~ ^[1-9][0-9]*$ && $unknown =~ ^[0-9]+$ && $final =~ ^[0-9]+$ ]]; then
    problems+=("unparsed line '$line'")
    continue
  fi
  if [[ $port =~ ^p[0-9]+_tx_data$ ]]; then
    echo "four_state: data $port unknown in $unknown of $samples samples, $final of $width bits at the end"
    data_bits=$((data_bits + final))
  else
    control=$((control + 1))
    if [ "$unknown" -ne 0 ]; then
      echo "four_state: control $port unknown in $unknown of $samples samples, first at $first ns"
      problems+=("$port unknown")
    fi
  fi
done < "$ports_file"

if [ ${#problems[@]} -ne 0 ]; then
  summary=${problems[0]}
  for problem in "${problems[@]:1:3}"; do
    summary+=", $problem"
  done
  [ ${#problems[@]} -le 4 ] || summary+=" and $((${#problems[@]} - 4)) more"
  fail "$summary"
fi
echo "four_state: PASS $control control outputs known after reset, $data_bits unknown data bits at the end"
