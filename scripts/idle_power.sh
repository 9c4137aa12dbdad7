#!/bin/bash
# usage: scripts/idle_power.sh run [FOLDER]    four power runs of signoff, then the share
#        scripts/idle_power.sh share FOLDER    the share from FOLDER/{port,port_idle,tile,tile_idle}/report.json
set -u
cd "$(dirname "$0")/.."
limit_pct=15

fail() {
  echo "idle_power: FAIL $*"
  exit 1
}

command -v jq > /dev/null || fail "jq not found"

# standard-cell power of one report in mW, from the clock, register and logic groups without macros and pads
cell_power() {
  local report=$1 run=$2 result=$3
  [ -f "$report" ] || fail "$report not found"
  jq -e . "$report" > /dev/null 2>&1 || fail "$report is not JSON"
  local status
  status=$(jq -r '.checks.power.status // "missing"' "$report")
  [ "$status" = pass ] || fail "$report: power check $status: $(jq -r '[.checks.power.items[]? | select(.status != "pass") | .text][0] // ""' "$report")"
  local total_text
  total_text=$(jq -r '.checks.power.items[]? | select(.name == "total") | .text' "$report")
  [[ $total_text == *"on the run $run,"* ]] || fail "$report was not measured on the run $run ($total_text)"
  local figures
  figures=$(jq -r '[.figures.power_mw, .figures.clock_power_mw, .figures.sequential_power_mw, .figures.combinational_power_mw,
                    .figures.macro_power_mw, .figures.pad_power_mw] | map(if type == "number" then tostring else "missing" end) | join(" ")' "$report")
  [[ $figures != *missing* ]] || fail "$report lacks a power figure ($figures)"
  # the groups must add up to the total, or the keys no longer mean what this script assumes
  local cells
  cells=$(awk -v figures="$figures" 'BEGIN {
    split(figures, f, " ")
    cells = f[2] + f[3] + f[4]
    rest = f[1] - f[5] - f[6]
    if (cells <= 0 || (cells - rest) ^ 2 > (0.01 * f[1]) ^ 2)
      exit 1
    printf "%.6f\n", cells
  }') || fail "$report: groups $figures do not add up to a positive standard-cell power"
  printf -v "$result" '%s' "$cells"
}

share() {
  local folder=$1
  local copies
  copies=$(grep -cE '^[[:space:]]*port_partition[[:space:]]+u_' rtl/switch_tile.sv)
  [ "$copies" -gt 0 ] || fail "no port_partition instance found in rtl/switch_tile.sv"

  local tile_idle port_idle tile_full port_full
  cell_power "$folder/tile_idle/report.json" test=idle tile_idle
  cell_power "$folder/port_idle/report.json" test=idle port_idle
  cell_power "$folder/tile/report.json" test=workload tile_full
  cell_power "$folder/port/report.json" test=workload port_full

  echo "idle_power: tile's own standard cells: idle $tile_idle mW, full load $tile_full mW"
  echo "idle_power: partition standard cells, each of $copies: idle $port_idle mW, full load $port_full mW"
  awk -v ti="$tile_idle" -v pi="$port_idle" -v tf="$tile_full" -v pf="$port_full" -v n="$copies" -v limit="$limit_pct" 'BEGIN {
    idle = ti + n * pi
    full = tf + n * pf
    pct = 100 * idle / full
    printf "idle_power: idle %.4f mW, full load %.4f mW\n", idle, full
    if (pct > limit) {
      printf "idle_power: FAIL idle is %.2f%% of full load, over %d%%\n", pct, limit
      exit 1
    }
    printf "idle_power: PASS idle is %.2f%% of full load (limit %d%%)\n", pct, limit
  }' || exit 1
}

# each run gets its own folder, and a run that fails leaves a report without figures, which the share step rejects
run() {
  local folder=$1
  command -v signoff > /dev/null || fail "signoff not found"
  mkdir -p "$folder"
  for name in port port_idle tile tile_idle; do
    echo "idle_power: signoff run signoff/$name.toml --only power"
    signoff run signoff/$name.toml --only power -j "${THREADS:-4}" --out "$folder/$name" > "$folder/$name.log" 2>&1
    tail -n 3 "$folder/$name.log"
  done
  share "$folder"
}

case ${1:-} in
  run)
    run "${2:-build/signoff/idle_power}"
    ;;
  share)
    [ $# -eq 2 ] || fail "share takes one folder"
    share "$2"
    ;;
  *)
    fail "usage: scripts/idle_power.sh run [FOLDER] | share FOLDER"
    ;;
esac
