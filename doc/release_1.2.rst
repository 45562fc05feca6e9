.. ---------------------------------------------------------------------------
.. release_1.2.rst  Contents, figures and limitations of release 1.2
.. ---------------------------------------------------------------------------

====================================
Lovage-AGC Release 1.2
====================================

1. Contents
===========

Release 1.2 is a functional ECO on release 1.1's routed block. Every sample
pin (``smpL_data`` and ``smpL_valid``, 291 pins) has a register of a new pin
stage within 20 um of the pin, and the sample-port registers of release 1.1
become the second stage in the link channels. The block behaves as release
1.1 does with the sample buses delayed by one core cycle, so the gain code
follows its triggering strobe by 9 cycles instead of 8 and a record follows
its last sample by one cycle more (Lovage-AGC Plan, chapter 10). The RTL and
test changes are patches in ``eco/``, which make applies to a copy of the
sources, and the ECO is the layout stage ``eco/pin_stage.tcl`` on release
1.1's routed database as make builds it. The test patch also brings the
reference model to the gain table rule of the plan (Lovage-AGC Design
Review, R-21), adds a directed table-write case, which fails on release
1.0's AGC and passes on release 1.1's, and two directed cases of register
writes across one decision.

The release carries two mends of release 1.1's RTL, which every build from
the sources has. The clip step size travels with the clip trigger and
DET_COUNT with the detection result, so that a write of CLIP_CONFIG or
DETECT_CONFIG gives each decision either the old or the new register
(Lovage-AGC Interface Specification, section 4). No power-up value of the
bus state answers a transfer after a fabric reset, a power-on reset
included. A transfer that ends in reset is held one cycle and refused while
the reset synchronizer holds the reset, and held until the logic leaves
reset after it has released, and the fabric logic leaves reset 2 to 4
cycles after ``rst_fabric_n`` rises (Lovage-AGC Interface Specification,
sections 6.3 and 6.4).

The figures of release 1.2 come from run 30, on the block that
``make gds eco-gds THREADS=8`` builds from commit d935d0a, where release
1.1's block is built from the mended RTL. Release 1.1's figures come from
runs 24 and 25, on its block of commit c7916c2, which is rebuilt with
``git checkout c7916c2`` and ``make gds views THREADS=8``. Release 1.0 is
rebuilt from commit e3fed4c.

2. Release 1.1 against release 1.2
==================================

The figures of both releases are given in the following table. Slack and
port-register skew are the flow's on extracted wires unless marked as
sign-off's. Every figure that involves the sample buffers rests on their
typical-only view and is an estimate.

==========================================  =====================  ========================  =====================
Figure                                      Release 1.1            Release 1.2               Limit or target
==========================================  =====================  ========================  =====================
Setup at sign-off, slow corner              +18.3 ps               +26.2 ps                 not below +18.3 ps
Hold at sign-off                            +11.4 ps               +5.0 ps                  0 ps
Setup, flow, worst                          +23.6 ps               +23.9 ps
Setup, flow, sample inputs                  +24.1 ps               +98.5 ps, 1 below 100          +100 ps
Hold, flow, fast corner and shift mode      +12.0 ps               +11.7 ps
Port-register skew, flow, SS / TT / FF      21.0 / 21.5 / 23.2 ps  13.9 / 11.4 / 11.9 ps             28 ps
Port-register skew, sign-off, SS / TT / FF  25.6 / 27.7 / 30.9 ps  16.0 / 16.2 / 18.4 ps                28 ps (1.2), 31.25 ps
Clock slew at sign-off, typical corner      within 60 ps           42.9 ps                  60 ps
Pin registers farther than 20 um            276 of 291             0 (15.6 um)           0
Cells added, removed, moved                 n/a                    1,433, 0, 0
Standard cells, routed                      123,160                125,764
Core insertion delay, routed                362.7 ps               362.7 ps                  380 ps
Core clock skew, routed                     49.6 ps                47.3 ps                   60 ps
Global-route overflow                       1 track                0                         0
Gated share of clk_core flops               99.85%                 99.84%                    92%
SLVT share of cells                         12.39%                 16.03%                    32%
Gain code after triggering strobe           8 cycles               9 cycles                  12 cycles
Longest search, last sample to record       4,402                  4,403                     5,400
Mutants caught, general and control         28 of 30, 20 of 20     28 of 30, 20 of 20               26 of 30, 14 of 20
Line and branch coverage                    99.5%, 99.4%           99.5%, 99.4%              90%
Static IR drop, worst rail                  1.80%                  2.04% (14.3 mV)                    2.5%
Power by workload, ratios                   13.5%, 42.6%           14.3%, 42.8%                18%, 48%
==========================================  =====================  ========================  =====================

Release 1.1's figures are those of runs 24 and 25 on its block of commit
c7916c2. Release 1.2's figures are those of run 30 on the block of commit
d935d0a. The start of that block, release 1.1's sources with the mends,
closes at +17.3 ps in the flow (+23.9 ps from register to register), since
synthesis no longer relaxes the clock, and the repair aims past zero from
the clock tree on (run 30, section 2).

3. Known limitations
====================

The whole recorded sign-off run on the block of commit d935d0a passed
every check (SIGNOFF PASS, run 30, section 3), and every own check but
sample-setup passed (run 30, section 4). Release 1.2 is not signed off,
because that check misses the release's target. The miss stands in
``signoff/pending`` with its figure.

The following limitations hold.

- Every path from a sample pin should keep +100 ps of setup. The worst,
  from ``smp2_data[37]``, keeps +98.5 ps by the flow, and every other path
  +100.6 ps or more. Each pin input carries SLVT hold cells (780 placed, 43
  given back, 281 made smaller), because the outside launches a sample at
  the mean arrival with no minimum delay, and they keep 13 ps of hold in the
  flow, since sign-off reads the pin inputs' hold up to 8.2 ps lower. The
  pin inputs have +5.0 ps of hold at sign-off (run 30, section 3).
- The release run (``signoff run --release``) was not made.
- Power was measured only by the own power-ratios check, at the typical
  corner (idle 8.14 mW and one link 24.38 mW against 56.97 mW of full load,
  standard cells). ``make eco-power`` by corner and unit was not run.
- The chains that took the new flops hold up to 496 flops, against the
  specification's 500. They use the 10% spare that the plan set for the
  chains (Lovage-AGC Plan, section 10.6).
- Global routing of release 1.1's block, which the ECO starts from, ends
  with two tracks of overflow on two gcell edges, so ``make check_route``
  fails on release 1.1's block. The ECO's routing ends with none.
- The macro inputs still carry about a third of release 1.1's hold buffers,
  as in release 1.1.
- Two mutants of the general draw survive, as in releases 1.0 and 1.1. No
  port can show either (run 27, section 4).
- The crossings keep their exceptions in shift mode, and test patterns must
  capture one clock domain at a time across them (Lovage-AGC Integration
  Notes, section 6).
- The placed instance count is above the plan's 80,000 even at the lowest
  engine count.
- No top has read the views. The sample buffers have a typical-only timing
  view and no layout, so every figure through them is an estimate and the GDS
  holds them as empty cells.

