# ---------------------------------------------------------------------------
# settings.tcl  Flow settings of lovage_agc by stage
# ---------------------------------------------------------------------------

set design      lovage_agc
set build_dir   [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/lovage_agc"}]
set threads     [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set sdc_func    constraints/lovage_agc_func.sdc
set sdc_shift   constraints/lovage_agc_shift.sdc
set platform    $::env(FLOW_HOME)/platforms/asap7

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The core width is the sizing figure. The height follows from the aspect
# ratio on a 2.16 um step, which is both eight rows and 45 M4 tracks, so that
# the north macros sit flush with the core edge and on the M4 pin grid.
# At RTL freeze the cells, taps and macros cover 34,143 um2 after repair and
# legalization, which asks for 55,069 um2 at 62%, or 277.66 x 198.33 um. The
# step rounds the height to 92 steps, 198.72 um, and the width to 278.21 um
# (61.8%).
set core_width         277.66
set core_aspect        1.4
set core_height_step   2.16
set core_margin        2.16
set site               asap7sc7p5t
set target_utilization 62.0

# Macro plan, west to east in microns from the core's west edge. The west
# strip keeps its share of the core width. The link channels hold the same
# capture logic at any outline and stay above the 14 um that taps need.
# Columns of adjacent links stand four sites apart, since abutting macros
# leave 20 nm between their M4 obstructions, under the 72 nm that wide M4
# metal needs.
set macro_master       fakeram_256x128
set macro_pattern      {gen_link*.u_capture.gen_chain*.u_ram.u_macro}
set west_strip         21.3
set link_channel       15.0
set link_spacing       0.216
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
set north_pin_margin   10.0

# Routing
# The detailed router keeps its wires on M2 and above and uses M1 only to
# reach pins. An M1 wire that ran across an input pin's short stub covered
# the cell's V0 beyond both of its edges, which breaks the kit's V0.M1.AUX.3.
set min_routing_layer  M2
set max_routing_layer  M7
set signal_layers      M2-M7
set clock_layers       M4-M7

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set rail_width         0.018
set rail_pitch         0.54
# The M5 straps carry each row's rail current up through one via stack a
# crossing. At 5.4 um the clock buffers at a tap drew 0.19 mW through the two
# nearest stacks, for a static VSS drop of 2.73% (run 19); at 2.7 um each
# strap column serves half the rail length.
set m5_width           0.12
set m5_pitch           2.7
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
# A chain holds at most 500 flops with 10% to spare.
set scan_chains        44
set scan_max_length    450
set scan_enable_port   scan_en
set scan_in_pattern    scan_in*
set scan_out_pattern   scan_out*
set scan_bin_height    10.8
set sync_max_stages    4
set scan_fanout        24
set scan_buffer        BUFx12f_ASAP7_75t_L
set scan_out_buffer    BUFx2_ASAP7_75t_L

# Once the clock tree stands, each window of consecutive chain units is
# reordered from the latest clock arrival to the earliest. Arrivals within
# one step keep their stitched order.
set scan_order_window  16
set scan_order_corner  fast
set scan_order_step    1

# Scan flops come in LVT, the main flavour. Synthesis leaves most registers in
# RVT, whose scan twin is about 30 ps slower from clock to QN and needs about
# 12 ps more setup at the slow corner, on every path of the core.
set scan_flavour       L

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density      0.62
set place_pad          1
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDFL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set max_fanout         32
# The kit's hold cells in RVT, with their delay in ps at a small load at the
# fast and the slow corner (flow/hold_cells.tcl)
set hold_cell_delays   {HB1xp67_ASAP7_75t_R 15 HB2xp67_ASAP7_75t_R 22 HB3xp67_ASAP7_75t_R 29 HB4xp67_ASAP7_75t_R 38}
set hold_cell_slow     {HB1xp67_ASAP7_75t_R 28 HB2xp67_ASAP7_75t_R 42 HB3xp67_ASAP7_75t_R 58 HB4xp67_ASAP7_75t_R 75}
set hold_cell_setup    20
set hold_cell_spare    4
set setup_margin       0
# From the clock tree on, setup repair aims past zero by the goal that the
# routed block must keep at sign-off, because these are the last stages in
# which the repair can still move and size cells of the start. The eco stage
# aims further, but can only size cells in place.
set tree_setup_margin  20

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Times are in ps, the unit of the SDC and the libraries.
# The tree's buffers are SLVT, which are about a fifth faster than LVT at the
# slow corner. The insertion limit needs that speed, and the tree's few
# thousand cells stay well inside the SLVT share.
set corners            {slow fast}
set trunk_buffer       BUFx16f_ASAP7_75t_SL
set htree_buffer       BUFx16f_ASAP7_75t_SL
# Each tap drives 40 to 60 gates and leaf buffers, up to 140 fF, and with a
# BUFx16f the gates at the tap saw 100 ps of slew and the latest unpadded
# branch came within 1 ps of the insertion limit.
set tap_buffer         BUFx24_ASAP7_75t_SL
set leaf_buffers       {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set trunk_step         110.0
set htree_levels       2
set tap_gate_sinks     64
set gate_copy_loads    32
set trunk_layers       M6-M7
set clock_rule         clock_wide
set clock_rule_width   0.16
set clock_rule_space   0.144
set clock_rc_layer     M5
set clock_max_skew     25
set delay_buffer       BUFx2_ASAP7_75t_L
set delay_step         20
set sram_gate          ICGx3_ASAP7_75t_SL
# SRAM branches are balanced this far ahead of the register branches, for
# the macros' hold. At 40 the routed skew on run 20's placement came to
# 59.9 ps.
set sram_lead          30
set balance_tolerance  8
set balance_rounds     3
set hold_margin        10
set insertion_limit    380
set skew_limit         60
set clock_routing_hook tools/clock_routing.tcl

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Global routing overflowed by one track at two gcell edges above the corners
# of the north macros, with 0.2 on M4 and 0.1 on M6, where detailed routing
# had room to spare.
set route_adjustment   {M2 0.4 M3 0.35 M4 0.2 M5 0.15 M6 0.1 M7 0.1}
set fill_cells         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set rc_rules           $platform/rcx_patterns.rules
set route_check_hook   tools/route_checks.tcl

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
set picture_draw_width 3600
