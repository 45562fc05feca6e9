.. ---------------------------------------------------------------------------
.. 01_trial_synthesis.rst  Trial syntheses that set ENGINES and clock gating
.. ---------------------------------------------------------------------------

============================================
Run 01  Trial Syntheses at 32 and 16 Engines
============================================

1. Purpose
==========

The first syntheses of the full RTL fixed the sizing parameter ENGINES. The
plan expected about 80,000 placed instances near 30 engines, and sign-off fits
this machine up to about 110,000 synthesized cells in one level on ASAP7.

2. Results
==========

Each trial was synthesized at the slow corner with the project's synthesis
script. The counts are given in the following table.

=========  ==============  ==============  =================================
ENGINES    Clock gating    Cells           Note
=========  ==============  ==============  =================================
32         none            135,314         over the 110,000 that sign-off fits
16         none            113,855         still over 110,000
16         inferred        95,246          taken
=========  ==============  ==============  =================================

One search lane came to 20,388 cells at 16 engines, 27,631 at 32 and 41,868 at
64, so an engine costs about 450 cells with its share of the lane, against the
340 of the plan's estimate. The front end of each link (capture, detector, AGC
and CFO estimator) came to about 16,900 cells before clock gating, well above
the plan's 5,900.

3. Decision
===========

ENGINES was set to 16, the lowest value of the accepted range, and synthesis
infers clock gates (ICGx1, at least four bits a gate). Inferred gating removed
the load-enable multiplexers and brought the count from 113,855 to 95,246
cells, of which 19,052 are registers. SCAN_CHAINS was set to 44 from that
register count, so that no chain holds more than 450 flops.

4. Not checked
==============

The trials were not placed. The search bound at 16 engines rests on the
formula of the plan and was not measured in these runs.
