.. ---------------------------------------------------------------------------
.. 07_routed_eco.rst  Routing rules, ECO stage and hand-off views
.. ---------------------------------------------------------------------------

=============================================
Run 07  Routing Rules, ECO Stage and Hand-off
=============================================

1. Changes
==========

Run 06 left one router violation, global-route overflow on two gcell edges,
-1.5 ps of setup and -3.3 ps of hold. Three changes followed.

- A delay buffer of the branch balance takes over the wide rule of the tap
  net that it is cut from. In run 06, 181 short nets between delay buffers
  carried the rule, and two wide wires of one of them broke M6 spacing:

  .. code-block:: text

     violation type: Metal Spacing
         srcs: net:clock_delay13772
         bbox = (215.0680, 132.7680) - (215.3920, 132.8000) on Layer M6

  The clock tree script now takes the rule off every net that a delay buffer
  drives, so only the trunk and H-tree nets keep it.
- The global-route adjustment on M4 went from 0.2 to 0.15 and on M6 from 0.1
  to 0.05.
- A new stage, flow/eco.tcl, works on the routed database. It extracts
  parasitics, repairs setup and hold with the stages' margins while existing
  cells stay where they are, takes the wires off every net of a new or
  changed cell and off every net with a router violation, and routes again
  incrementally. Hand-off (make gds) now reads its database.

2. Results
==========

The figures of the route stage and of the ECO stage are given in the
following table, at the slow corner unless marked, on extracted parasitics.

==========================  ==================  ==================
Figure                      Route stage         ECO stage
==========================  ==================  ==================
Insertion delay (clk_core)  n/a                 363.7 ps
Skew                        n/a                 53.2 ps
WNS setup                   -8.8 ps             +3.9 ps
TNS setup                   -8.8 ps             0.0 ps
Worst hold (both corners)   -0.1 ps             +12.1 ps
Router violations           3                   0
Global route overflow       5 edges, 1 track    not rerun in full
Hold buffers added          n/a                 2,788
Design area                 n/a                 36,000 um2
==========================  ==================  ==================

The clock report of the ECO database reads:

.. code-block:: text

   sinks            18966 (12 SRAM clock pins)
   insertion_ps     363.7  limit 380.0  at gen_link[1].u_capture.gen_chain[3].u_ram.u_macro/clk
   skew_ps          53.2  limit 60.0
   earliest_ps      310.5  at gen_link[0].u_detector.gen_chain[0].trigger2$_DFFE_PP_/CLK
   result           PASS

The wide-rule fix removed the M6 spacing fault, but the route stage then
left two Rect Only markers and one RightWayOnGridOnly marker on M6, which the
ECO's second route of those nets cleared. The lower adjustments did not
remove the overflow, which grew from 2 to 5 edges (one track each, above the
corners of north macros and at the west channel), so they should go back to
0.2 and 0.1 or give way to a local blockage. The ECO's incremental global
route reported an overflow of 157 before its own passes and no final figure.

make gds wrote the DEF, abstract LEF, netlist (129,008 instances without
fill and taps), SPEF and SDC, and the GDS with 244 cell layouts.

3. Not run
==========

The whole sign-off run was not made on this database, because another
sign-off run was in progress and the time for this work had run out. The
sign-off configuration now names the routed DEF and GDS of the hand-off
stage. The 129,008 instances lie above the 113,000 that the machine notes
give as the largest ASAP7 block that sign-off fitted, so the run may need
most of the memory. make check_clock was not run on its own; the figures
above come from the same report procedure at the end of the ECO stage.
