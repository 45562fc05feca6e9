.. ---------------------------------------------------------------------------
.. 20_port_gate_buffers.rst  A leaf buffer per sample-port gate, port skew
.. ---------------------------------------------------------------------------

==================================================
Run 20  Port-Gate Leaf Buffers and the Port Skew
==================================================

1. Change
=========

Run 19's whole sign-off run failed one item: the skew of the port registers
at the fast corner, 32.8 ps against 31.25 ps, on link 1's sample-port
registers. The gates of link 1's and link 2's sample ports shared one leaf
buffer at the centre of both gates, at (51.1, 142.8) um, and the tree builder
hung link 1's gate, at (99.1, 105.6) um, on a buffer at (21.9, 162.3) um, so
its clock ran west and back east. In the routed block of run 19 link 1's
sample-port registers arrived 25 ps after the block's mean at the fast
corner and 9 ps after it at the slow one (midway arrival): wire delay shrinks
less at the fast corner than the cell delay of the padded branches.

``flow/cts.tcl`` now gives each sample-port gate a leaf buffer of its own
beside its tap buffer, which drives the wire to the gate (commit 7fe1eef).
Nothing else changed; the block was built from the clock tree stage at eight
threads (``make gds THREADS=8``).

2. Figures of the block
=======================

The figures of run 20 against run 19 are given in the following table, at
the slow corner unless marked.

=================================  ==============  ==============
Figure                             Run 19          Run 20
=================================  ==============  ==============
Delay buffers, clock tree stage    903             958
Delay buffers trimmed              184             265
Setup, hold (flow, func, slow)     +18.5, +27.4    +5.7, +30.1
Setup, hold (flow, func, fast)     +155.8, +10.3   +155.4, +11.1
Router violations, overflow        0, 0            0, 0
Insertion, skew (routed)           374.6, 33.9     375.3, 40.7
Mean arrival (routed)              360.0           357.5
Link 1 sample port, fast, midway   249.1 (+25)     241.2 (+19)
Sign-off port skew SS, TT, FF      17.6, 25.8,     22.3, 22.6,
                                   32.8 (missed)   26.3
Sign-off setup, hold               +18.9, +9.0     +4.4, +9.3
Standard cells (routed)            142,520         142,335
SLVT share                         12.10%          11.66%
Power ratios (typical)             15.5%, 44.2%    15.5%, 44.2%
=================================  ==============  ==============

The sign-off figures of run 20 in this table come from
``signoff run --only clocks`` on the block, before the whole run. The port
skew now passes at every corner. The price is setup margin: link 1's
sample-port registers now set the insertion delay (375.3 ps at
``port_data[63]``), and sign-off's worst setup path has 4.4 ps, against 18.9
ps in run 19, on the input path of ``smp1_data[87]`` into its sample-port
register. The trim removes delay buffers and cannot move a branch that
has none, so link 1's port registers stay the latest at the slow corner.

The project's checks on this database: check_floorplan, check_route,
check_clock, gated-share (99.85%), slvt-share (11.66%), scan-shift (44
chains) and power-ratios (idle 9.11 of 58.82 mW, 15.5%; one link 25.99 mW,
44.2%) passed. ``make power`` gave 19.5% and 46.9% at the slow corner,
reported and not judged. The RTL is that of run 19, so its reset and
idle-toggle checks stand.

3. Whole sign-off run
=====================

``signoff run signoff/lovage_agc.toml -j 12 --record`` ran on this block
from commit 2bf93bd, with signoff/pending empty, from 08:28 to 09:45. It
gave SIGNOFF PASS:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  size         2 of 2 items passed, 82 s
   PASS  structure    7 of 7 items passed, 145 s
   PASS  grid         7 of 7 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 534 s
   PASS  bench        16 of 16 items passed, 560 s
   PASS  placement    4 of 4 items passed, 584 s
   PASS  coverage     3 of 3 items passed, 623 s
   PASS  lvs          7 of 7 items passed, 773 s
   PASS  crossings    5 of 5 items passed, 1289 s
   PASS  rtl          7 of 7 items passed, 1574 s
   PASS  macros       7 of 7 items passed, 1744 s
   PASS  power        4 of 4 items passed, 2264 s
   PASS  electrical   13 of 13 items passed, 2288 s
   PASS  parasitics   3 of 3 items passed, 2288 s
   PASS  slack        45 of 45 items passed, 2295 s
   PASS  corners      11 of 11 items passed, 2297 s
   PASS  gatesim      24 of 24 items passed, 2478 s
   PASS  drc          3 of 3 items passed, 2638 s
           note: the deck ran on 122 of the die's 609 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2827 s
           note: survivor 8 (all): rtl/clock_gate.sv:12: gen_link[0].u_capture.gen_chain[0].u_ram.clk inverted at pin CLK of gen_link[2].u_lane.u_peak.u_gate_batch.u_icg
           note: survivor 20 (all): rtl/corr_engine.sv:46: '(chain_open | active) & ~chain_close' stuck at 1 in 'if (rst) begin', in the logic of gen_link[2].u_lane.gen_engine[8].u_engine.active
   PASS  ir           2 of 2 items passed, 2868 s
   PASS  routing      6 of 6 items passed, 3484 s
   PASS  exceptions   3 of 3 items passed, 4608 s
   PASS  clocks       16 of 16 items passed, 4608 s
   PASS  constrained  19 of 19 items passed, 4609 s
   PASS  sdc          21 of 21 items passed, 4610 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 58 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lovage_agc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Sign-off's static drop is 2.02% (14.1 mV) on VSS and 0.90% (6.3 mV) on VDD
(run 19: 1.73% and 1.00%). The mutants are those of run 19: 28 of 30 caught
in the general draw and 20 of 20 in control logic, with the same two
survivors. The clocks check of this block, run alone before the whole run
(``--only clocks``, section 2), passed the port-register skew at every
corner and failed only on the pending row of run 19, which the command asks
to remove once nothing fails under it; the row was removed before the whole
run started. The first whole run on this block, started at 07:25 with the
row still in place, was stopped after 50 minutes for that reason.

runs/signoff.csv holds this run's figures. The ``--release`` run was not
made.
