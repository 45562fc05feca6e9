.. ---------------------------------------------------------------------------
.. 18_gated_front_ends.rst  Gated front ends, port registers, recorded run
.. ---------------------------------------------------------------------------

==================================================
Run 18  Gated Front Ends and the Recorded Run
==================================================

1. Changes
==========

This run carries three RTL changes made after freeze, each for a miss of an
earlier run, on the flow of runs 16 and 17 (SDC read on wires, shift-mode
hold step, signals from M2):

- Every register of a link's front end and of an idle lane sits behind a gate
  of the RTL that opens only for the cycles of a strobe's pipeline or a search
  (commit af03809, Lovage-AGC Plan, section 7). Run 15's idle table put
  8.91 mW of the 20.21 mW in the leaf trees above the 1,058 gates that
  synthesis had inferred in the front ends.
- The sample ports are registered beside the west pins and ``resL_ready`` at
  the east edge, with a skid entry in the result slot (commit 4337f30), for
  the port-input setup misses of runs 12 and 14.
- The gates of the RTL hang on the H-tree taps beside the tap buffers, in the
  place of the leaf buffers, and the ECO stage places the strengthened
  test-mode inverter again (commits af426c5, e6b9366).

The plan's changed clock structure was reviewed afresh, and the five findings
are in the design review, section 3. The bench passed 16 of 16 on this RTL,
with a new check of the result slot's skid path (commit afec87f).

2. Variants of the gate placement
=================================

The block was built three ways from synthesis, each at eight threads except
where noted. The figures are given in the following table, in ps at the slow
corner.

=================================  ===========  ===========  ===========
Figure                             a            b            c
=================================  ===========  ===========  ===========
Sample-port gates                  at the tap   at the pins  at the pins
Pins of one link                   spread       spread       grouped
Insertion, clock-tree stage        339.8        379.4        364.2
Setup, clock-tree stage            -90.2        -48.9        -80.5
Setup, route stage                 -45.4        -3.0         -27.9
Setup after the ECO                stopped      +15.3        -17.3
Insertion, routed                  n/a          400.1        385.6
Skew, routed                       n/a          42.3         33.9
=================================  ===========  ===========  ===========

In variant a the sample-port gates stood beside the tap buffers, so the port
strobe crossed half the block to a gate enable whose clock arrives a leaf tree
early (-85.2 ps from ``smp2_valid``). Its ECO stopped on the INVx4 overlap
that commit e6b9366 fixed. In variant b the gates stand beside their
registers. Their tree spans the west edge, because the pins of one link
spread along it, and its branch set the balance target at 359.9 ps, so every
branch was padded to it. The latest routed sink is ``port_valid`` of link 0's
sample port (430.3 ps late arrival), a free-clock flop at the west edge on its
tap's register leaf. Variant c grouped each link's pins in a third of its edge
(link 0 north). Its tree was shorter, but the placement left long paths in
the derotator and detector multipliers, and the reset's fanout to the 100 gate
enables missed by 17.3 ps (``core_reset_delay[1]`` to
``gen_link[1].u_capture.u_gate_replay``).

Variant b is the only one that closes timing, and it is the block of record,
built by ``make gds THREADS=8`` from commit 504b1dd. Its routed insertion,
400.1 ps against the 380 ps limit, is listed in signoff/pending. Routing adds
20 to 35 ps to the gated tree (against 4 ps in run 14), because the tap nets
carry the gate and SRAM-buffer pins without buffers.

3. Figures of the block
=======================

The figures of the block are given in the following table.

=================================  ======================================
Figure                             Value
=================================  ======================================
Setup, hold (flow, func, slow)     +15.3, +27.3 ps
Setup, hold (flow, func, fast)     +148.9, +10.7 ps
Hold (flow, shift, slow and fast)  +27.3, +10.7 ps
Router violations, overflow        0, 0
Insertion, skew (routed, slow)     400.1 ps (missed), 42.3 ps
Standard cells (routed)            142,893
SLVT share                         11.76%
Gated share                        99.85% (29 free of 19,167 flops)
Design area                        36,852 um2
=================================  ======================================

The project's checks on this database: check_floorplan, check_route,
gated-share, slvt-share, reset-xcheck (three orders), scan-shift (44 chains,
610 shift cycles) passed; check_clock failed on the insertion. Both
equivalence jobs proved the routed netlist equal to the RTL.

4. Surviving mutants
====================

Two mutants of the general draw survive on the RTL of commit 4337f30 with the
new bench check (28 of 30 caught, 20 of 20 in control logic):

- The peak selector's batch-gate clock inverted. The gate then opens on the
  falling edge and its registers take the same data half a cycle early. A
  rising-edge register could see that only by reading the batch list in the
  cycle it is written. The merge reads it the cycle after a batch's last sum,
  and the next batch's sums come three chain passes later (813 cycles at
  E = 16), which no input can change. Only gate-level timing would see it.
- An engine's active flag set in reset. The flag only allows accumulation
  before a window opens. The open loads the accumulators from zero, the open
  and close flags ride one chain that reset clears, and the sums are read
  only at the close, so no port or register differs after the first open.

