.. ---------------------------------------------------------------------------
.. 23_gated_buffers_and_hold_trials.rst  Sample-buffer gates, stage gates and
..                                       hold-fix trials
.. ---------------------------------------------------------------------------

==========================================================
Run 23  Sample-Buffer Gates, Stage Gates and Hold Trials
==========================================================

1. Changes under trial
======================

Run 22 put 97% of the sample-buffer power on the macros' clock pins, 6,668
hold buffers on the macro inputs, 9,762 on scan inputs and a load-enable
multiplexer in front of 7,147 of the 7,962 front-end registers. This run
judges the fixes of the plan (sections 7.2, 7.6 and 7.8) with placed and
routed trials. Every trial runs the flow from detailed placement or from
synthesis at a pinned thread count, and its figures are the flow's own,
routed and extracted at the end of the ECO stage. Setup is at the slow
corner and hold at the fast one.

2. Hold fixes on release 1.0's RTL
==================================

Three trials ran from run 20's placement at four threads, through the clock
tree, routing and the ECO stage. Trial A freed the kit's hold cells
(``HB1xp67`` to ``HB4xp67``) around each ``repair_timing -hold`` alone.
Trial B balanced the sample-buffer branches 40 ps ahead of the latest
branch, with the hold cells of trial A. Trial C balanced them 30 ps ahead,
with no hold cells. Falling-edge launch of the macro inputs was not built,
since its launch registers need negative-edge scan flops and lockup latches,
which the dont-use list bars (``DFFLQ*``, ``SDFL*``, ``DHLx*``, ``DLLx*``),
and its write paths would lose 312 ps of setup against the 135 to 166 ps
that they have. The figures are given in the following table.

==========================  ========  ========  ========  ========
Figure                      Run 20    A         B         C
==========================  ========  ========  ========  ========
Hold buffers                17,869    15,846    14,535    15,274
On macro inputs             6,702     3,873     2,965     4,649
On scan inputs              9,782     10,752    10,417    9,281
Standard cells              142,335   140,175   139,068   139,666
Setup (ps)                  +5.7      -1.5      +12.4     +4.9
Hold (ps)                   +11.1     +11.6     +12.1     +11.9
Insertion (ps)              375.3     377.6     373.6     370.7
Skew (ps)                   40.7      43.2      59.9      48.4
Macro input setup (ps)      146.0     142.1     135.3     165.7
Macro read setup (ps)       55.2      54.5      68.0      68.3
==========================  ========  ========  ========  ========

The repair took ``HB1xp67`` for 12,901 of trial A's 15,846 cells. At the
fast corner it delays about as much as a ``BUFx2``, so the count fell by only
some 2,000, while the hold cells that it placed on the sample-port input
paths took 65 to 100 ps each at the slow corner and left setup negative
(``smp2_data[72]``, an ``HB2xp67`` of 97.8 ps). The hold cells are therefore
not freed. A lead of 40 ps brought the skew to 59.9 ps, too close to the
60 ps limit, and a lead of 30 ps removed 2,053 buffers from the macro inputs
with setup still positive. Neither fix reaches the scan inputs, which keep
about 9,300 buffers.

3. Release 1.1's RTL
====================

The RTL of release 1.1 (a gate of the RTL on each macro clock, gates by
pipeline stage in the front end) synthesizes to 103,112 cells against
114,024, and its front end keeps a load-enable multiplexer in front of 974
registers against 7,119 (``scripts/enable_mux_registers.py`` on the
synthesized netlists). It was built from synthesis at eight threads with the
macro lead of trial C, each macro gate placed at its clock pin in the place
of the SRAM buffer. The figures of the successive builds are given in the
following table. Build 1 had an ``ICGx1`` on each macro, builds 2 to 5 an
``ICGx3`` SLVT.

=========================  ========  ========  ========  ========  ========  ========
Figure                     Run 20    1         2         3         4         5
=========================  ========  ========  ========  ========  ========  ========
Hold buffers               17,869    15,045    16,929    16,930    11,566    10,868
On macro inputs            6,702     3,315     4,226     n/a       3,996     3,603
On scan inputs             9,782     10,527    9,921     n/a       5,392     5,216
Standard cells             142,335   139,289   130,059   129,997   123,792   123,160
Setup (ps)                 +5.7      -1.6      +9.1      +5.3      +20.9     +23.6
Hold (ps)                  +11.1     +12.1     +8.0      +8.5      +12.0     +12.0
Insertion (ps)             375.3     368.2     381.7     376.6     364.7     362.7
Skew (ps)                  40.7      37.7      42.8      38.4      50.2      49.6
=========================  ========  ========  ========  ========  ========  ========

