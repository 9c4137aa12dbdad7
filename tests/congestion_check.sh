#!/usr/bin/env bash
# The global-routing stages' congestion check (flow/lib/database.tcl): it
# counts the congested cells in a router report, passes within the limit,
# and fails above it (tests/cases/global_route_congested.rpt, three cells,
# against a limit of 2). A missing report counts as none, since the router
# writes one only when congestion is left.
set -euo pipefail
cd "$(dirname "$0")/.."
tclsh <<'TCL'
source flow/lib/database.tcl
set case tests/cases/global_route_congested.rpt
if {[global_route_congestion $case] != 3} {
  puts "congestion_check: FAIL, [global_route_congestion $case] cells counted in $case, 3 written"
  exit 1
}
check_global_route_congestion $case 3
if {![catch {check_global_route_congestion $case 2} message]} {
  puts "congestion_check: FAIL, three congested cells passed a limit of 2"
  exit 1
}
puts "congestion_check: over the limit fails as it should: $message"
if {[global_route_congestion build/no_such_report.rpt] != 0} {
  puts "congestion_check: FAIL, a missing report did not count as none"
  exit 1
}
puts "congestion_check: PASS"
TCL
