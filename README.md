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

The design is not signed off. RTL is frozen at commit `590240a` and the
outline at commit `a0c5167`: a core of 278.21 x 198.72 um in a die of
282.53 x 203.04 um (57,364 um2). The last whole sign-off run (run 12, on the
block built from `a0c5167`) passed 25 checks and failed slack, electrical,
DRC and record. The ECO stage of run 14 (commit `c5faf89`) closed the slew and
removal misses; a setup miss of a few picoseconds on port paths remains, as
listed in signoff/pending. The figures below come from runs 12 and 14
(runs/), from the flow's own reports, the project's checks and the sign-off
command, as each row names. Timing figures rest on the typical-only SRAM view
derated by 10% and are estimates.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| clk_core setup, slow corner | 0.625 ns | -6.3 ps at sign-off on 10 port-input endpoints; +5.0 ps by the flow | runs 14, sign-off slack |
| Hold and removal, all corners | 0 ps | met at sign-off; +12.0 ps by the flow | runs 14, sign-off slack |
| Router violations, global-route overflow | 0 | 0, 0 | runs 14, check_route |
| Max slew and capacitance | Liberty limits | met | runs 14, sign-off electrical |
| Core insertion delay | at most 380 ps | 363.1 ps routed | runs 14, flow clock report |
| Core clock skew | at most 60 ps | 38.2 ps routed | runs 14, flow clock report |
| Search cycles, last sample to record | 5,400 | 4,402 | bench workload |
| Gain code after triggering sample | 12 cycles | 8 cycles, asserted in every run | bench |
| Engines per lane | 16 to 64 | 16 | runs 01 |
| Placed instances | about 80,000 | 129,412 standard cells routed (taps and fill excluded) | runs 12, slvt-share |
| Utilization, 1.4:1 core | 62% | 61.8% placed | runs 12, check_floorplan |
| SLVT share of cells | at most 32% | 13.65% routed | runs 12, slvt-share |
| Flops behind clock gates | at least 92% | 93.4% routed | runs 12, gated-share |
| Engine and derotator input toggles, idle | 0 | 0 | runs 12, idle-toggles |
| Scan chains | at most 500 flops | 44 chains, at most 441, all shift intact on the routed netlist | runs 12, scan-shift |
| Idle power / full load (standard cells) | at most 18% | 30.1%, missed | runs 12, power-ratios |
| One link / full load (standard cells) | at most 48% | 53.2%, missed | runs 12, power-ratios |
| Mutants caught (general, control) | 85%, 70% | 28 of 30, 20 of 20 | runs 12, sign-off mutants |
| Line and branch coverage | 90% | passed | runs 12, sign-off coverage |
| Static IR drop | 2.5% per rail | 2.17% (15.2 mV), feed points at an assumed chip grid | runs 12, sign-off ir |

## Status

Closed: the specification (doc/), the RTL at full size and its freeze, the
reference model and the self-checking testbench (twelve runs), placement,
scan stitching and the scan shift of every chain on the routed netlist, the
clock tree within its insertion and skew limits, routing with no overflow and
no router violation, the routed ECO, GDS and the hand-off views (GDS, LEF,
Liberty at the slow and fast corners, netlist, SPEF, SDC), the equivalence
proof of the routed netlist against the RTL, and the own checks for reset,
scan shift, idle toggles, cell shares, clock and floorplan. CI builds the
block at full size through detailed routing.

Open: a setup miss of up to 6.3 ps at sign-off on port-input paths that the
flow reads as met, one DRC marker (V0.M1.AUX.3) in runs 12 and 14, a whole sign-off run with `--record` on the final database,
the power ratios, which miss because the clock tree above the leaf
gates keeps running in idle (runs 11 and 12, signoff/pending), and the placed
instance count, which is above the plan's 80,000 even at the lowest engine
count. Two mutants of the general draw survive; neither can change an output
that the specification defines (runs 12).

## Use

The test command, which CI runs from `.ci/run`, is

    make ci THREADS=8

It builds the block at full size through detailed routing, the ECO and GDS,
then checks the floorplan, the routed database (wiring, router violations and
slack, against signoff/pending), the early sign-off of the placed design and
the equivalence of the routed netlist, and last runs the sign-off command's
lock, design, bench, coverage and mutant checks. `make signoff` rebuilds the
block, writes the views and runs the whole sign-off command and every own
check. Other targets are `synth`, `floorplan`, `pdn`, `place`, `cts`,
`route`, `eco`, `gds`, `views`, `picture`, `picture-routed`,
`power-sources` and the own checks `check_floorplan`, `check_route`,
`check_clock`, `reset-xcheck`, `scan-shift`, `idle-toggles`, `gated-share`,
`slvt-share` and `power-ratios`.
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