5. Power ratios
===============

``make -j3 power-ratios`` ran on this routed database with its extracted
parasitics at the typical corner, with every pin of a traced net annotated,
in about 55 minutes. Both ratios are met:

.. code-block:: text

   power_ratios: idle / full load = 9.1202 / 58.8399 mW = 15.5% (at most 18.0%) met
   power_ratios: one_link / full load = 25.9416 / 58.8399 mW = 44.1% (at most 48.0%) met
   power_ratios: PASS idle and one-link standard-cell power within their shares of full load

The standard-cell power by group before (run 15) and after is given in the
following table, in mW at the typical corner. The SRAMs draw 53.2 mW in every
run, an estimate on their typical-only view, and are left out.

==============================  ========  ========  ========  ========  ========  ========
Group                           Idle 15   Idle 18   Link 15   Link 18   Full 15   Full 18
==============================  ========  ========  ========  ========  ========  ========
Sequential                      4.399     2.498     11.213    9.483     25.070    23.687
Combinational                   2.623     3.285     8.530     9.274     20.401    21.405
Clock cells                     13.185    3.338     15.995    7.184     21.766    13.748
Standard cells                  20.207    9.120     35.738    25.942    67.236    58.840
Ratio to full load              30.1%     15.5%     53.2%     44.1%
==============================  ========  ========  ========  ========  ========  ========

The clock network of idle, cells and register clock pins together, is given
by level in the following table, in mW.

======================================  ========  ========
Group                                   Run 15    Run 18
======================================  ========  ========
Trunk, H-tree and tap buffers           0.629     0.706
Leaf-tree buffers above the gates       8.906     0.155
Leaf-tree buffers behind gates          1.352     1.463
Delay buffers                           0.515     0.430
SRAM clock buffers (estimate)           0.374     0.366
Clock gates (RTL and synthesis)         1.342     0.156
Register clock pins, gated              0.862     1.361
Register clock pins, ungated            2.481     0.066
clk_fabric tree and registers           0.112     0.107
Clock network                           16.572    4.809
======================================  ========  ========

The leaf trees above the gates and the free-clock registers are gone from
idle, as the plan expected. Combinational power rose by 0.7 mW in idle,
mostly in the detectors, whose load-enable multiplexers now switch with the
data they hold.

``make -j3 power`` then reported the same traces at the slow corner (SS,
0.63 V, 100 C): 9.73 mW idle, 23.36 mW one link and 49.95 mW full load, which
is 19.5% and 46.8%. The check judges the typical corner, the corner of the
SRAM's only view. At the slow corner leakage is a larger share of the small
idle figure, so idle there is above 18%; this is reported, not judged.

The idle-toggle check passed on the same RTL (0 toggles on engine and
derotator inputs).

6. Whole sign-off run
=====================

``signoff run signoff/lovage_agc.toml -j 4 --record`` was started on this
database at commit 504b1dd. When this record was committed it had
printed the following lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 104 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  structure    7 of 7 items passed, 163 s
   PASS  placement    4 of 4 items passed, 1248 s
   PASS  lvs          7 of 7 items passed, 1803 s
   PASS  equiv        6 of 6 items passed, 2442 s
   PASS  crossings    5 of 5 items passed, 3337 s
   PASS  grid         7 of 7 items passed, 4007 s
   PASS  bench        16 of 16 items passed, 4175 s
   PASS  coverage     3 of 3 items passed, 4473 s
   PASS  macros       7 of 7 items passed, 5401 s
   PASS  power        4 of 4 items passed, 5419 s
   PASS  rtl          7 of 7 items passed, 5625 s
   FAIL  ir           1 of 2 items passed, 5894 s
           fail drop/VSS: 3.6351 % (at most 2.5), 25.4 mV at clock_htree_buffer_2_1 (90.126, 152.28)
   PASS  electrical   13 of 13 items passed, 5965 s
   PASS  parasitics   3 of 3 items passed, 5970 s
   PASS  slack        45 of 45 items passed, 5977 s
   PASS  corners      11 of 11 items passed, 5979 s

Sign-off's worst slacks, read from its timing reports, are given in the
following table, in ps.

======  ======  =======  ======
Mode    Corner  Setup    Hold
======  ======  =======  ======
func    SS      +7.9     +26.9
func    FF      +146.0   +10.5
shift   SS      +333.0   +26.9
shift   FF      +490.9   +10.5
======  ======  =======  ======

Setup and hold are met in both modes at every corner, with 7.9 ps of setup
left at SS, 7.4 ps below the flow's figure. The static VSS drop failed:
3.64% (25.4 mV) at an H-tree buffer, where run 12 had 2.17% over the whole
block. The gates of the RTL and the delay buffers behind them now stand
together beside each tap buffer, so the clock current of a whole tap region
enters the grid at one spot. Spreading them along their tap net, or a denser
lower grid there, is the next step. The miss is listed in signoff/pending.
The DRC windows, gatesim, mutants, faults, routing, clocks, constrained,
exceptions, goals and record had not finished when this was committed, so
the run has no verdict here and runs/signoff.csv has no row.
