# ---------------------------------------------------------------------------
# lovage_agc_func.sdc  Functional mode constraints
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk_core   -period 625  [get_ports clk_core]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]

set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold  8  [get_clocks clk_fabric]

# ---------------------------------------------------------------------------
# Test pins
# ---------------------------------------------------------------------------
# test_mode is low in functional operation, which keeps the reset synchronizer
# bypass out of the functional timing.
set_case_analysis 0 [get_ports test_mode]

# scan_en is low in functional operation, so the crossing analysis sees the
# functional paths alone. Shift paths are timed and repaired in shift mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lovage_agc_common.sdc]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# Samples
set_input_delay  {*}$core_outside -max 250 [get_ports {smp*}]
set_input_delay  {*}$core_outside -min 0   [get_ports {smp*}]

# Gain codes
set_output_delay {*}$core_outside -max 280 [get_ports {gain*}]
set_output_delay {*}$core_outside -min 0   [get_ports {gain*}]

# Result records
set_input_delay  {*}$core_outside -max 310 [get_ports -filter "direction == input" {res*}]
set_input_delay  {*}$core_outside -min 0   [get_ports -filter "direction == input" {res*}]
set_output_delay {*}$core_outside -max 310 [get_ports -filter "direction == output" {res*}]
set_output_delay {*}$core_outside -min 0   [get_ports -filter "direction == output" {res*}]

# Register bus
set_input_delay  {*}$fabric_outside -max 1250 [get_ports -filter "direction == input" {ahb_*}]
set_input_delay  {*}$fabric_outside -min 0    [get_ports -filter "direction == input" {ahb_*}]
set_output_delay {*}$fabric_outside -max 1250 [get_ports -filter "direction == output" {ahb_*}]
set_output_delay {*}$fabric_outside -min 0    [get_ports -filter "direction == output" {ahb_*}]

# Scan ports at 20% of their chain's clock period. The last chain holds the
# fabric registers, so its ports are timed against clk_fabric.
set core_scan_ports {scan_en}
for {set chain 0} {$chain < 43} {incr chain} {
    lappend core_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set fabric_scan_ports {scan_in[43] scan_out[43]}

set_input_delay  {*}$core_outside   -max 125 [get_ports -filter "direction == input" $core_scan_ports]
set_input_delay  {*}$core_outside   -min 0   [get_ports -filter "direction == input" $core_scan_ports]
set_output_delay {*}$core_outside   -max 125 [get_ports -filter "direction == output" $core_scan_ports]
set_output_delay {*}$core_outside   -min 0   [get_ports -filter "direction == output" $core_scan_ports]
set_input_delay  {*}$fabric_outside -max 500 [get_ports -filter "direction == input" $fabric_scan_ports]
set_input_delay  {*}$fabric_outside -min 0   [get_ports -filter "direction == input" $fabric_scan_ports]
set_output_delay {*}$fabric_outside -max 500 [get_ports -filter "direction == output" $fabric_scan_ports]
set_output_delay {*}$fabric_outside -min 0   [get_ports -filter "direction == output" $fabric_scan_ports]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------
# The raw resets keep no phase to either clock, so their delays count from the
# clock edge itself and not from the mean register arrival of the tree.
set reset_ports [get_ports {rst_core_n rst_fabric_n}]
set_input_delay 0 -clock clk_core   [get_ports rst_core_n]
set_input_delay 0 -clock clk_fabric [get_ports rst_fabric_n]

# The raw resets reach only the asynchronous clears of the reset synchronizers
# and of the core-in-reset flag while test_mode is low. Their release is
# synchronized, so the path is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency 625 -from $reset_ports
set_false_path -hold -from $reset_ports
