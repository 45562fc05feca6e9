.. ---------------------------------------------------------------------------
.. 19_ir_and_insertion.rst  Static drop at the taps, routed clock trim, M5 pitch
.. ---------------------------------------------------------------------------

==================================================
Run 19  Drop at the Taps and the Routed Clock Trim
==================================================

1. Changes
==========

Run 18 left two misses on the same RTL: sign-off's static VSS drop of 3.64%
(25.4 mV) at ``clock_htree_buffer_2_1``, and a routed insertion delay of
400.1 ps. This run changes only the flow, in three steps, each judged on its
own block before the next:

- Tree buffers stand midway between a VDD and a VSS strap of M5 (commit
  1303dde). Run 18's two west tap buffers stood 1.5 um beside an SRAM halo,
  at the end of a row whose first VSS strap lay 4.8 um away: the voltage map
  fell from 25.4 mV at the buffer to 13 mV 3 um along the row, and the tap
  buffer (0.10 mW), 73 delay buffers (0.03 mW) and the tree buffers behind
  the gates (0.02 mW) drew through that rail stub. ``legal_point`` in
  ``flow/cts.tcl``, which pushed a tree point off a macro to 1.5 um beside
  its halo, now moves the point to the nearest midpoint between a VDD and a
  VSS strap that both reach its row.
- The ECO stage trims the clock branches' delay buffers on the routed wires
  (commits 779a7ca, 091b8cf). On the first block of this run the branches
  without delay buffers read 364.9 and 365.7 ps routed, and the padded ones
  up to 402.2 ps: the clock tree stage had balanced them on placement
  estimates, on which a chain of delay buffers reads faster. Every branch of
  a tap is measured on the extracted wires, and the delay buffers that it has
  above the latest unpadded branch, less 2 ps, are removed from its upstream
  end before the ECO's repair (``flow/clock_trim.tcl``).
- The core grid's M5 straps are 2.7 um apart instead of 5.4 um (commit
  d81a6e8). With the buffers between the straps the drop was still 2.73%
  (19.1 mV): 0.19 mW of clock cells at a tap reach M5 through the one or two
  via stacks of the nearest rails, and sign-off reads 17.2, 17.2 and
  11.8 ohm a cut for V2, V3 and V4.

2. Blocks
=========

Each block was built at eight threads; b and c from the clock tree stage of
a, and c from the floorplan. The figures are given in the following table, in
ps at the slow corner unless marked.

=================================  ===========  ===========  ===========
Figure                             a            b            c
=================================  ===========  ===========  ===========
Tree buffers between the straps    yes          yes          yes
Routed clock trim                  no           yes          yes
M5 pitch                           5.4 um       5.4 um       2.7 um
Insertion, clock tree stage        377.2        377.2        378.3
Delay buffers, clock tree stage    902          902          903
Delay buffers trimmed              0            177          184
Setup, hold after the ECO (flow)   +24.3, 11.1  +9.5, 10.1   +18.5, 10.3
Insertion, routed                  402.2        371.3        374.6
Skew, routed                       44.4         25.5         33.9
Sign-off setup, hold               n/a          +8.7, +9.8   +18.9, +9.0
Sign-off VSS, VDD drop             2.73%, n/a   n/a          1.73%, 1.00%
=================================  ===========  ===========  ===========

Block b's setup fell to +9.5 ps on the input paths of ``smp2_data``: with the
mean clock arrival 20 ps earlier, the fast corner's hold on those paths took
two hold buffers, and the slow corner's setup lost 100 ps to them. In block c
the flow's worst path is of the same kind (``smp2_data[71]``, +18.5 ps).
Sign-off's worst setup paths there run from link 1's sample-port registers
into the detector's first stage (+18.9 ps to ``real_b[7]``), then the input
path of ``smp2_data[71]`` (+20.5 ps); its worst hold is the input path of
``smp2_data[76]`` at the fast corner (+9.0 ps). Block c is the block of
record, built by ``make gds THREADS=8`` from commit 8854c99.

3. Figures of the block
=======================

The figures of block c are given in the following table.

=================================  ======================================
Figure                             Value
=================================  ======================================
Setup, hold (flow, func, slow)     +18.5, +27.4 ps
Setup, hold (flow, func, fast)     +155.8, +10.3 ps
Hold (flow, shift, slow and fast)  +27.4, +10.3 ps
Router violations, overflow        0, 0
Insertion, skew (routed, slow)     374.6 ps, 33.9 ps
Mean arrival (routed, slow, fast)  360.0 ps, 223.8 ps
Standard cells (routed)            142,520
SLVT share                         12.10%
Gated share                        99.85% (29 free of 19,167 flops)
Utilization (check_floorplan)      63.1%
=================================  ======================================