Build 1 carried the hold cells of trial A and a lead of 40 ps, and its
``ICGx1`` gates came out 15 to 30 ps later than the buffers that they
replaced, so the macro branches kept little of their lead. Build 2 sized the
gates up and dropped the hold cells. Its routed insertion was 381.7 ps at
``lag_value[9]`` of link 1, chain 3: that branch carries one delay buffer,
which the trim had left within 2 ps of the latest unpadded branch, and the
route after the trim moved it 8 ps later. Build 3 trims each padded branch to
end at least 4 ps under the latest unpadded one, and its insertion fell to
376.6 ps.

Build 4 added the two changes of section 4, the scan order by clock arrival
and the hold cells on scan and macro inputs, and the fix of the gain-code
lookup (design review, R-21). Build 5 gave each hold cell 4 ps more than its
miss, after build 4's cells, chosen to the exact miss, had left a few ps that
the repair padded with a further buffer. Build 5 is the block of release 1.1
(run 24).

4. Scan order and hold cells
============================

The scan inputs kept about 9,900 buffers in build 2, because a scan input
takes its predecessor's QN directly and the stitch by location pays no
attention to the clock tree. Once the tree stands, ``flow/scan_order.tcl``
cuts each chain into windows of 16 units and sorts each window from the
latest clock arrival at the fast corner to the earliest, so that only the
step into the next window can run from an early clock to a late one. Only
scan inputs are rewired, the synchronizer units stay whole and the chain
ends stay in place. The trials of the window at four threads, on build 2's
files, are given in the following table.

=========================  ========  ==========  ==========  ==========
Figure                     Build 2   16, 4 ps    32, 4 ps    16, 1 ps
=========================  ========  ==========  ==========  ==========
Hold buffers               16,929    14,597      15,083      13,405
On scan inputs             9,921     7,438       7,139       5,922
Standard cells             130,059   127,687     128,693     126,254
Setup (ps)                 +9.1      +14.2       +22.2       -2.1
Routed wire (um)           883,937   883,876     884,723     879,121
=========================  ========  ==========  ==========  ==========

The last column sorts arrivals that differ by 1 ps or more, the others by
4 ps. Windows of 32 moved the chains further and gave more buffers on the
macro inputs. The setup miss of the last column lies on the input path of a
sample-port register (``smp2_data[49]``), the block's weakest path, whose
hold buffers on its data pin grew from 1,365 to 1,529 in that run.

The hold repair pads each scan or macro input that misses by 10 to 40 ps with
three or four buffers of some 10 ps. ``flow/hold_cells.tcl`` runs before
each hold repair and puts the smallest of the kit's hold cells that covers
the miss on each such pin, and the repair finishes what is left. The
dont-use list still bars these cells for every other repair. A macro input
takes one only where its setup slack covers the cell's slow delay with 20 ps
to spare.

The hold cells of build 5 by stage are given in the following table, from
the stage logs. The cells go on first, and the repair then pads what misses
its 10 ps margin.

=====================  ==========  ==========================================
Stage                  Hold cells  Buffers of the repair that follows
=====================  ==========  ==========================================
Clock tree             2,596       1,908, then 155 in shift mode
Route                  424         2,740
ECO                    66          2,401, then 403 in shift mode
=====================  ==========  ==========================================

5. Result
=========

Against release 1.0, build 5 has 10,868 hold buffers (target 11,000) and
123,160 standard cells (target 131,000), with setup +23.6 ps and hold
+12.0 ps by the flow, insertion 362.7 ps and skew 49.6 ps. The scan order
and the hold cells together took the scan inputs from 9,921 to 5,216 buffers
and the macro inputs from 4,226 to 3,603. Of the three candidates for the
macro inputs, the lead of the macro branches wins: it costs no cell and no
setup beyond the lead itself, while freeing the hold cells to the repair cost
setup on the sample-port paths. The hold cells are used only where a path has
setup to spare. The macro inputs still hold a third of the hold buffers,
because the lead shrinks at the fast corner (design review, R-23).

The following were not run or not checked in this run.

- Sign-off on any of these builds. Run 24 records it on build 5's block.
- Falling-edge launch of the macro inputs (not built, section 2).
- Windows of 8 units, and an order by the slow corner's arrivals.
- The trials are single runs. Two clock-tree runs of one scan-order setting
  at four threads ended 23 ps apart in setup, so differences of a few
  hundred buffers between columns are within that noise.
