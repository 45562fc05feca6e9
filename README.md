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

![Routed lovage_agc](doc/images/routed.png)

The design is not signed off. A first whole sign-off run on the routed
database (runs 09) was stopped before its verdict; of the checks it reached,
slack, corners, parasitics, power, placement, grid, macros, LVS, equivalence,
size, bench and coverage passed, and structure, crossings and electrical
failed on the items listed in signoff/pending. The figures below come from the flow's own reports of
commit `ea5e3ad` (runs 06 and 07) and from the bench, unless a row names
another source. Timing figures rest on the typical-only SRAM view derated by
10% and are estimates until the sign-off run.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| clk_core setup, slow corner | 0.625 ns | WNS +3.9 ps routed; sign-off slack passed | runs 07, 09 |
| Hold, slow and fast corners | 0 ps | +12.1 ps routed | runs 07 |
| Router violations | 0 | 0 | runs 07 |
| Core insertion delay | at most 380 ps | 363.7 ps routed | runs 07, clock check |
| Core clock skew | at most 60 ps | 53.2 ps routed | runs 07, clock check |
| Search cycles, last sample to record | 5,400 | 4,402 | bench workload |
| Gain code after triggering sample | 12 cycles | 8 cycles, asserted in every run | bench |
| Engines per lane | 16 to 64 | 16 | runs 01 |
| Placed instances | about 80,000 | 112,071 standard cells (taps excluded) | slvt-share check, placed |
| Utilization, 1.4:1 core | 62% | 61.4%, core 275.18 x 196.56 um | runs 05 |
| SLVT share of cells | at most 32% | 14.3% routed | own check |
| Flops behind clock gates | at least 92% | 94.0% | own check |
| Engine and derotator input toggles, idle | 0 | 0 | own check |
| Scan chains | at most 500 flops | 44 chains, at most 441 | runs 05, scan shift |
| Mutants caught (general, control) | 85%, 70% | 26 of 30, 20 of 20 | sign-off mutants |
| Line and branch coverage | 90% | 99.1%, 99.1% | sign-off coverage |
| Idle and one-link power ratios | 18% and 48% | not measured (runs 08) | |
| Static IR drop | 2.5% per rail | not measured | |

## Status

Closed: the specification (doc/), the RTL at full size, the reference model
and the self-checking testbench (twelve runs, all passing in the sign-off
bench check, with the mutant and coverage bars met), placement at the real
clock, scan stitching and the scan shift of every chain, the clock tree within
its insertion and skew limits, routing and a routed ECO with met timing by the
flow's reports, the GDS and hand-off views, the equivalence proof of the
placed netlist against the RTL, and the own checks for reset, scan shift, idle
toggles and cell shares.

Open: a complete sign-off run in both modes (gate-level simulation, DRC,
routing, IR, clocks and the constraint checks were not reached, and
structure, crossings and electrical failed), the power ratios (the check exists but
its first run annotated too few pins, see signoff/pending), RTL freeze, and
the placed instance count, which is above the plan's 80,000 even at the
lowest engine count. Four mutants of the general draw survive, three of which
change no output that the specification defines (runs and test notes in
tb/lovage_agc_tb.sv).

## Use

The test command, which CI runs from `.ci/run`, is

    make ci THREADS=8

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, then the flow at full size through detailed placement, the floorplan
check, the early sign-off of the placed design and the equivalence proof.
Other targets are `synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `gds`,
`eco`, `check_clock`, `picture` and the own checks `reset-xcheck`,
`scan-shift`, `idle-toggles`, `gated-share`, `slvt-share` and `power-ratios`.
`build/` holds every result and can be a link to a cache folder.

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
