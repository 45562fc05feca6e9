# ---------------------------------------------------------------------------
# corners.tcl  Views at the slow and fast corners
# ---------------------------------------------------------------------------

define_corners slow fast

set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $lef_dir/$macro_master.lef

foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%_#_nldm_211120.lib.gz INVBUF_%_#_nldm_220122.lib.gz OA_%_#_nldm_211120.lib.gz
                       SIMPLE_%_#_nldm_211120.lib.gz SEQ_%_#_nldm_220123.lib} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[string map [list % $vt # $process] $group]
        }
    }

    # The sample buffer has a typical view only. The SDC derates it at both corners.
    read_liberty -corner $corner $lib_dir/$macro_master.lib
}
