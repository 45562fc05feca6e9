.. ---------------------------------------------------------------------------
.. 12_rtl_freeze.rst  Outline at RTL freeze and the whole sign-off run
.. ---------------------------------------------------------------------------

==============================================
Run 12  Outline at RTL Freeze and Sign-off Run
==============================================

1. Outline
==========

With the RTL frozen at commit 590240a, run 10's placement covered 34,143 um2
of cells, taps and macros, 63.1% of the old core. The core was derived again
for 62% on the 1.4:1 rectangle, which gives 277.66 x 198.33 um and, on the
2.16 um height step, 278.208 x 198.720 um (die 282.528 x 203.040 um,
57,364 um2). The block was built from commit a0c5167 with
``make gds views THREADS=8``.

On the new outline a wide tap wire of the H-tree again could not reach a
delay buffer placed between two abutted cells (``clock_htree_2_1``, M1 open),
and routing the violating nets again made one open into five. The tap nets
now keep the default rule, the trunk and the upper H-tree keep the wide one,
and the rerouting rounds were removed.

2. Layout results
=================

The figures of the flow and the own checks on this database are given in the
following table, at the slow corner unless marked.

==========================  ========================
Figure                      Run 12
==========================  ========================
WNS setup (ECO)             +3.9 ps
Worst hold (both corners)   +12.0 ps
Router violations           0
Global route overflow       0 edges
Insertion delay, skew       363.2 ps, 38.2 ps
Utilization (placed)        61.8%
Standard cells (routed)     129,412
SLVT share                  13.65%
Gated flop share            93.4%
Idle power / full load      30.1% (limit 18%)
One link / full load        53.2% (limit 48%)
==========================  ========================

The scan shift through all 44 chains of the routed netlist, the four-state
reset run, the idle toggles and the floorplan check passed. The idle clock
power is 13.2 of the 20.2 mW of idle standard-cell power.

3. Sign-off run
===============

``signoff run signoff/lovage_agc.toml -j 4`` ran on this database with the
configuration of commit 41401da, for 86 minutes, and ended with a verdict:

.. code-block:: text

   SIGNOFF FAIL lovage_agc (not signed off): 25 passed; failed: drc, slack,
   electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Lock, size, structure, design, equiv, grid, crossings, LVS, placement, bench,
power, rtl, macros, IR, coverage, parasitics, corners, constrained,
exceptions, clocks, sdc, routing, gatesim, mutants and goals passed. The
failures printed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 2761 s
           fail slew/func/SS: 3 pins over; worst u_core_reset_bypass.u_select/B1
           0.3891 ns (at most 0.32), u_fabric_reset_bypass.u_select/B1 0.3785 ns
   FAIL  slack        41 of 45 items passed, 2764 s
           fail setup/func/SS: -0.003966 ns (at least 0), smp2_valid to
           gen_link[2].u_capture.sample_data[47]$_DFFE_PP_/D; 40 of 40738
           endpoints miss, by 0.07129 ns in all
           fail removal/shift/SS: -0.004308 ns, rst_fabric_n to
           u_fabric_reset_sync.stage[1]$_DFF_PN0_/RESETN
           fail removal/shift/TT: -0.010173 ns
           fail removal/shift/FF: -0.011681 ns
   FAIL  drc          3 of 4 items passed, 4969 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1
           along the direction perpendicular to the M1 length' at (144.51, 101.66)
           note: the deck ran on 122 of the die's 609 windows
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lovage_agc

The main figures of the run are given in the following table.

========================  ================
Figure                    Value
========================  ================
Static IR drop            2.17% (15.2 mV)
Power (typical, workload) 115.2 mW
Setup slack               -3.97 ps
Hold slack (removal)      -11.7 ps
Die area                  57,364 um2
Wire length               882,160 um
Timed endpoints           82,184
Mutants (survivors)       9 and 23 of 30
========================  ================

The rtl check proved all but 30 of 59,128 compare points, which rest on
random cycles (detector sums). The two surviving mutants, a clock inverted at
the peak selector's batch gate and an engine's active flag set in reset,
change no port: the batch registers are read only three passes after they are
written, and an engine's sum restarts when its window opens. The record check
needs a whole run with ``--record``, which was not made.

4. Diagnosis and fix
====================

- Synthesis shared one inverter of ``test_mode`` between both reset bypass
  gates, and that INVx1 drives about 170 um of wire. The flow's slew estimate
  passed it, sign-off's extraction did not.
- The sample strobe of link 2 crosses from the west pins to link 2's channel.
  The flow read +3.9 ps, sign-off -4.0 ps on 40 of its endpoints.
- In shift mode the raw fabric reset is timed from the mean clock arrival, and
  its synchronizer's flops are clocked later.

The ECO stage now runs repair_design with a 15% slew margin, repairs setup
with a 15 ps margin, and delays the fabric reset at its synchronizer's clears
by two buffers. Run 13 checks the result.
