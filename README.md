# Lovage-AGC, release 1.1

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

This README describes release 1.1. Its figures come from run 24, the block
that `make gds THREADS=8` builds from commit `c5874e2` (later commits
add records and documents and leave the block as it was), and from run 25,
the release run on that block. Release 1.1 gates
each sample buffer's clock to its accesses, gates the front-end registers by
pipeline stage instead of keeping load-enable multiplexers, orders the scan
chains by clock arrival, puts the kit's hold cells on scan and sample-buffer
inputs, and times `scan_en` in shift mode (doc/release_1.1.rst). Release 1.0
is the block of commit `2bf93bd`, with its release records at `e3fed4c`. It
is rebuilt with `git checkout e3fed4c` and `make gds views THREADS=8`,
which gave run 20's block again, byte for byte, in run 25.

Release 1.1 is signed off. The whole
`signoff run signoff/lovage_agc.toml --record`, run by `make signoff` from a
clean checkout of commit `c5874e2` with an empty pending list, gave SIGNOFF
PASS with 29 checks passed (runs/24, section 2). The release run,
`signoff run signoff/lovage_agc.toml --release`, gave SIGNOFF PASS with 30
checks passed on the same block, its 18 figures within their bounds of
runs/signoff.csv and all nine planted faults caught (runs/25, section 2).
Every own check passed on the block that the clean checkout built (runs/25,
section 3), and the Liberty views match the routed block within 1.2 ps at
every corner (runs/25, section 4).

RTL was frozen at commit `590240a` and changed after freeze for the port
paths and the clock gating (runs 16 and 18) and for release 1.1 (runs 22 and
23). The outline is the frozen one: a core of 278.21 x 198.72 um in a die of
282.53 x 203.04 um (57,364 um2). Each figure below names the check that made
it. Timing and power figures rest on the typical-only SRAM view, derated by
10% for timing, and are estimates.

| Target | Limit | Release 1.1 (run 24) | Release 1.0 (run 20) | Source |
| --- | --- | --- | --- | --- |
| clk_core setup, slow corner | 0.625 ns | +18.3 ps at sign-off; +23.6 ps by the flow | +4.4 ps; +5.7 ps | sign-off slack |
| Hold, both modes, all corners | 0 ps | +11.4 ps at sign-off; +12.0 ps by the flow | +9.3 ps; +11.1 ps | sign-off slack |
| Router violations, global-route overflow | 0 | 0, 1 track on 1 gcell edge | 0, 0 | check_route, route log |
| DRC | no error | passed (122 of 609 windows, as the command draws them) | passed | sign-off drc |
| Core insertion delay | at most 380 ps | 362.7 ps routed | 375.3 ps | check_clock |
| Core clock skew, SRAM clock pins included | at most 60 ps | 49.6 ps routed | 40.7 ps | check_clock |
| Port-register skew | 5% of the period (31.25 ps) | 30.9 ps at FF, 27.7 ps at TT, 25.6 ps at SS | 26.3 ps at FF | sign-off clocks |
| Search cycles, last sample to record | 5,400 | 4,402 | 4,402 | sign-off goals |
| Gain code after triggering sample | 12 cycles | 8 cycles, asserted in every run | 8 cycles | bench |
| Engines per lane | 16 to 64 | 16 | 16 | run 01 |
| Placed instances | about 80,000 | 123,160 standard cells routed (taps and fill excluded) | 142,335 | slvt-share |
| Hold buffers and hold cells | 11,000 (release 1.1) | 10,868 | 17,869 | hold_buffer_endpoints.py |
| Front-end registers with a load-enable multiplexer | 1,500 (release 1.1) | 1,036 | 7,147 | enable_mux_registers.py |
| Utilization, 1.4:1 core | 62% | 61.2% placed; die area goal met | 63.1% | check_floorplan, sign-off goals |
| SLVT share of cells | at most 32% | 12.39% routed | 11.66% | slvt-share |
| Flops behind clock gates | at least 92% | 99.85% routed | 99.85% | gated-share |
| Engine and derotator input toggles, idle | 0 | 0 | 0 | idle-toggles |
| Scan chains | at most 500 flops | 44 chains, at most 445, all shift intact on the routed netlist | at most 446 | scan-shift |
| Idle power / full load (standard cells) | at most 18% | 13.5% (7.62 of 56.33 mW) | 15.5% (9.11 of 58.82 mW) | power-ratios |
| One link / full load (standard cells) | at most 48% | 42.6% (23.99 of 56.33 mW) | 44.2% (25.99 of 58.82 mW) | power-ratios |
| Sample-buffer power, idle (estimate) | 10 mW (release 1.1) | 4.81 mW; 8.05 mW at full load | 53.23 mW | make power |
| Mutants caught (general, control) | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off mutants |
| Line and branch coverage | 90% | 99.5% of lines, 99.4% of branches | 99.5%, 99.5% | sign-off coverage |
| Static IR drop | 2.5% per rail | VSS 1.80% (12.6 mV), VDD 1.03%; feed points at an assumed chip grid | VSS 2.02%, VDD 0.90% | sign-off ir |

## Status

Closed in release 1.1: the specification (doc/), the RTL and its reference
model, the self-checking testbench (twelve runs, locked since release 1.0),
placement, scan stitching with the chains reordered by clock arrival and the
scan shift of every chain on the routed netlist, routing with no router
violation, the routed ECO with the trim of the clock branches, GDS and the
hand-off views (GDS, LEF, Liberty at the slow, typical and fast corners,
netlists, SPEF, SDC by mode), the equivalence proof of the routed netlist
against the RTL, one SDC per mode read alike by the flow and sign-off, with
`scan_en` timed in shift mode, and every target of the table above: the
power ratios, the sample-buffer power, the cell and hold-buffer counts and
the multiplexed front-end registers. The own checks for reset, gain-table
lookup, scan shift, idle toggles, cell shares, floorplan, clock and routing
pass on run 24's block, each but the gain-table check with a fault in the
sign-off configuration that shows it failing.

The whole recorded sign-off run on run 24's block gave SIGNOFF PASS and wrote
runs/signoff.csv (runs/24). Its first run had failed on the core reset's
crossing into the core-in-reset flag in shift mode, which timing `scan_en`
there exposed and which is now listed. The release run on the same block
gave SIGNOFF PASS (runs/25).

Open: the input paths of the sample ports into their registers, which the
placer puts in the link channels and not at the pins, keep the block's
smallest setup margin (+18.3 ps at sign-off), and a register at the pin
needs a pipeline stage that the RTL does not have (runs/19, section 4); the
port-register skew at the fast corner is 30.9 ps against 31.25 ps; the
placed instance count is above the plan's 80,000 at the lowest engine count;
global routing ends with one track of overflow on one gcell edge, which the
detailed router clears; the macro inputs still carry a third of the hold
buffers (runs/23, section 5); the reference model looks up every chain's gain
code at each window end, where the plan and the RTL look it up only when the
chain's index is set, a case that the locked testbench does not reach and
`make gain-table` checks against the plan; test patterns must capture one
clock domain at a time across the crossings. Two mutants of the general draw
survive; neither can change a port or a register of the interface
(runs/18, section 4). Release 1.0's record is in runs/20 and runs/21.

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
`power-ratios`, and `gain-table`, which checks that a gain-table write
reaches a chain's code only at that chain's next index change. `make views` writes the hand-off views into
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
| doc/ | Plan, interface specification, design review, integration notes, release notes |
| runs/ | Runs table and run records |
