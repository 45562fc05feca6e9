.. ---------------------------------------------------------------------------
.. 30_power_on_bus_and_tree.rst  Power-on bus state, tap buffers, pin inputs
.. ---------------------------------------------------------------------------

==========================================================
Run 30  Power-on Bus State, Tap Buffers and Pin Inputs
==========================================================

1. Bus state at a power-on reset
================================

The bus held a transfer that ended in a fabric reset in three flags without
reset (``refused_hold``, ``refused_wait``, ``refused_error``), and while the
reset synchronizer held the reset the next state came from them. With both
resets low before the first fabric edge, a power-up ``refused_hold`` of 1
reached ERROR_SECOND at the third edge, an ERROR response with no transfer.
The four-state reset run on the synthesized netlist had let the resets fall
after the first edge, when the flags had flushed.

Two power-on runs were added to reset-xcheck (commit c99bec1). Both resets
are low at the clocks' first edges and stay low for 10 ns from the first
fabric edge, once in functional mode and once in test mode with a fabric
reset after it. On the netlist of commit ca8c6a5 both fail:

.. code-block:: text

   ERROR 7.870 ns: no transfer, but ahb_hreadyout x and ahb_hresp x at fabric edge 3 after the fall
   reset-xcheck: FAIL run poweron:both, exit 1
   ERROR 7.870 ns: no transfer, but ahb_hreadyout x and ahb_hresp x at fabric edge 3 after the fall
   reset-xcheck: FAIL run poweron-test:both,fabric, exit 1

The state after the third edge may depend only on flags that the bus set at
the first and second edges, so the response to a transfer that ends while
the synchronizer holds the reset can last at most three cycles. Two forms
were tried:

