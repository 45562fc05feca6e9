.. ---------------------------------------------------------------------------
.. README.rst  Runs of lovage_agc and their figures
.. ---------------------------------------------------------------------------

========================
Lovage-AGC Runs
========================

1. Runs
=======

Each run that decided something has a record in this folder. Every run uses 5% derates
and the uncertainties of the specification. Overflow is that of global
placement up to run 05 and of global routing after it, in gcell edges over
the adjusted capacity. Area is the design area reported by the stage (cells,
taps and macros). n/a marks a figure that the run did not reach or did not
record.

The figures of each run are given in the following table. Timing is at the
slow corner with ideal clocks up to run 05 and with the built tree and
extracted parasitics from run 06 on, where hold is the worst of both corners.

======  =============================  ==============  ========  ===========  ========  ==========  =====  ===============
Run     Change                         Stage reached   WNS (ps)  TNS (ps)     Hold      Overflow    DRC    Area (um2)
======  =============================  ==============  ========  ===========  ========  ==========  =====  ===============
01      Trial syntheses                synthesis       n/a       n/a          n/a       n/a         n/a    n/a
02      First full RTL placement       detailed place  -160.6    -86,762.7    7.7       0.100       n/a    33,105 (70.3%)
03      scan_en at shift rate, ports   detailed place  -35.0     -3,866.6     n/a       n/a         n/a    33,311 (61.7%)
04      LVT scan flops                 detailed place  -13.6     -29.3        26.1      n/a         n/a    33,281 (61.7%)
05      make ci-flow                   detailed place  -24.9     -674.2       24.4      0.099       n/a    33,212 (61.4%)
06      Clock tree, reset bound        detailed route  -1.5      -1.5         -3.3      2 edges     1      35,726
07      Routed ECO                     ECO, GDS        3.9       0.0          12.1      5 edges     0      36,000
08      Power ratios, first run        failed          n/a       n/a          n/a       n/a         n/a    n/a
09      First whole sign-off run       stopped         met       n/a          met       n/a         n/a    n/a
10      Reset gate, port buffers       ECO, GDS        8.5       0.0          12.3      3 edges     0      35,849
11      Power ratios, sign-off run     stopped         n/a       n/a          n/a       n/a         n/a    n/a
12      Frozen outline, sign-off       ECO, GDS        3.9       0.0          12.0      0           0      35,979
13      ECO margins, first try         ECO, GDS        6.4       0.0          11.9      0           0      35,980
14      ECO for sign-off misses        ECO, GDS        5.0       0.0          12.0      0           0      35,978
15      Rebuild, power groups, views   ECO, GDS        5.0       0.0          12.0      0           1      35,978
16      SDC on wires, shift hold       ECO, GDS        16.5      0.0          12.1      0           n/a    36,379
17      Signals from M2                ECO, GDS        13.6      0.0          12.0      0           0      n/a
18      Gated front ends, port regs    ECO, GDS        15.3      0.0          10.7      0            n/a   36,852
19      Strap columns, clock trim      ECO, GDS        18.5      0.0          10.3      0           0      36,839
20      Port-gate leaf buffers         ECO, GDS        5.7       0.0          11.1      0           0      36,823
21      Clean rebuild, release run     ECO, GDS        5.7       0.0          11.1      0           0      36,823
22      Measures of release 1.0        clock tree      n/a       n/a          -35.9     n/a         n/a    n/a
23      Gated SRAMs, hold trials       ECO, GDS        23.6      0.0          12.0      1 edge      0      35,119
24      Release 1.1, sign-off          ECO, GDS        23.6      0.0          12.0      1 edge      0      35,119
25      Release run of release 1.1     ECO, GDS        23.6      0.0          12.0      1 edge      0      35,119
26      Release 1.2 pin-stage ECO      ECO, GDS        21.9      0.0          4.6       0           0      35,305
27      Release 1.2 sign-off           ECO, GDS        21.9      0.0          4.6       0           0      35,305
28      Mended RTL, ECO again          ECO, GDS        7.6       0.0          8.2       0           0      35,666
29      Release 1.2 sign-off, mended   ECO, GDS        7.6       0.0          8.2       0           0      35,666
30      Power-on bus, tap buffers      ECO, GDS        23.9      0.0          11.7      0           0      35,478
======  =============================  ==============  ========  ===========  ========  ==========  =====  ===============

