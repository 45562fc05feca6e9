.. ---------------------------------------------------------------------------
.. 29_release_1_2_signoff_mended.rst  Release 1.2 on the mended RTL: sign-off and own checks
.. ---------------------------------------------------------------------------

==========================================================
Run 29  Release 1.2 on the Mended RTL: Sign-off and Checks
==========================================================

1. Sign-off
===========

The whole ``signoff run signoff/lovage_agc_eco.toml -j 12 --record`` ran on
run 28's kept block, the one that ``make gds eco-gds THREADS=8`` builds from
commit c31c5cb, with the test patch of commit 9f42f7b, from 00:51 to 02:13.
A first start at 00:02 on the same block before that commit's tests were
merged was stopped after grid. The run ended as follows:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 648 s
   PASS  slack        45 of 45 items passed, 1343 s
   PASS  bench        16 of 16 items passed, 1712 s
   PASS  mutants      2 of 2 items passed, 3861 s
   PASS  ir           2 of 2 items passed, 4380 s
   FAIL  clocks       16 of 18 items passed, 4575 s
         fail pending/slew/func/TT: nothing fails under the pending row
         lovage_agc-eco:clocks:slew/func/TT: remove the row
   FAIL  faults       10 of 11 items passed, 195 s
         fail check_route_overflow: the command exited with 2 and did not
         print 'FAIL  overflow_tracks    1 on 1 gcell edges'
   SIGNOFF FAIL lovage_agc-eco (not signed off): 27 passed; failed: clocks,
   faults; open: goals; not applicable: antenna, rebuilt, levels, record

Every other check passed: lock, size, design, structure, equiv, electrical,
parasitics, corners, grid, coverage, LVS, crossings, placement, macros,
gatesim, DRC, rtl, power, exceptions, constrained, sdc and routing. The goal
of at least +18.3 ps of setup stays open under its row of
``signoff/pending``, at +10.6 ps.

The clocks check failed only on the two pending rows of run 27's slew,
since the ICGx5 gates bring the worst clock slew to 49.6 ps at the typical
corner against 60 ps. The fault failed because the start of this block
leaves four tracks of global-route overflow, where release 1.1's block of
run 24 left one, so the expected text named the old figure. Both rows were
removed and the text brought to four tracks (commit 43aabd7). The route
check on release 1.1's block prints that text (``FAIL  overflow_tracks    4
on 4 gcell edges in the last global routing``). ``signoff run --only
slack,clocks,goals,faults -j 12`` on the same block, started at 02:13,
ended at 03:08:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1118 s
   PASS  clocks       16 of 16 items passed, 3228 s
   ERROR goals        2 of 9 items passed, 0 s
         fail setup_slack_ns: 0.010643 (at least 0.0183) [open: ...]
   PASS  faults       11 of 11 items passed, 162 s

The goals check errs on the six goals whose figures come from checks that
the run left out (bench, frozen, size), and the setup goal stays open.

The figures of the run are given in the following table.

====================================  ===============================  ===========
Figure                                Run 29                           Limit
====================================  ===============================  ===========
Setup, slow corner                    +10.6 ps                         goal +18.3
Hold, fast corner, both modes         +6.6 ps                          0
Port-register skew, SS / TT / FF      26.2 / 15.8 / 19.4 ps            28 ps (1.2)
Clock slew, typical corner            49.6 ps                          60 ps
Clock skew                            46.8 ps                          60 ps
Cells added, moved, removed, resized  1,290, 0, 0, 2                   0 moved
Nets rerouted                         1,702
Static IR drop, worst rail            1.93% (13.5 mV)                  2.5%
Mutants, general and control          28 of 30, 20 of 20               85%, 70%
Line and branch coverage              99.4%, 99.2%                     90%
Longest search                        4,403 cycles                     5,400
DRC markers beyond a stock block      0                                0
====================================  ===============================  ===========

The two mutants that survive are those of releases 1.0 to 1.2 (run 27,
section 4). The run wrote its figures to runs/signoff.csv.

2. Own checks
=============

The own checks ran on the same block with ``make eco-checks``, beside the
sign-off run or after it. Their results are given in the following table.

===============  =======  ==========================================================
Check            Result   Figures
===============  =======  ==========================================================
check_route      PASS     0 wiring faults, 0 router violations, 0 tracks of
                          overflow, setup +7.6 ps, hold +8.2 ps
check_floorplan  PASS     61.6% (start placed and 1,290 cells added), chains at most
                          497 against 500
check_clock      PASS     insertion 370.0 ps, skew 44.8 ps at the slow corner
gated-share      PASS     99.84% of 19,524 clk_core flops
slvt-share       PASS     18.61% of 129,076 standard cells
pin-distance     PASS     291 registers, farthest 12.8 um, limit 20 um
port-skew        PASS     19.5, 17.0 and 17.9 ps at the slow, typical and fast
                          corners, limit 28 ps
sample-setup     FAIL     worst +70.9 ps (``smp1_data[24]``), 49 of 291 paths below
                          +100 ps, ``smp2_valid`` +81.1 ps
reset-xcheck     PASS     four runs on the synthesized netlist, power-up included
gain-table       PASS     with a latency of 9 cycles
scan-shift       PASS     44 chains, 661 shift cycles on the routed netlist
idle-toggles     PASS     0 toggles on engine and derotator inputs
power-ratios     PASS     idle 8.60 mW and one link 25.26 mW against 58.32 mW of
                          full load: 14.7% and 43.3%, limits 18% and 48%
===============  =======  ==========================================================

The sample inputs lost setup against run 26 (+94.8 ps on the data inputs)
because the balance now spends the fast corner's lead on the slow corner's
port skew, so the pin inputs need more hold delay: 626 hold cells, 24 given
back. The strobe paths kept +81.1 ps. The target of +100 ps is still missed.

3. Continuous integration
=========================

``.ci/run``, which runs ``make ci THREADS=8``, ran in a clean clone of
commit c6e134d with an empty HOME, beside the sign-off run, from 00:52 to
02:10 (77 minutes) and passed. It built release 1.1's block and the ECO,
passed both floorplan checks (the ECO's chains at most 497), the route
check, the early sign-off of the ECO's DEF (placement, exceptions,
constrained, sdc), both equivalence jobs of each block, and the lock,
design, bench, coverage and mutant checks of the ECO's configuration.
