.. ---------------------------------------------------------------------------
.. 10_reset_gate_and_reroute.rst  Reset bypass gate, port buffers, rerouting
.. ---------------------------------------------------------------------------

===================================================
Run 10  Reset Bypass Gate, Port Buffers, Rerouting
===================================================

1. Changes
==========

The misses of run 09 that the layout causes were taken up in one run,
``make ci-flow THREADS=8`` from synthesis to GDS (commits 590240a to
ddc88c9).

- The test-mode bypass of each reset is one AND-OR library cell
  (rtl/reset_bypass.sv), held through synthesis. Before, the selection was
  folded into the reset registers' complex gates with a consensus term, and
  the raw reset reached 2,103 flops and gate enables.
- The fabric chain's scan ports are timed on clk_fabric.
- The nets between ports and their buffers are held once the buffers are in.
  Placement repair had folded the buffer of ``smp1_valid`` into an AND2
  (``remap13032``).
- North pins start 10 um east of the last SRAM column, and the M4 and M6
  global-route adjustments went back to 0.2 and 0.1.
- The route and ECO stages route nets with a violation again, up to three
  rounds, and delay buffers and new ECO cells keep a free site on each side.

2. Faults met on the way
========================

The first build of these changes stopped in the route stage, because two M6
shorts beside the north-east SRAM corner made extraction refuse the layout:

.. code-block:: text

   [ERROR RCX-0577] 4 faults of the layout; no parasitics are kept.
   violation type: Short
       srcs: net:net1710 net:net10577
       bbox = (103.8130, 193.0880) - (104.0990, 193.1200) on Layer M6

With the pins moved, one open remained on a delay buffer abutted on both
sides on a wide tap net (``clock_htree_2_1``, M1), and in the ECO one open on
an SRAM output pin beside a new hold buffer (``_019280_``). Routing the net
again did not clear either, and the padding did.

3. Results
==========

The figures of the route and ECO stages are given in the following table, at
the slow corner unless marked, on extracted parasitics.

==========================  ==================  ==================
Figure                      Route stage         ECO stage
==========================  ==================  ==================
WNS setup                   +8.5 ps             +8.5 ps
TNS setup                   0.0 ps              0.0 ps
Worst hold (both corners)   +5.2 ps             +12.3 ps
Router violations           0                   0
Wiring faults               0                   0
Global route overflow       3 edges, 1 track    not rerun in full
Hold buffers added          n/a                 2,731
Design area                 35,635 um2          35,849 um2
Insertion delay (clk_core)  n/a                 364.3 ps
Skew                        n/a                 35.4 ps
==========================  ==================  ==================

The placed design covers 34,142 um2 of cells, taps and macros (63.1% of the
core). The final database holds 127,906 standard cells besides 8,740 taps,
12 macros and 517,123 fill cells. The global-route overflow is over the
adjusted capacity only, on three gcell edges above the north SRAM row, and
detailed routing is clean.

Both equivalence jobs gave EQUIVALENT: the synthesized netlist against the
RTL, and the routed netlist of the finish stage against the synthesized one.
The early sign-off run on the placed DEF passed (82,166 timed endpoints, 14
exceptions). Liberty views were written at both corners.

4. Not done
===========

The outline still comes from run 05's placed area, and this placement is at
63.1%. It is derived again at RTL freeze (run 12).
