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
delay buffers on the routed wires. Its figures come from run 19, the block
built from commit 8854c99. The block is not signed off (section 2).

The flow figures of run 19 are given in the following table.

===============================  ==========  ==========
Figure                           Run 19      Limit
===============================  ==========  ==========
Setup, slow corner               +18.5 ps    0 ps
Hold, slow corner                +27.4 ps    0 ps
Setup, fast corner               +155.8 ps   0 ps
Hold, fast corner                +10.3 ps    0 ps
Hold, shift mode                 +10.3 ps    0 ps
Router violations                0           0
Core insertion delay, routed     374.6 ps    380 ps
Core clock skew, routed          33.9 ps     60 ps
Standard cells, routed           142,520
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

The design is not signed off. The whole sign-off run with ``--record`` on
run 19's block gave SIGNOFF FAIL: 28 checks passed, and the clocks check
failed on the skew of the port registers at the fast corner, 32.8 ps against
31.25 ps, on link 1's sample-port registers (run 19, section 6).
``signoff/pending`` lists it. The ``--release`` run was not made, since an
open item fails it.

The routed insertion delay (374.6 ps) and sign-off's static drop (VSS 1.73%,
VDD 1.00%) are met on run 19's block, where run 18 missed both. The power
ratios are met: idle 15.5% and one link 44.2% of full-load standard-cell
power at the typical corner (limits 18% and 48%), against 30.1% and 53.2% on
run 15's block.

The following further limitations hold.

- The sample-port registers stand in the link channels, not at the pins
  (run 19, section 4).
- The placed instance count is above the plan's 80,000 even at the lowest
  engine count.
- Two mutants of the general draw survive (runs 12, 18 and 19). Neither can
  change a port or a register of the interface.
- No top has read the views. Their timing models were compared with the
  block's own timing on run 15's block, not on runs 18 or 19. The three SPEF files are one extraction, since
  the kit has one set of rules. The GDS holds fill cells and taps but no metal
  fill.

The sample buffers have a typical-only timing view and no layout, so every
figure through them is an estimate and the GDS holds them as empty cells.
