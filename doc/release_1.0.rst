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
registers each sample input in its link's sample port and the result ready
at the east edge, and the block routes signals from M2 up. The flow places
the tree buffers between the supply straps and trims the clock branches'
delay buffers on the routed wires, and gives each sample-port gate a leaf
buffer of its own. Its figures come from run 20, the block built from commit
2bf93bd (section 2 gives its sign-off verdict).

The flow figures of run 20 are given in the following table.

===============================  ==========  ==========
Figure                           Run 20      Limit
===============================  ==========  ==========
Setup, slow corner               +5.7 ps     0 ps
Hold, slow corner                +30.1 ps    0 ps
Setup, fast corner               +155.4 ps   0 ps
Hold, fast corner                +11.1 ps    0 ps
Hold, shift mode                 +11.1 ps    0 ps
Router violations                0           0
Core insertion delay, routed     375.3 ps    380 ps
Core clock skew, routed          40.7 ps     60 ps
Standard cells, routed           142,335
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

The block is signed off: the whole sign-off run with ``--record`` on run 20's
block gave SIGNOFF PASS with 29 checks passed (run 20, section 3), and
``signoff/pending`` is empty. ``signoff run --release`` on the same block,
from commit 4d92001, gave SIGNOFF PASS with 30 checks passed (run 21,
section 2). A clean checkout of that commit rebuilt the block equal to run
20's, and ``make signoff`` there gave SIGNOFF PASS with the same recorded
figures and passed every own check (run 21, sections 1 and 3).

The routed insertion delay (375.3 ps), the port-register skew (26.3 ps at
the fast corner against 31.25 ps) and sign-off's static drop (VSS 2.02%, VDD
0.90%) are met on run 20's block. The power ratios are met: idle 15.5% and
one link 44.2% of full-load standard-cell power at the typical corner (limits
18% and 48%), against 30.1% and 53.2% on run 15's block. Setup has 4.4 ps
left at sign-off, on the input paths of the sample ports.

The following further limitations hold.

- The sample-port registers stand in the link channels, not at the pins
  (run 19, section 4).
- The placed instance count is above the plan's 80,000 even at the lowest
  engine count.
- Two mutants of the general draw survive (runs 12, 18, 19 and 20). Neither can
  change a port or a register of the interface.
- No top has read the views. Their timing models agree with the block's own
  timing within 1.2 ps on every port arc at one slew and load point (run 21,
  section 4); other points were not compared. The three SPEF files are one extraction, since
  the kit has one set of rules. The GDS holds fill cells and taps but no metal
  fill.

The sample buffers have a typical-only timing view and no layout, so every
figure through them is an estimate and the GDS holds them as empty cells.
