.. ---------------------------------------------------------------------------
.. 25_release_1_1_release_run.rst  Release 1.1: the release sign-off run, the
..                                 own checks from a clean checkout and the
..                                 Liberty comparison
.. ---------------------------------------------------------------------------

==========================================================
Run 25  Release 1.1: Release Run and Clean-Checkout Checks
==========================================================

1. Block
========

Run 25 adds no new block. It judges run 24's block, the one that ``make gds
views THREADS=8`` builds from commit c5874e2. The working folder stood at
commit 2020d23, whose changes after c5874e2 touch records, documents and
the label of one power row in scripts/power_ratios.py, and ``make -n gds
views THREADS=8`` had nothing to do there. ``rsync -rlni`` of the locked
files found only their dates different, not their contents. The layout
picture of the block is doc/images/routed.png, drawn from run 24's routed
database by ``make picture-routed``.

2. Release run
==============

``signoff run signoff/lovage_agc.toml --release -j 12`` ran in the working
folder with ``signoff/pending`` empty, from 03:22 to 04:55 (93 minutes,
the nine planted faults included). It gave SIGNOFF PASS:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 83 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 104 s
   PASS  structure    7 of 7 items passed, 144 s
   PASS  placement    4 of 4 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 655 s
   PASS  grid         7 of 7 items passed, 755 s
   PASS  crossings    8 of 8 items passed, 778 s
   PASS  lvs          7 of 7 items passed, 1370 s
   PASS  bench        16 of 16 items passed, 1384 s
   PASS  macros       7 of 7 items passed, 1548 s
   PASS  parasitics   3 of 3 items passed, 2035 s
   PASS  electrical   13 of 13 items passed, 2035 s
   PASS  slack        45 of 45 items passed, 2042 s
   PASS  corners      11 of 11 items passed, 2042 s
   PASS  coverage     3 of 3 items passed, 2357 s
   PASS  gatesim      24 of 24 items passed, 2541 s
   PASS  rtl          7 of 7 items passed, 2707 s
   PASS  drc          3 of 3 items passed, 2841 s
   PASS  power        4 of 4 items passed, 2905 s
   PASS  mutants      2 of 2 items passed, 2981 s
   PASS  ir           2 of 2 items passed, 3444 s
   PASS  routing      6 of 6 items passed, 3898 s
   PASS  exceptions   3 of 3 items passed, 4354 s
   PASS  clocks       16 of 16 items passed, 4354 s
   PASS  constrained  19 of 19 items passed, 4354 s
   PASS  sdc          21 of 21 items passed, 4356 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       9 of 9 items passed, 1221 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lovage_agc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Against the recorded run of run 24 the release run judged two more checks:
``record``, whose 18 figures lie within their bounds of runs/signoff.csv
(the same values as run 24 in each, the core area 55,285 against 55,286
um2 recorded), and the ninth fault, which holds the engine gates open and
is planted only at a release. Its figures are given in the following table.

==================================================  ==================  ===========
Figure                                              Release run         Limit
==================================================  ==================  ===========
Setup, func, slow corner                            +18.3 ps            0 ps
                                                    (``smp2_data[16]``)
Hold, func, fast corner                             +11.4 ps            0 ps
                                                    (``smp2_data[59]``)
Setup, shift, slow corner                           +351.2 ps           0 ps
Removal, shift, fast corner                         +33.3 ps            0 ps
Port-register skew, func, SS / TT / FF              25.6 / 27.7 /       31.25 ps
                                                    30.9 ps
Port-register skew, shift, FF (all scan registers)  31.6 ps             500 ps
Clock skew                                          44.3 ps
Clock slew, worst                                   26.0 ps             60 ps
Static IR drop, VSS / VDD                           1.80% / 1.03%       2.5%
Power, full load, typical (SRAM estimate included)  55.91 mW
Mutants, general and control                        28/30, 20/20        85%, 70%
Line and branch coverage                            99.5%, 99.4%        90%
Search cycles                                       4,402               5,400
==================================================  ==================  ===========

