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

This README describes release 1.2, a functional ECO on release 1.1's routed
block. Every sample pin has a register of a new pin stage within 20 um of the
pin, so the block behaves as release 1.1 does with the sample buses delayed by
one core cycle (doc/release_1.2.rst, doc/plan.rst chapter 10). Release 1.1's
RTL and scripts are unchanged. The RTL and test changes are patches in
`eco/`, which make applies to a copy of the locked sources, and the ECO is
the layout stage `eco/pin_stage.tcl` on release 1.1's routed database as
`make gds` builds it. Its figures come from runs 26 and 27, the block that
`make eco-gds THREADS=8` builds from commit `c94d6da` (later commits change
checks, records and documents and leave the block as it is).

Release 1.1 is rebuilt from this commit with `make gds views THREADS=8`,
since its sources are unchanged; a rebuild from commit `c7916c2` in an empty
folder came out equal to run 24's block byte for byte (runs/26, section 1).
Its records are runs/24 and runs/25 and its note doc/release_1.1.rst.
Release 1.0 is rebuilt with `git checkout e3fed4c` and
`make gds views THREADS=8`.

Release 1.2 is not signed off yet. The whole recorded sign-off run,
`signoff run signoff/lovage_agc_eco.toml --record`, on run 26's block
(commit `c94d6da`) passed 26 checks and failed four (runs/27, section 1):
five sample inputs of link 1 miss hold at the fast corner by up to 0.75 ps
(slack and goals), the clock slew at 210 pin-stage registers is 94.5 ps at
the typical corner against 60 ps (clocks, listed in signoff/pending), and two
faults of the own checks could not be judged (faults, since mended in the
configuration). The pin inputs
now keep 10 ps of hold in the flow (commit `aef68e5`), and on that block,
built in a clean clone, sign-off's slack check passed with setup +22.1 ps and
hold +6.0 ps. A whole recorded run and the release run on it remain to be
made. Release 1.1 stays signed off (runs/24, runs/25) and its configuration
keeps its record.

The outline is release 1.1's: a core of 278.21 x 198.72 um in a die of
282.53 x 203.04 um (57,364 um2). Each figure below names the check that made
it. Timing and power figures rest on the typical-only SRAM view, derated by
10% for timing, and are estimates. Flow figures are on the flow's extracted
wires.

| Target | Limit | Release 1.2 (runs 26, 27) | Release 1.1 (run 24) | Source |
| --- | --- | --- | --- | --- |
| clk_core setup, slow corner | 0.625 ns; 1.2: not below +18.3 ps | +22.1 ps at sign-off (`aef68e5`); +21.9 ps by the flow (`c94d6da`) | +18.3 ps; +23.6 ps | sign-off slack, goals |
| Setup of every path from a sample pin | +100 ps (1.2) | +73.9 ps by the flow on the strobe paths to the pin-stage gates; data inputs at least +94.8 ps, 2 of 291 below 100 | +18.3 ps | sample-setup |
| Hold, both modes, all corners | 0 ps | +6.0 ps at sign-off (`aef68e5`); -0.75 ps on 5 sample inputs at sign-off and +4.6 ps by the flow (`c94d6da`) | +11.4 ps; +12.0 ps | sign-off slack |
| Router violations, global-route overflow | 0 | 0, 0 | 0, 1 track on 1 gcell edge | check_route |
| Pin registers within 20 um of their pins | 291 (1.2) | 291, farthest 15.4 um | n/a | pin-distance |
| Cells of release 1.1 moved or removed | 0 (1.2) | 0 | n/a | sign-off frozen |
| Port-register skew, func mode | 28 ps (1.2), 5% of the period | 30.1 / 16.6 / 17.6 ps at SS / TT / FF at sign-off (run 27); 24.9 / 15.1 / 14.4 ps by the flow | 25.6 / 27.7 / 30.9 ps at sign-off | port-skew, sign-off clocks |
| Core insertion delay | at most 380 ps | 363.2 ps routed | 362.7 ps | check_clock |
| Core clock skew, SRAM clock pins included | at most 60 ps | 52.8 ps routed | 49.6 ps | check_clock |
| Search cycles, last sample to record | 5,400 | 4,403 | 4,402 | sign-off bench, goals |
| Gain code after triggering sample | 12 cycles | 9 cycles, asserted in every run | 8 cycles | bench, gain-table |
| Scan chains | at most 500 flops | 44 chains, at most 494, all shift intact on the routed netlist | at most 445 | scan-shift, check_floorplan |
| Flops behind clock gates | at least 92% | 99.84% routed | 99.85% | gated-share |
| SLVT share of cells | at most 32% | 12.76% of 124,404 standard cells | 12.39% of 123,160 | slvt-share |
| Utilization, 1.4:1 core | 62% | 63.9% with the ECO's cells; outline unchanged | 61.2% placed | check_floorplan |
| Four-state reset | no unknown control output | pass | pass | reset-xcheck |
| Engine and derotator input toggles, idle | 0 | not run on 1.2 | 0 | idle-toggles |
| Idle, one-link power / full load (standard cells) | 18%, 48% | not run on 1.2 | 13.5%, 42.6% | power-ratios |
| Mutants caught (general, control) | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (run 27) | 28 of 30, 20 of 20 | sign-off mutants |
| Line and branch coverage | 90% | 99.5% of lines, 99.4% of branches | 99.5%, 99.4% | sign-off coverage |
| Static IR drop | 2.5% per rail | 1.83% (12.8 mV) on the worst rail (run 27) | VSS 1.80%, VDD 1.03% | sign-off ir |

