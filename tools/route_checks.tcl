# ---------------------------------------------------------------------------
# route_checks.tcl  Wiring and router rule check after fill
# ---------------------------------------------------------------------------

set wiring_faults [check_wiring]
puts "Wiring faults: $wiring_faults"
detailed_route -check_only -output_drc $reports/drc_final.rpt
