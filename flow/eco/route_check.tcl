# The route must be clean and complete: router violations, open nets and
# antenna violations each stop the ECO.
file delete $::env(REPORTS_DIR)/eco_route_check.rpt
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/eco_route_check.rpt
if { ![file exists $::env(REPORTS_DIR)/eco_route_check.rpt] } {
  utl::error FLW 943 "The router wrote no report of its check."
}
set violations [llength [eco_violations $::env(REPORTS_DIR)/eco_route_check.rpt]]
set open 0
foreach net [eco_touched_nets $block] {
  if { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr open
  }
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts "ECO: route check, $violations router violations, $open unrouted nets, $antennas antenna violations."
if { $violations != 0 || $open != 0 || $antennas != 0 } {
  utl::error FLW 942 "The ECO's route is not clean."
}

