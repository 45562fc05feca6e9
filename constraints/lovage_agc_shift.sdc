# ---------------------------------------------------------------------------
# lovage_agc_shift.sdc  Scan shift mode constraints
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk_core   -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]

set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold  8  [get_clocks clk_fabric]

# ---------------------------------------------------------------------------
# Test pins
# ---------------------------------------------------------------------------
# scan_en is left free and timed below as a clk_core input, so that its tree is
# checked at the scan enable of every flop and the test input of every clock
# gate, for the last shift edge and for the capture edge that follows it.
# The crossings keep the exceptions of the common constraints in this mode.
# Both clock ports carry the tester clock here, and the fabric tree is some
# 200 ps shorter than the core tree, so a capture on both domains at once
# would race from fabric to core registers. Patterns capture one domain at a
# time across the crossings.

# test_mode bypasses the reset synchronizers, so both resets come straight from
# their ports and are timed as shift-clock inputs below.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] lovage_agc_common.sdc]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# Core-side ports. The last scan chain holds the fabric registers.
set core_scan_ports {scan_en}
for {set chain 0} {$chain < 43} {incr chain} {
    lappend core_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set fabric_scan_ports {scan_in[43] scan_out[43]}

set core_inputs  [get_ports -filter "direction == input" [concat {smp* res* rst_core_n} $core_scan_ports]]
set core_outputs [get_ports -filter "direction == output" [concat {gain* res*} $core_scan_ports]]
set_input_delay  {*}$core_outside -max 2500 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# Register bus, fabric reset and fabric scan chain
set fabric_inputs  [get_ports -filter "direction == input" [concat {ahb_* rst_fabric_n} $fabric_scan_ports]]
set fabric_outputs [get_ports -filter "direction == output" [concat {ahb_*} $fabric_scan_ports]]
set_input_delay  {*}$fabric_outside -max 2500 $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0    $fabric_inputs
set_output_delay {*}$fabric_outside -max 2500 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0    $fabric_outputs
