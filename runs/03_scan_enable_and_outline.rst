.. ---------------------------------------------------------------------------
.. 03_scan_enable_and_outline.rst  Shift-rate scan enable and the 62% outline
.. ---------------------------------------------------------------------------

=================================================
Run 03  Scan Enable at the Shift Rate and Outline
=================================================

1. Changes
==========

Three flow causes of run 02 were corrected in one run.

- The functional constraints give the paths from scan_en 16 core or 4 fabric
  periods for setup, the 10 ns of the shift clock, with hold at edge zero of
  the capturing clock. This applies in the flow alone. Sign-off holds scan_en
  at 0 in the functional mode.
- Detailed placement buffers every input and output port ahead of repair.
  Before it, 242 outputs had no buffer and gain2_update switched in 542 ps.
- The core width was derived from the placed area (section 3).

2. Hold across the clocks
=========================

The first form of the multicycle path named no capturing clock. On paths from
scan_en, which is timed against clk_core, into clk_fabric registers the setup
edge moved by 16 fabric periods and the hold edge by 15 core periods:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_reg_bus.read_data[2]$_DFFE_PP_
   Path Group: clk_fabric
          -27846.2   slack (VIOLATED)

The exceptions now name the capturing clock and count both edges at its end
(16 and 15 for clk_core, 4 and 3 for clk_fabric). The same paths then met hold
with 175.8 ps (clk_core) and 278.8 ps (clk_fabric) to spare.

3. Outline
==========

After repair and legalization the cells covered 16,172 um2, the taps 255 um2
and the twelve macros 16,854 um2, 33,281 um2 in all. At 62% this needs
53,679 um2, a core of 274.1 x 195.8 um at 1.4:1. The height is kept on a
2.16 um step (eight rows and 45 M4 tracks, so that the north macros stay flush
and on the pin grid), which gives 91 steps, 196.56 um, and a width of
275.18 um. The west strip keeps its share of the width (21.3 um), and the link
channels stay at 15 um because their capture logic does not grow with the
outline.

4. Results
==========

The figures before and after are given in the following table.

=====================  ==============  ==============
Figure                 Run 02          Run 03
=====================  ==============  ==============
Core                   258.0 x 184.3   275.18 x 196.56
Utilization            70.3%           61.7%
WNS (clk_core)         -160.6 ps       -35.0 ps
TNS                    -86,762.7 ps    -3,866.6 ps
Failing endpoints      2,505           499
Design area            33,105 um2      33,311 um2
=====================  ==============  ==============

The remaining paths were all register to register with short wires, and most
of them ended on an RVT scan flop, which run 04 takes up.
