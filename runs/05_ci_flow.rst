.. ---------------------------------------------------------------------------
.. 05_ci_flow.rst  First run of the CI flow target
.. ---------------------------------------------------------------------------

=================================
Run 05  First Run of make ci-flow
=================================

1. Run
======

``make THREADS=8 ci-flow`` ran synthesis, the floorplan, the power grid, the
scan swap, global placement, the scan stitch, detailed placement, the
floorplan check, the early sign-off run on the placed DEF and the equivalence
proof, in that order. It passed in 4 min 29 s of wall time on 8 threads (327%
of a CPU on average, 3.0 GB at most).

2. Equivalence
==============

One job from the RTL to the placed netlist found no relation for the scan
registers. It ended without an answer after 21 min:

.. code-block:: text

   diagnosis: 16742 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... no-proof

The same job proved the netlist of the power-grid stage, before the scan
swap, in 52 s, so the proof is now split in two. The synthesized netlist is
proved against the RTL with the stages and hints of synthesis (mode replace,
both resets held for 16 cycles), and the placed netlist against the
synthesized one register by register (mode strict). Both hold scan_en at 0
and leave out scan_out. Both ended EQUIVALENT, in about 50 s and 5 s.

3. Early sign-off
=================

The early run passed lock, placement (taps), constrained, exceptions and sdc
in both modes, with one note: scan_out[43], the output of the fabric chain,
is timed by set_max_delay alone in the functional mode. A copy of the
functional constraints with the gain-code output delays taken out and a
constraint on a port that does not exist made the same run fail with exit 1:

.. code-block:: text

   FAIL  constrained  fail output_delay/func: 75 outputs have no set_output_delay: gain0_code[0], ...
   FAIL  sdc          fail read/func: .../func.sdc:52: port 'no_such_port*' not found
   SIGNOFF FAIL lovage_agc_fault (not signed off)

4. Figures
==========

The figures of the run are given in the following table. Timing is at the
slow corner with ideal clocks, 5% derates and the uncertainties of the
specification.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Synthesized cells               95,416 (73,879 logic, 19,052 registers,
                                2,471 clock gates, 12 macros, 2 ties)
Placed instances                102,344 (taps and fill excluded)
Taps and end caps               8,740
Core                            275.18 x 196.56 um (die 279.50 x 200.88 um)
Utilization                     61.4% (cells 16,103, taps 255,
                                macros 16,854 um2)
Global placement overflow       0.099
WNS, TNS (clk_core)             -24.9 ps, -674.2 ps
Worst hold                      24.4 ps
SLVT share                      9.0% of instances
Scan chains                     44 (43 clk_core of 440 to 441 flops,
                                1 clk_fabric of 94)
==============================  ==========================================

5. Variation between syntheses
==============================

Synthesis does not give the same netlist on every run of the same script
and RTL: three runs gave 95,152, 95,805 and 95,416 cells, and the slack after
detailed placement was -13.6 ps, +0.3 ps and -24.9 ps on them. The worst
paths are the same kinds in every run (run 04), so a single run's WNS should
be read within about 25 ps.

6. Worst paths
==============

The worst paths of this run, grouped by the units of their start and end
registers, are listed below. All but the sample strobe are register to
register and deep in logic.

=================================  =====  ========  ==========================================
Start and end                      Ends   Worst     Logic
=================================  =====  ========  ==========================================
lane 2 engines                     23     -24.9     sign XOR, select, 21-bit accumulate
capture 0 to detector 0            7      -23.4     square parts of a sample
detector 0 autocorrelation         7      -14.4     partial products of the lag product
lane 1 derotator                   10     -14.2     sine and cosine products
detector 1 energy                  6      -13.4     four-part sum of the squares
smp2_valid to capture 2            59     -7.1      port strobe as load enable of 96 bits
=================================  =====  ========  ==========================================

The strobe path is a port with 250 ps of input delay that drives the load
enable of the whole input register through a buffer tree. It was not
mended here. A clock gate on the input register in place of its load
multiplexers, or a registered copy of the strobe for each chain's bits,
would remove it.

7. Not run
==========

Clock tree, routing, parasitics, hold repair and the fast corner are not part
of this target. The early sign-off run judges no slack.
