#!/usr/bin/env bash
# The routing stage's SPEF join (flow/lib/merge_spef.py) on small cases:
# a held clock net replaces the global route's, mapped names are written out,
# units are scaled, and an unparsed line or a listed net that is missing
# stops it.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/tests/merge_spef
mkdir -p "$out"
cases=tests/cases
failed=0
fail() { echo "merge_spef test: FAIL $*"; failed=1; }

if ! python3 flow/lib/merge_spef.py $cases/spef_global_route.spef $cases/spef_clock_nets.spef \
    "$out/joined.spef" $cases/spef_clock_net_list.txt; then
  fail "the join of the good cases stopped"
else
  grep -q '^\*D_NET data\\\[0\\\] 0.0021$' "$out/joined.spef" || fail "the signal net was not kept"
  [ "$(grep -c '^\*D_NET clk_leaf ' "$out/joined.spef")" = 1 ] || fail "clk_leaf is not there once"
  grep -q '^\*D_NET clk_leaf 0.0015$' "$out/joined.spef" || fail "clk_leaf's total was not scaled to pF"
  grep -q '^1 b1:Y clk_leaf:1 0.0125$' "$out/joined.spef" || fail "clk_leaf's resistance was not scaled to kohm"
  grep -q '^4 clk_leaf:1 clk_trunk:1 0.0001$' "$out/joined.spef" || fail "the coupling capacitance was not mapped and scaled"
  grep -q '\*L 0.0005 ' "$out/joined.spef" || fail "the pin load was not scaled"
  grep -q '^\*D_NET clk_trunk 0.0009$' "$out/joined.spef" || fail "clk_trunk was not added"
fi

if python3 flow/lib/merge_spef.py $cases/spef_global_route.spef $cases/spef_clock_nets_unparsed.spef \
    "$out/unparsed.spef" > "$out/unparsed.log" 2>&1; then
  fail "a line with an extra field passed"
else
  grep -q 'unparsed line' "$out/unparsed.log" || fail "the unparsed line was not named"
fi

if python3 flow/lib/merge_spef.py $cases/spef_global_route.spef $cases/spef_clock_nets.spef \
    "$out/missing.spef" $cases/spef_clock_net_list_missing.txt > "$out/missing.log" 2>&1; then
  fail "a listed net missing from the extraction passed"
else
  grep -q 'clk_missing' "$out/missing.log" || fail "the missing net was not named"
fi

if [ $failed = 0 ]; then
  echo "merge_spef test: pass (join, scaling, unparsed line, missing net)"
fi
exit $failed
