# ---------------------------------------------------------------------------
# libraries.tcl  Technology, cell and macro views at the slow corner
# ---------------------------------------------------------------------------

set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $lef_dir/$macro_master.lef

foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                   SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[string map [list % $vt] $group]
    }
}
read_liberty $lib_dir/$macro_master.lib
