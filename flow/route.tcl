# ---------------------------------------------------------------------------
# route.tcl  Global route, repair, detailed route and fill
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
source scripts/clock_report.tcl
set_thread_count $threads
read_db $build_dir/cts/$design.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_rc_layer

set reports $build_dir/route
file mkdir $reports

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
foreach {layer share} $route_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repairs on global routes, whose wires follow the moved and new cells. The
# SDC is read again on these wires, since it picks the register nearest the
# mean arrival as it is read.
estimate_parasitics -global_routing
read_sdc $sdc_func
set_propagated_clock [all_clocks]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $tree_setup_margin
source flow/hold_cells.tcl
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
# The wide trunk and H-tree nets go first. Routed among the rest, one of them
# found its M7 track taken and stepped down to default width for a short run,
# which broke the rectangles-only rule of M7.
set trunk_nets [lmap net [get_nets {clk_core clock_trunk_* clock_htree_*}] { get_full_name $net }]
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -first_nets $trunk_nets

filler_placement $fill_cells
global_connect
check_placement -verbose

# The wiring and the router's rules are checked again with the fillers in.
source $route_check_hook
set drc_file  [open $reports/drc_final.rpt]
set drc_count [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
puts "Router violations after fill: $drc_count"

# ---------------------------------------------------------------------------
# Save before extraction
# ---------------------------------------------------------------------------
write_db  $reports/$design.odb
write_def $reports/$design.def

# ---------------------------------------------------------------------------
# Reports on extracted parasitics
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $rc_rules
write_spef $reports/$design.spef
read_spef $reports/$design.spef
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 > $reports/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
clock_report clk_core slow $insertion_limit $skew_limit $reports/clock_core.rpt
