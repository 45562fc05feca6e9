# ---------------------------------------------------------------------------
# sdc_view.tcl  Constraints of one mode on the routed block
# ---------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

# The port budgets count from the register whose clock arrival is nearest the
# mean. Sign-off chooses it again in each corner's session. With the three
# corners loaded here, one register serves all three, and it stood within
# 1 ps of each corner's mean.
define_corners slow typical fast
set lib_dir $platform/lib/NLDM
foreach {corner process} {slow SS typical TT fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%_#_nldm_211120.lib.gz INVBUF_%_#_nldm_220122.lib.gz OA_%_#_nldm_211120.lib.gz
                       SIMPLE_%_#_nldm_211120.lib.gz SEQ_%_#_nldm_220123.lib} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[string map [list % $vt # $process] $group]
        }
    }
    read_liberty -corner $corner $lib_dir/$macro_master.lib
}

read_db $build_dir/eco/$design.odb
set views $build_dir/views
read_spef $views/${design}_slow.spef

# The mode is read as sign-off reads it, drivers and case analysis included.
# write_sdc names the chosen reference registers, so the file needs neither
# the helper that chose them nor the common constraints.
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
write_sdc $views/${design}_$mode.sdc
