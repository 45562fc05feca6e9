# Lovage-AGC, release 1.2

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

This README describes release 1.2 as the present commit builds it. Release
1.1's RTL, with two mends (register fields read in one decision and the bus
state through a fabric reset, runs/28), is laid out by the flow, and the
pin-stage ECO of release 1.2 runs on that routed block, so every sample pin
has a register within 20 um of it and the block behaves as release 1.1 does
with the sample buses delayed by one core cycle (doc/release_1.2.rst,
doc/plan.rst chapter 10). The RTL and test changes of the ECO are patches in
`eco/`, which make applies to a copy of the sources, and the ECO is the
layout stage `eco/pin_stage.tcl`. Every figure below comes from runs 28 and
29, on the block that `make gds eco-gds THREADS=8` builds from commit
`c31c5cb`. Later commits change no input of that layout. Its power by
workload was measured by the own power-ratios check at the typical corner,
and `make eco-power` by corner and unit was not run on it.

Release 1.1 as it was signed off (runs 24 and 25, block of commit
`c7916c2`) is rebuilt with `git checkout c7916c2` and
`make gds views THREADS=8`. At this commit `make gds` builds release 1.1's
sources with the two mends, the start of the ECO, which has no sign-off of
its own. Release 1.0 is rebuilt with `git checkout e3fed4c` and
`make gds views THREADS=8`.

Release 1.2 is not signed off. The whole recorded sign-off run on this
block (runs/29, section 1) passed 27 checks, failed clocks and faults and
left one goal open. The clocks check failed only on two rows of
`signoff/pending` that no longer matched a miss, since the ICGx5 pin-stage
gates bring the clock slew to 49.6 ps, and the faults check on one fault
whose expected text named the overflow of the earlier start. Both are mended
in commit `43aabd7`. A run of `--only slack,clocks,goals,faults` on the
same block then passed slack, clocks (16 of 16) and faults (11 of 11), and
its goals check could not judge the goals whose figures come from checks
that it left out. The ECO's goal of at least +18.3 ps of
setup stays open at +10.6 ps, and the own check sample-setup fails (+70.9
ps against +100 ps). Release 1.1 stays signed off on its block of commit
`c7916c2` (runs 24, 25).

The outline is release 1.1's: a core of 278.21 x 198.72 um in a die of
282.53 x 203.04 um (57,364 um2). Each figure below names the check that made
it. Timing and power figures rest on the typical-only SRAM view, derated by
10% for timing, and are estimates. Flow figures are on the flow's extracted
wires.

| Target | Limit | Release 1.2 (runs 28, 29) | Source |
| --- | --- | --- | --- |
| clk_core setup, slow corner | 0.625 ns; 1.2: not below +18.3 ps | +10.6 ps at sign-off (run 29), below the goal; +7.6 ps by the flow | sign-off slack, goals |
| Setup of every path from a sample pin | +100 ps (1.2) | +70.9 ps by the flow, 49 of 291 paths below 100 ps | sample-setup |
| Hold, both modes, all corners | 0 ps | +6.6 ps at sign-off (run 29); +8.2 ps by the flow | sign-off slack |
| Router violations, global-route overflow | 0 | 0, 0 | check_route |
| Pin registers within 20 um of their pins | 291 (1.2) | 291, farthest 12.8 um | pin-distance |
| Cells of the start moved or removed | 0 (1.2) | 0, with 1,290 cells added | sign-off frozen |
| Port-register skew, func mode | 28 ps (1.2), 5% of the period | 26.2 / 15.8 / 19.4 ps at SS / TT / FF at sign-off (run 29); 19.5 / 17.0 / 17.9 ps by the flow | port-skew, sign-off clocks |
| Clock slew at register clock pins | 60 ps | 49.6 ps at the typical corner (run 29) | sign-off clocks |
| Core insertion delay | at most 380 ps | 370.0 ps routed | check_clock |
| Core clock skew, SRAM clock pins included | at most 60 ps | 44.8 ps routed | check_clock |
| Search cycles, last sample to record | 5,400 | 4,403 | sign-off bench, goals |
| Gain code after triggering sample | 12 cycles | 9 cycles, asserted in every run | bench, gain-table |
| Scan chains | at most 500 flops | 44 chains, at most 497, all shift intact on the routed netlist | scan-shift, check_floorplan |
| Flops behind clock gates | at least 92% | 99.84% of 19,524 routed | gated-share |
| SLVT share of cells | at most 32% | 18.61% of 129,076 standard cells | slvt-share |
| Utilization, 1.4:1 core | 62% | 61.6%, the start's placement and the ECO's cells | check_floorplan |
| Four-state reset, synthesized netlist | no unknown control output | pass, power-up run included | reset-xcheck |
| Engine and derotator input toggles, idle | 0 | 0 | idle-toggles |
| Idle, one-link power / full load (standard cells) | 18%, 48% | 14.7%, 43.3% of 58.32 mW (run 29) | power-ratios |
| Mutants caught (general, control) | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (run 29) | sign-off mutants |
| Line and branch coverage | 90% | 99.4% of lines, 99.2% of branches (run 29) | sign-off coverage |
| Static IR drop | 2.5% per rail | 1.93% (13.5 mV) on the worst rail (run 29) | sign-off ir |

