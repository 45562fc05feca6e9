# ---------------------------------------------------------------------------
# settings.tcl  Flow settings of lovage_agc by stage
# ---------------------------------------------------------------------------

set design      lovage_agc
set build_dir   [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/lovage_agc"}]
set threads     [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set sdc_func    constraints/lovage_agc_func.sdc
set platform    $::env(FLOW_HOME)/platforms/asap7

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The core width is the sizing figure. The height follows from the aspect
# ratio on a 2.16 um step, which is both eight rows and 45 M4 tracks, so that
# the north macros sit flush with the core edge and on the M4 pin grid.
set core_width         258.0
set core_aspect        1.4
set core_height_step   2.16
set core_margin        2.16
set site               asap7sc7p5t
set target_utilization 62.0

# Macro plan, west to east in microns from the core's west edge
set macro_master       fakeram_256x128
set macro_pattern      {gen_link*.u_capture.gen_chain*.u_ram.u_macro}
set west_strip         20.0
set link_channel       15.0
set link_spacing       0.0
set macro_halo_x       0.5
set macro_halo_y       0.54
set tap_master         TAPCELL_ASAP7_75t_L
set tap_distance       25

# Pins by edge
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pins_west          {smp* gain*}
set pins_east          {res*}
set pins_north         {ahb_* scan_* test_mode}
set pins_north_east    {clk_fabric rst_fabric_n}
set pins_south_east    {clk_core rst_core_n}
set corner_pin_span    6.0

# Routing
set min_routing_layer  M1
set max_routing_layer  M7
set signal_layers      M2-M7
set clock_layers       M4-M7

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set rail_width         0.018
set rail_pitch         0.54
set m5_width           0.12
set m5_pitch           5.4
set m5_offset          0.3
set m6_width           0.288
set m6_pitch           5.4
set m6_offset          0.513
set m7_width           0.544
set m7_pitch           10.8
set m7_offset          2.0
set macro_m5_width     0.12
set macro_m5_pitch     2.16
set macro_m5_offset    1.0
set m67_cut_pitch      {0.078 0.078}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_chains        44
set scan_max_length    500
set scan_enable_port   scan_en
set scan_in_pattern    scan_in*
set scan_out_pattern   scan_out*
set scan_bin_height    10.8
set sync_max_stages    4
set scan_fanout        24
set scan_buffer        BUFx12f_ASAP7_75t_L
set scan_out_buffer    BUFx2_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density      0.62
set place_pad          1
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDFL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set max_fanout         32
set setup_margin       0
