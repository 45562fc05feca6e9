# Lovage-AGC

Lovage-AGC is the preamble AGC and timing pre-settler of a three-link Wi-Fi 7
access point. For each of three radios it buffers four receive chains of
12-bit I/Q samples at 80 Msps, steps the RF gain of every chain through a
32-entry table within 12 cycles of the triggering sample, estimates the coarse
carrier frequency offset, and replays the buffered samples, derotated, through
a lane of correlation engines that finds the start of the L-LTF. A sorted list
of the eight best timing hypotheses and a first-path rule give a 64-bit record
for the demodulator. The block is hardened flat on ASAP7 as `lovage_agc` at
1.6 GHz, with twelve 256x128 sample-buffer SRAMs and an AHB-Lite register bus
on a 400 MHz fabric clock.

![Placed lovage_agc](doc/images/placed.png)

The design is not signed off. The figures below come from commit `e56a8ce`
unless a row names another run.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| clk_core period | 0.625 ns | WNS -24.9 ps after placement, ideal clocks | runs 05 |
| Search cycles, last sample to record | 5,400 | 4,402 | bench workload |
| Gain code after triggering sample | 12 cycles | 8 cycles, asserted in every bench run | bench |
| Engines per lane | 16 to 64 | 16 | runs 01 |
| Placed instances | about 80,000 | 102,344 (taps excluded) | runs 05 |
| Utilization, 1.4:1 core | 62% | 61.4%, core 275.18 x 196.56 um | runs 05 |
| SLVT share of cells | at most 32% | 9.1% (placed) | own check |
| Flops behind clock gates | at least 92% | 89.7% before the gain-table and configuration gates; not measured since | own check |
| Engine and derotator input toggles, idle | 0 | 0 | own check |
| Scan chains | at most 500 flops | 44 chains, at most 441 | runs 05 |
| Core insertion delay | at most 380 ps | 469 ps routed (open) | clock check |
| Core clock skew | at most 60 ps | 43 ps routed | clock check |
| Idle and one-link power ratios | 18% and 48% | not measured yet | |
| Static IR drop | 2.5% per rail | not measured yet | |

## Status

Closed: the specification (doc/), the RTL at full size, the reference model
and the self-checking testbench (eight runs, all passing in the sign-off bench
check), coverage, placement at the real clock within 5% of the period, scan
stitching, the equivalence proof of the placed netlist against the RTL, and
the own checks for reset, scan shift, idle toggles and cell shares.

Open: the mutant bar (21 of 30 caught in the general draw, listed in
tb/pending), the clock insertion delay, routing without violations, the power
ratios, IR drop and a whole sign-off run in both modes.

## Use

The test command, which CI runs from `.ci/run`, is

    make ci THREADS=8

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, then the flow at full size through detailed placement, the floorplan
check, the early sign-off of the placed design and the equivalence proof.
Other targets are `synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `gds`,
`check_clock`, `picture` and the own checks `reset-xcheck`, `scan-shift`,
`idle-toggles`, `gated-share` and `slvt-share`. `build/` holds every result
and can be a link to a cache folder.

The project needs the installed sign-off command `signoff`, the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout
and Python 3. The synthesis, layout, simulation and equivalence tools and the
steps each one runs are described in tools/README.rst.

## Layout of the repository

| Folder | Content |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | Bit-exact reference model used by the testbench |
| tb/ | Top-level testbench and its SRAM and clock-gate models |
| tests/ | Benches and inputs of the own checks |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | Layout stages from floorplan to GDS |
| scripts/ | Own checks and generators |
| tools/ | Tool scripts, command lines and notes |
| signoff/ | Sign-off configuration and locked limits |
| doc/ | Plan, interface specification, design review |
| runs/ | Runs table and run records |
