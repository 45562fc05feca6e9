.. ---------------------------------------------------------------------------
.. 21_release.rst  Release 1.0: the rebuild from a clean checkout and the
..                 release sign-off runs
.. ---------------------------------------------------------------------------

======================================================
Run 21  Release 1.0: Clean Rebuild and Release Runs
======================================================

1. Rebuild from a clean checkout
================================

Commit 4d92001 was cloned into an empty folder with no ``build/`` and built
with ``make gds views THREADS=8``, from 14:10 to 14:27 (17 minutes:
synthesis to GDS and the views). Every database and view came out equal to
run 20's, byte for byte, after ``cmp`` of each file:

- the netlists of synthesis and of each stage, the DEF and database of
  placement, scan stitching, the clock tree, routing and the ECO;
- the final DEF, netlist and SPEF at both corners;
- the LEF abstract, the Liberty at the slow, typical and fast corners, the
  SPEF of each corner, both netlists and the SDC of both modes.

The GDS files differ only in the dates of their cell records. KLayout's
``LayoutDiff`` found the two GDS layouts equal (266 cells each), and
``make picture-routed`` drew a picture equal byte for byte to
doc/images/routed.png. Run 21 is therefore run 20's block, and every figure
of run 20 stands for it.

The own checks ran on the rebuilt block in the same folder, from 14:32 to
15:57 at four threads: check_floorplan, check_route (setup +5.7 ps, hold
+11.1 ps), check_clock, reset-xcheck (three reset orders), scan-shift (44
chains), idle-toggles (0 toggles), gated-share, slvt-share and power-ratios
(idle 9.11 of 58.82 mW, 15.5%; one link 25.99 mW, 44.2%) all passed.

2. Release run
==============

``signoff run signoff/lovage_agc.toml --release -j 8`` ran from commit
4d92001 on run 20's block in the working folder (``make gds views
THREADS=8`` had nothing to do there), with signoff/pending empty, from 14:10
to 16:07. The release bars admit no open item, and the run also plants the
faults marked for release (the idle-toggle check with the engine gates held
open, which rebuilds the bench twice). It gave SIGNOFF PASS:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  size         2 of 2 items passed, 90 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 146 s
   PASS  placement    4 of 4 items passed, 619 s
   PASS  grid         7 of 7 items passed, 763 s
   PASS  equiv        6 of 6 items passed, 813 s
   PASS  bench        16 of 16 items passed, 817 s
   PASS  crossings    5 of 5 items passed, 2219 s
   PASS  coverage     3 of 3 items passed, 2264 s
   PASS  lvs          7 of 7 items passed, 2637 s
   PASS  rtl          7 of 7 items passed, 2732 s
   PASS  macros       7 of 7 items passed, 3023 s
   PASS  electrical   13 of 13 items passed, 3315 s
   PASS  parasitics   3 of 3 items passed, 3324 s
   PASS  slack        45 of 45 items passed, 3330 s
   PASS  corners      11 of 11 items passed, 3331 s
   PASS  power        4 of 4 items passed, 3434 s
   PASS  gatesim      24 of 24 items passed, 3610 s
   PASS  ir           2 of 2 items passed, 4324 s
   PASS  drc          3 of 3 items passed, 4584 s
           note: the deck ran on 122 of the die's 609 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 5049 s
   PASS  mutants      2 of 2 items passed, 5229 s
   PASS  exceptions   3 of 3 items passed, 5885 s
   PASS  clocks       16 of 16 items passed, 5885 s
   PASS  constrained  19 of 19 items passed, 5885 s
   PASS  sdc          21 of 21 items passed, 5886 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       9 of 9 items passed, 1059 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.004403 hold_slack_ns=0.00929 ...
   SIGNOFF PASS lovage_agc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Against the recorded run of run 20 the release run adds two checks that it
judged: ``record``, whose 18 figures lie within their bounds of
runs/signoff.csv, and the ninth fault, the idle-toggle check planted only at
a release. The same two mutants survive as in runs 18 to 20 (runs/18,
section 4). Among the notes that the run printed: paths that touch the SRAM,
its power and the IR drop are estimates, since its views are typical only;
the equivalence and RTL checks compare with ``scan_en`` at 0 and leave the
scan outputs out, and 27 of 59,776 compare points of the RTL check rest on
20,000 random cycles, not on a proof; DRC ran on 122 of the die's 609
windows, and 79,021 markers in 15 rules that stock blocks break too were not
judged; LVS traced the metal and vias to the cells' pins, since the kit has
no LVS deck; power activity leaves glitches out; routing held nets with a
non-default rule to the LEF's spacing; and the faults' copies of the project
lack 411 built files of over 1 MB, beyond those the faults name.

