# ---------------------------------------------------------------------------
# finish.tcl  Hand-off views of the routed block
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
set_thread_count $threads
read_db $build_dir/eco/$design.odb
source $platform/setRC.tcl

set views $build_dir/finish
file mkdir $views

# ---------------------------------------------------------------------------
# Layout, abstract and netlist
# ---------------------------------------------------------------------------
write_def $views/$design.def
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog -remove_cells [list {*}$fill_cells $tap_master] $views/$design.v

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------
# The kit has one set of extraction rules, so both corners get the same
# parasitics. Each corner still has its own file for the timing views.
extract_parasitics -ext_model_file $rc_rules
foreach corner $corners {
    write_spef $views/${design}_$corner.spef
}

# The SDC is read on the extracted wires, since the port budgets count from
# the register nearest the mean clock arrival as it is read.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
write_sdc $views/$design.sdc

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# The layouts of the cells are merged into the routed DEF by KLayout, with the
# platform's layer map. The sample buffers have no layout and stay empty cells.
set python    [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set cell_lefs [lmap tag {L R SL} { file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef }]
set cell_gds  [lmap tag {L R SL} { file join $platform gds asap7sc7p5t_28_${tag}_220121a.gds }]
exec $python scripts/stream_gds.py \
    --def $views/$design.def \
    --lyt $platform/KLayout/asap7.lyt \
    --lef $lef_dir/asap7_tech_1x_201209.lef {*}$cell_lefs $lef_dir/$macro_master.lef \
    --gds {*}$cell_gds \
    --allow-empty ^$macro_master\$ \
    --out $views/$design.gds >@ stdout 2>@ stderr