The arrival by level is in the Lovage-AGC Plan, section 7.4. The project's
checks on this database: check_floorplan, check_route, check_clock,
gated-share, slvt-share, reset-xcheck and scan-shift (44 chains, 610 shift
cycles) passed.

4. The sample-port registers
============================

Runs 16 to 18 describe the sample ports as registered beside the west pins.
The RTL registers each sample pin in the link's ``sample_port``, but no
placement constraint holds those registers at the edge, and the placer puts
them beside their loads in the link's channel. In runs 18 and 19 the 97
registers of each link's sample and strobe pins stand at a median x of 41 um
(link 0), 93 um (link 1) and 144 um (link 2), and link 2's all lie 138 to
191 um from the west edge. Sign-off's worst setup
paths of run 18 (+7.9 to +13.1 ps) were ``smp2_data`` to those registers, and
so are the flow's worst here. A register at the pin would move that wire
into the next cycle, whose first stage, the detector's partial products,
has 19 to 22 ps of slack at sign-off. Holding the registers at the
edge therefore needs a pipeline stage for the travel to the channel, which
is an RTL change after freeze and was not made. The gain loop would stay
within 12 cycles with it (8 now).

5. Power ratios
===============

``make -j3 power-ratios`` and then ``make -j3 power`` ran on block c with
its extracted parasitics, with activity on 559,698 of 560,052 pins (99.94%)
and on every clock-network pin. Both ratios are met at the typical corner:

.. code-block:: text

   power_ratios: idle / full load = 9.1282 / 58.8516 mW = 15.5% (at most 18.0%) met
   power_ratios: one_link / full load = 26.0067 / 58.8516 mW = 44.2% (at most 48.0%) met
   power_ratios: PASS idle and one-link standard-cell power within their shares of full load

The standard-cell power by group is given in the following table, in mW. The
SRAMs draw 53.2 mW in every run, an estimate on their typical-only view, and
are left out.

==============================  ========  ========  ========  ========  ========  ========
Group                           Idle TT   Link TT   Full TT   Idle SS   Link SS   Full SS
==============================  ========  ========  ========  ========  ========  ========
Sequential                      2.509     9.519     23.764    2.436     8.070     19.488
Combinational                   3.325     9.331     21.421    3.990     8.832     18.606
Clock cells                     3.294     7.157     13.666    3.356     6.572     11.957
Standard cells                  9.128     26.007    58.852    9.782     23.474    50.051
Ratio to full load              15.5%     44.2%               19.5%     46.9%
==============================  ========  ========  ========  ========  ========  ========

The check judges the typical corner, the corner of the SRAM's only view; the
slow corner (SS, 0.63 V, 100 C) is reported, not judged, and its idle figure
is above 18% as in run 18. The clock network of idle is given by level in the
following table, in mW at the typical corner, against run 18.

======================================  ========  ========
Group                                   Run 18    Run 19
======================================  ========  ========
Trunk, H-tree and tap buffers           0.706     0.727
Leaf-tree buffers above the gates       0.155     0.156
Leaf-tree buffers behind gates          1.463     1.468
Delay buffers                           0.430     0.357
SRAM clock buffers (estimate)           0.366     0.366
Clock gates (RTL and synthesis)         0.156     0.157
Register clock pins, gated              1.361     1.363
Register clock pins, ungated            0.066     0.069
clk_fabric tree and registers           0.107     0.106
Clock network                           4.809     4.770
======================================  ========  ========

The trim took 184 delay buffers out of the tree, 0.07 mW of idle. The idle
toggle check passed (0 toggles on engine and derotator inputs).

6. Whole sign-off run
=====================

