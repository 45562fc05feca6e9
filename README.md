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

The block is signed off: the whole recorded sign-off run on run 20's block,
`signoff run signoff/lovage_agc.toml --record` from commit `2bf93bd` with an
empty pending list, gave SIGNOFF PASS with 29 checks passed (runs/20,
section 3), and every target that the project's own checks measure is met on
the same routed block. `signoff run signoff/lovage_agc.toml --release` on the
same block, from commit `4d92001`, gave SIGNOFF PASS with 30 checks passed,
its recorded figures among them (runs/21, section 2). A clean checkout of
`4d92001` rebuilt the block and its views equal to run 20's, byte for byte
but for the GDS dates, and `make signoff` there gave SIGNOFF PASS with the
same recorded figures and passed every own check (runs/21, sections 1 and 3).

RTL was frozen at commit `590240a` and changed after freeze for the port
paths and the clock gating (runs 16 and 18). The outline is the frozen one: a
core of 278.21 x 198.72 um in a die of 282.53 x 203.04 um (57,364 um2). The
figures below come from run 20, the block that `make gds THREADS=8` builds
from commit `2bf93bd` (later commits add records, documents and the
Liberty comparison, and leave the block as it was: runs/21, section 1), and
name the check that made each. Timing figures rest on the typical-only SRAM
view derated by 10% and are estimates.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| clk_core setup, slow corner | 0.625 ns | +4.4 ps at sign-off; +5.7 ps by the flow | run 20, sign-off slack |
| Hold, both modes, all corners | 0 ps | +9.3 ps at sign-off; +11.1 ps by the flow | run 20, sign-off slack |
| Router violations, global-route overflow | 0 | 0, 0 | run 20, check_route |
| DRC | no error | passed (122 of 609 windows, as the command draws them) | run 20, sign-off drc |
| Core insertion delay | at most 380 ps | 375.3 ps routed (a sample-port register of link 1) | run 20, check_clock |
| Core clock skew | at most 60 ps | 40.7 ps routed | run 20, check_clock |
| Port-register skew | 5% of the period (31.25 ps) | 26.3 ps at FF, 22.6 ps at TT, 22.3 ps at SS | run 20, sign-off clocks |
| Search cycles, last sample to record | 5,400 | 4,402 | run 20, sign-off goals |
| Gain code after triggering sample | 12 cycles | 8 cycles, asserted in every run | bench |
| Engines per lane | 16 to 64 | 16 | run 01 |
| Placed instances | about 80,000 | 142,335 standard cells routed (taps and fill excluded) | run 20, slvt-share |
| Utilization, 1.4:1 core | 62% | 63.1% placed; die area goal met | run 20, check_floorplan, sign-off goals |
| SLVT share of cells | at most 32% | 11.66% routed | run 20, slvt-share |
| Flops behind clock gates | at least 92% | 99.85% routed | run 20, gated-share |
| Engine and derotator input toggles, idle | 0 | 0 | run 19, idle-toggles (RTL unchanged since) |
| Scan chains | at most 500 flops | 44 chains, at most 446, all shift intact on the routed netlist | run 20, scan-shift |
| Idle power / full load (standard cells) | at most 18% | 15.5% (9.11 of 58.82 mW) | run 20, power-ratios |
| One link / full load (standard cells) | at most 48% | 44.2% (25.99 of 58.82 mW) | run 20, power-ratios |
| Mutants caught (general, control) | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | run 20, sign-off mutants |
| Line and branch coverage | 90% | 99.5% of lines, 99.5% of branches | run 20, sign-off coverage |
| Static IR drop | 2.5% per rail | VSS 2.02% (14.1 mV), VDD 0.90%; feed points at an assumed chip grid | run 20, sign-off ir |

## Status

Closed: the specification (doc/), the RTL and its reference model, the
self-checking testbench (twelve runs), placement, scan stitching and the scan
shift of every chain on the routed netlist, routing with no overflow and no
router violation, the routed ECO with the trim of the clock branches, GDS and
the hand-off views (GDS, LEF, Liberty at the slow, typical and fast corners,
netlists, SPEF, SDC by mode), the equivalence proof of the routed netlist
against the RTL, one SDC per mode read alike by the flow and sign-off, the
insertion delay and the static IR drop (runs 19 and 20), the port-register
skew (run 20), the power ratios, and the own checks for reset, scan shift,
idle toggles, cell shares, floorplan, clock and routing, each with a fault in
the sign-off configuration that shows it failing. CI builds the block at full
size through detailed routing. The whole `signoff run --record` on run 20's
block gave SIGNOFF PASS and wrote runs/signoff.csv, and the `--release` run
on it gave SIGNOFF PASS (runs/21).

Open: the
setup margin, 4.4 ps at sign-off, on the input paths of the sample ports into
their registers, which the placer puts in the link channels and not at the
pins, so that a register at the pin needs a pipeline stage that the RTL does
not have (runs/19, section 4); the placed instance count, above the plan's
80,000 at the lowest engine count; and the transition of `scan_en` itself,
which neither mode times. Two mutants of the general draw survive; neither
can change a port or a register of the interface (runs/18, section 4).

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
`build/lovage_agc/views/`, and `make liberty-compare` compares the port arcs
of their Liberty at each corner with the routed block's own timing.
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
