.. ---------------------------------------------------------------------------
.. 28_mended_rtl.rst  Release 1.2 rebuilt from the mended RTL
.. ---------------------------------------------------------------------------

==========================================================
Run 28  Release 1.2 Rebuilt from the Mended RTL
==========================================================

1. Faults and mends
===================

Two faults of the RTL were mended in ``rtl/``, so release 1.1's block, the
start of the ECO, was laid out again and the pin-stage ECO run on it.

Register fields read apart. The clip step read CLIP_COUNT when a sample
entered the detector and CLIP_STEP four stages later, and the lock read
MIN_POWER and DET_RATIO when the window's ratio was formed and DET_COUNT
some ten cycles later, so a write applied between the two stages gave one
decision old and new fields. The step size now travels with the clip
trigger and DET_COUNT with the detection result (commit d9507cf). The other
registers were checked field by field: the power step reads TARGET,
DEADBAND and MAX_STEP at one edge, INIT_INDEX serves only the return to
LISTEN, and SEARCH_CONFIG's offset serves the lock and its ratio the
first-path choice, each decision from one field.

Two directed cases of the test patch cover the first fault. The case
``clip_config_write`` writes CLIP_CONFIG 0x0905 over 0x0304 with the data
phase ending from 10 cycles before to 6 cycles after the strobe of the
fourth clip sample, 17 points, and accepts only the old register's step
(code 34) or the new one's (code 22 after the fifth clip sample). The case
``detect_config_write`` writes DETECT_CONFIG 0xFFFF011F over 0x00000F00
from 2 cycles before to 16 cycles after the strobe of window w's last
sample, 19 points, and accepts no lock on window w. They follow the runs
``one_link`` and ``fabric_reset`` and add about 0.9 s to the bench. On the
RTL of commit 6bcb13a both fail:

.. code-block:: text

   ERROR ... link 0 CLIP_CONFIG written -3 cycles from the fourth clip sample gives code 22
         at strobe of sample 14 + 9 ... expected code 34 at the fourth clip sample (old value)
         or code 22 at the fifth (new value)
   ERROR ... link 0 locks on window 30 with DETECT_CONFIG written 7 cycles after its last
         strobe: STATE 1 SEARCHING 1 LOCK_COUNT 5 to 6, expected no lock under either value

The faulty RTL locks for writes 2 to 12 cycles after the strobe in release
1.2, wider than the 7 to 9 cycles first seen. On the mended RTL of commit
d9507cf both pass, with 10 points taking the old CLIP_CONFIG and 7 the new
one, and the same held in the four-state simulator and at two other clock
phases. The whole patched bench passed on that RTL (16 of 16), and run 29's
sign-off bench runs them on the kept RTL.

Bus state through a fabric reset. The bus held a transfer that ended in
reset until the logic left reset, and kept RESET_HOLD through the reset
with no reset value, so a power-up RESET_HOLD answered an ERROR that
belonged to no transfer. Three forms were tried, and the third stands:

====  ============================================  ==================================================
Form  Change                                        Result
====  ============================================  ==================================================
1     The first cycle of a reset ignores the old    The power-up run of reset-xcheck on the netlist
      state (d9507cf)                               fails as before, since the first-cycle flag powers
                                                    up too
