# ---------------------------------------------------------------------------
# views.tcl  Abstract, netlists and parasitics of the routed block
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl
set_thread_count $threads
read_db $build_dir/eco/$design.odb

set views $build_dir/views
file mkdir $views

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
# Every layer up to M7 is blocked over the whole die, and M8 and M9 stay free
# for the chip grid. The M7 straps are pins of the grid, so they come out as
# the VDD and VSS ports.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
write_verilog -remove_cells [list {*}$fill_cells $tap_master] $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_physical.v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The kit has one set of extraction rules, so the three corners get the same
# file. The extraction is set up as in the finish stage, with the libraries
# read and the platform's layer values. Without the libraries the extractor
# gave about half the wire resistance.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $rc_rules
foreach corner {slow typical fast} {
    write_spef $views/${design}_$corner.spef
}