``signoff run signoff/lovage_agc.toml -j 6 --record`` ran on block c from
commit 8854c99, from 05:29 to 07:07 (5,645 s for its longest check), while
the power runs of section 5 shared the machine. It gave SIGNOFF FAIL with 28
checks passed and one failed. Its lines, with the notes of the failed and the
long checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    7 of 7 items passed, 139 s
   PASS  placement    4 of 4 items passed, 493 s
   PASS  equiv        6 of 6 items passed, 512 s
   PASS  bench        16 of 16 items passed, 725 s
   PASS  crossings    5 of 5 items passed, 799 s
   PASS  coverage     3 of 3 items passed, 2327 s
   PASS  lvs          7 of 7 items passed, 2415 s
   PASS  grid         7 of 7 items passed, 2516 s
   PASS  power        4 of 4 items passed, 2731 s
   PASS  macros       7 of 7 items passed, 2731 s
   PASS  parasitics   3 of 3 items passed, 2859 s
   PASS  electrical   13 of 13 items passed, 2859 s
   PASS  slack        45 of 45 items passed, 2865 s
   PASS  corners      11 of 11 items passed, 2867 s
   PASS  rtl          7 of 7 items passed, 3334 s
           note: not a full proof: 27 of 59776 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 3752 s
   PASS  gatesim      24 of 24 items passed, 4554 s
   PASS  routing      6 of 6 items passed, 5110 s
   PASS  exceptions   3 of 3 items passed, 5135 s
   FAIL  clocks       15 of 16 items passed, 5135 s
           fail port_skew/func/FF/clk_core: 0.032759 ns (at most 0.03125), gen_link[1].u_sample_port.port_data[57]$_DFF_P_/CLK at 0.2674, mean 0.2347; 51 of 643 port registers over
   PASS  constrained  19 of 19 items passed, 5135 s
   PASS  sdc          21 of 21 items passed, 5136 s
   PASS  drc          3 of 3 items passed, 5416 s
           note: the deck ran on 122 of the die's 609 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 5645 s
           note: survivor 8 (all): rtl/clock_gate.sv:12: gen_link[0].u_capture.gen_chain[0].u_ram.clk inverted at pin CLK of gen_link[2].u_lane.u_peak.u_gate_batch.u_icg
           note: survivor 20 (all): rtl/corr_engine.sv:46: '(chain_open | active) & ~chain_close' stuck at 1 in 'if (rst) begin', in the logic of gen_link[2].u_lane.gen_engine[8].u_engine.active
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 52 s
           note: 1 faults are planted only at a release
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lovage_agc (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, record

Sign-off's worst slacks, read from its timing reports, are given in the
following table, in ps.

======  ======  =======  ======
Mode    Corner  Setup    Hold
======  ======  =======  ======
func    SS      +18.9    +26.1
func    FF      +152.3   +9.0
shift   SS      +343.1   +26.1
shift   FF      +495.4   +9.0
======  ======  =======  ======

The setup margin left is 18.9 ps at SS, on the paths from link 1's
sample-port registers into the detector's first stage and on the input paths
of ``smp2_data`` (section 2); hold has 9.0 ps at FF, on the input path of
``smp2_data[76]``. Both surviving mutants are the two of run 18 (section 4
there): the peak selector's batch-gate clock inverted, and an engine's active
flag set in reset. The general draw caught 28 of 30 and the control draw 20
of 20; the command set 29 drawn mutants aside by its rule and drew others in
their place. Coverage was 99.5% of lines and 99.5% of branches, and the
bench's search figure 4,402 cycles against the goal of 5,400.

The one failure is the skew of the port registers at the fast corner: 32.8
ps against 5% of the period (31.25 ps), for 51 of the 643 registers that
touch a port. The worst is a sample-port register of link 1, and by the
midway arrivals below only link 1's sample-port registers (241.7 to 251.4 ps)
come within 2 ps of it; the command's list of the 51 was not read. The same
register reads +17.6 ps at SS and +25.8 ps at TT. At the fast corner the
registers of link 1's sample port arrive at 249.1 ps on average and link 2's
at 242.4 ps, against about 224 ps for the rest of the block (midway
arrival, section 3's method); at the slow corner they are 368.6 and 366.3 ps
against 360.0 ps. Their gate hangs on the tap's gate leaf buffer and its
tree covers the registers, which the placer spread over the link's channel
(section 4), with long wires: a BUFx24 of that tree drives 48.6 fF. Wire
delay does not shrink at the fast corner as cell delay does, and the trim
balances the branches at the slow corner only, where the delay buffers of
the padded branches dominate. The miss is listed in signoff/pending.
Shorter wires in that tree (more and smaller tree stages, or the registers
kept together) or a trim that weighs both corners would remove it; with the
insertion delay 5.4 ps under its limit, the padded branches cannot simply be
left later.