## Status

Closed in release 1.2: the pin stage as RTL and test patches in `eco/`
applied by make to a copy of the locked sources; the reference model brought
to the gain-table rule, with a directed table-write case that fails on release
1.0's AGC and passes on release 1.1's; the ECO as a layout stage on release
1.1's routed database that moves and removes no cell of it (sign-off frozen
passes with pins, pin order, outline and placement kept), places every pin
register within 20 um of its pin, balances the new clock branches on
extracted wires, splices the new flops into six chains and routes with no
router violation and no overflow; its routed netlist proved equal to the
patched RTL; a review of the plan's chapter 10 with findings R-24 to R-27;
`make eco-ci`, which passed in a clean clone in 26 minutes; release 1.1
rebuilt byte for byte from its unchanged sources.

Open: the clock slew at the pin-stage registers (a stronger gate or a leaf
buffer behind each gate is the next change); the whole recorded sign-off run
and the release run; the port-register skew at the slow corner, 30.1 ps at
sign-off against the release's target of 28 ps (24.9 ps by the flow), set by
the south cluster's registers, which the balance leaves some 24 ps early; the strobe paths from `smpL_valid` to the enables of the
new clock gates keep +73.9 ps in the flow, and two sample data inputs +94.8
ps, against the release's target of +100 ps, after the four arrangements of
runs/26, section 3; `idle-toggles` and `power-ratios`, and with them the
power of release 1.2 by workload, were not run on the ECO (the bench build
ran past its time-out beside the sign-off run); the sample inputs carry 620
SLVT hold cells, because the outside launches a sample at the mean arrival
with no minimum delay; `make check_route` on release 1.1's block now fails on
the one track of global-route overflow that its routing left; the chains with
the new flops hold up to 494 flops; the macro inputs still carry a third of
release 1.1's hold buffers; the placed instance count is above the plan's
80,000 at the lowest engine count; two mutants of the general draw survive,
and no port can show either (runs/27); test patterns must capture one clock
domain at a time across the crossings; `make ci` as a whole was not run
locally. doc/release_1.2.rst gives the limitations in full.

## Use

The test command, which CI runs from `.ci/run`, is

    make ci THREADS=8

It builds release 1.1's block at full size through detailed routing, its
ECO and GDS, then checks the floorplan, the early sign-off of the placed
design and the equivalence of the routed netlist, and runs the sign-off
command's lock, design, bench, coverage and mutant checks. It then builds
release 1.2's ECO on that block through its routing (`make eco-ci`), checks
its routed database (wiring, router violations, global-route overflow and
slack, against signoff/pending), proves its routed netlist equal to the
patched RTL, and runs the lock, design and bench checks of its configuration.

`make signoff` builds both blocks with their views and runs the whole
sign-off command with `--record` on release 1.2's configuration,
`signoff/lovage_agc_eco.toml`, and every own check on the ECO's build
(`make eco-checks`). `make signoff-1.1` runs release 1.1's sign-off as it
was recorded. The ECO's targets are `eco-sources` (the patched copy of the
RTL, bench and model in `build/lovage_agc_eco/src/`), `eco-synth`,
`eco-layout`, `eco-gds`, `eco-views`, `eco-equivalence`, `eco-checks` and
`eco-power`. Release 1.1's targets are `synth`, `floorplan`, `pdn`, `place`,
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
| rtl/ | SystemVerilog RTL of release 1.1, one module per file |
| eco/ | Release 1.2: RTL and test patches, the ECO's layout stage, its make rules and design description |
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
