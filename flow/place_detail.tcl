# ---------------------------------------------------------------------------
# place_detail.tcl  Repair, legal placement and slow-corner timing
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/scan_stitch/$design.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# ---------------------------------------------------------------------------
# Repair and legalize
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]

# Ports drive and load through buffers of their own, placed at the pins, so
# that a port's slew and the wire to its register are repaired like any net.
buffer_ports -inputs -outputs

# Repair would fold a port buffer into the logic behind it, so the nets between
# ports and their buffers are held.
set port_nets {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    lappend port_nets [get_full_name $port]
}
set_dont_touch [get_nets $port_nets]

repair_design
repair_timing -setup -setup_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
# The SDC holds the 5% derates and the uncertainties. Clocks are still ideal.
set reports $build_dir/place_detail
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -digits 1 > $reports/setup_registers.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db  $reports/$design.odb
write_def $reports/$design.def
write_verilog -remove_cells [list $tap_master] $reports/$design.v
