# ---------------------------------------------------------------------------
# shift_hold.tcl  Scan enable and hold repair in shift mode
# ---------------------------------------------------------------------------

proc functional_setup_slack {} {
    tcl::mathfunc::min {*}[lmap corner $::corners { worst_slack -max -scene $corner }]
}

set setup_before_shift [functional_setup_slack]

# Shift constraints
set_mode shift
read_sdc $sdc_shift
set_propagated_clock [all_clocks]

# Scan enable tree
# Repair leaves the nets of a port under case analysis as they stand, and the
# functional SDC holds scan_en at 0, so the tree that the stitch built is
# repaired for slew and capacitance here, where the shift SDC times it.
repair_design

# Hold in both modes
repair_timing -hold -hold_margin $hold_margin
foreach corner $corners {
    puts [format "Shift hold slack at %s: %.1f ps" $corner [worst_slack -min -scene shift_$corner]]
    report_checks -from [get_ports $scan_enable_port] -path_delay min_max -scenes shift_$corner -digits 1
}
set_mode func

# Functional setup, repaired again only where the hold repair took slack
set setup_after_shift [functional_setup_slack]
puts [format "Functional setup slack before and after shift hold repair: %.1f, %.1f ps" \
    $setup_before_shift $setup_after_shift]
if {$setup_after_shift < $setup_before_shift - 0.1 && $setup_after_shift < $repair_setup_margin} {
    repair_timing -setup -setup_margin $repair_setup_margin
    puts [format "Functional setup slack after repair: %.1f ps" [functional_setup_slack]]
}
