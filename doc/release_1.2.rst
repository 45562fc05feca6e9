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
its last sample by one cycle more (Lovage-AGC Plan, chapter 10). Release
1.1's RTL and scripts are not changed. The RTL and test changes are patches in
``eco/``, which make applies to a copy of the locked sources, and the ECO is
the layout stage ``eco/pin_stage.tcl`` on release 1.1's routed database as
make builds it. The test patch also brings the reference model to the gain
table rule of the plan (Lovage-AGC Design Review, R-21) and adds a directed
table-write case, which fails on release 1.0's AGC and passes on release
1.1's.

The ECO's figures come from runs 26 and 27, the block that ``make eco-gds
THREADS=8`` builds from commit c94d6da on release 1.1's block, and from
sign-off's slack check on the block of commit aef68e5. Release 1.1's
figures come from runs 24 and 25. Release 1.1 is rebuilt with
``make gds views THREADS=8`` from this commit too, since its sources are
unchanged, and a rebuild from commit c7916c2 in an empty folder came out
equal to run 24's block byte for byte (run 26, section 1). Release 1.0 is
rebuilt from commit e3fed4c.

2. Release 1.1 against release 1.2
==================================

The figures of both releases are given in the following table. Slack and
port-register skew are the flow's on extracted wires unless marked as
sign-off's. Power is at the typical corner with the activity of the bench's
three workloads on the routed netlist. Every figure that involves the sample
buffers rests on their typical-only view and is an estimate.

========================================  ==============  ==============  ===================
Figure                                    Release 1.1     Release 1.2     Limit or target
========================================  ==============  ==============  ===================
Setup at sign-off, slow corner            +18.3 ps        +22.1 ps        not below +18.3 ps
Hold at sign-off                          +11.4 ps        +6.0 ps         0 ps
Setup, flow, worst                        +23.6 ps        +21.9 ps
Setup, flow, strobe to pin-stage gates    n/a             +73.9 ps        +100 ps
Setup, flow, sample data inputs           +24.1 ps        +94.8 ps, 2     +100 ps
                                                          below 100
Hold, flow, fast corner and shift mode    +12.0 ps        +4.6 ps
Port-register skew, flow, SS / TT / FF    21.0 / 21.5 /   24.9 / 15.1 /   28 ps
                                          23.2 ps         14.4 ps
Port-register skew, sign-off, SS / TT /   25.6 / 27.7 /   30.1 / 16.6 /   28 ps (1.2), 31.25
FF                                        30.9 ps         17.6 ps         ps
Pin registers farther than 20 um          276 of 291      0 (15.4 um)     0
Cells added, removed, moved               n/a             1,244, 0, 0
Standard cells, routed                    123,160         124,404
Core insertion delay, routed              362.7 ps        363.2 ps        380 ps
Core clock skew, routed                   49.6 ps         52.8 ps         60 ps
Global-route overflow                     1 track         0               0
Gated share of clk_core flops             99.85%          99.84%          92%
SLVT share of cells                       12.39%          12.76%          32%
Gain code after triggering strobe         8 cycles        9 cycles        12 cycles
Longest search, last sample to record     4,402           4,403           5,400
Mutants caught, general and control       28 of 30,       28 of 30,       26 of 30,
                                          20 of 20        20 of 20        14 of 20
Line and branch coverage                  99.5%, 99.4%    99.5%, 99.4%    90%
Static IR drop, worst rail                1.80%           1.83%           2.5%
Power by workload, ratios                 13.5%, 42.6%    not run         18%, 48%
========================================  ==============  ==============  ===================

Release 1.1's figures are those of runs 24 and 25. Release 1.2's flow figures,
its own checks and its figures of the whole sign-off run are those of runs 26
and 27 on the block of commit c94d6da. The sign-off setup and hold are those
of sign-off's slack check on the block of commit aef68e5, which differs from
it only in the pin inputs' hold cells (620 against 586, run 27, section 1).
Power by workload and the power ratios were not measured on the ECO, so the
power of the added stage (291 registers, 15 clock gates and some 1,250
cells) is not known. The idle toggles were not measured on it either.

3. Known limitations
====================

Release 1.2 is not signed off. The whole sign-off run with ``--record`` on the
block of commit c94d6da passed 26 checks and failed four (run 27, section
1). Five sample inputs of link 1 missed hold at the fast corner by up to
0.75 ps. The pin inputs now keep 10 ps of hold in the flow (commit aef68e5),
and sign-off's slack check on that block passed. The clock slew at 210
pin-stage registers is 94.5 ps at the typical corner against 60 ps, because
each gate drives its 24 registers unbuffered, and ``signoff/pending`` lists
it. Two faults of the own checks could not be judged and are mended in the
configuration. The port-register skew at the slow corner is 30.1 ps at
sign-off, within the specification's 31.25 ps but above the release's 28 ps,
because the balance leaves the south cluster's registers some 24 ps early.
A whole recorded run and the release run remain to be made.

The following limitations hold.

- The paths from ``smpL_valid`` to the enables of the new clock gates keep
  about 74 ps of setup at the slow corner in the flow, against the target of
  100 ps for every path from a sample pin. The strobe must reach the gates of
  its link in every pin cluster, up to 190 um from its pin, and each gate
  takes it against its own clock, which runs some 80 ps ahead of its
  registers. Four arrangements of the enable were tried (run 26, section 3).
  Ungated pin registers with a load-enable multiplexer, which would time the
  strobe against the registers' clock, were not tried.
- Each pin input carries one or two SLVT hold cells (620 in all on the block
  of commit aef68e5, less 31 given back), because the outside launches a sample at the mean arrival
  with no minimum delay. Sign-off's hold at the fast corner has only a few
  picoseconds on these paths.
- The chains that took the new flops hold up to 494 flops. They use the 10%
  spare that the plan set for the chains (Lovage-AGC Plan, section 10.6), and
  the floorplan check holds the ECO to the specification's 500.
- Global routing of release 1.1's block, which the ECO starts from, ended with
  one track of overflow on one gcell edge. The route check now judges it, so
  ``make check_route`` fails on release 1.1's block. The ECO's routing ends
  with none.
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
