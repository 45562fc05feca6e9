.. ---------------------------------------------------------------------------
.. 06_clock_tree_and_reset_bound.rst  Clock insertion delay and the reset bound
.. ---------------------------------------------------------------------------

=====================================================
Run 06  Clock Insertion Delay and the Raw Reset Bound
=====================================================

1. Starting point
=================

The first run through the clock tree and routing, on the scripts as they
stood after run 05, routed with a clk_core insertion delay of 468.9 ps
against the 380 ps limit of the specification (skew 43.1 ps):

.. code-block:: text

   insertion_ps     468.9  limit 380.0  at gen_link[0].u_lane.u_derotator.table_i[11]$_DFFE_PP_/CLK
   skew_ps          43.1  limit 60.0
   earliest_ps      425.8  at gen_link[0].u_lane.u_peak.threshold_high[17]$_DFFE_PP_/CLK

Routed setup failed by 255.4 ps on paths from rst_core_n, and by 46.0 ps on
register paths whose clocks the tree had delayed.

2. Diagnosis of the tree
========================

The routed database was split by branch, a branch being everything below one
load of an H-tree tap, and the delay buffers of the branch balance were
taken out of each branch's figure. The taps were reached at 170 to 198 ps,
within the plan's budget. Below them the unpadded branch means ranged from
273 ps (AGC gain tables) to 421.5 ps, and the balance then padded every
branch to the latest one, so every sink came out near 445 ps. The latest
branches are listed in the following table.

=================================================  ======  ===========  ===========================
Branch root                                        Sinks   Mean (ps)    Span of its registers (um)
=================================================  ======  ===========  ===========================
gen_link[0].u_lane.u_derotator.u_gate_front        354     421.5        181 x 35
gen_link[0].u_lane.u_gate_control                  299     416.0        206 x 88
gen_link[0].u_lane.u_gate_replay                   384     414.5        12 x 27, gate 150 um away
gen_link[1].u_lane.u_derotator.u_gate_front        354     408.0        89 x 80
gen_link[0].u_lane.u_peak.u_gate_slot              249     382.0        144 x 51
small inferred gates of the north-west tap         3,005   372.1        whole quadrant
=================================================  ======  ===========  ===========================

Three causes stood out. First, several gates of the RTL clock registers in
two or more tap regions, or stand far from their registers, so their trees
crossed half the block. Second, the 1,295 sampled registers behind an
inferred gate that itself sat behind an RTL gate came about 36 ps later than
those behind the RTL gate alone (355 against 319 ps unpadded), and the gate
level added a distribution tree to about 1,300 small gates. Third, the tree
used LVT buffers throughout.

The reset paths reached functional D pins because synthesis merged the
test_mode bypass of the core reset into an OA222 that takes rst_core_n on
two inputs. With test_mode at 0 the raw reset can't change its output, but
the timer does not see that, so the bound from rst_core_n covered every
synchronously reset register. The input delay of the resets came from the
tree's mean register arrival, and that put 484.7 ps in front of a 625 ps
bound that ignores clock latency:

.. code-block:: text

       0.0  484.7 ^ input external delay
      49.1  579.9 ^ _102656_/Y (OA222x2_ASAP7_75t_SL)
       0.0  860.9 ^ gen_link[1].u_lane.operand_index[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)
           -255.9   slack (VIOLATED)

3. Changes
==========

- Synthesis infers no gate for registers whose clock an RTL gate already
  gates (``-not_behind_gates``). The netlist grew from 95,416 to 105,264
  cells, since those registers keep their load enables, and the inferred
  gates fell from 2,434 to 1,078.
- The clock tree script gives a large gate a copy for each tap region that
  holds at least 32 of its loads, with the same clock, enable and test
  inputs, and places the gate and each copy at the centre of their own
  loads. Ten copies were made.
- The trunk, H-tree, leaf, SRAM and tap buffers are SLVT, and the H-tree
  buffers are BUFx16f.
- The resets take their input delay from the clock edge, without the
  reference pin of the mean arrival. The bound of one core period from the
  ports stays, and its comment now says why it covers the synchronously
  reset registers. A false path on those registers was tried first: it made
  synthesis infer no clock gate at all (the gated share fell to 56.5%), so
  it was dropped.
- The macro columns of adjacent links stand 0.216 um apart (link_spacing),
  since abutting macros left 20 nm between their M4 obstructions.
- Detailed routing takes the trunk and H-tree nets first.

4. Results
==========

The figures before and after are given in the following table, for the
routed database at the slow corner, timing on extracted parasitics.

=========================  ==================  ==================
Figure                     Before              Run 06
=========================  ==================  ==================
Synthesized cells          95,416              105,264
Inferred clock gates       2,434               1,078
Gated share (placed)       about 93%           94.04%
SLVT share (placed)        9.0%                9.33%
Insertion delay            468.9 ps            367.2 ps
Skew                       43.1 ps             54.2 ps
Earliest sink              425.8 ps            313.0 ps
WNS setup                  -255.4 ps           -1.5 ps
Worst hold                 7.6 ps              -3.3 ps (fast)
Global route overflow      5 to 7 edges        2 edges
Router violations          5                   1
Uncounted in-cell markers  1,752               none reported
=========================  ==================  ==================

After the tree the unpadded branch means were 220 to 321 ps, and the
balance padded them to 321 ps. The worst setup path left was
fabric_reset_delay[0] to scan_out[43] (-1.5 ps). The worst hold path ran
into an SRAM address pin at the fast corner (-3.3 ps). The one router
violation was M6 spacing on a short net between two delay buffers, which had
taken over the wide rule of the tap net, and the overflow was one track on
each of two gcell edges above the corners of north macros. Both equivalence
jobs (RTL to synthesized, synthesized to placed) ended EQUIVALENT, and the
floorplan check passed at 63.2% utilization.

A first ECO stage on this database (flow/eco.tcl) met setup (+3.1 ps) and
hold (+1.6 ps) with 2,764 hold buffers, and left two router violations, the
M6 one and an M1 corner spacing. Run 07 takes up the wide rule and the
overflow.
