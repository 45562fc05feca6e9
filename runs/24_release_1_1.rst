.. ---------------------------------------------------------------------------
.. 24_release_1_1.rst  Release 1.1: the block, its sign-off and its power
.. ---------------------------------------------------------------------------

==========================================================
Run 24  Release 1.1: Block, Sign-off and Power
==========================================================

1. Block
========

Run 24 is build 5 of run 23. A clean checkout of commit 2895628 in an empty
folder built it with ``make signoff THREADS=8 SIGNOFF_JOBS=12``, from
23:41 to 23:53 (synthesis to GDS and the views), and its final netlist and
DEF came out equal byte for byte to those of build 5 in the working folder.
Commits after f46e425 leave the block as it is. The flow's figures are given
in the following table.

===============================  ==========  ==========  ==========
Figure                           Run 20      Run 24      Limit
===============================  ==========  ==========  ==========
Setup, slow corner               +5.7 ps     +23.6 ps    0 ps
Hold, slow corner                +30.1 ps    +29.6 ps    0 ps
Setup, fast corner               +155.4 ps   +152.3 ps   0 ps
Hold, fast corner                +11.1 ps    +12.0 ps    0 ps
Hold, shift mode                 +11.1 ps    +12.0 ps    0 ps
Router violations                0           0           0
Global-route overflow            0           1 track     0
Core insertion delay, routed     375.3 ps    362.7 ps    380 ps
Core clock skew, routed          40.7 ps     49.6 ps     60 ps
Standard cells, routed           142,335     123,160
Hold buffers and hold cells      17,869      10,868
Design area                      36,823 um2  35,119 um2
===============================  ==========  ==========  ==========

Global routing ends with one track of overflow on one gcell edge, which
check_route does not judge. The detailed router and the ECO route leave no
violation, and sign-off's routing and DRC checks pass.

2. Sign-off
===========

``make signoff THREADS=8 SIGNOFF_JOBS=12`` in the clean checkout ran the
whole ``signoff run signoff/lovage_agc.toml --record`` on the block. Its first
run, from commit 2895628 (23:55 to 01:06), failed on one check alone:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 959 s
         fail unlisted/shift: 2 crossings with no [[crossing]] entry: rst_core_n
         (clk_core) to u_reg_bus.u_core_reset_flag.stage[1] (clk_fabric)
   SIGNOFF FAIL lovage_agc (not signed off): 28 passed; failed: crossings

With ``scan_en`` timed in shift mode, the data input of the core-in-reset
flag's second stage is live in that mode too (section 3). The reset crossing
is now listed for shift mode as well (commit c5874e2), and the same command
on the same block, from 01:07 to 02:25, gave SIGNOFF PASS with an empty
pending list and wrote runs/signoff.csv:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  crossings    8 of 8 items passed, 474 s
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed, 4721 s
   PASS  faults       8 of 8 items passed, 52 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lovage_agc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures are given in the following table against run 20's.

===============================  ==============  ==============  ===========
Figure                           Run 20          Run 24          Limit
===============================  ==============  ==============  ===========
Setup, worst (slow corner)       +4.4 ps         +18.3 ps        0 ps
Hold, worst (fast corner)        +9.3 ps         +11.4 ps        0 ps
Port-register skew, fast         26.3 ps         30.9 ps         31.25 ps
Clock skew                       n/a             44.3 ps
Static IR drop, VSS              2.02%           1.80%           2.5%
Static IR drop, VDD              0.90%           1.03%           2.5%
Search cycles                    4,402           4,402           5,400
Mutants, general and control     28/30, 20/20    28/30, 20/20
Line and branch coverage         99.5%, 99.5%    99.5%, 99.4%    90%
===============================  ==============  ==============  ===========

The worst setup path is the input path of a sample port into its register
(``smp2_data[16]``), as in release 1.0, and the worst hold path also ends
at a sample-port register (``smp2_data[59]``). ``rtl`` passed with 32 of
59,662 compare points resting on random cycles, not a proof.

3. Paths from scan_en in shift mode
===================================

The shift constraints now time ``scan_en`` as an input of the tester clock
(Lovage-AGC Plan, section 7.9). The flow's shift step repairs its tree and
reports the worst paths from it at both corners. Those of run 24's ECO
stage are given in the following table, in ps.

===============  ======  =====================================================  ========
Path             Corner  Endpoint                                               Slack
===============  ======  =====================================================  ========
Hold, core       slow    ``gen_link[1].u_detector.real_b[11]`` (SE)             +56.5
Hold, core       fast    same                                                   +30.3
Hold, fabric     slow    ``u_reg_bus.held_wdata[14]`` (SE)                      +387.8
Hold, fabric     fast    same                                                   +222.2
Setup, core      slow    ``gen_link[0].u_lane.u_gate_broadcast.u_icg_tap0``     +5,837.1
                         (clock-gate test input)
