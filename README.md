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

The design is not signed off. On run 18 the routed core insertion delay is
400.1 ps against the 380 ps limit, sign-off's static VSS drop is 3.64%
against 2.5%, and the whole recorded sign-off run had no verdict yet when
these figures were committed (slack, electrical, LVS, equivalence, crossings,
bench and coverage had passed in it). Everything else that the project's own checks measure
is met on run 18's routed block, the power ratios included (idle 15.5% and
one link 44.1% of full load).

RTL was frozen at commit `590240a` and changed after freeze for the port
paths and the clock gating (runs 16 and 18). The outline is the frozen one: a
core of 278.21 x 198.72 um in a die of 282.53 x 203.04 um (57,364 um2). The
figures below come from run 18, the block that `make gds THREADS=8` builds
from commit `504b1dd`, and name the check that made each. Timing figures rest
on the typical-only SRAM view derated by 10% and are estimates.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| clk_core setup, slow corner | 0.625 ns | +7.9 ps at sign-off; +15.3 ps by the flow | run 18, sign-off slack |
| Hold, both modes, all corners | 0 ps | +10.5 ps at sign-off; +10.7 ps by the flow | run 18, sign-off slack |
| Router violations, global-route overflow | 0 | 0, 0 | run 18, check_route |
| DRC | no error | 0 markers on run 17's block; run 18 in the recorded run | run 17, sign-off drc |
| Core insertion delay | at most 380 ps | 400.1 ps routed, missed | run 18, check_clock |
| Core clock skew | at most 60 ps | 42.3 ps routed | run 18, check_clock |
| Search cycles, last sample to record | 5,400 | 4,402 | run 18, bench workload |
| Gain code after triggering sample | 12 cycles | 8 cycles, asserted in every run | bench |
| Engines per lane | 16 to 64 | 16 | run 01 |
| Placed instances | about 80,000 | 142,893 standard cells routed (taps and fill excluded) | run 18, slvt-share |
| Utilization, 1.4:1 core | 62% | 61.8% placed at freeze; die area goal met | run 12, sign-off goals |
| SLVT share of cells | at most 32% | 11.76% routed | run 18, slvt-share |
| Flops behind clock gates | at least 92% | 99.85% routed | run 18, gated-share |
| Engine and derotator input toggles, idle | 0 | 0 | run 18, idle-toggles |
| Scan chains | at most 500 flops | 44 chains, at most 446, all shift intact on the routed netlist | run 18, scan-shift |
| Idle power / full load (standard cells) | at most 18% | 15.5% (9.12 of 58.84 mW) | run 18, power-ratios |
| One link / full load (standard cells) | at most 48% | 44.1% (25.94 of 58.84 mW) | run 18, power-ratios |
| Mutants caught (general, control) | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | sign-off mutants on the RTL of commit 4337f30 (runs/18, section 4) |
| Line and branch coverage | 90% | passed | run 18, sign-off coverage (recorded run) |
| Static IR drop | 2.5% per rail | VSS 3.64% (25.4 mV) at an H-tree buffer, missed; feed points at an assumed chip grid | run 18, sign-off ir |

## Status

Closed: the specification (doc/), the RTL and its reference model, the
self-checking testbench (twelve runs), placement, scan stitching and the scan
shift of every chain on the routed netlist, routing with no overflow and no
router violation, the routed ECO, GDS and the hand-off views (GDS, LEF,
Liberty at the slow, typical and fast corners, netlists, SPEF, SDC by mode),
the equivalence proof of the routed netlist against the RTL, one SDC per mode
read alike by the flow and sign-off, and the own checks for reset, scan shift,
idle toggles, cell shares, floorplan and routing, each with a fault in the
sign-off configuration that shows it failing. CI builds the block at full
size through detailed routing.

Open: the routed insertion delay (400.1 ps, limit 380 ps), missed in three
variants of the gate placement (runs/18, signoff/pending); the static VSS
drop of 3.64%, where the gates of the RTL cluster beside the tap buffers; the
verdict of the whole `signoff run --record` on run 18's block, whose DRC
windows, gatesim, mutants and faults were still running when these figures
were committed, so runs/signoff.csv has no row; the `--release` run, not
made; the placed instance count, above the plan's 80,000 at the lowest engine
count; and the transition of `scan_en` itself, which neither mode times. Two
mutants of the general draw survive; neither can change a port or a register
of the interface (runs/18, section 4).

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
`power-sources`, `power` (idle, one-link and full-load power at the typical
and slow corners, by clock group and unit) and the own checks
`check_floorplan`, `check_route`, `check_clock`, `reset-xcheck`,
`scan-shift`, `idle-toggles`, `gated-share`, `slvt-share` and
`power-ratios`. `make views` writes the hand-off views into
`build/lovage_agc/views/`.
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
| doc/ | Plan, interface specification, design review, integration notes, release note |
| runs/ | Runs table and run records |
