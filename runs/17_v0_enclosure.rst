.. ---------------------------------------------------------------------------
.. 17_v0_enclosure.rst  DRC marker V0.M1.AUX.3 and the lowest routing layer
.. ---------------------------------------------------------------------------

=============================================
Run 17  V0 Enclosure and the Routing Layers
=============================================

1. Marker
=========

Sign-off's DRC on run 15's block, which repeats run 14, gave the same single
marker as runs 12 and 14 (66.7 min at two cores):

.. code-block:: text

   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1
   along the direction perpendicular to the M1 length' at (144.51, 101.66)

The V0 belongs to the layout of ``_123779_``, an ``OR2x2_ASAP7_75t_R`` at
(144.450, 101.520), under the short horizontal M1 stub of its pin B. The
router brought the net down from M2 through a ``VIA12`` of the technology
LEF, ran it on M1 straight across the stub and the V0, and went up again at
y = 101.673. The rule accepts a V0 only when at least one of its edges lies on
an M1 edge. The stub covered the V0 to its left and right and the router's M1
and via pads above and below, so no edge lined up.

A scan of all 5.55 million V0s of the die with a KLayout script (not the
deck) found five of this pattern, in two more OR2x2 B pins, an XNOR2x2 and an
OAI21x1. The deck checks 122 of the die's 609 windows of 10 um (a fifth of
them on ASAP7, drawn with a seed), so it saw one.

2. Cause and fix
================

The flow set the lowest routing layer to M1, so the detailed router wired
about 1,000 segments longer than 100 nm on M1, across the cells' own pin
shapes. The lowest routing layer is now M2 (flow/settings.tcl), and M1 holds
only the cell pins and the vias onto them. The routed DEF has no M1 wire.

3. Result
=========

The block of run 15 was rebuilt with the change at four threads. Placement
and the clock tree came out unchanged, and only the routing moved. The
figures are given in the following table.

==========================  ===========  ===========
Figure                      Before       After
==========================  ===========  ===========
Sign-off DRC markers        1            0
V0s of this pattern (scan)  5            0
Router violations           0            0
ECO setup, hold (flow)      +5.0, +12.0  +13.6, +12.0
Route-stage WNS (flow)      -15.0 ps     -11.6 ps
Insertion, skew             363.1, 38.2  367.5, 39.7
Wire length                 882,159 um   883,924 um
==========================  ===========  ===========

``signoff run --only drc`` took 81.4 min and passed every rule, failing only
on the pending row that no longer had a miss under it, which was removed.
Slack and electrical were not run again on this routing, since the next block
also carries the RTL changes of runs 16 and 18.
