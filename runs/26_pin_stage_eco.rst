.. ---------------------------------------------------------------------------
.. 26_pin_stage_eco.rst  Release 1.2: the pin-stage ECO and its trials
.. ---------------------------------------------------------------------------

==========================================================
Run 26  Release 1.2: Pin-Stage ECO on Release 1.1's Block
==========================================================

1. Start
========

The ECO starts from release 1.1's routed database, run 24's block, which
``make gds views THREADS=8`` rebuilt from commit c7916c2 in an empty folder
with an empty HOME in 16 minutes. All 89 databases, netlists, DEF, LEF,
SPEF, Liberty, SDC and chain tables came out equal byte for byte to run 24's,
and both GDS files equal by KLayout's LayoutDiff (261 cells), so the frozen
flow still builds release 1.1. The patched RTL synthesizes to 103,798 cells
(19,526 registers) as the reference of the equivalence checks, and the
patched bench passed its twelve runs with a longest search of 4,403 cycles
(4,402 in release 1.1).

Each trial ran the whole stage, ``make eco-layout THREADS=8``, in about ten
minutes. The stage is given in Lovage-AGC Plan, chapter 10.

2. Trials
=========

The trials are given in the following table. Slack is the flow's, on
extracted wires at the slow corner, and hold is at the fast corner.

=====  =================================================  ========  ========  ===========  ======  ========
Trial  Change                                             Setup     Sample    Hold (fast)  Cells   Farthest
                                                          (worst)   pins                   moved   register
=====  =================================================  ========  ========  ===========  ======  ========
A      First routed stage: legalizer, one enable gate a   -81.6 ps  n/a       +12.0 ps     430     23.9 um
       link, reset from the nearest tree net, repair
B      Reset through a branch buffer of each polarity,    -4.7 ps   -4.7 ps   +12.0 ps     47      25.8 um
       branches balanced after each routed round
C      Own placement in free sites, no legalizer          +1.5 ps   +1.5 ps   +11.8 ps     0       23.5 um
D      Registers nearest the core edges placed first,     +13.7 ps  +13.7 ps  +10.8 ps     0       16.2 um
       hold cells sized to the miss without a spare
E      Hold cells after the balance, their nets kept      +17.9 ps  +32.5 ps  +6.8 ps      0       16.2 um
       from the repair, spare cells given back
F      SLVT hold cells                                    +20.6 ps  +35.5 ps  +0.6 ps      0       16.2 um
G      An enable gate per clock gate behind a strobe      +17.9 ps  +72.3 ps  -8.0 ps      0       16.2 um
       tree
H      Balance kept while cells are given back, BUFx12f   +17.9 ps  +73.9 ps  +4.7 ps      0       16.2 um
       strobe repeaters, strobe input buffer in SLVT
I      Repair kept to new nets and nets that the ECO      +21.9 ps  +73.9 ps  +4.6 ps      0       16.2 um
       changed
J      Twelve registers a clock gate instead of 24        +22.3 ps  +65.5 ps  +3.1 ps      0       16.2 um
=====  =================================================  ========  ========  ===========  ======  ========

Trial A failed setup on the enable of the new clock gates. Their reset came
from the last nets of the reset tree at the west edge, some 740 ps into the
cycle, through one enable gate a link whose output ran across the whole west
edge (114 ps). Taking the reset from upper nets of the tree instead loaded
them with some 200 um of wire and slowed every reset path of the core by up
to 100 ps (the AO22 of the reset bypass went from 31 to 73 ps). Trial B gave
each polarity one branch buffer beside an upper tree net, which adds one pin
to that net.

The legalizer moved 430 cells of release 1.1 by one to three sites to make
room around the pins, even with every start cell locked, and the repair's own
placement moved a few more. From trial C on the stage places each new cell
itself in the nearest free sites, with a free site on each side, and the
cells of release 1.1 are held in place and size during the repairs. Placing
the registers nearest the north and south core edges first (trial D) brought
the farthest register from 23.5 to 16.2 um of its pin.

In trials A to C the repair padded the sample inputs with two to seven
buffers each (2,119 in trial A), because the outside launches a sample at the
reference register's early arrival with no minimum delay. A pin input needs
35 to 50 ps of delay at the fast corner, which costs 2 to 3 times that at the
slow corner out of the 355 ps that the cycle leaves. From trial E each input
takes the kit's hold cells for its own miss once the branches are balanced,
its nets are then kept from the repair, and after the next routed round the
cells that the routed wires show to be spare are given back. With the RVT
hold cells of the flow's table, 117 of the 291 inputs stayed below 100 ps of
setup. The SLVT hold cells of trial F are slower at the slow corner by 1.65
times their fast delay, against about 2 for RVT, and left no sample data
input below 100 ps.

Trial G gave back hold cells while the balance still moved some branches, and
hold fell to -8.0 ps. Trial H keeps the delay buffers as they stand before the
cells are given back. Trial I keeps the repair off the nets of release 1.1
that the ECO did not change, since it had put a BUFx4 on a detector path of
release 1.1 and taken 48 ps of its setup.

3. The strobe to the clock gates
================================

The target of 100 ps of setup on every path from a sample pin is missed on
the paths from ``smpL_valid`` to the enables of the new clock gates. The
strobe must reach the gates of its link in every cluster, up to 190 um from
its pin, and the gate checks it against its own clock, which runs ahead of its
registers by the gate's delay into its load, with a setup time of some 44 ps.
Four arrangements were tried, given in the following table.

==============================================================  ===========
Arrangement                                                     Strobe path
==============================================================  ===========
One enable gate a link, driving all gates of the link           +35.5 ps
An enable gate beside each clock gate, SLVT, fed by a strong    +72.3 ps
buffer beside the pin and a repeater in each far cluster
The same with BUFx12f repeaters and the strobe's input buffer   +73.9 ps
swapped to SLVT in place
Twelve registers a gate instead of 24                           +65.5 ps
==============================================================  ===========

The last arrangement (trial J) left the gates no later, since the balance put
each lighter gate behind a delay buffer of its own. The release keeps 24
registers a gate (trial I) and its figure of +73.9 ps (the flow's). Ungated pin registers with a
load-enable multiplexer would time the strobe against the register's own
clock, some 70 ps later, at the cost of about 150 multiplexers at the pins
and their clocks in every cycle. That was not tried.

4. Result
=========

The stage of trial I is the ECO of release 1.2 (commit c94d6da, which only
names the new nets apart from the cells). Its
flow figures are given in the following table.

=====================================  ===============  ==============  =========
Figure                                 Release 1.1      Release 1.2     Target
=====================================  ===============  ==============  =========
Setup, worst, slow corner              +23.6 ps         +21.9 ps
Setup, paths from the sample pins      +24.1 ps         +73.9 ps        +100 ps
Hold, fast corner and shift mode       +12.0 ps         +4.6 ps         0 ps
Router violations                      0                0               0
Global-route overflow, last routing    1 track          0               0
Pin registers farther than 20 um       276 of 291       0 (16.2 um)     0
Start cells moved or removed           n/a              0               0
Cells added (fill aside)               n/a              1,244
Core insertion delay, routed           362.7 ps         363.2 ps        380 ps
Core clock skew, routed                49.6 ps          52.8 ps         60 ps
=====================================  ===============  ==============  =========

The routed netlist of the ECO was proved equal to the patched RTL by both
equivalence jobs (``make eco-equivalence``), with ``scan_en`` held at 0 and the
clock gates taken as enables.
