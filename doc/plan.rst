.. ---------------------------------------------------------------------------
.. plan.rst  Lovage-AGC specification, floorplan and clocking
.. ---------------------------------------------------------------------------

====================================
Lovage-AGC Plan
====================================

1. Design
=========

Lovage-AGC is the preamble front end of a three-link Wi-Fi 7 access point. Each
link (L = 0, 1, 2) delivers four receive chains of 12-bit I/Q samples at 80 Msps
on the primary 80 MHz channel. For every link the block buffers the samples,
measures power, clipping and the short-training autocorrelation, steps the RF
gain of each chain through a 32-entry table, estimates the coarse carrier
frequency offset (CFO), and replays the buffered samples, derotated, through a
lane of correlation engines that searches for the start of the L-LTF. The eight
best timing hypotheses are kept in a sorted list, a first-path rule picks one,
and a 64-bit record goes to the demodulator.

The block is hardened flat on ASAP7 as the level ``lovage_agc``, which is also
the top module. The core clock ``clk_core`` runs at 1.6 GHz, 20 times the sample
rate, and the register bus runs on ``clk_fabric`` at 400 MHz. The ports,
registers and result record are given in the Lovage-AGC Interface
Specification. This document defines the processing bit-exactly, derives the
main sizes and budgets, and gives the floorplan and clocking.

The number of correlation engines per lane, ENGINES (E below), is the sizing
parameter. It is fixed from the placed instance count as described in
section 7.1.

2. Function
===========

2.1 Samples and the buffer
--------------------------

A strobe on ``smpL_valid`` that arrives while link L is enabled and the core is
out of reset is accepted. Accepted samples of a link are numbered n = 0, 1, 2,
and so on from the end of the last core reset. Chain c of the sample bus holds
I in bits 24c+23 to 24c+12 and Q in bits 24c+11 to 24c, both two's complement.

Each accepted sample is stored for each chain as a 32-bit entry in the
following layout.

=========  ==========  ================================================
Bits       Field       Content
=========  ==========  ================================================
31:20      I           In-phase sample
19:8       Q           Quadrature sample
7:2        GAIN        Gain code of the chain on ``gainL_code`` in the
                       cycle of the strobe
1          CLIP        1 when I or Q is -2048, -2047 or 2047
0          (spare)     0
=========  ==========  ================================================

The buffer of each chain is circular over 1,024 entries. Sample n is held at
entry n mod 1024, in word (n mod 1024) / 4 of the chain's SRAM at bit offset
32 (n mod 4). A word is written once, when its fourth sample has been accepted,
and sample n is called buffered from the cycle after its word is written.

2.2 Windows, power and clipping
-------------------------------

Window w of a link holds samples 32w to 32w + 31. For each chain c the detector
forms the window power and clip count.

    P_c(w) = sum over the window of (I * I + Q * Q)        (29 bits, unsigned)

    K_c(w) = number of samples in the window with CLIP set

The log power is L(P) = 0 for P = 0, and otherwise L(P) = 4m + f, where m is
the bit position of the leading one of P and f is the two bits of P below it
(for m = 1, f is twice bit 0; for m = 0, f is 0). L has seven bits and at most
the value 115.

2.3 Gain stepping
-----------------

Each chain has a gain index g_c from 0 to 31. The code of the chain is
GAIN_TABLE[g_c], and the four codes of the link form ``gainL_code``. Steps are
taken only while the link is in the LISTEN state (section 2.5).

A clip step is triggered by the sample that brings K_c(w) to exactly
CLIP_COUNT (CLIP_COUNT = 0 disables clip steps). It sets
g_c = max(g_c - CLIP_STEP, 0), and the chain takes no power step at the end of
that window.

A power step is triggered by the last sample of each window, for each chain
that took no clip step in the window. With e = TARGET - L(P_c(w)) as a signed
number, no step is taken when abs(e) <= DEADBAND. Otherwise the step is
s = sign(e) * min(floor(abs(e) / 4), MAX_STEP), and g_c = min(max(g_c + s, 0), 31).

A chain is said to step in window w when a clip or power step of that window
changes its index. The new code reaches ``gainL_code`` at most 12 cycles after
the strobe of the triggering sample, and ``gainL_update`` pulses in the cycle
that it first appears. Every strobe therefore sees the codes of all earlier
steps, because strobes are at least 16 cycles apart.

2.4 Autocorrelation and detection
---------------------------------

For sample n of chain c with n >= 64, the lag pair (x_c[n], x_c[n-64]) is used
when both entries have the same GAIN and neither has CLIP set. A gain step
therefore drops every pair that spans it, and detection after a step rests only
on samples taken at the new gain. The window autocorrelation and total power
are

    C(w) = sum over n in w, over c, of the used pairs x_c[n] * conj(x_c[n-64])

    Re C = sum of (I[n] * I[n-64] + Q[n] * Q[n-64])        (32 bits, signed)
    Im C = sum of (Q[n] * I[n-64] - I[n] * Q[n-64])        (32 bits, signed)

    PW(w) = P_0(w) + P_1(w) + P_2(w) + P_3(w)               (31 bits)

    M(w) = max(abs(Re C), abs(Im C)) + floor(min(abs(Re C), abs(Im C)) / 2)

Window w detects when all of the following hold.

- w >= 2, so that 64 samples and one full window have been written since the
  last core reset.
- floor(PW(w) / 32768) >= MIN_POWER.
- 16 * M(w) >= DET_RATIO * PW(w).