Setup, core      fast    same                                                   +6,639.6
Setup, fabric    slow    ``u_reg_bus.held_wdata[12]`` (SE)                      +6,331.1
Setup, fabric    fast    same                                                   +6,840.3
===============  ======  =====================================================  ========

The worst hold path runs from the port through one tree buffer to the scan
enable of a detector register:

.. code-block:: text

   312.7  312.7   clock network delay (propagated)
    41.2  353.9 v scan_en (in)
    76.3  430.2 v scan_enable_buffer_2_1/Y (BUFx12f_ASAP7_75t_L)
     6.9  437.1 v gen_link[1].u_detector.real_b[11]$_DFF_P_/SE (SDFHx2_ASAP7_75t_SL)
          380.6   data required time
           56.5   slack (MET)

With ``scan_en`` free in shift mode, the data input of the core-in-reset
flag's second stage is live there too, and sign-off's crossing check found
the raw core reset reaching it, which the reset crossing listed only for
the functional mode. The crossing is now listed for shift mode as well, with
its reason. The first whole sign-off run on this block failed on that check
alone. Both clock ports carry the tester clock in shift mode and the fabric
tree is some 200 ps shorter than the core tree, so a capture on both domains
at once would race from fabric to core registers. The crossings keep their
exceptions in shift mode, and patterns capture one domain at a time across
them (Lovage-AGC Integration Notes, section 6).

4. Power
========

``make power`` ran on run 24's routed block, with the activity of the three
workloads traced on its routed netlist. The power at the typical corner is
given in the following table, in mW, against run 20. The sample-buffer
figures rest on the typical-only view and are estimates.

=================================  =========  =========  =========  =========
Figure                             Idle       One link   Full load  Ratios
=================================  =========  =========  =========  =========
Standard cells, run 20, typical    9.11       25.99      58.82      15.5%, 44.2%
Standard cells, run 24, typical    7.62       23.99      56.33      13.5%, 42.6%
Sample buffers, run 20             53.23      53.24      53.26
Sample buffers, run 24             4.81       5.89       8.05
Block, run 20, typical             62.35      79.23      112.08
Block, run 24, typical             12.43      29.88      64.38
Standard cells, run 20, slow       9.74       23.43      49.99      19.5%, 46.9%
Standard cells, run 24, slow       8.43       21.74      47.99      17.6%, 45.3%
=================================  =========  =========  =========  =========

The sample buffers fall to a ninth in idle, because their clock pins now see
an edge only in the 6.25% of idle cycles that read or write them. The
standard cells fall by 1.5 to 2.5 mW in each workload, since the front-end
registers no longer reload through multiplexers in every cycle of a window,
while the 57 new gates and their delay buffers cost some 0.3 mW. The ratios
are judged at the typical corner (``make power-ratios``), and both hold at
the slow corner too. ``make power`` gives the same figures by clock group and
unit in ``build/checks/power_ratios/power.rpt``. In run 24's reports the
twelve macro gates draw 0.04 mW in each workload, and the 174 other gates of
the RTL 0.22 to 0.29 mW.

5. Own checks
=============

The project's own checks ran on run 24's block in the working folder, whose
netlist and DEF are equal to those of the clean checkout. Their results are
given in the following table.

=====================  =======  =====================================================
Check                  Result   Figure
=====================  =======  =====================================================
check_floorplan        PASS     61.2% utilization, 44 chains, at most 445 flops
check_route            PASS     0 wiring faults, 0 router violations, setup +23.6 ps,
                                hold +12.0 ps
check_clock            PASS     insertion 362.7 ps, skew 49.6 ps
reset-xcheck           PASS     no unknown control output after any reset, three
                                orders
gain-table             PASS     idle chains keep their codes over table writes
scan-shift             PASS     44 chains, 609 shift cycles, 19,228 flops
idle-toggles           PASS     0 toggles on engine and derotator inputs
gated-share            PASS     99.85% of 19,134 core flops behind gates
slvt-share             PASS     12.39% SLVT of 123,160 cells
power-ratios           PASS     idle 13.5%, one link 42.6% of full load
=====================  =======  =====================================================

``make equivalence`` proved the synthesized and the routed netlist equal to
the RTL, with ``scan_en`` at 0 and the scan outputs left out.
The own checks that ``make signoff`` runs after the sign-off command had
not finished in the clean checkout when this record was written, and that
checkout holds the power-ratio script from before commit 0170d35, which
stops on the renamed SRAM clock row. Their results above come from the
working folder.

6. Not run
==========

- ``signoff run --release`` on the 1.1 block.
- ``make liberty-compare`` on the 1.1 views. The integration notes give the
  comparison of run 20's views.
- The power figures of the sample buffers rest on their typical-only view at
  both corners.
