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
1.1's RTL, with its mends (register fields read in one decision, runs/28,
and the bus state through a fabric reset and a power-on reset, runs/30), is
laid out by the flow, and the pin-stage ECO of release 1.2 runs on that
routed block, so every sample pin has a register within 20 um of it and the
block behaves as release 1.1 does with the sample buses delayed by one core
cycle (doc/release_1.2.rst, doc/plan.rst chapter 10). The RTL and test
changes of the ECO are patches in `eco/`, which make applies to a copy of
the sources, and the ECO is the layout stage `eco/pin_stage.tcl`. Every
figure below comes from run 30, on the block that
`make gds eco-gds THREADS=8` builds from commit `d935d0a`. Later commits
change no input of that layout. Its power by workload was measured by the
own power-ratios check at the typical corner, and `make eco-power` by corner
and unit was not run on it.

Release 1.1 as it was signed off (runs 24 and 25, block of commit
`c7916c2`) is rebuilt with `git checkout c7916c2` and
`make gds views THREADS=8`. At this commit `make gds` builds release 1.1's
sources with the mends, the start of the ECO, which has no sign-off of its
own. Release 1.0 is rebuilt with `git checkout e3fed4c` and
`make gds views THREADS=8`. No ECO script or patch of an earlier block was
dropped, since the present block needs every one.

The whole recorded sign-off run on this block passed every check
(SIGNOFF PASS, 30 passed, runs/30, section 3), the ECO's setup goal
included. Release 1.2 is still not signed off, because the own check
sample-setup misses the release's +100 ps by 1.5 ps on one path (+98.5 ps
from `smp2_data[37]`). The miss stands in `signoff/pending` with its
figure. Every other own check passes. Release 1.1 stays signed off on its block of commit
`c7916c2` (runs 24, 25).

The outline is release 1.1's: a core of 278.21 x 198.72 um in a die of
282.53 x 203.04 um (57,364 um2). Each figure below names the check that made
it. Timing and power figures rest on the typical-only SRAM view, derated by
10% for timing, and are estimates. Flow figures are on the flow's extracted
wires.

| Target | Limit | Release 1.2 (run 30) | Source |
| --- | --- | --- | --- |
| clk_core setup, slow corner | 0.625 ns; 1.2: not below +18.3 ps | +26.2 ps at sign-off; +23.9 ps by the flow | sign-off slack, goals |
| Setup of every path from a sample pin | +100 ps (1.2) | +98.5 ps (`smp2_data[37]`), 1 of 291 paths below 100 ps, by the flow | sample-setup |
| Hold, both modes, all corners | 0 ps | +5.0 ps at sign-off; +11.7 ps by the flow | sign-off slack |
| Router violations, global-route overflow | 0 | 0, 0 | check_route |
| Pin registers within 20 um of their pins | 291 (1.2) | 291, farthest 15.6 um | pin-distance |
| Cells of the start moved or removed | 0 (1.2) | 0, with 1,433 cells added | sign-off frozen |
| Port-register skew, func mode | 28 ps (1.2), 5% of the period | 16.0 / 16.2 / 18.4 ps at SS / TT / FF at sign-off; 13.9 / 11.4 / 11.9 ps by the flow | port-skew, sign-off clocks |
| Clock slew at register clock pins | 60 ps | 42.9 ps at the typical corner | sign-off clocks |
| Core insertion delay | at most 380 ps | 362.7 ps routed | check_clock |
| Core clock skew, SRAM clock pins included | at most 60 ps | 47.3 ps routed | check_clock |
| Search cycles, last sample to record | 5,400 | 4,403 | sign-off bench, goals |
| Gain code after triggering sample | 12 cycles | 9 cycles, asserted in every run | bench, gain-table |
| Scan chains | at most 500 flops | 44 chains, at most 496, all shift intact on the routed netlist | scan-shift, check_floorplan |
| Flops behind clock gates | at least 92% | 99.84% of 19,524 routed | gated-share |
| SLVT share of cells | at most 32% | 16.03% of 125,764 standard cells | slvt-share |
| Utilization, 1.4:1 core | 62% | 61.7%, the start's placement and the ECO's cells | check_floorplan |
| Four-state reset, synthesized netlist | no unknown control output | pass, power-up and power-on runs included | reset-xcheck |
| Engine and derotator input toggles, idle | 0 | 0 | idle-toggles |
| Idle, one-link power / full load (standard cells) | 18%, 48% | 14.3%, 42.8% of 56.97 mW | power-ratios |
| Mutants caught (general, control) | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | sign-off mutants |
| Line and branch coverage | 90% | 99.5% of lines, 99.4% of branches | sign-off coverage |
| Static IR drop | 2.5% per rail | 2.04% (14.3 mV) on the worst rail | sign-off ir |

## Status

Closed in this release: the mends of release 1.1's RTL, with the clip step
size carried with the clip trigger and DET_COUNT with the detection result,
and a bus state that no power-up value can carry through a fabric reset or a
power-on reset, in functional and in test mode; the directed cases of
register writes across one decision in the test patch and the four-state
reset runs on the synthesized netlist, power-up and power-on runs included,
each of which fails on the RTL before its mend; the ECO's setup goal of
+18.3 ps (+26.2 ps at sign-off), since synthesis no longer relaxes the
clock and the flow's repair aims past zero from the clock tree on; the
insertion delay, with each sample-port gate at the centre of its registers
and BUFx24 tap buffers; release 1.1's block laid out again from the mended
RTL and the ECO run on it, with its routed netlist proved equal to the
patched RTL; the port-register skew within 28 ps at every corner at
sign-off; CI holding the delivered configuration to coverage, mutants, the
early sign-off and the floorplan and scan check.

Open: the setup of the sample inputs, +98.5 ps on `smp2_data[37]`, the
only one of 291 paths below the release's +100 ps, since the pin inputs keep
13 ps of hold in the flow because sign-off reads their hold about 8 ps
lower (+5.0 ps at sign-off); the release run (`signoff run --release`),
which was not made; two tracks of global-route overflow on release 1.1's
block, which the ECO's routing clears; chains of up to 496 flops against
500; the macro inputs' hold buffers; the placed instance count above the
plan's 80,000; two surviving mutants that no port can show; test patterns
that must capture one clock domain at a time across the crossings.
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
