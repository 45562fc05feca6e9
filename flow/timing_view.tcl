# ---------------------------------------------------------------------------
# timing_view.tcl  Liberty view of the routed block at one corner
# ---------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

# One corner a session, since with several loaded the fast view took the slow
# clock-to-output delays.
set corner  $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_#_nldm_211120.lib.gz INVBUF_%_#_nldm_220122.lib.gz OA_%_#_nldm_211120.lib.gz
                   SIMPLE_%_#_nldm_211120.lib.gz SEQ_%_#_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[string map [list % $vt # $process] $group]
    }
}
read_liberty $lib_dir/$macro_master.lib

read_db $build_dir/eco/$design.odb
set views $build_dir/views

read_spef $views/${design}_$corner.spef

# The constraints leave the port drivers out of a timing view. They are read
# on the wires, because the port budgets count from the register nearest the
# mean clock arrival as the SDC is read.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# The model keeps the 5% derates in its setup and hold values but leaves them
# out of its clock-to-output and insertion delays, which the top derates again.
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
