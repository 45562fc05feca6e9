.. ---------------------------------------------------------------------------
.. 11_power_ratios_and_second_signoff.rst  Power ratios and a stopped sign-off run
.. ---------------------------------------------------------------------------

===========================================================
Run 11  Power Ratios and the Second Whole Sign-off Run
===========================================================

1. Power ratios
===============

The power-ratio check was run again with the activity step of commit e35aaf8,
on the routed block of run 07 (its finish DEF and SPEF), with typical Liberty.
Every pin of a traced net took that net's activity, and 99.9% of the 510,082
pins were annotated in each run. It took 25 min 38 s on three threads. The
standard-cell power of each run is given in the following table, in mW; the
SRAMs draw 53.2 mW in every run and are left out.

==========  ==================  ==========  =============  ======  ======
Run         Window (ns)         Sequential  Combinational  Clock   Cells
==========  ==================  ==========  =============  ======  ======
workload    9,608 to 11,022     25.12       20.57          20.83   66.51
one_link    8,203 to 10,942     11.12       8.50           14.75   34.38
idle        2,263 to 6,263      4.19        2.65           12.06   18.90
==========  ==================  ==========  =============  ======  ======

.. code-block:: text

   power_ratios: idle / full load = 18.9045 / 66.5142 mW = 28.4% (at most 18.0%) MISSED
   power_ratios: one_link / full load = 34.3763 / 66.5142 mW = 51.7% (at most 48.0%) MISSED

Both ratios miss. The clock is 12.1 of the 18.9 mW of idle: of 2,722 clock
nets, 616 toggle in every cycle in idle, against 1,084 at full load. The gates
of the lanes stop their registers, but the trunk, the H-tree and the leaf
trees that feed about 18,000 gated sinks through their clock gates keep
running. Meeting 18% needs the lanes' subtrees stopped above their leaf
trees, with gates at the H-tree taps as the plan draws them, which is a change
of the clock structure and not yet made. The check failed, as it should, on
three bad inputs: nets renamed in the trace (33.9% annotated), clock nets
renamed (121 of 19,064 clock pins on a traced net), and idle and workload
traces swapped.

2. Sign-off run on run 10's block
=================================

A whole run, ``signoff run signoff/lovage_agc.toml -j 4``, was started on the
block of run 10 from a clean copy of commit 2f47820. It was stopped after
40 minutes, once the outline had been derived again for RTL freeze (run 12),
and gave no verdict. Its copy had no lock folder beside it, so lock was not
compared. The checks that finished printed:

.. code-block:: text

   PASS  size         2 of 2 items passed, 54 s
   FAIL  structure    7 of 8 items passed, 97 s
           fail pending/unread_input: nothing fails under the pending row
           lovage_agc:structure:unread_input: remove the row
   PASS  design       14 of 14 items passed, 112 s
   PASS  placement    4 of 4 items passed, 453 s
   PASS  lvs          7 of 7 items passed, 549 s
   PASS  equiv        6 of 6 items passed, 724 s
   FAIL  crossings    5 of 7 items passed, 1960 s
           fail pending/unlisted/func: nothing fails under the pending row ...
           fail pending/reset/rst_core_n: nothing fails under the pending row ...
   PASS  bench        16 of 16 items passed, 2374 s

Structure and crossings failed only because their pending rows were no longer
needed: the reset bypass gate and the fabric chain's timing closed both
items. The rows were removed.