2.5 AGC state machine
---------------------

Each link has two states, LISTEN and HOLD, and a stable-window count S. Both
are evaluated at the end of each window, after its detection result is known.

In LISTEN, S is incremented when window w detects and no chain stepped in w,
and is cleared otherwise. When S reaches DET_COUNT the link locks on window w.
It then records the four codes as the settled gains, takes the CFO angle of
C(w) (section 2.6), computes the search base B = 32(w + 1) + SEARCH_OFFSET as a
sample number, requests a search, and enters HOLD with a count of HOLD_WINDOWS
windows (DET_COUNT = 0 is treated as 1).

In HOLD no steps are taken and S stays 0. At the end of each window the count
is decremented. The window whose end brings it to zero is the last of HOLD.
Its last sample triggers the return to LISTEN, which sets every g_c to
INIT_INDEX.

A search request that finds the lane busy (waiting or searching) is discarded,
and the link's MISSED count advances.

2.6 CFO angle
-------------

The angle of C(w) is computed by a vectoring CORDIC in the following exact
steps. x and y are 34-bit signed and z is a 16-bit angle in units of 1/65536
of a turn.

1. If Re C < 0, then x = -Re C, y = -Im C and z = 32768. Otherwise x = Re C,
   y = Im C and z = 0.
2. For i = 0 to 15: if y >= 0, then x = x + (y >>> i), y = y - (x >>> i) and
   z = z + ARCTAN[i]. Otherwise x = x - (y >>> i), y = y + (x >>> i) and
   z = z - ARCTAN[i]. The right-hand sides use x and y from before the step,
   and >>> is an arithmetic shift.
3. The angle theta is z modulo 65536, read as a signed number when it sets
   the derotation.

ARCTAN[i] is round(atan(2^-i) * 65536 / (2 pi)): 8192, 4836, 2555, 1297, 651,
326, 163, 81, 41, 20, 10, 5, 3, 1, 1 and 0.

2.7 Search
----------

A search of link L with base B covers the 4E hypotheses h = 0 to 4E - 1, in
which hypothesis h places the first template sample on sample B + h. It waits
until sample B + 4E + 254 is buffered, then runs 16 passes. Pass p = 4b + c
(batch b from 0 to 3, chain c from 0 to 3) replays the E + 255 samples
B + Eb + j, j = 0 to E + 254, of chain c.

Derotation. The phase step is sigma = -4 * theta modulo 2^24, with theta read
as signed, and the phase of replay cycle j of every pass is
phi_j = j * sigma modulo 2^24. The phase restarts at every pass, which changes
only a common phase of each hypothesis. With p = phi_j[23:14], k = p[7:0] and
T the quarter-wave table T[k] = round(2048 * sin(pi k / 512)) for k = 0 to 256,
the sine and cosine are

=========  ===============  ===============
p[9:8]     sine             cosine
=========  ===============  ===============
0          T[k]             T[256 - k]
1          T[256 - k]       -T[k]
2          -T[k]            -T[256 - k]
3          -T[256 - k]      T[k]
=========  ===============  ===============

The rotated sample is yI = I * cos + Q * sin and yQ = Q * cos - I * sin, exact.
Each is rounded to the nearest multiple of 2048 with ties away from zero,
r = sign(y) * floor((abs(y) + 1024) / 2048), and saturated to -2047 to 2047.
This gives the derotated sample (dI, dQ).

Template. The template t_k, k = 0 to 255, is the sign of the real and imaginary
parts of one 256-sample L-LTF symbol of the 80 MHz preamble (IEEE Std
802.11-2020, clauses 17.3.3 and 21.3.7.5), with sI_k and sQ_k equal to -1 where
the part is negative and +1 otherwise.

Engines. Engine e holds hypothesis h = Eb + e in batch b. During pass (b, c) it
accumulates replay cycles j = e to e + 255, with k = j - e:

    AI = sum over k of (sI_k * dI + sQ_k * dQ)              (21 bits, exact)
    AQ = sum over k of (sI_k * dQ - sQ_k * dI)              (21 bits, exact)

    m(h, c) = max(abs(AI), abs(AQ)) + floor(min(abs(AI), abs(AQ)) / 2)

    MET(h) = m(h, 0) + m(h, 1) + m(h, 2) + m(h, 3)         (23 bits)

2.8 Peak selection and first path
---------------------------------

The sorted list holds the eight pairs (MET(h), h) with the largest metrics,
ordered by decreasing metric. Of equal metrics the smaller h comes first. With
MBEST the metric of the first entry, the threshold is
floor(MBEST * FP_RATIO / 16), and the first path is the entry with the smallest
h among the entries whose metric is at least the threshold. Its position in
the list (0 to 7) is its rank, and its start sample is S = B + h.

2.9 Overwrite guard
-------------------

The oldest sample that batch b still needs is O = B + Eb. A search is aborted
when, at its start or while batch b runs, a word holding a sample n >= O + 1024
has been written. An aborted search ends at once with a record whose ABORT bit
is set (Lovage-AGC Interface Specification, section 5).

2.10 Results
------------

A finished or aborted search offers its record to the link's result slot. The
slot takes it when it is empty or is being emptied in that cycle
(``resL_valid`` and ``resL_ready`` both 1). Otherwise the record is dropped and
the link's DROP count advances. A search never waits for the slot.

2.11 Reference model
--------------------

The reference model (model/lovage_model_pkg.sv) implements sections 2.1 to 2.10
at sample level and serves as the testbench's scoreboard.

