.. ---------------------------------------------------------------------------
.. 15_power_groups_and_views.rst  Rebuilt block, power by group, views
.. ---------------------------------------------------------------------------

=================================================
Run 15  Rebuilt Block, Power by Group and Views
=================================================

1. Rebuild
==========

The flow of commit ae5633b (run 14's scripts with the outline goal in the
limits) was run again from synthesis on a new build machine with
``make gds THREADS=8``, in about 20 minutes. It gave run 14's figures exactly:
flow setup +5.0 ps and hold +12.0 ps, no router violation, no global-route
overflow, insertion 363.1 ps and skew 38.2 ps. This database is the reference
of the power tables and views below.

2. Power by group
=================

``make power`` (commit 45af2e1) traced the three runs on the netlist of this
database, annotated every pin of a traced net (510,637 of 510,988 pins,
99.93%, every clock-network pin) and reported power per instance at the
typical corner with the extracted parasitics. The tool groups are given in
the following table, in mW. The SRAM figure rests on its typical-only view
and is an estimate.

=========================  =======  ========  ========
Group                      Idle     One link  Workload
=========================  =======  ========  ========
Sequential                 4.399    11.213    25.070
Combinational              2.623    8.530     20.401
Clock                      13.185   15.995    21.766
Standard cells             20.207   35.738    67.236
SRAM (estimate)            53.232   53.241    53.258
=========================  =======  ========  ========

Idle is 30.1% and one link 53.2% of full load (limits 18% and 48%). At the
slow corner they are 34.2% and 56.0%. The clock network, split by level, is
given in the following table, in mW at the typical corner.

====================================  ======  =======  ========  ========
Group                                 Cells   Idle     One link  Workload
====================================  ======  =======  ========  ========
Trunk buffers                         3       0.108    0.108     0.108
H-tree buffers                        6       0.242    0.242     0.242
Tap leaf buffers                      8       0.279    0.279     0.279
Leaf-tree buffers above the gates     545     8.906    8.906     8.906
Leaf-tree buffers behind gates        1,982   1.352    4.116     9.791
Delay buffers                         197     0.515    0.515     0.515
SRAM clock buffers (estimate)         12      0.374    0.374     0.374
Clock gates of the RTL                46      0.029    0.049     0.093
Clock gates from synthesis            1,058   1.313    1.339     1.390
clk_fabric tree                       20      0.068    0.068     0.068
Register clock pins, gated            17,701  0.862    5.520     14.868
Register clock pins, ungated          1,253   2.481    2.479     2.479
Clock network                         22,929  16.572   24.038    39.156
====================================  ======  =======  ========  ========

The clock network draws 16.6 of the 20.2 mW of idle. More than half of it is
the leaf trees above the gates: 545 buffers feed the clock pins of the 1,058
gates that synthesis inferred and of the 1,253 ungated registers, and every
one of those pins toggles in every idle cycle. Those gates and registers sit
in each link's front end (per link: capture 120 gates and 181 ungated
registers, detector 182 and 20, AGC 10 and 152, CFO 22 and 23), not in the
lanes, whose registers are behind the lane gates of the RTL and stop in idle
(engines, derotator and peak selector draw about 0.01 mW each). The trunk and
H-tree draw 0.35 mW. The fix therefore goes to the front ends: gates of the
RTL at the taps that open only in the cycles of a strobe's pipeline, with the
front-end registers behind them.

3. Hand-off views
=================

``make views THREADS=2`` (commit 1489012) wrote every view of this database
in about 3 minutes: the merged GDS, the LEF abstract, the netlist with and
without physical cells, SPEF, the SDC of each mode and Liberty at the slow,
typical and fast corners, one corner a session. ``scripts/check_lef.py``
passed on the abstract (751 of 751 ports on their edges and layers,
obstructions on M1 to M7 only, 26 M7 straps for each supply) and failed on
copies with a missing pin, an M8 obstruction, supplies on M8 and a truncated
file.

A second session at each corner timed a set of ports of every interface with
report_checks against the Liberty view. The largest differences, Liberty less
the report, are given in the following table, in ps.

===============================  ======  =======  ======
Figure                           Slow    Typical  Fast
===============================  ======  =======  ======
Setup and hold, 36 arcs          0.03    0.02     0.01
Clock to output, 34 arcs         30.6    22.4     17.6
Same, report without derates     1.75    1.08     0.80
Insertion without derates        0.00    0.00     0.00
===============================  ======  =======  ======

The model keeps the 5% derates in its setup and hold values and leaves them
out of its delays, which a top derates again (566.96 x 1.05 = 595.3 against
595.8 ps on ``gain1_code[12]``). The raw resets' bound of 625 ps with clock
latency ignored cannot stand in a Liberty arc, so the top takes it from the
block's SDC. The model writer drops exceptions given with ``-to``.

4. Not checked
==============

The views were not read by a top, and the Liberty tables were compared at one
slew and load point only. The GDS holds fill cells and taps but no metal fill,
since the kit's deck has no fill or density rule. The SRAMs are empty cells in
the GDS. The three SPEF files are one extraction, since the kit has one set of
rules.
