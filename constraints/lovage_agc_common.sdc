# ---------------------------------------------------------------------------
# lovage_agc_common.sdc  Derates, drivers, loads and crossings of both modes
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The sample buffer has a typical view only, so it gets twice the cell margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
# Timing views leave the drivers out, because the model would otherwise count
# the driving cell into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core clk_fabric}]
}
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
proc held_registers {clock} {
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        if {[string match {u_reg_bus.*held_*} [get_full_name $cell]]} { lappend found $cell }
    }
    return $found
}
set write_held        [held_registers clk_fabric]
set status_held       [held_registers clk_core]
set sync_first_inputs [get_pins -of_objects [get_cells {*_sync.stage[0]* *_flag.stage[0]*}] -filter "name == D"]

# Register writes: the held address and data stay still from the request toggle
# until the acknowledge, and clk_core samples them only after the toggle has
# passed its synchronizer. One core period bounds their skew to the toggle.
set_max_delay -ignore_clock_latency 625 -from $write_held -to [get_clocks clk_core]
set_false_path -hold -from $write_held -to [get_clocks clk_core]

# Status snapshots: the held status stays still until the synchronized
# acknowledge lets clk_fabric read it. One core period bounds their skew.
set_max_delay -ignore_clock_latency 625 -from $status_held -to [get_clocks clk_fabric]
set_false_path -hold -from $status_held -to [get_clocks clk_fabric]

# Request and acknowledge toggles into the first synchronizer stages. The bound
# keeps the toggle within one core period of the held data it qualifies.
set_max_delay -ignore_clock_latency 625 -from [get_clocks clk_fabric] -to $sync_first_inputs
set_false_path -hold -from [get_clocks clk_fabric] -to $sync_first_inputs
set_max_delay -ignore_clock_latency 625 -from [get_clocks clk_core] -to $sync_first_inputs
set_false_path -hold -from [get_clocks clk_core] -to $sync_first_inputs
