# ---------------------------------------------------------------------------
# synth.tcl  Synthesis of lovage_agc for the slow corner
# ---------------------------------------------------------------------------
# gatesyn tools/synth.tcl OUT_DIR SDC THREADS FILE_LIST

lassign $argv out_dir sdc_file threads file_list
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# LVT comes first and sets the units. The macro view comes last.
foreach vt {LVT RVT SLVT} {
    read_liberty -cache $out_dir/liberty_cache [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib

# Flops without a rising-edge scan twin stay out, so that the scan swap finds
# an SDFH cell for every register. Scan cells come in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------
# Registers keep their names, polarity and count until the outline is frozen,
# so that the register-level checks of the netlist can follow them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top lovage_agc [split [string trim [read [open $file_list]]] "\n"]

# ---------------------------------------------------------------------------
# Constraints and build
# ---------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc_file

# Always-enabled clock gates would otherwise be removed. The reset bypass
# cells must stay one selecting gate for the crossing check.
set_dont_touch [get_cells -hierarchical *u_icg]
set_dont_touch [get_cells -hierarchical {*u_raw_invert *u_mode_invert *u_select}]

# Load enables become clock gates, so that idle registers stop their clocks.
# The gate's test input is tied low here and taken to scan_en by the scan stitch.
# Registers behind a gate of the RTL keep their load enables, because a second
# gate level and its tree made those the latest sinks of the clock.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4 -not_behind_gates

# The inner stages and the clock-gating hints guide the equivalence check.
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
report_results
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
write_netlist $out_dir/lovage_agc.v
