.. ---------------------------------------------------------------------------
.. 09_first_signoff_run.rst  First whole sign-off run on the routed block
.. ---------------------------------------------------------------------------

=====================================
Run 09  First Whole Sign-off Run
=====================================

1. Run
======

The sign-off command ran on the database of run 07 (finish DEF and GDS), from
a copy of signoff/lovage_agc.toml whose [files] named the routed DEF and the
GDS, with ``-j 6``. The run was stopped after 28 minutes, before gate-level
simulation, mutants, DRC, routing, IR, clocks, sdc, constrained and
exceptions had reported, so it gave no verdict.

2. Results
==========

The checks that finished printed the following lines.

.. code-block:: text

   PASS  size         2 of 2 items passed, 36 s
   FAIL  structure    5 of 6 items passed, 70 s
           fail unread_input: 9 unread inputs not listed under [[allow]] ...: ahb_hburst[0], ...
   PASS  equiv        6 of 6 items passed, 295 s
   FAIL  crossings    3 of 5 items passed, 360 s
           fail unlisted/func: fabric_reset_delay[0] (clk_fabric) to scan_out[43] (clk_core)
           fail reset/rst_core_n: rst_core_n reaches ...u_icg.ENA, which is no flip-flop ... and 2100 more
   PASS  placement    4 of 4 items passed, 581 s
   PASS  lvs          7 of 7 items passed, 649 s
   PASS  bench        16 of 16 items passed, 886 s
   PASS  grid         7 of 7 items passed, 1018 s
   PASS  coverage     3 of 3 items passed, 1020 s
   PASS  macros       7 of 7 items passed, 1213 s
   FAIL  electrical   12 of 13 items passed, 1373 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: smp1_valid
   PASS  parasitics   3 of 3 items passed, 1375 s
   PASS  slack        45 of 45 items passed, 1378 s
   PASS  corners      11 of 11 items passed, 1378 s
   PASS  power        4 of 4 items passed, 1420 s

Setup, hold, recovery, removal, gating and pulse-width slack passed in both
modes at both corners, with paths through the SRAMs as estimates on their
typical-only view.

3. Diagnosis
============

- The unread inputs are the AHB-Lite burst and protection signals and two
  bits that the register map ignores. They need an [[allow]] entry with that
  reason.
- The fabric chain's scan output is timed against clk_core in the functional
  constraints, so its last flop shows as a crossing. Its output delay belongs
  on clk_fabric.
- Synthesis merged the test_mode bypass of the core reset into complex gates
  downstream, so the raw reset reaches clock-gate enables and flops
  structurally, although test_mode at 0 blocks it. The bypass has to stay a
  cell of its own, behind a wrapper, for the reset crossing to hold.
- The ECO stage left smp1_valid without its port buffer.

Each miss stands in signoff/pending. The remaining checks were not reached.
