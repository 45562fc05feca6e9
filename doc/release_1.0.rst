.. ---------------------------------------------------------------------------
.. release_1.0.rst  Contents and limitations of release 1.0
.. ---------------------------------------------------------------------------

====================================
Lovage-AGC Release 1.0
====================================

1. Contents
===========

Release 1.0 holds the ``lovage_agc`` block on ASAP7 at 1.6 GHz, with 16
correlation engines a lane and twelve ``fakeram_256x128`` sample buffers. Its
RTL puts the front-end and lane registers behind clock gates of the RTL at the
H-tree taps, apart from the few that must see an event in any cycle. It
registers the sample ports beside the west pins and the result ready at the
east edge, and the block routes signals from M2 up. Its figures come from
run 18, the block built from commit 504b1dd. The block is not signed off
(section 2).

The flow figures of run 18 are given in the following table.

===============================  ==========  ==========
Figure                           Run 18      Limit
===============================  ==========  ==========
Setup, slow corner               +15.3 ps    0 ps
Hold, slow corner                +27.3 ps    0 ps
Setup, fast corner               +148.9 ps   0 ps
Hold, fast corner                +10.7 ps    0 ps
Hold, shift mode                 +10.7 ps    0 ps
Router violations                0           0
Core insertion delay, routed     400.1 ps    380 ps
Core clock skew, routed          42.3 ps     60 ps
Standard cells, routed           142,893
===============================  ==========  ==========

The views are listed in the following table. ``make views`` writes them from
the routed ECO database into ``build/lovage_agc/views/``, and checks the
abstract against the netlist and the routed DEF. The Lovage-AGC Integration
Notes, section 1, describe each view.

================  ============================================  =====================
View              Files                                         Corners or modes
================  ============================================  =====================
Layout            ``lovage_agc.gds``
Abstract          ``lovage_agc.lef``
Netlist           ``lovage_agc.v`` (without fill and taps),
                  ``lovage_agc_physical.v`` (every cell, with
                  supply connections)
Parasitics        ``lovage_agc_<corner>.spef``                  slow, typical, fast
Timing            ``lovage_agc_<corner>.lib``                   slow, typical, fast
Constraints       ``lovage_agc_<mode>.sdc``, reference          func, shift
                  registers resolved
================  ============================================  =====================

The documents are the Lovage-AGC Plan, the Lovage-AGC Interface
Specification, the Lovage-AGC Design Review, the Lovage-AGC Integration
Notes, the runs table and its records, and the notes on the tools.

2. Known limitations
====================

The design is not signed off. ``signoff/pending`` lists the following misses.

- The routed core insertion delay is 400.1 ps against the specification's
  380 ps (run 18). With every gate of the RTL at its tap the clock tree stage
  gave 339.8 ps, and with each link's pins grouped the routed block gave
  385.6 ps (run 18, variants a and c). The gates hang unbuffered on the tap
  nets, and routing adds 20 to 35 ps.
- Sign-off's static VSS drop is 3.64% (25.4 mV) against 2.5%, at an H-tree
  buffer where the gates of the RTL and their delay buffers stand together
  (run 18). Run 12's block had 2.17%.

The power ratios are met on run 18's routed block: idle 15.5% and one link
44.1% of full-load standard-cell power at the typical corner (limits 18% and
48%), against 30.1% and 53.2% on run 15's block.

The following further limitations hold.

- The whole sign-off run with ``--record`` on the block of run 18 and its
  verdict are in the run's record. The ``--release`` run was not made.
- The placed instance count is above the plan's 80,000 even at the lowest
  engine count.
- Two mutants of the general draw survive (runs 12 and 18). Neither can
  change a port or a register of the interface.
- No top has read the views. Their timing models were compared with the
  block's own timing on run 15's block, not on run 18's. The three SPEF files are one extraction, since
  the kit has one set of rules. The GDS holds fill cells and taps but no metal
  fill.

The sample buffers have a typical-only timing view and no layout, so every
figure through them is an estimate and the GDS holds them as empty cells.
