# ---------------------------------------------------------------------------
# eco.tcl  Timing and rule repair on the routed block
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
source scripts/clock_report.tcl
set_thread_count $threads
read_db $build_dir/route/$design.odb
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/modes.tcl

set block   [ord::get_db_block]
set reports $build_dir/eco
file mkdir $reports

# ---------------------------------------------------------------------------
# Timing on extracted parasitics
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $rc_rules
write_spef $reports/${design}_routed.spef
read_spef $reports/${design}_routed.spef

# The SDC picks the register nearest the mean arrival as it is read, so it is
# read once the wires are extracted. Read without wires, it took a register
# 5 ps ahead of the mean, and port paths read 6 ps better than at sign-off.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Cells that exist before the repair keep their places. Only new and resized
# cells are legalized, and only their nets lose their wires.
proc cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

remove_fillers
global_route -start_incremental
source flow/clock_trim.tcl
clock_trim
set before [cell_states]
# Sign-off extracts the layout with its own tool, and single port paths read
# up to 10 ps apart from the flow's, so setup repair aims 25 ps past zero.
set eco_setup_margin 25.0
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
source flow/hold_cells.tcl
repair_timing -hold -hold_margin $hold_margin
set repair_setup_margin $eco_setup_margin
source flow/shift_hold.tcl

# test_mode is constant under case analysis, so repair leaves its nets alone.
# The inverter that feeds both reset bypass gates drives about 170 um of wire,
# and its slew was 0.39 ns at sign-off, so it is made four times stronger.
# It is placed again with the new cells, since the wider cell can overlap a
# neighbour where it stands.
set replaced {}
foreach inst [get_cells -quiet *reset_bypass.u_mode_invert] {
    replace_cell $inst INVx4_ASAP7_75t_R
    lappend replaced [get_full_name $inst]
}

# In shift mode the raw fabric reset is timed from the mean clock arrival, and
# its synchronizer's clock comes later, which missed removal by 12 ps at the
# fast corner. Two buffers delay the reset at the synchronizer's clears.
set sync_clears [get_pins -of_objects [get_cells {u_fabric_reset_sync.stage*}] -filter "name == RESETN"]
for {set step 0} {$step < 2} {incr step} {
    insert_buffer -buffer_cell $delay_buffer -load_pins $sync_clears \
        -buffer_name reset_delay_buffer -net_name reset_delay
}

set held {}
set added {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [string map {\\ {}} [$inst getName]] ni $replaced} {
        dict set held [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    } elseif {[[$inst getMaster] getType] eq "CORE"} {
        lappend added [$inst getName]
    }
}

# A hold buffer abutted to a held cell left the router no access to the pin
# between them, so each new cell keeps a free site on both sides.
if {[llength $added]} {
    set_placement_padding -instances [get_cells $added] -left 1 -right 1
}
detailed_placement
dict for {name status} $held {
    [$block findInst $name] setPlacementStatus $status
}

set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] \
            && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
    }
}

# Nets that took over the loads of a trimmed delay buffer
foreach name $::trimmed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set changed_nets $name $net }
}

# Nets that the router left with a violation are routed again too.
set drc_file [open $build_dir/route/drc_final.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $drc_file]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set changed_nets $name $net }
}
close $drc_file

dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO cells added: [expr {[dict size [cell_states]] - [dict size $before]}], nets routed again: [dict size $changed_nets]"
global_route -end_incremental

# ---------------------------------------------------------------------------
# Detailed route and fill
# ---------------------------------------------------------------------------
set trunk_nets [lmap net [get_nets {clk_core clock_trunk_* clock_htree_*}] { get_full_name $net }]
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -first_nets $trunk_nets

filler_placement $fill_cells
global_connect
check_placement -verbose
source $route_check_hook
set drc_file  [open $reports/drc_final.rpt]
set drc_count [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
puts "Router violations after fill: $drc_count"

write_db  $reports/$design.odb
write_def $reports/$design.def

# ---------------------------------------------------------------------------
# Reports on extracted parasitics
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $rc_rules
write_spef $reports/$design.spef
read_spef $reports/$design.spef
read_mode_constraints
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 > $reports/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $reports/hold_$corner.rpt
    report_checks -path_delay min -scenes shift_$corner -group_path_count 5 -digits 1 > $reports/shift_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
foreach scene [concat $corners [lmap corner $corners { string cat shift_ $corner }]] {
    puts [format "Scene %-10s setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area
clock_report clk_core slow $insertion_limit $skew_limit $reports/clock_core.rpt