The report's single port-skew figure, 31.6 ps, is the largest over both
modes. It comes from shift mode, where every scan register counts as a port
register and the limit is 500 ps. The function mode's port registers, judged
against 31.25 ps, have 30.9 ps at the fast corner, as in run 24.

Among the notes that the run printed: the equivalence and RTL checks compare
with ``scan_en`` at 0 and leave the scan outputs out; 35 of 59,689 compare
points of the RTL check rest on 20,000 random cycles, not on a proof (run 24
printed 32 of 59,662); paths, power and IR drop through the SRAM are
estimates, since its views are typical only; DRC ran on 122 of the die's 609
windows and did not judge 77,094 markers in 15 rules that stock blocks break
too; LVS traced metal and vias to the cells' pins, since the kit has no LVS
deck; power activity leaves glitches out; and the faults' copies of the
project lack 541 built files of over 1 MB. The same two mutants survive as in
runs 18 to 24: the peak selector's batch-gate clock inverted and an engine's
active flag set in reset (run 18, section 4).

3. Own checks from a clean checkout
===================================

The clean checkout of run 24 (commit c5874e2, block equal byte for byte to
the working folder's) had run ``make signoff THREADS=8 SIGNOFF_JOBS=12``
to SIGNOFF PASS, and then check_floorplan, check_route, check_clock,
reset-xcheck, gain-table and scan-shift, each of which passed, before the
``make`` run was stopped during idle-toggles. That checkout was brought to
commit 2020d23, where ``make -n gds views`` again had nothing to do, and the
four own checks that had not run were run there one by one.

=====================  =======  ============  =================================================
Check                  Result   Time          Figure
=====================  =======  ============  =================================================
idle-toggles           PASS     03:26-03:37   0 toggles on engine and derotator inputs
gated-share            PASS     03:37-03:38   99.85% of core flops behind gates
slvt-share             PASS     03:38         12.39% SLVT of 123,160 standard cells
power-ratios           PASS     04:36-05:48   idle 7.62 of 56.33 mW (13.5%), one link 23.99 mW
                                              (42.6%), the same as run 24
=====================  =======  ============  =================================================

Every own check of ``make signoff`` has therefore passed on the block that
a clean checkout builds, six at commit c5874e2 and four at commit 2020d23.

4. Liberty views against the block
==================================

``make liberty-compare THREADS=4`` (04:52 to 04:53) timed every port arc of
release 1.1's Liberty views on the routed block at the same corner and
table point, one corner a session. Every corner passed within its bound of
3 ps. The largest differences are given in the following table, in ps.

=======  ================  ====================  =====  =====
Corner   Clock to output   Clock to output,      Hold   Setup
         (late)            early
=======  ================  ====================  =====  =====
Slow     +1.18             -0.12                 -0.01  +0.44
Typical  +0.58             -0.06                 -0.01  +0.34
Fast     +0.51             -0.03                 +0.01  +0.25
=======  ================  ====================  =====  =====

As for release 1.0, it judges one table point (zero input slew, no external
load) and not the clock-tree, pulse-width and period arcs, and it leaves out
the setup arcs of the reset ports, which a maximum delay of the SDC bounds.
Each view carries its own corner's delays: the clock-to-output of
``scan_out[40]`` is 478.7 ps in the typical view and 387.3 ps in the fast
one, each within 0.6 ps of the block timed at that corner alone.

5. Release 1.0 rebuilt from its commit
======================================

Commit e3fed4c, the last commit of release 1.0, was cloned into an empty
folder with no ``build/`` and an empty home folder, and built with ``make
gds views THREADS=8`` from 05:51 to 06:06 (15 minutes). Its synthesized
netlist, the ECO database, the final netlist, DEF and SPEF at both corners,
and every view but the GDS (LEF, Liberty at three corners, SDC of both
modes, both netlists) came out equal byte for byte to those of run 20's
block. KLayout's ``LayoutDiff`` found the two GDS files equal (266 cells
each); they differ in the dates of their cell records. Release 1.0 is
therefore still built from its commit with the tools of this machine.

6. Not run
==========

- ``make ci`` was not run in this folder; CI's own runs are its record.
- No top has read the views.