====  ==============================================  ==================================================
Form  Change                                          Result
====  ==============================================  ==================================================
1     ERROR_FIRST in the first data-phase cycle,      reset-xcheck 7 of 7 runs. Locked bench fails
      ERROR_SECOND from one flag                      fabric_reset ("SEARCH_CONFIG after a fabric
                                                      reset: ERROR 00000000, expected the core's
                                                      0008005a") and both_reset in test mode
                                                      ("ERROR after 1 waits, expected held then
                                                      ERROR")
2     One hold cycle, then ERROR from two flags; the  reset-xcheck 7 of 7 runs, locked bench 16 of 16,
      logic leaves reset one edge after the           patched bench 16 of 16 (commit e238129)
      synchronizer releases
====  ==============================================  ==================================================

In form 1 a transfer refused at the first edge after the rise ended its
ERROR at the third edge, and the transfer queued behind it ended its address
phase in the two-edge tail of the reset, where it was held and refused. In
form 2 the second delay stage of the fabric reset falls with the
synchronizer's output, so the tail is one edge long and the queued transfer
is served. The fabric logic now leaves reset 2 to 4 cycles after the rise
instead of 3 to 5 (Lovage-AGC Interface Specification, sections 6.3 and
6.4).

The select and the reset are registered apart and joined after the
registers. With both in one register, synthesis read ``ahb_hsel`` to
``hreadyout_q`` 142.7 ps out of reach and relaxed the whole clock. The
estimate of form 2 misses the clock by 10.5 ps at the gain ports, as the
RTL before the mends did.

2. Layout
=========

Four starts, release 1.1's sources laid out by the flow, and five ECOs on
them were made with ``make gds eco-gds THREADS=8``. Their flow figures are
given in the following table. Insertion and skew are at the slow corner on
the extracted wires, and the setup figures of the start include its
sample-input paths. Run 30e is the ECO of section 3 on run 30d's start.

========================================  =========  =========  =========  =========  =========
Figure                                    30a        30b        30c        30d        30e
========================================  =========  =========  =========  =========  =========
Bus RTL form                              1          1          2          2          2
Port gates at their registers             no         yes        yes        yes        yes
Setup repair aim from the tree on         0 ps       20 ps      20 ps      20 ps      20 ps
Tap buffers                               BUFx16f    BUFx16f    BUFx16f    BUFx24     BUFx24
Start: insertion at the tree stage        406.0 ps   369.8 ps   388.0 ps   354.8 ps   354.8 ps
Start: latest unpadded branch, routed     379.3 ps   360.7 ps   379.2 ps   359.6 ps   359.6 ps
Start: insertion delay                    385.4 ps   363.8 ps   384.2 ps   363.0 ps   363.0 ps
Start: setup, hold                        +0.2,      +18.1,     +3.3,      +17.3,     +17.3,
                                          +12.1 ps   +12.0 ps   +12.4 ps   +12.1 ps   +12.1 ps
ECO: setup, hold                          stopped    +17.7,     not run    +23.9,     +23.9,
                                                     +12.0 ps              +8.1 ps    +11.7 ps
ECO: worst sample-pin setup               n/a        +70.0 ps   n/a        +106.1 ps  +98.5 ps
ECO: insertion delay                      n/a        n/a        n/a        362.7 ps   362.7 ps
========================================  =========  =========  =========  =========  =========

Run 30e is the kept block, the one that ``make gds eco-gds THREADS=8``
builds from commit d935d0a. Later commits change no input of its layout.

Port gates. A gate enabled by a sample port's strobe was placed for its
enable alone. In run 30a link 0's gate stood at (149.4, 2.2) um, while its
120 registers lie at x = 2.3 to 48.8 um, and its leaf tree had five levels
below the gate, so the sample-port branches of links 0 and 1 were the two
latest of the block (means of 384.2 and 379.6 ps). Each port gate now moves to the centre of
its loads before the H-tree is built (commit e03c801).

Tap buffers. Each tap net drives 40 to 60 gates and leaf buffers. In run 30c
one carried 119 fF with 101 ps of slew at the gates, and the latest
unpadded branch (the register bus's configuration gate, 246 registers) came
to 379.2 ps, so the trim left no room and a padded branch rose to 384.2 ps
after the route. With BUFx24 taps the latest unpadded branch is 359.6 ps.

Setup repair. The tree and route stages aimed at zero, and the eco stage of
the start, which sizes cells only in place, was left with reg-to-reg paths
at +3.3 to +13.7 ps. From the tree on the repair now aims 20 ps past zero.
In run 30d the start's worst reg-to-reg path has +23.9 ps.

Pin inputs. In run 30b the worst sample-pin paths were these:

.. code-block:: text

   smp1_valid -> u_gate_pin.u_icg_tap3/ENA  +70.0 ps  pin_stage_strobe_1_north 75.4 ps
   smp1_data[30] -> pin_data[30]/D           +70.5 ps  pin_hold33901 HB4xp67 77.7 ps,
                                                       pin_hold33902 HB4xp67 79.6 ps
   smp1_data[30] hold at the fast corner      +38.3 ps against a margin of 10 ps

The strobe crossed 150 um to the north cluster through one repeater, and
each of most data inputs carried two HB4xp67, which give about a third more
than their table delay in place. A strobe run of over 80 um now gets a
repeater half way, and once routed each remaining hold cell is exchanged for
the smallest cell of the table that still keeps the margin (259 of 663 in
run 30d). The branch balance keeps each sink within 25 ps of every other
port register at both corners first, since in run 30b one branch stood
28.7 ps before the latest port register at the slow corner (commit
b2c0c1c). In run 30d no sample-pin path was below +100 ps:

.. code-block:: text

   106.1 smp2_valid -> gen_link[2].u_sample_port.u_gate_pin.u_icg_tap2/ENA
   107.7 smp2_data[70] -> gen_link[2].u_sample_port.pin_data[70]$_DFF_P_/D
   paths 305 below 100: 0

The start of run 30d leaves 2 tracks of global-route overflow on 2 gcell
edges, which the ECO's routing clears. The fault that runs the route check
on the start's log now expects that text (commit 3c935fb).

3. Sign-off
===========

The whole ``signoff run signoff/lovage_agc_eco.toml -j 12 --record`` ran
first on run 30d's block, from 06:41 to 08:09, with the test patch of
commit c99bec1. A start at 06:21 ended when the machine ran out of memory,
with the own checks, the early sign-off and the equivalence jobs running
beside it. The run ended as follows:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 2338 s
         fail slew/func/SS: 11 pins over; worst pin_stage_enable_1_1/B 0.3295 ns (at most 0.32)
   PASS  slack        45 of 45 items passed, 2351 s
   PASS  clocks       16 of 16 items passed, 5261 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       11 of 11 items passed, 204 s
   SIGNOFF FAIL lovage_agc-eco (not signed off): 29 passed; failed: electrical;
   not applicable: antenna, rebuilt, levels, record

The ECO's setup goal was met at +26.2 ps. The branch buffer of the asserted
core reset had been taken at the reset bypass gate, 170 um from the west
edge, and drove the fourteen enable gates along the whole edge, where the
flow read 313.7 ps of slew. A branch taken over 60 um from the edge now gets
a repeater there (commit a24ac48), and the gates see 62.7 ps. Hold was
+1.7 ps at sign-off on the pin input ``smp2_data[55]``, where the flow read
+9.9 ps, and with the repeater one pin input came to +6.9 ps in the flow.
The pin inputs now keep 13 ps of hold in the flow instead of 10 (commit
d935d0a), which is run 30e.

The whole run then ran on run 30e's block, the kept one, from 08:24 to
09:58, and passed:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 703 s
   PASS  bench        16 of 16 items passed, 2142 s
   PASS  electrical   13 of 13 items passed, 2558 s
   PASS  slack        45 of 45 items passed, 2572 s
   PASS  mutants      2 of 2 items passed, 4478 s
   PASS  ir           2 of 2 items passed, 5195 s
   PASS  clocks       16 of 16 items passed, 5376 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       11 of 11 items passed, 198 s
   SIGNOFF PASS lovage_agc-eco: 30 passed; not applicable: antenna, rebuilt,
   levels, record

Every other check passed too: lock, size, structure, design, grid, equiv,
placement, LVS, macros, coverage, crossings, parasitics, corners, rtl,
gatesim, DRC, routing, power, exceptions, constrained and sdc. The run wrote
its figures to runs/signoff.csv. They are given in the following table.

====================================  ===============================  ===========
Figure                                Run 30e                          Limit
====================================  ===============================  ===========
Setup, slow corner                    +26.2 ps                         goal +18.3
Hold, fast corner, both modes         +5.0 ps (``smp1_valid``)         0
Port-register skew, SS / TT / FF      16.0 / 16.2 / 18.4 ps            28 ps (1.2)
Clock slew, typical corner            42.9 ps                          60 ps
Clock skew                            36.5 ps                          60 ps
Cells added, moved, removed, resized  1,433, 0, 0, 1                   0 moved
Nets rerouted                         1,887
Static IR drop, worst rail            2.04% (14.3 mV, VSS)             2.5%
Mutants, general and control          28 of 30, 20 of 20               85%, 70%
Line and branch coverage              99.5%, 99.4%                     90%
Longest search                        4,403 cycles                     5,400
DRC markers beyond a stock block      0                                0
====================================  ===============================  ===========

The worst drop lies at the BUFx24 tap buffer ``clock_htree_buffer_2_1``,
where run 29 read 1.93%. The two mutants that survive are those of releases
1.0 to 1.2 (run 27, section 4). The setup goal is met, so its row left
``signoff/pending`` (commit 3c935fb), which is now empty.

4. Own checks
=============

The own checks ran with ``make eco-checks`` on run 30e's block, beside the
sign-off run. Their results are given in the following table.

===============  =======  ==========================================================
Check            Result   Figures
===============  =======  ==========================================================
check_route      PASS     0 wiring faults, 0 router violations, 0 tracks of
                          overflow, setup +23.9 ps, hold +11.7 ps
check_floorplan  PASS     61.7% (start placed and 1,433 cells added), chains at most
                          496 against 500
check_clock      PASS     insertion 362.7 ps, skew 47.3 ps at the slow corner
gated-share      PASS     99.84% of 19,524 clk_core flops
slvt-share       PASS     16.03% of 125,764 standard cells
pin-distance     PASS     291 registers, farthest 15.6 um, limit 20 um
port-skew        PASS     13.9, 11.4 and 11.9 ps at the slow, typical and fast
                          corners, limit 28 ps
sample-setup     FAIL     worst +98.5 ps (``smp2_data[37]``), 1 of 291 paths below
                          +100 ps
reset-xcheck     PASS     seven runs on the synthesized netlist, power-up and
                          power-on runs included
gain-table       PASS     with a latency of 9 cycles
scan-shift       PASS     44 chains, 660 shift cycles on the routed netlist
idle-toggles     PASS     0 toggles on engine and derotator inputs
power-ratios     PASS     idle 8.14 mW and one link 24.38 mW against 56.97 mW of
                          full load: 14.3% and 42.8%, limits 18% and 48%
===============  =======  ==========================================================

The bench build of idle-toggles ran over the 900 s bound that every own
check shares, twice, and the check passed once its build had 2,400 s
(commit 6232e9d). The sample-setup miss comes from the 13 ps of hold that
the pin inputs keep (section 3). The locked list of ``signoff/pending``
takes no row of an own check, so the miss is listed in the README and the
release note.

The equivalence jobs of both blocks (``make equivalence eco-equivalence``)
proved release 1.1's and the ECO's synthesized and routed netlists equal to
their RTL on run 30d's blocks, and the early sign-off of the ECO's DEF
(``make eco-early``) passed placement, exceptions, constrained and sdc there.
On run 30e's block the sign-off's own equiv and rtl checks passed. CI was
not run from a clean clone in this run.
