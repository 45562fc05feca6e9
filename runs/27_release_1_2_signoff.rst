.. ---------------------------------------------------------------------------
.. 27_release_1_2_signoff.rst  Release 1.2: recorded sign-off run and own checks
.. ---------------------------------------------------------------------------

==========================================================
Run 27  Release 1.2: Sign-off Run and Own Checks
==========================================================

1. Sign-off
===========

The whole ``signoff run signoff/lovage_agc_eco.toml -j 12 --record`` ran on
run 26's block (trial I, commit c94d6da) in the working folder. A first start
through ``make signoff THREADS=8 SIGNOFF_JOBS=12`` at 11:00 was stopped after
its frozen check failed on the table's ``except = ["FILLER*"]``, which matched
no change, since the check does not count fill. Without it (commit 563cd5c)
the run went from 11:17 to 12:43:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 805 s
   PASS  equiv        6 of 6 items passed, 848 s
   PASS  bench        16 of 16 items passed, 871 s
   PASS  coverage     3 of 3 items passed, 930 s
   FAIL  slack        43 of 45 items passed, 2146 s
         fail hold/func/FF: -0.000751 ns (at least 0), smp1_data[55] to
         gen_link[1].u_sample_port.pin_data[55]$_DFF_P_/D; 5 of 40779 endpoints miss
   PASS  mutants      2 of 2 items passed, 4186 s
   FAIL  clocks       14 of 16 items passed, 4801 s
         fail slew/func/TT: 94.471 ps (at most 60),
         gen_link[1].u_sample_port.pin_data[17]$_DFF_P_/CLK; 210 of 19526 pins over
   FAIL  goals        4 of 5 items passed, 0 s
         fail hold_slack_ns: -0.000751 (at least 0)
   ERROR faults       10 of 12 items passed, 125 s
         error sample_setup_frozen_block: the command fails without the fault
         error port_skew_late_clock: the command fails without the fault
   SIGNOFF FAIL lovage_agc-eco (not signed off): 26 passed; failed: slack,
   clocks, goals, faults; not applicable: antenna, rebuilt, levels, record

Every other check passed: lock, design, size, structure, frozen (pins, pin
order, outline and placement kept, 1,244 cells added, none removed or moved,
1,706 nets rerouted), equiv, rtl, bench (longest search 4,403 cycles),
coverage, gatesim, mutants, crossings, placement, macros, grid, routing,
power, IR, DRC, LVS, corners, parasitics, electrical, sdc, constrained and
exceptions. The run wrote its figures to runs/signoff.csv, which is not
committed, since the block failed.

The clock slew at the typical corner is 94.5 ps at 210 pin-stage registers,
against 60 ps. Each SLVT ICGx2 drives its 24 registers unbuffered along up to
20 um of the edge, and the flow, which repairs no clock net, did not see it.
A stronger gate or a leaf buffer behind each gate is the next change, and the
branch balance then sets its delay buffers again. The two rows of
``signoff/pending`` hold this miss. The two faults failed because their
checks failed on the clean copy. sample-setup fails on the ECO itself, so its
fault is taken out until the check passes. port-skew's copy lacked the
ECO's parasitics, which are over 1 MB, and its fault now names them under
``needs``.

The hold misses are five sample inputs of link 1 at the fast corner in both
modes, the worst ``smp1_data[55]`` at -0.75 ps, 1.7 ps in all. The flow had
read those inputs at +4.6 ps or more, so sign-off's extraction reads the
short pin-input paths some 5.4 ps worse, against under 1 ps on release 1.1's
paths. The pin inputs now keep 10 ps of hold in the flow (commit aef68e5).
That block, built from a clean clone of aef68e5 on a copy of release 1.1's
rebuilt block, has 620 hold cells on the pin inputs (31 given back), flow
setup +21.8 ps and hold +11.4 ps at the fast corner, and +74.1 ps on the
strobe paths. ``signoff run signoff/lovage_agc_eco.toml --only slack`` on that block, in
the clean clone, passed all 45 items with setup +22.1 ps and hold +6.0 ps
(12:11 to 12:31). A whole sign-off run on it was not made before
this record was written.

2. Own checks
=============

The own checks ran on run 26's block with ``make eco-checks``, one or a few
at a time beside the sign-off run. Their results are given in the following
table.

===============  =======  ==========================================================
Check            Result   Figures
===============  =======  ==========================================================
pin-distance     PASS     291 registers, farthest 15.4 um (pin shape to cell), limit
                          20 um
port-skew        PASS     24.9, 15.1 and 14.4 ps at the slow, typical and fast
                          corners, limit 28 ps
sample-setup     FAIL     worst +73.0 ps, ``smp1_valid`` to a pin-stage gate's
                          enable; 5 paths below +100 ps
check_route      PASS     0 wiring faults, 0 router violations, 0 tracks of
                          overflow, setup +21.9 ps, hold +4.6 ps
check_floorplan  PASS     every item, chains at most 494 against 500
check_clock      PASS     insertion 363.2 ps, skew 52.8 ps at the slow corner
gated-share      PASS     99.84% of 19,425 clk_core flops
slvt-share       PASS     12.76% of 124,404 standard cells
reset-xcheck     PASS     no unknown control output after any reset order
gain-table       PASS     with a latency of 9 cycles; at 8 it reported 14 errors
scan-shift       PASS     44 chains, 658 shift cycles on the routed netlist
idle-toggles     not run  its bench build ran past the check's 900 s time-out
                          beside the sign-off run, and was not run again
power-ratios     not run  not run on the ECO
===============  =======  ==========================================================

The sample-setup miss is the strobe path of run 26, section 3.

3. Continuous integration
=========================

``make eco-ci THREADS=8`` ran in a clean clone of commit 41382c6 with an
empty HOME, on release 1.1's block rebuilt there from its sources, in 26
minutes. The ECO's layout came out equal byte for byte to the working
folder's (databases, DEF, netlist, chain table and parasitics), the route
check passed with no overflow, both equivalence jobs proved the routed
netlist equal to the patched RTL, and the design and bench checks passed
(the lock check has no lock folder there). ``make ci`` as a whole was not run.

4. Mutants
==========

The general draw caught 28 of 30 mutants and the control draw 20 of 20 (one
more proved equivalent), with the test patch's bench. The table-write case
caught two mutants of the AGC's table-write logic. The two that survive are
those of releases 1.0 and 1.1, and no port can show either.

- The batch gate's clock inverted (mutant 9). The batch-list registers then
  load at the falling edge the data that they would take at the next rising
  edge. Only a read of the batch list in a cycle in which it is also written
  could see that. Its one reader, the merge into the running list, reads it
  in the cycle after a batch's last sum, and the next batch's sums come three
  chain passes later (813 cycles at 16 engines), whatever the stimulus.
- An engine's active flag set in reset (mutant 19). The flag lets an engine
  accumulate only before its first window opens. Every open loads the
  accumulators from zero, and the metric unit reads an engine only in the
  cycle after its close, so no register that the ports depend on differs.