2. Records
==========

- 01_trial_synthesis.rst: the trial syntheses that set ENGINES to 16 and
  turned on clock-gate inference.
- 02_first_placement.rst: the first placement of the full RTL and the faults
  that the scan stitch met.
- 03_scan_enable_and_outline.rst: scan_en timed at the shift rate in the
  flow, port buffers, and the outline derived from the placed area.
- 04_lvt_scan_flops.rst: LVT scan flops, and the worst paths by unit with the
  pipeline changes that would remove them.
- 05_ci_flow.rst: the CI flow target with the early sign-off run and the
  equivalence proof.
- 06_clock_tree_and_reset_bound.rst: the clock insertion delay and the bound
  on the raw resets, taken from 469 ps to 367 ps routed.
- 07_routed_eco.rst: the ECO stage on the routed database and the GDS.
- 08_power_ratios.rst: the first run of the power-ratio check, which failed
  on its own activity bar.
- 09_first_signoff_run.rst: the first whole sign-off run, stopped after 28
  minutes, with the checks that it reached.
- 10_reset_gate_and_reroute.rst: the reset bypass gate, held port buffers,
  the north pins moved off the SRAM corner, and the routing faults on the
  way.
- 11_power_ratios_and_second_signoff.rst: the first measured power ratios
  and a second whole sign-off run, stopped when the outline changed.
- 12_rtl_freeze.rst: the outline derived again at RTL freeze, and the whole
  sign-off run on it.
- 14_eco_slew_and_removal.rst: the ECO for the slew, removal and setup misses
  of run 12, with run 13 as a first attempt.
- 15_power_groups_and_views.rst: the block rebuilt on a new build machine,
  its power by clock group and unit, and the hand-off views.
- 16_port_timing_and_shift_mode.rst: why the flow read port paths 10 ps better
  than sign-off, one SDC per mode, and the shift-mode hold step.
- 17_v0_enclosure.rst: the V0.M1.AUX.3 marker traced to M1 routing across pin
  stubs, and signals routed from M2.
- 18_gated_front_ends.rst: gates of the RTL for every front-end and lane
  register, the port registers, three variants of the gate placement, and
  the recorded whole sign-off run.
- 19_ir_and_insertion.rst: tree buffers between the supply straps, the
  delay buffers of the clock branches trimmed on routed wires, the M5 pitch
  halved, and the recorded whole sign-off run.
- 20_port_gate_buffers.rst: a leaf buffer for each sample-port gate, which
  brought the port-register skew at the fast corner within its limit, and
  the recorded whole sign-off run.
- 21_release.rst: the block rebuilt from a clean checkout equal to run 20's,
  its own checks, and the release sign-off run.
- 22_release_1_0_power_and_area.rst: release 1.0's sample-buffer power, the
  accesses of one macro, the hold buffers by endpoint with their slack before
  repair, and the front-end registers that keep a load-enable multiplexer.
- 23_gated_buffers_and_hold_trials.rst: the sample-buffer gates, the gates by
  pipeline stage and the trials of the hold fixes: macro lead, hold cells and
  scan order by clock arrival.
- 24_release_1_1.rst: release 1.1's block from a clean checkout, its
  recorded sign-off run, the paths from scan_en in shift mode, its power
  against release 1.0 and its own checks.
- 25_release_1_1_release_run.rst: the release sign-off run on release 1.1's
  block, the own checks from a clean checkout, the Liberty views compared
  with the routed block, and release 1.0 rebuilt from its commit.
- 26_pin_stage_eco.rst: release 1.1 rebuilt from its sources, the ECO that
  adds the sample-pin stage on its routed block, its ten trials and the
  strobe paths to the new clock gates.
- 27_release_1_2_signoff.rst: the recorded sign-off run on the ECO's block,
  the own checks on it, and its power against release 1.1.
- 28_mended_rtl.rst: the two RTL mends and their tests, the forms of the bus
  mend, the synthesis of the mended RTL, and the ECO on release 1.1's new
  block.
- 29_release_1_2_signoff_mended.rst: the recorded sign-off run and the own
  checks on that block, and CI from a clean clone.
- 30_power_on_bus_and_tree.rst: the bus state at a power-on reset and its
  forms, the port gates and tap buffers of the clock tree, the pin inputs'
  hold cells and strobe repeaters, and the recorded sign-off run and own
  checks on the resulting block.
