# ---------------------------------------------------------------------------
# power_report.tcl  Power of the layout under one run's activity
# ---------------------------------------------------------------------------

source flow/settings.tcl
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $lef_dir/$macro_master.lef
read_def $::env(POWER_DEF)

# ---------------------------------------------------------------------------
# Typical views
# ---------------------------------------------------------------------------
# Power is judged at the typical corner (0.7 V, 25 C), the corner of the
# sample buffer's only view. The slow corner's 100 C would let leakage set
# the idle figure.
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_TT_nldm_211120.lib.gz INVBUF_%_TT_nldm_220122.lib.gz OA_%_TT_nldm_211120.lib.gz
                   SIMPLE_%_TT_nldm_211120.lib.gz SEQ_%_TT_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[string map [list % $vt] $group]
    }
}
read_liberty $lib_dir/$macro_master.lib

# The timing constraints give the clock periods, drivers and loads.
read_sdc $sdc_func

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set_propagated_clock [all_clocks]
    puts "power_report: parasitics extracted from the routed layout ($::env(POWER_SPEF))"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "power_report: parasitics estimated from placement"
}

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6
