.. ---------------------------------------------------------------------------
.. release_1.1.rst  Contents, figures and limitations of release 1.1
.. ---------------------------------------------------------------------------

====================================
Lovage-AGC Release 1.1
====================================

1. Contents
===========

Release 1.1 holds the ``lovage_agc`` block of release 1.0 with its power and
area recovered and its function unchanged at the ports. Each sample buffer
has a clock gate of the RTL enabled by its registered chip enable, so the
macro clock pin, which the view charges at every edge, runs only in the
cycles that read or write it. The front-end registers sit behind a gate for
each load condition and load on every edge that it passes, so they no longer
keep a load-enable multiplexer. The sample buffers are clocked some 20 ps
ahead of the registers, the scan chains are reordered by clock arrival once
the clock tree stands, and the kit's hold cells take the place of strings of
buffers on scan and sample-buffer inputs. ``scan_en`` is timed in shift mode.
Each gain code is looked up only when its own chain's index is set, which
release 1.0 did not do (Lovage-AGC Design Review, R-21).

Its figures come from run 24, the block that ``make gds THREADS=8`` builds
from commit c5874e2. Release 1.0's figures come from run 20, the block of
commit 2bf93bd. Release 1.0 is rebuilt with ``git checkout e3fed4c`` and
``make gds views THREADS=8``. The views and documents are those of release
1.0, brought to the new block (Lovage-AGC Integration Notes).

2. Release 1.0 against release 1.1
==================================

The figures of both releases are given in the following table. Power is at
the typical corner with the activity of the bench's three workloads on the
routed netlist. Every figure that involves the sample buffers rests on their
typical-only view and is an estimate.

========================================  ============  ============  ===================
Figure                                    Release 1.0   Release 1.1   Limit or target
========================================  ============  ============  ===================
Standard cells, routed                    142,335       123,160       131,000
Hold buffers and hold cells               17,869        10,868        11,000
Front-end registers with a load-enable    7,147         1,036         1,500
multiplexer
Standard-cell power, idle                 9.11 mW       7.62 mW
Standard-cell power, one link             25.99 mW      23.99 mW
Standard-cell power, full load            58.82 mW      56.33 mW      58.82 mW
Sample-buffer power, idle                 53.23 mW      4.81 mW       10 mW
Sample-buffer power, one link             53.24 mW      5.89 mW
Sample-buffer power, full load            53.26 mW      8.05 mW
Block power, idle, one link, full load    62.3, 79.2,   12.4, 29.9,
                                          112.1 mW      64.4 mW
Idle / full load, standard cells          15.5%         13.5%         18%
One link / full load, standard cells      44.2%         42.6%         48%
Setup at sign-off, slow corner            +4.4 ps       +18.3 ps      0 ps
Hold at sign-off                          +9.3 ps       +11.4 ps      0 ps
Core insertion delay, routed              375.3 ps      362.7 ps      380 ps
Core clock skew, routed                   40.7 ps       49.6 ps       60 ps
Static IR drop, VSS and VDD               2.02%, 0.90%  1.80%, 1.03%  2.5%
Flops behind clock gates                  99.85%        99.85%        92%
Port-register skew, fast corner           26.3 ps       30.9 ps       31.25 ps
Engine and derotator toggles in idle      0             0             0
========================================  ============  ============  ===================

Release 1.0's figures are those of runs 20 and 22, and release 1.1's those of
runs 23 and 24. The flow's own figures of run 24 are setup +23.6 ps and hold
+29.6 ps at the slow corner, setup +152.3 ps and hold +12.0 ps at the fast
corner, and shift-mode hold +12.0 ps.

3. Known limitations
====================

Release 1.1 is signed off. The whole sign-off run with ``--record`` on run
24's block, from a clean checkout of commit c5874e2, gave SIGNOFF PASS with
29 checks passed and ``signoff/pending`` empty (run 24, section 2). The
release run, ``signoff run signoff/lovage_agc.toml --release``, gave SIGNOFF
PASS with 30 checks passed on the same block, its figures within their
bounds of runs/signoff.csv and all nine planted faults caught (run 25,
section 2). Every own check passed on the block that the clean checkout
built (run 25, section 3), and the Liberty views match the routed block
within 1.2 ps at every corner (run 25, section 4).

The following limitations hold.

- The sample-port registers stand in the link channels, not at the pins
  (run 19, section 4), and the input paths of the sample ports have the
  block's smallest setup margin. A register at the pin needs a pipeline
  stage, which changes the interface.
- The skew of the registers at the ports is 30.9 ps at the fast corner,
  within 0.35 ps of its limit of 31.25 ps. The sample-port registers of link
  2 are the latest sinks there.
- The macro inputs still carry a third of the hold buffers, because the
  sample buffers' lead over their launching registers is some 15 ps at the
  fast corner against a hold time of 55 ps (Lovage-AGC Design Review, R-23).
- The reference model re-reads the gain table for every chain without a clip
  step at the end of each window, while the plan and the RTL look a code up
  only when a chain's own index is set (Lovage-AGC Plan, section 2.3). The
  testbench never writes a table entry that a chain is using between two
  steps, so it does not see the difference. ``make gain-table`` checks the
  RTL against the plan.
- The crossings keep their exceptions in shift mode, and test patterns must
  capture one clock domain at a time across them (Lovage-AGC Integration
  Notes, section 6).
- Global routing of run 24 ends with an overflow of one track on one gcell
  edge. The detailed router leaves no violation.
- The placed instance count is above the plan's 80,000 even at the lowest
  engine count.
- Two mutants of the general draw survive, as in release 1.0.
- No top has read the views. The sample buffers have a typical-only timing
  view and no layout, so every figure through them is an estimate and the GDS
  holds them as empty cells.