3. Recorded run from the clean checkout
=======================================

``make signoff THREADS=8 SIGNOFF_JOBS=12`` ran in the clean checkout of
section 1 from 16:08, once the release run had ended. It found the block and
views built by section 1, ran ``signoff run signoff/lovage_agc.toml -j 12
--record`` (16:08 to 17:17) and then every own check. The sign-off run gave
SIGNOFF PASS:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no lock folder beside the checkout; nothing was compared)
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 94 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 133 s
   PASS  placement    4 of 4 items passed, 139 s
   PASS  design       14 of 14 items passed, 161 s
   PASS  grid         7 of 7 items passed, 251 s
   PASS  crossings    5 of 5 items passed, 384 s
   PASS  bench        16 of 16 items passed, 576 s
   PASS  equiv        6 of 6 items passed, 581 s
   PASS  coverage     3 of 3 items passed, 631 s
   PASS  lvs          7 of 7 items passed, 994 s
   PASS  macros       7 of 7 items passed, 1314 s
   PASS  rtl          7 of 7 items passed, 1859 s
   PASS  parasitics   3 of 3 items passed, 1880 s
   PASS  electrical   13 of 13 items passed, 1880 s
   PASS  slack        45 of 45 items passed, 1888 s
   PASS  corners      11 of 11 items passed, 1890 s
   PASS  gatesim      24 of 24 items passed, 2376 s
   PASS  power        4 of 4 items passed, 2811 s
   PASS  drc          3 of 3 items passed, 2826 s
   PASS  mutants      2 of 2 items passed, 2943 s
   PASS  ir           2 of 2 items passed, 3443 s
   PASS  routing      6 of 6 items passed, 3938 s
   PASS  exceptions   3 of 3 items passed, 4123 s
   PASS  constrained  19 of 19 items passed, 4123 s
   PASS  clocks       16 of 16 items passed, 4124 s
   PASS  sdc          21 of 21 items passed, 4125 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 63 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lovage_agc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The figures it wrote to runs/signoff.csv equal those of run 20 in every
field, so the committed file is unchanged. The lock check, whose line is shortened here, had
nothing to compare in the clean checkout, since the folder of locked files
that it reads stands beside the project's own folder and not beside the
checkout; the release run of section 2, in the project's own folder,
compared them and passed. The own checks followed, from 17:17 to 17:18, and every one passed:
check_floorplan, check_route (setup +5.7 ps, hold +11.1 ps), check_clock,
reset-xcheck (three orders), scan-shift (44 chains, 610 shift cycles),
idle-toggles (0 toggles), gated-share, slvt-share and power-ratios (idle
15.5%, one link 44.2%). reset-xcheck, scan-shift and idle-toggles ran their
benches again; power-ratios judged the power reports that section 1's run
had made in the same checkout from the same block, which its rules found
current. ``make signoff`` ended with status 0 at 17:18.

4. Liberty views against the block's timing
===========================================

``make liberty-compare THREADS=4`` (commit 9c23327) compared the Liberty views
of run 20 with the routed block, one corner a session. For each port arc
against a clock pin it reads the table value at zero input and clock
transition and at the table's first load (no load beyond the port's own
pin), and times the port on the routed block with the same libraries, SPEF
and func constraints that wrote the view, at the same point. Setup is the
capture edge less the start arrival and the slack, hold the start arrival
less the slack, both without the clock uncertainty, which the top adds; the
clock-to-output is the arrival at the port with the derates taken off, as
the view leaves them out of its delays. The largest differences, Liberty
less the block, are given in the following table, in ps.

==============================  =====  ========  ========  =======
Arcs                            Count  Slow      Typical   Fast
==============================  =====  ========  ========  =======
Setup                           388    +0.35     +0.38     +0.21
Hold                            388    -0.01     -0.01     +0.01
Clock to output, late           348    +1.16     +0.59     +0.50
Clock to output, early          348    -0.12     -0.05     -0.03
==============================  =====  ========  ========  =======

The check passes with a bound of 3 ps at each corner. The three setup arcs of
the raw resets (``rst_core_n`` against both clocks, ``rst_fabric_n`` against
``clk_fabric``) were not compared: the SDC bounds those ports by a
``set_max_delay`` of 625 ps with the clock latency ignored, which an arc
cannot hold, and the top takes that bound from the SDC. The clock pins'
insertion, pulse width and period arcs are not compared by this check;
``make clock-arrivals`` reports the insertion. The check failed, as it should,
on a copy of the typical view with one setup value of ``smp1_data[87]`` raised
by 10 ps (+5.26 ps at the worst of its rise and fall, over the bound), and on a
block table that lacked most arcs. Other slews and loads of the tables were
not compared.