## Status

Closed in this release: the two RTL mends, with the clip step size carried
with the clip trigger and DET_COUNT with the detection result, and a bus
state that no power-up value can carry through a fabric reset; two directed
cases of register writes across one decision in the test patch, which fail
on the RTL before the mend; the four-state reset run on the synthesized
netlist with a power-up run, which fails on the RTL before the mend; release
1.1's block laid out again from the mended RTL and the ECO run on it, with
its routed netlist proved equal to the patched RTL; the clock slew at the
pin-stage registers (49.6 ps); the port-register skew within 28 ps at every
corner at sign-off; CI holding the delivered configuration to coverage,
mutants, the early sign-off and the floorplan and scan check (a clean clone
passed `.ci/run` in 77 minutes, runs/29, section 3).

Open: the ECO's setup goal of +18.3 ps, +10.6 ps at sign-off, because
release 1.1's block from the mended RTL closes at +7.6 ps in the flow
(runs/28, section 2); the setup of the sample inputs, +70.9 ps with 49 of
291 paths below the release's +100 ps, which fell from run 26 when the
clock balance moved the fast corner's lead to the slow corner's skew;
the release run; four tracks of global-route overflow on
release 1.1's block, which the ECO's routing clears; chains of up to 497
flops against 500; the macro inputs' hold buffers; the placed instance
count above the plan's 80,000; two surviving mutants that no port can
show; test patterns that must capture one clock domain at a time across
the crossings; a transfer whose address phase ends while `rst_fabric_n` is
still low is held two cycles and refused, not held to the release, since
no register can tell such a hold from a power-up state (Interface
Specification, section 6.3).
doc/release_1.2.rst gives the limitations in full.

## Use

The test command, which CI runs from `.ci/run`, is

    make ci THREADS=8

It builds release 1.1's block at full size through detailed routing, its
ECO and GDS, and checks its floorplan and the equivalence of its routed
netlist with the RTL. It then builds release 1.2, the delivered block, as
the ECO on that block (`make eco-ci`), checks its routed database (wiring,
router violations, global-route overflow and slack, against
signoff/pending), holds it to the floorplan and scan targets with its own
chain table, runs the early sign-off on its DEF, proves its routed netlist
equal to the patched RTL, and runs the sign-off command's lock, design,
bench, coverage and mutant checks of its configuration with the patched
bench. `make ci-function` runs the function checks of release 1.1's
configuration, outside CI.

`make signoff` builds both blocks with their views and runs the whole
sign-off command with `--record` on release 1.2's configuration,
`signoff/lovage_agc_eco.toml`, and every own check on the ECO's build
(`make eco-checks`). `make signoff-1.1` runs release 1.1's configuration
on the block that this commit builds. The ECO's targets are `eco-sources` (the patched copy of the
RTL, bench and model in `build/lovage_agc_eco/src/`), `eco-synth`,
`eco-layout`, `eco-gds`, `eco-views`, `eco-early`, `eco-equivalence`,
`eco-checks` and `eco-power`. Release 1.1's targets are `synth`, `floorplan`, `pdn`, `place`,
`cts`, `route`, `eco`, `gds`, `views`, `picture`, `picture-routed`,
`power-sources`, `power` (idle, one-link and full-load power at the typical
and slow corners, by clock group and unit) and the own checks
`check_floorplan`, `check_route`, `check_clock`, `reset-xcheck`,
`gain-table`, `scan-shift`, `idle-toggles`, `gated-share`, `slvt-share`,
`power-ratios`, `pin-distance`, `port-skew` and `sample-setup`, each of which
`eco-checks` runs on the ECO. `make views` and `make eco-views` write the
hand-off views into `build/lovage_agc/views/` and
`build/lovage_agc_eco/views/`, and `make liberty-compare` compares the port
arcs of release 1.1's Liberty with its routed block's own timing. `build/`
holds every result and can be a link to a cache folder.

The project needs the installed sign-off command `signoff`, the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout
and Python 3. The synthesis, layout, simulation and equivalence tools and the
steps each one runs are described in tools/README.rst.

## Layout of the repository

| Folder | Content |
| --- | --- |
| rtl/ | SystemVerilog RTL of release 1.1 with its mends, one module per file |
| eco/ | Release 1.2: RTL and test patches, the ECO's layout stage, its make rules, checks and design description |
| model/ | Bit-exact reference model used by the testbench |
| tb/ | Top-level testbench and its SRAM and clock-gate models |
| tests/ | Benches and inputs of the own checks |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | Layout stages from floorplan to GDS |
| scripts/ | Own checks and generators |
| tools/ | Tool scripts, command lines and notes |
| signoff/ | Sign-off configuration and locked limits |
| doc/ | Plan, interface specification, design review, integration notes, release notes |
| runs/ | Runs table and run records |