2     A transfer ending in reset is held one cycle  Bench fabric_reset fails ("SEARCH_CONFIG after a
      and refused at once (8725a43)                 fabric reset: ERROR 00000000, expected the core's
                                                    0008005a"), because the transfer queued behind one
                                                    that ended in the reset's tail is refused too
3     Held until the logic leaves reset once the    Bench 16 of 16, reset-xcheck 4 of 4 runs, the
      synchronizer has released, two cycles and an  power-up run included
      ERROR before that (243c741)
====  ============================================  ==================================================

No register can tell a power-up RESET_HOLD from a transfer held since the
first cycle of a reset that is already on at power-up, because every
signal that the raw reset forces stays constant while it is low. Once the
synchronizer's output has released, its value is forced by the reset
itself, so the hold over the reset's tail depends on nothing that a
power-up value can fake.

reset-xcheck now runs on the synthesized netlist, four-state from unknown
state, with a power-up run in which both resets fall after the first fabric
edge. On the netlist of the faulty RTL (commit 6bcb13a) it fails:

.. code-block:: text

   ERROR 10.370 ns: no transfer, but ahb_hreadyout x and ahb_hresp 0 at fabric edge 3 after the fall
   ERROR 25.370 ns: ahb_hresp is x
   reset-xcheck: FAIL run powerup:both, exit 1

On the netlist of form 3 it passes all four runs, and the read of ID whose
address phase ends at the fifth fabric edge after the rise is answered
OKAY with 4c414743. The fault ``reset_xcheck_valid_without_reset`` still
trips it ("res0_valid is x").

2. Synthesis
============

Form 3 took the bus select and the reset into one refusal flag. That
register carried the raw reset's 625 ps bound to the AHB inputs, and
synthesis read the bus paths 143 ps out of reach (``ahb_hsel`` to
``hreadyout_q``) and relaxed the whole clock, where the netlist before the
mend missed it by 10 ps. Registering the select and the reset apart
(f0e8cab) brought the estimate back to -11 ps, but release 1.1's block
then missed the insertion limit, so that change was taken back:

==============================  ====================  ====================
Release 1.1's block, flow       One refusal register  Registered apart
==============================  ====================  ====================
Synthesis estimate              -143 ps               -11 ps
Cells, registers                101,457, 19,337       102,938, 19,338
Setup, slow corner              +7.6 ps               +13.5 ps
Hold, fast corner               +11.4 ps              +12.1 ps
Insertion delay                 369.5 ps              385.9 ps
Latest branch before the trim   n/a                   381.4 ps (unpadded)
==============================  ====================  ====================

The netlist before the mends (d9507cf's first build) gave +19.8 ps and
373.1 ps. The worst paths of the kept block, at +7.6 to +9.3 ps, are CFO,
detector and lane paths of SLVT full adders. Turning the cells of every
path below +25 ps into SLVT in the ECO stage, tried on the routed database,
turned 3,160 cells and lifted setup only to +11.4 ps, and was not kept.

3. ECO on the new start
=======================

The ECO stage ran unchanged on the new start first and gave -26.7 ps on
``smp2_data[70]``. Timing repair of the start had replaced the input
buffers of 46 data pins by buffers up to 147 um inside the block, next to
release 1.1's port registers, so the pin registers took their data back
across the block. Those pins are now cut at their own net. The branch
balance, which took the larger of the two corners' errors, left five sinks
25 ps early at the slow corner, because the branches run three times as
early there as at the fast corner. It now takes the least sum of squares
and keeps the 10 ps lead at the fast corner alone. The pin-stage gates are
ICGx5, for the clock slew that sign-off read at 94.5 ps (run 27).

==================================  ================  ================  ================
ECO, flow figures                   First try         Cut, balance      Kept block
==================================  ================  ================  ================
Start's setup                       +19.8 ps          +19.8 ps          +7.6 ps
Setup, slow corner                  -26.7 ps          +19.9 ps          +7.6 ps
Hold, fast corner                   +10.8 ps          +9.4 ps           +8.2 ps
Pin-stage branches against the      -26.0 to -0.5 ps  -12.4 to -0.5 ps  -19.5 to -1.6 ps
other port registers, slow corner
Sample inputs' worst setup          n/a               +79.9 ps          +70.9 ps
Core skew                           51.2 ps           43.8 ps           44.8 ps
Cells added, start cells moved      1,241, 0          1,300, 0          1,290, 0
==================================  ================  ================  ================

The kept block is the one that ``make eco-gds THREADS=8`` builds from
commit c31c5cb. Its chains hold at most 497 flops, its farthest pin
register is 12.8 um from its pin, its routing has no overflow and no router
violation, and 36 of its pins are cut at their own net.
