#!/bin/bash
# usage: scripts/power_by_class.sh CLASSES INSTANCES
#   CLASSES: the census's class file (CENSUS_CLASSES of scripts/clock_tree_census.tcl)
#   INSTANCES: sign-off's per-instance power (build/signoff/RUN/power/instances.tsv)
# Sums each class's power, the cells the census does not class as "other",
# and prints the classes by power, for the idle-power records. Fails on a
# missing file, an unexpected header, a line it cannot read, or a classed
# cell that the power report does not hold.
set -u

fail() {
  echo "power_by_class: FAIL $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: $0 CLASSES INSTANCES"
classes=$1
instances=$2
[ -s "$classes" ] || fail "$classes not found or empty"
[ -s "$instances" ] || fail "$instances not found or empty"
header=$(head -n 1 "$instances")
[ "$header" = "$(printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w')" ] \
  || fail "$instances: unexpected header '$header'"

awk -F'\t' '
  FNR == NR {
    if (NF != 2 || $1 == "" || $2 == "") { print "power_by_class: FAIL unreadable class line " FNR ": " $0; bad = 1; exit 1 }
    class[$1] = $2
    next
  }
  FNR == 1 { next }
  {
    if (NF != 6 || $6 !~ /^[-+0-9.eE]+$/) { print "power_by_class: FAIL unreadable power line " FNR ": " $0; bad = 1; exit 1 }
    name = $1
    gsub(/\\/, "", name)
    k = (name in class) ? class[name] : "other"
    if (name in class) seen[name] = 1
    watts[k] += $6
    cells[k]++
    total += $6
    rows++
  }
  END {
    if (bad) exit 1
    missing = 0
    for (n in class) if (!(n in seen)) { if (!missing) first = n; missing++ }
    if (missing) { print "power_by_class: FAIL " missing " classed cells not in the power report, first: " first; exit 1 }
    if (total <= 0) { print "power_by_class: FAIL no power in the report"; exit 1 }
    for (k in watts) printf "%.6f\t%d\t%s\n", watts[k] * 1000, cells[k], k
    printf "%.6f\t%d\ttotal\n", total * 1000, rows
  }
' "$classes" "$instances" > /tmp/power_by_class.$$ || { cat /tmp/power_by_class.$$; rm -f /tmp/power_by_class.$$; exit 1; }
sort -t$'\t' -k1,1gr /tmp/power_by_class.$$ | awk -F'\t' '{ printf "power_by_class: %9.3f mW %7d cells  %s\n", $1, $2, $3 }'
rm -f /tmp/power_by_class.$$
