.. ---------------------------------------------------------------------------
.. README.rst  Runs of lovage_agc and their figures
.. ---------------------------------------------------------------------------

========================
Lovage-AGC Runs
========================

1. Runs
=======

Each run that decided something has a record in this folder. The table below
gives the stage that each reached and its figures. Timing is at the slow
corner with ideal clocks, 5% derates and the uncertainties of the
specification. Overflow is that of global placement, and area is the design
area after detailed placement (cells, taps and macros). n/a marks a figure
that the run did not reach or did not record.

======  =========================  ==============  =========  ============  ========  ========  =====  ===============
Run     Change                     Stage reached   WNS (ps)   TNS (ps)      Hold      Overflow  DRC    Area (um2)
======  =========================  ==============  =========  ============  ========  ========  =====  ===============
01      Trial synthesis, E = 32,   synthesis       n/a        n/a           n/a       n/a       n/a    n/a (135,314
        16, 16 with gating                                                                           cells at 32)
02      First full RTL placement   detailed place  -160.6     -86,762.7     7.7       0.100     n/a    33,105 (70.3%)
03      scan_en at shift rate,     detailed place  -35.0      -3,866.6      n/a       n/a       n/a    33,311 (61.7%)
        port buffers, outline
04      LVT scan flops             detailed place  -13.6      -29.3         26.1      n/a       n/a    33,281 (61.7%)
05      make ci-flow               detailed place  -24.9      -674.2        24.4      0.099     n/a    33,212 (61.4%)
======  =========================  ==============  =========  ============  ========  ========  =====  ===============

2. Records
==========

- 01_trial_synthesis.rst: the trial syntheses that set ENGINES to 16 and
  turned on clock-gate inference.
- 02_first_placement.rst: the first placement of the full RTL and the faults
  that the scan stitch met.
- 03_scan_enable_and_outline.rst: scan_en timed at the shift rate in the
  flow, port buffers, and the outline derived from the placed area.
- 04_lvt_scan_flops.rst: LVT scan flops, and the worst paths by unit with the
  pipeline changes that would remove them.
- 05_ci_flow.rst: the CI flow target with the early sign-off run and the
  equivalence proof.
