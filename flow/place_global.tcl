# ---------------------------------------------------------------------------
# place_global.tcl  First global placement, ahead of scan stitching
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/scan_swap/$design.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_dont_use $dont_use_cells

global_placement -timing_driven \
    -density $place_density \
    -pad_left $place_pad \
    -pad_right $place_pad

estimate_parasitics -placement
report_worst_slack -max
report_tns

file mkdir $build_dir/place_global
write_db $build_dir/place_global/$design.odb
