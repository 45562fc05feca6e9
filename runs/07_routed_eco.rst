.. ---------------------------------------------------------------------------
.. 07_routed_eco.rst  Timing and rule repair on the routed database
.. ---------------------------------------------------------------------------

=====================================
Run 07  Routed ECO and Hand-off Views
=====================================

1. Changes
==========

Run 06 left setup at -1.5 ps, hold at -3.3 ps on an SRAM address pin at the
fast corner, one M6 spacing violation and global-route overflow of one track
on two gcell edges. Three changes went into one run.

- The delay buffers of the branch balance no longer inherit the wide rule of
  the tap net that they were cut from. Two wide wires on one short net had
  broken M6 spacing.
- The global-route adjustment of M4 went from 0.2 to 0.15 and of M6 from 0.1
  to 0.05, where the overflow sat above the corners of the north macros and
  detailed routing had room to spare.
- A scripted ECO stage (flow/eco.tcl) reads the routed database, extracts
  parasitics, repairs setup and hold at both corners, legalizes, reroutes
  the touched nets and checks the result. The finish stage streams the GDS
  and writes the views from its output.

2. Results
==========

The figures are those of the ECO stage's own report, with extracted
parasitics, at the slow corner for setup and both corners for hold.

.. code-block:: text

   worst slack max 3.9
   worst slack min 12.1
   tns max 0.0
   Router violations after fill: 0
   insertion_ps     363.7  limit 380.0  at gen_link[1].u_capture.gen_chain[3].u_ram.u_macro/clk
   skew_ps          53.2  limit 60.0

Global routing still reports one track over the adjusted capacity on five
gcell edges, and detailed routing finished without violations. The routed
picture is doc/images/routed.png.

3. Not checked
==============

The whole sign-off command has not been run on this database, so its
timing, electrical, routing, DRC, LVS, power and IR checks are still open.
The figures above are the flow's own, on the typical-only SRAM view derated
by 10%, and are estimates until that run.
