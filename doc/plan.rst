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
parameter, accepted from 16 to 64. Trial synthesis gave 135,314 cells at
E = 32 and 95,246 at E = 16 with clock-gate inference, because the fixed part
came to about twice its estimate. E is therefore 16, the value whose placed
count comes nearest the planned 80,000 instances, and a search covers 64
hypotheses. The counts are recorded with the runs (runs/).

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
                       cycle of the strobe (release 1.1) or in the
                       cycle after it (release 1.2, section 10.1)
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

The code is looked up in the table when a step changes the index, at every
return to LISTEN (also onto the same index) and at a reset, and a step clamped
at its present index looks up nothing. A table write therefore takes effect at
the next of these events for a chain that uses the entry, and an index change
between two entries that hold the same code changes no code.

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

Each link has two states, LISTEN and HOLD, and a stable-window count S. S is
evaluated at the end of each window, after its detection result is known. The
HOLD count needs no detection result and is evaluated with the window's gain
steps, so the return to LISTEN reaches ``gainL_code`` as a step does.

In LISTEN, S is incremented when window w detects and no chain stepped in w,
and is cleared otherwise. When S reaches or passes DET_COUNT the link locks on
window w, so after a write of DET_COUNT below the present S it locks at the
next window that detects with no step.
It then records the four codes as the settled gains, takes the CFO angle of
C(w) (section 2.6), computes the search base B = 32(w + 1) + SEARCH_OFFSET as a
sample number, requests a search, and enters HOLD with a count of HOLD_WINDOWS
windows (DET_COUNT = 0 is treated as 1).

In HOLD no steps are taken and S stays 0. At the end of each window the count
is decremented. The window whose end brings it to zero is the last of HOLD.
Its last sample triggers the return to LISTEN, which sets every g_c to
INIT_INDEX.

SEARCH_OFFSET, the angle and the settled gains are taken at the lock, and
FP_RATIO when the search ends. A search request that finds the lane busy (waiting or searching) is discarded,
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

B is a signed sample number. It is negative when a link locks soon after a
core reset with a negative SEARCH_OFFSET, and the passes then replay buffer
entries that hold no sample written since the reset. Such a search still ends
with a record, or with an ABORT record from the guard (section 2.9), which
carries the CFO and GAINS of the lock. In a record without ABORT, INDEX,
SATURATED, RANK and METRIC are undefined.

Derotation. Because C(w) takes the lag-64 product, theta is 64 times the
offset's phase advance per sample. The phase step is therefore
sigma = 4 * theta modulo 2^24, with theta read as signed, and the phase of
replay cycle j of every pass is phi_j = j * sigma modulo 2^24. The rotation
below multiplies by exp(-j phi), which removes the offset. The phase restarts
at every pass, which changes only a common phase of each hypothesis. With p = phi_j[23:14], k = p[7:0] and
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
has been written. An aborted search offers its record, with the ABORT bit set
(Lovage-AGC Interface Specification, sections 2.4 and 5), at most 47 cycles
(48 in release 1.2) after the strobe of the sample whose word write trips the
guard.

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

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The two clocks are asynchronous to each other. Their targets are given in the
following table.

============  ==========  ==========  ===========  ===========
Clock         Functional  Shift       Setup        Hold
              period      period      uncertainty  uncertainty
============  ==========  ==========  ===========  ===========
clk_core      0.625 ns    10 ns       20 ps        8 ps
clk_fabric    2.5 ns      10 ns       75 ps        8 ps
============  ==========  ==========  ===========  ===========

Setup is signed off at SS, 0.63 V, 100 C with 5% on-chip variation, and hold at
SS and FF. The sign-off modes are ``func`` and ``shift``. In ``shift``,
``scan_en`` and ``test_mode`` are 1 and both clock ports carry the 100 MHz
tester clock.

3.2 Resets
----------

Each reset is asserted asynchronously at its synchronizer and released through
three stages into clk_core or two into clk_fabric. Two ordinary flops follow
each synchronizer, so that the internal reset also asserts on a clock edge and
is timed like any other path. In clk_fabric the second flop falls with the
synchronizer's output, so the fabric logic leaves reset one edge after the
synchronizer releases. Every other flop takes the internal reset
synchronously, because ASAP7 has no scan flop with an asynchronous clear, and
every clock-gate enable is forced on while its domain's reset is asserted. The
synchronizer flops are the only flops with an asynchronous clear. They are left
off the scan chains and bypassed by ``test_mode``.

The bypass of each reset is one AND-OR library cell (``reset_bypass``), kept
through synthesis and layout. With ``test_mode`` low its select input blocks the
raw reset. Synthesis otherwise folded the selection into the complex gates of
every reset register, where the raw reset reached 2,103 flops and clock-gate
enables through a consensus term that a constant select does not block.

The internal core reset releases 5 to 6 core cycles (at most 3.75 ns) after
``rst_core_n`` rises, and the core-in-reset flag releases 3 to 5 fabric cycles
(at least 7.5 ns) after it, so the flag always clears after the core. The
minimum reset length of 10 ns (16 core and 4 fabric cycles) covers the
synchronizers, the two delay stages and the flag's four fabric stages, and
leaves the register crossing's four-phase handshake time to return to idle on
both sides.

3.3 Crossings
-------------

The crossings are listed in the following table. Each is bounded by
``set_max_delay -ignore_clock_latency`` at one period of the receiving clock,
and no clock group or blanket false path is used.

===========================  ==================  ==========================================
Crossing                     Direction           Scheme
===========================  ==================  ==========================================
Register request             fabric to core      Level request, two-stage synchronizer
Held address, write, data    fabric to core      Held while the request is high
Register acknowledge         core to fabric      Level acknowledge, two-stage synchronizer
Held read snapshot           core to fabric      Held while the acknowledge is high
Core-in-reset flag           reset to fabric     Reset synchronizer, then two flops
Reset synchronizers          port to each clock  Asynchronous assertion, staged release
===========================  ==================  ==========================================

4. Units and pipeline
=====================

4.1 Units
---------

The RTL has one module per file. SRAMs, clock gates and synchronizers sit
behind the wrappers ``sample_ram``, ``clock_gate`` and ``sync_cell``. The units
and their counts are given in the following table.

==================  ==========  ==================================================
Unit                Count       Function
==================  ==========  ==================================================
``link_capture``    3           Input registers, word assemblers, SRAM port
                                arbiter, lag and replay reads, sample counts
``link_detector``   3           Window power and clip counts, log power, masked
                                lag-64 autocorrelation, detection
``link_agc``        3           Gain indexes and table, LISTEN/HOLD state
                                machine, lock, search request, gain outputs
``cfo_estimator``   3           CORDIC angle of every window's autocorrelation
``search_lane``     3           Sequencer, replay buffer, broadcast copies, sign
                                chain, metric unit, running sums, overwrite guard
``derotator``       3           Phase accumulator, sine and cosine, rotation,
                                rounding and saturation
``corr_engine``     3 x E       One hypothesis with two 21-bit accumulators
``peak_select``     3           Top-eight insertion and merge, first path, record,
                                result slot
``reg_bus``         1           AHB-Lite slave, register file, crossings,
                                snapshots
==================  ==========  ==================================================

4.2 Gain loop
-------------

The gain loop has 12 cycles from a triggering strobe at ``smpL_valid`` to the
new code at ``gainL_code``. The planned split is 1 input register, 3 for
squares and window sums, 2 for the log power and the compare, 2 for the state
machine and the table read and 1 output register, which leaves 3 cycles in
reserve.

Release 1.2 has 2 input registers, the pin stage at the west pins and the
port stage beside the capture logic (section 10.1). Its planned split is
therefore 2, 3, 2, 2 and 1 cycles, which leaves 2 in reserve. As built, the
loop takes 8 cycles in release 1.1 and 9 in release 1.2 (section 10.3).

4.3 Search schedule
-------------------

A pass takes E + 255 cycles, and the 16 passes run back to back, so the passes
of a search take 16 (E + 255) cycles, which is 4,592 at E = 32 and 5,104 at
E = 64. A search starts once its last sample, B + 4E + 254, is buffered, or
on its request if that is later, which is the case for SEARCH_OFFSET of
-(4E + 255) or below (-319 at E = 16). The request waits for the CFO angle and
comes 47 cycles after the strobe of the lock window's last sample. The bound
of 5,400 cycles to ``resL_valid`` is therefore counted from the cycle in which
the last sample is buffered, or from that strobe when it is later. It is not
counted from the strobe of the last sample, because the sample's word is
written only with its fourth sample, and strobes have only a least spacing
and are not accepted while ENABLE is 0. The replay read, derotation, metric,
merge and record add a fixed latency, about 45 cycles after the buffered
sample and about 90 after the lock window's strobe, so the bound holds at
E = 64 with about 200 cycles to spare.

The buffer is circular over 1,024 samples. A search holds at most 4E + 255
samples, while capture runs ahead by about 16 (E + 255) / 20 samples during
it, so at E = 64 the replayed region stays 1,024 - 511 - 270 = 243 samples
clear of the write pointer. The overwrite guard of section 2.9 covers the
cases in which the base is already old.

4.4 Cell count as built
-----------------------

The standard cells of the routed netlist of run 24 (release 1.1) are counted
by unit in the following table, against the first size estimate of each unit at E = 16.
``scripts/cell_count_by_unit.py`` generates the table from the routed netlist
and its DEF. A cell takes the unit of its instance name. A cell that synthesis
or layout named on its own takes the unit of the nearest registers that it
drives, or else of the nearest that drive it. Clock-tree and scan-enable cells
are counted apart, and hold buffers are counted in their units and shown
again in the last column. The ratio is the mean of the three links over the
estimate. The sample port holds the input registers of the sample pins, which
the capture estimate included, so it has no estimate of its own.

=======================  ========  ======  ======  ======  =======  =====  ============
Unit                     Estimate  Link 0  Link 1  Link 2  Total    Ratio  Hold buffers
=======================  ========  ======  ======  ======  =======  =====  ============
sample_port                        793     757     778     2,328           1,078
link_capture             1,500     4,133   3,859   4,095   12,087   2.69   4,524
link_detector            2,000     8,109   8,249   8,221   24,579   4.10   1,547
link_agc                 1,400     2,804   2,761   2,707   8,272    1.97   663
cfo_estimator            1,000     1,258   1,249   1,184   3,691    1.23   148
search_lane              2,120     5,197   5,048   5,148   15,393   2.42   1,180
corr_engine (x16)        4,320     6,026   5,975   5,998   17,999   1.39   235
derotator                3,000     4,835   4,722   4,682   14,239   1.58   359
peak_select              2,500     6,267   6,288   6,187   18,742   2.50   867

Front end                5,900     17,097  16,875  16,985  50,957   2.88   7,960
Search lane              11,940    22,325  22,033  22,015  66,373   1.85   2,641
Link                     17,840    39,422  38,908  39,000  117,330  2.19   10,601

reg_bus                  3,000                             2,745    0.92   259
Resets (top level)                                         44              8
Clock tree                                                 2,414           0
Scan enable and outputs                                    627             0
Unattributed                                               0               0

Standard cells           56,520                            123,160  2.18   10,868
=======================  ========  ======  ======  ======  =======  =====  ============

Besides these cells, the block holds 12 sample-buffer macros, 8,836 taps and
end caps and 576,016 fill cells.

Each link's front end (sample port, capture, detector, AGC and CFO estimator)
comes to about 17,000 routed cells against the 5,900 of the estimate, and
against about 22,300 in release 1.0 (run 20). In release 1.0 every register
behind a gate of the RTL kept its load enable as a multiplexer on its own
output, because one gate opened for the whole pipeline window of a strobe
while each stage loaded in one cycle of it (7,147 of the 7,962 front-end
registers on run 20's routed netlist, run 22). With a gate for each load
condition (section 7.2) the synthesized netlist keeps that multiplexer in
front of 1,036 registers. The 363 sample-port registers load at every clock
edge that reaches them and have none.

The detector is the largest front-end unit, with about 8,200 routed cells a
link. It squares the samples of each chain in 6-bit partial products so that
each step fits one 1.6 GHz cycle, keeps four 29-bit window powers, and forms
the lag-64 products and the detection ratio in pipelined multipliers, with
1,236 registers a link. The capture unit has 835 registers a link, 512 of
them in the four 128-bit word assemblers, and about 1,500 hold buffers a
link, most of them on the write data of the sample buffers. They answer the
hold time of the typical-only SRAM view, derated by 10%, and their number is
an estimate. The AGC keeps its 32-entry gain table in 192 flops a link and
comes to about twice its estimate.

The planned size of the block is now the measured one at E = 16. The estimate
gave about 56,500 synthesized cells at that value. Synthesis gives 102,806
standard cells and the routed block 123,160 (run 24), of which 10,868 are hold
buffers and 2,414 clock-tree cells, besides the twelve macros. Release 1.0
had 114,012, 142,335 and 17,869. E stays at 16, the lowest value of the
accepted range.

5. Memories
===========

Each chain has one ``fakeram_256x128`` macro (16.72 x 84 um, single port, pins
on the west edge in M4, obstructions on M1 to M4, typical view only). A word
holds four consecutive entries. The macro has no write mask, so the capture
unit assembles four samples and writes the word once. The port also serves one
lag read per sample and, during a search of that chain, one replay read every
four cycles. Writes have priority over replay reads, and replay reads over lag
reads. The replay buffer holds up to four words ahead, because a pass boundary can
bring two words in a row that each hold one sample, so that a lost slot costs
no replay cycle. The lag read of a sample is done within 16 cycles of its
strobe.

The testbench uses its own model of the macro with the same pins. It writes
whole words and starts with unknown contents, because the kit's behavioural
model ORs write data into the old word. Timing figures that rest on the
typical-only view are estimates, and the sign-off derates that view by 10%.

6. Floorplan
============

6.1 Outline
-----------

Utilization is counted as standard cells (no fill or decap) plus taps plus
macros, over the core area, and is fixed at 62% on a rectangle of 1.4:1, wide
east-west. With A the sum of those areas after placement, the core is
W = sqrt(1.4 A / 0.62) wide and W / 1.4 high. The height is rounded to a step of
2.16 um, which is eight rows and 45 M4 tracks, so that the north macros sit
flush with the core edge on the M4 pin grid.

The RTL was frozen at commit 590240a, the last change being the reset bypass
gate of section 3.2. The outline was then fixed from that RTL's placement
(runs 12), where cells, taps and macros cover 34,143 um2. The frozen
dimensions are given in the following table.

================  ======================  ===========
Outline           Size                    Area
================  ======================  ===========
Core              278.208 x 198.720 um    55,285 um2
Die               282.528 x 203.040 um    57,364 um2
Utilization       61.8% placed
================  ======================  ===========

Later RTL changes need a reason from a report, a review or a failing test.

6.2 Macros and regions
----------------------

The twelve macros stand in two rows of six, flush with the south and north
core edges, and the band between the rows is a routing channel over the macro
columns. Each link owns two adjacent columns. Its west column is mirrored (MY)
so that its pins face east, its east column is unmirrored, and the 15 um
channel between them holds that link's word assemblers, arbiter and read
registers. Link 0 is the westmost pair and link 2 the eastmost. Chains 0 and 1
stand in the west column and chains 2 and 3 in the east one, with even chains
on the south edge.

A strip 20 um wide along the west edge holds the input registers, detectors,
AGC state machines, gain tables and gain output registers, because the gain
loop starts and ends at that edge. The region east of the macros holds the
three search lanes, each with its derotator at the west end and its peak
selector and result registers at the east end, next to the result pins.
``reg_bus`` sits in the north-east under the register-bus pins.

6.3 Pins
--------

The pins are placed by side as the following table gives.

===========  ==================================================  ==========
Edge         Ports                                               Layer
===========  ==================================================  ==========
West         ``smpL_*``, ``gainL_*``                             M4
East         ``resL_*``                                          M4
North        ``ahb_*``, ``scan_*``, ``test_mode``                M5
North, east  ``clk_fabric``, ``rst_fabric_n``                    M5
South, east  ``clk_core``, ``rst_core_n``                        M5
===========  ==================================================  ==========

6.4 Power grid
--------------

The grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps that are the
block's supply pins, with macro grids of M5 straps over every SRAM. M8 and M9
are left to the chip grid. Static IR drop is limited to 2.5% per rail with
2.0 mW per active SRAM. Signals and clocks route on M2 to M7, and M1 holds
only the cell pins and the vias onto them.

The grid's dimensions are given in the following table.

==========  ==========  ==========  ==========
Layer       Width       Pitch       Direction
==========  ==========  ==========  ==========
M1, M2      0.018 um    0.54 um     rails
M5          0.12 um     2.7 um      vertical
M6          0.288 um    5.4 um      horizontal
M7          0.544 um    10.8 um     vertical
==========  ==========  ==========  ==========

Each M5 strap takes the current of the rails that cross it through one via
stack a rail. At a pitch of 5.4 um the buffers at an H-tree tap (a tap
buffer, the gates of the RTL beside it and their delay buffers, 0.19 mW)
drew through the two nearest stacks, and the static VSS drop there was 2.73%
(run 19); at 2.7 um it is 1.73%. A tree buffer stands midway between a VDD
and a VSS strap (section 7.1).

The chip grid is assumed to run M8 straps of each supply every 43.2 um (four
M7 pitches), VDD from y = 10.8 um and VSS from y = 32.4 um. The drop is judged
with feed points where those straps cross the block's M7 straps of the same
net, 130 for VDD and 104 for VSS. ``scripts/power_sources.py`` derives them
from the grid's DEF into ``signoff/lovage_agc.sources.toml``, and
``make power-sources`` rebuilds that file.

7. Clock structure
==================

7.1 Tree
--------

The clock enters at the south-east corner. A trunk of large buffers on M6 and
M7, with double width and spacing, runs to the centre of the register load,
and an H-tree of two levels from there feeds four tap points, one in each
quadrant of the load. The gates of the RTL hang on the tap nets themselves
and stand beside the tap buffer, each serving at most about 400 registers, and
the tree builder builds only the leaf nets below them. A gate whose registers
lie in two quadrants is copied into each, with the same enable. Each SRAM
clock pin has a gate of the RTL of its own (section 7.6), which stands at the
pin and hangs on the nearest tap net in the place of the buffer that release
1.0 had there, and the few registers on the free clock hang on one register
leaf buffer at their tap. Each gate that a sample port's strobe enables is
placed at the centre of its registers and hangs on a leaf buffer of its own
beside the tap buffer. The four tap buffers are BUFx24, because each tap net
carries 40 to 60 gates and leaf buffers (up to 140 fF), which a BUFx16f
drove with 100 ps of slew. Every branch
below a tap is then balanced to the latest with delay buffers, which stand
behind the gate on a gated branch, so that they stop with it. Each tree
buffer stands midway between a VDD and a VSS strap of M5 that reach its row
(section 6.4), and the ECO stage trims the delay buffers again on the routed
wires (section 7.4).

Every register that need not run in idle sits behind a gate of the RTL that is
closed while its unit has no work. Only the reset synchronizers with their
two delay flops, the register request synchronizer, and each link's input
registers, strobe spacing counter and overrun flag stay on the free clock,
because they must see an event in any cycle. The registers that load on one
condition form a group with a gate of its own, enabled by that condition, and
they load at every edge that the gate passes, so they need no load-enable
multiplexer. A group of fewer than 16 registers keeps its multiplexer behind
the gate of a neighbouring stage, because a gate costs itself, a leaf buffer
and about eight delay buffers, and saves one multiplexer a register. Synthesis
adds no second gate level (``set_clock_gating -not_behind_gates``).

7.2 Gates
---------

The gates of one link are given in the following table, with their register
counts from synthesis at E = 16. Cycle t counts from a strobe on
``smpL_valid`` in cycle 0, and a gate passes the clock edge at the end of
every cycle in which its enable is 1. The last column gives the registers
that keep a load-enable multiplexer behind the gate.

=================  ===========================  =========  ============================================  ===========
Unit               Gate                         Registers  Enable (registered flags)                     Multiplexed
=================  ===========================  =========  ============================================  ===========
``link_capture``   ``gen_slot_gate[k]``         4 x 128    ``sample_valid`` for slot k of a word         0
``link_capture``   ``u_gate_count``             16         ``sample_valid``                              0
``link_capture``   ``u_gate_written``           16         ``ram_write``                                 0
``link_capture``   ``u_gate_port``              64         write, lag read and replay flags,             16
                                                           ``replay_read``
``link_capture``   ``gen_chain[c].u_gate_lag``  4 x 31     ``lag_returned`` of chain c                   0
``link_capture``   ``u_gate_replay``            96         ``replay_returned``                           0
``link_capture``   ``gen_chain[c].u_gate_ram``  SRAM       ``ram_enable`` of chain c                     n/a
``link_detector``  ``u_gate_sample``            339        ``sample_valid``                              17
``link_detector``  ``u_gate_energy``            102        ``valid2``                                    0
``link_detector``  ``u_gate_power``             121        ``valid3``                                    0
``link_detector``  ``u_gate_schedule``          21         stage flags and lag schedule                  4
``link_detector``  ``u_gate_operand``           51         ``schedule_run``                              0
``link_detector``  ``u_gate_parts``             99         ``operand_valid``                             0
``link_detector``  ``u_gate_product``           51         ``parts_valid``                               0
``link_detector``  ``u_gate_correlation``       64         ``product_valid``                             0
``link_detector``  ``u_gate_window_power``      88         ``window4``                                   0
``link_detector``  ``u_gate_ratio``             68         ``window6``                                   0
``link_detector``  ``u_gate_window``            232        ``window5``, ``window7`` and detection flags  6
``cfo_estimator``  ``u_gate_cordic``            76         ``corr_valid``, ``busy``, ``angle_valid``     0
``cfo_estimator``  ``u_gate_rotate``            84         ``corr_valid``, ``add_phase``                 0
``link_agc``       ``u_gate_step_flags``        25         ``step_valid``                                0
``link_agc``       ``u_gate_code``              24         ``refresh`` of the four chains                24
``link_agc``       ``u_gate_detect``            44         ``detect_valid``                              0
``link_agc``       ``u_gate_search``            56         ``angle_valid``                               0
``link_agc``       ``u_gate_step``              45         step, code change and detection flags         39
``link_agc``       ``u_gate_lock``              26         detection, angle and request flags            25
``link_agc``       ``u_table_gate``             192        table write                                   192
``search_lane``    ``u_gate_sequencer``         14         request, record offer, abort strobe,          n/a
                                                           aborted clear, own enable copy
``search_lane``    ``u_gate_hold``              88         request, batch boundary                       n/a
``search_lane``    engine (two), sum,           376, 376,  lane enable copies                            n/a
                   replay, broadcast,           368, 384,
                   control                      174, 310
``derotator``      front, back                  354, 206   lane enable copy                              n/a
``peak_select``    batch, running               256, 255   sums arriving or a merge under way            n/a
``peak_select``    slot                         249        end of a search to the record's handshake     n/a
=================  ===========================  =========  ============================================  ===========

A gate of the front end opens for one cycle of each strobe, or of each
window's last strobe, at the step of section 7.3 that loads its registers.
``u_gate_window`` is the exception. It opens at ``window5``, ``window7`` and
the detection steps, and its registers load again at the steps of the others,
which changes nothing, because each is read only at the edge after its own
step. The ratio registers read ``link_config`` and have a gate of their own,
so that a register write in the window cannot reach a detection under way.
``u_gate_cordic`` opens for the whole CORDIC (t13 to t46 of a window's last
sample), because its sequencer and shifted operands load in every cycle of it.
The gain table keeps its multiplexers. Each 6-bit entry loads on a write to
its own index, and a gate an entry would cost 32 gates and some 250 delay
buffers a link for 192 small multiplexers on a path that register writes alone
use. The multiplexers that stay elsewhere belong to groups of fewer than 16
registers (``lag_address``, ``replay_chain_held``, the set and clear flags of
the lag schedule, the AGC's indexes, counters and the code of each chain) or
to the window-start registers of the detector, whose load condition compares
the sample count. The code of a chain loads only when its own index is set
(section 2.3), so its six registers keep their multiplexer behind the code
gate. They come to 331 registers a link, 993 in the block, against 7,119 in
the synthesized netlist of release 1.0 (run 22, section 5).

``reg_bus`` has two gates for the whole block: ``u_access_gate`` (151
registers), open from the synchronized request until the acknowledge and the
one-cycle clear and table strobes have fallen, and ``u_config_gate`` (246
registers), open for configuration writes. The free clock keeps 127 registers
per link in ``link_capture`` and 8 in the reset and request synchronizers, 389
of the 18,957 core flops. Synthesis puts 240 of the input registers behind 36
gates that it infers from the strobe, so 99.2% of the core flops sit behind
gates.

7.3 Enables
-----------

Every enable is an OR of registered flags, forced to 1 while the core reset is
asserted, and every gate takes ``scan_en`` on its test input. Each register
behind a gate can change only in a cycle in which one of the flags of its
gate is 1, so the gates change no value and no latency at the ports. An
enable is timed to the gate's own clock pin, which the clock reaches 100 to
200 ps before the registers behind the gate. Every enable path ends on a
clock-gating check, which the flow and sign-off time in both modes at both
corners. The enables that come from another unit are given in the following
table. All others are flops of the gate's own unit.

=============================  =====================  ==============================
Enable                         From                   Gates
=============================  =====================  ==============================
``search_request``             ``link_agc``           Lane sequencer and hold
``record_offered``             ``peak_select``        Lane sequencer
``replay_read``                ``search_lane``        Capture port
Step flags                     ``link_detector``      AGC step and step flags
Detection flags                ``link_detector``      AGC detect
``corr_valid``                 ``link_detector``      CFO CORDIC and rotation
``angle_valid``                ``cfo_estimator``      AGC search
Detection and angle flags      Detector, CFO          AGC lock
Lane enable copies             ``search_lane``        Derotator front and back
Sums arriving                  ``search_lane``        Peak selector batch, running
Table write strobe             ``reg_bus``            AGC table
``smpL_valid``                 Port                   Sample port data
=============================  =====================  ==============================

A register that only a bus clear or a table write changes sits behind a gate
that the strobe itself enables. DROP_COUNT and MISSED_COUNT are cleared only
by reset.

The steps of one strobe are given in the following table. Strobes are at
least 16 cycles apart, so a gate can still be open for one sample when the
next arrives. Its enable then holds the flags of both.

===========  =================================================================
Cycle        Step
===========  =================================================================
t0           Strobe, input registers load
t1           Word assembly, sample count, squares and clip counts, lag
             schedule start, buffer write decision
t2           Buffer write (every fourth sample), energies, first lag operands
t3 to t5     Window sums, log power and total power (last sample of a
             window), step flags to the AGC
t6 to t8     Gain index, gain code register, ``gainL_code`` and
             ``gainL_update`` at the port
t9 to t12    Lag read request, SRAM read, lag entry, last lag product
t13          Window autocorrelation (last sample of a window)
t14 to t17   Detection, lock decision in the AGC
t14 to t46   CORDIC angle, then search request
===========  =================================================================

7.4 Insertion delay
-------------------

In run 14 the latest branch was that of the 1,060 gates that synthesis
inferred on the free clock. It ran from the tap through a leaf buffer, a tree
of five to eight levels to the gates, the gate and a small tree, and 197 delay
buffers padded every other branch to it. The gates of section 7.2 stand at the
tap in the place of the tap's buffers, and no branch gains a level. A
front-end gate replaces the gate leaf buffer, its tree and the inferred gate.
The lane's sequencer and hold gates replace the register leaf buffer and the
gate leaf buffer of the lane's tap, and the register bus's access gate
replaces both leaf buffers of its tap.

A gate stands beside its tap buffer and not at the centre of its registers.
With the gates at their registers' centres, the unbuffered tap net took up to
80 ps to reach a far gate, and the insertion delay came to 447 ps at the clock
tree stage. The arrival by level at the slow corner (halfway between the early
and late arrival) is given in the following table, for run 14's routed
database and for the gated tree at the clock tree stage (parasitics estimated
from placement), with the budget of the gated tree. The latest branch has no
delay buffers, and every other branch is padded to it (197 delay buffers in
run 14, 915 in the gated tree, where they stand behind the gates).

===============================  ==============  ==================  ========
Level                            Run 14, routed  Gated tree, placed  Budget
===============================  ==============  ==================  ========
Trunk, three buffers             88 ps           100 ps              90 ps
H-tree, two levels to the taps   62 ps           65 ps               65 ps
Tap net to the latest branch     80 ps           15 ps               20 ps
Latest branch below the tap net  125 ps          199 ps              170 ps
Latest register                  355 ps          379 ps              345 ps
Limit                            380 ps          380 ps              380 ps
===============================  ==============  ==================  ========

In the gated tree the latest branch below the tap net is a tap gate (20 ps)
and its leaf tree. The gated tree meets the limit by
0.8 ps at the clock tree stage but misses its budget, because the deepest leaf
trees (the peak selector's result slot and the lane's hold registers, whose
registers span the lane) take 170 to 200 ps. Routing added 4 ps in run 14.

Routed, the padded branches came out 10 to 35 ps later than the clock tree
stage had estimated them, while the branches without delay buffers moved
little, so the latest padded register set the insertion delay (400.1 ps in
run 18). A chain of delay buffers and its short wires read slower on the
extracted parasitics than on the placement estimate. The ECO stage therefore
measures every branch of a tap on the extracted wires and removes, from the
upstream end, the delay buffers that a branch has above the latest branch
without any, less a tolerance of 2 ps (``flow/clock_trim.tcl``). In run 20 it
removed 265 of the 958 delay buffers. The arrival by level as built is given
in the following table, at the slow corner and halfway between the early and
late arrival, for the routed blocks of runs 19 and 20.

======================================  ==============  ==============
Level                                   Run 19, routed  Run 20, routed
======================================  ==============  ==============
Trunk, three buffers                    90 ps           92 ps
H-tree, two levels to the taps          80 ps           77 ps
Tap net to the latest unpadded branch   12 ps           11 ps
Latest unpadded branch below the tap    191 ps          189 ps
Latest register                         372 ps          375 ps
Latest sink                             375 ps (SRAM)   375 ps
Limit                                   380 ps          380 ps
======================================  ==============  ==============

The latest branches are those of the sample-port gates, which stand beside
their registers, so that each tree spans its link's channel. In run 19 the
gates of links 1 and 2 shared one leaf buffer between them, and link 1's
registers arrived 25 ps after the block's mean at the fast corner, where wire
delay shrinks less than cell delay; sign-off's port-register skew was 32.8 ps
against 31.25 ps. In run 20 each sample-port gate has a leaf buffer of its own
beside the tap buffer: the skew at the fast corner is 26.3 ps, and link 1's
registers, whose branch keeps one delay buffer after the trim, are the latest
sinks (375.3 ps). The mean arrival is 357.5 ps and the skew 40.7 ps over every
``clk_core`` sink.

Skew is limited to 60 ps over every clk_core sink, SRAM clock pins included.
This block is one flat level, so the sign-off timing is already flat and no
separate flat-timing run is needed.

7.5 Idle power
--------------

The idle standard-cell power of run 14's routed database is given by group in
the following table (typical corner, activity of the gate-level idle run over
its 4,000 ns window), with the figure expected for the gates of section 7.2.
A register clocked in every cycle draws 1.98 uW at its clock pin (2.48 mW for
1,253 ungated registers), and a sink of the free-clock leaf trees 3.9 uW
(8.91 mW for 1,058 inferred gates and 1,253 registers). The front-end gates
clock about 235 registers a cycle per link on average in idle, of about 2,650
registers behind them.

======================================  ==========  ==========  =============================================
Group                                   Run 14      Expected    Basis
======================================  ==========  ==========  =============================================
Trunk and H-tree buffers                0.35 mW     0.40 mW     135 gate clock pins on the tap nets
Tap leaf buffers                        0.28 mW     0.10 mW     6 instead of 8, on small trees
Leaf trees on the free clock            8.91 mW     0.7 mW      185 free sinks instead of 2,311
Delay buffers                           0.51 mW     0.5 mW      most behind gates, at the gate's duty
SRAM clock buffers (estimate)           0.37 mW     0.37 mW     unchanged
Gates of the RTL                        0.03 mW     0.10 mW     92 gates and 43 tap copies
Gates from synthesis                    1.31 mW     0.05 mW     36 gates on the input registers
Leaf trees behind gates                 1.35 mW     1.1 mW      705 register clocks a cycle in the front ends
Register clock pins behind gates        0.86 mW     1.40 mW     705 register clocks a cycle
Register clock pins on the free clock   2.48 mW     0.30 mW     149 registers
Fabric clock                            0.11 mW     0.11 mW     unchanged
Data (registers and logic)              3.63 mW     3.7 mW      load multiplexers behind the gates
Total                                   20.21 mW    8.8 mW
======================================  ==========  ==========  =============================================

The front ends run alike in all three workloads, so every saving but the
lanes' own falls on full load as well. The expected figures are therefore
about 8.8 mW in idle, 24 mW with one link searching and 55 mW at full load,
which gives 16% and 44% against the specification's 18% and 48%.
The power-ratio check on the clock tree stage of the gated design, with
parasitics estimated from placement and no routing, gave the figures of the
following table.

==========  ====================  =============================
Run         Run 14, routed        Gated tree, clock tree stage
==========  ====================  =============================
Idle        20.21 mW (30.1%)      8.92 mW (15.7%)
One link    53.2% of full load    24.91 mW (43.8%)
Full load   about 67 mW           56.89 mW
==========  ====================  =============================

A second gate level behind the front-end gates was not chosen. It would save
at most about 0.6 mW of register clocks, but its latest branch would be a
gate and a tree deeper, and every other branch would carry that much more
delay in front of or behind its gate.

7.6 Sample-buffer clocks
------------------------

The view of ``fakeram_256x128`` charges 1.345 pJ on every edge of its clock
pin, whether the chip enable is high or not, and no energy to a read or a
write. Clocked in every cycle, the twelve macros drew 53.2 mW in each
workload of release 1.0, 97% of it at the clock pins (run 22, section 2, an
estimate on the typical-only view), while the chip enable of a macro is high
in 6.25% of the cycles of idle and about 12.5% of those of full load (a write
every 80 cycles, a lag read every 20 and, while its chain is searched, a
replay read every 16).

Each macro therefore has a gate of the RTL, ``gen_chain[c].u_gate_ram``,
enabled by the registered chip-enable flag ``ram_enable`` that drives its
``ce_in``, forced on in reset and with ``scan_en`` on its test input. The gate
passes exactly the edges at which the macro reads or writes. The read data
holds between accesses, and the two registers that take it (``lag_value`` and
``replay_data``) load only in the cycle after an access, so no register sees
a change. The expected sample-buffer power at the typical corner is given in
the following table, from the view's energies, the duty of run 22 and the
leakage of 0.129 mW a macro. It is an estimate on the typical-only view.

============  ==============  ==============
Workload      Release 1.0     Gated
============  ==============  ==============
Idle          53.2 mW         4.8 mW
One link      53.2 mW         5.9 mW
Full load     53.3 mW         8.0 mW
============  ==============  ==============

The gate takes the place of the SRAM clock buffer of release 1.0. It stands
at the macro's clock pin and hangs on the nearest tap net, so that it drives
only the pin and adds no level, and its branch is balanced with the others
(section 7.4). Its enable comes from a register of the link channel beside the
macro, whose clock arrives with the other channel registers, and is timed to
the gate's clock pin at the slow corner like every other enable.

7.7 Insertion-delay budget of release 1.1
-----------------------------------------

Release 1.1 adds 12 macro gates and 15 front-end gates a link, 57 in all, each
on a tap net. A gate's clock pin loads its tap net about as much as one
register leaf, so the tap nets gain some 5 fF each. A stage gate serves fewer
registers than the gate that it replaces, so its leaf tree is a level shallower
or equal, and the branch balance pads it to the latest branch with delay
buffers behind the gate, some eight a gate. The latest branch stays that of
the sample-port gates, which release 1.1 does not change. The budget at the
slow corner is given in the following table, against run 20's routed figures.

======================================  ==============  ==============
Level                                   Run 20, routed  Release 1.1
======================================  ==============  ==============
Trunk, three buffers                    92 ps           92 ps
H-tree, two levels to the taps          77 ps           78 ps
Tap net to the latest unpadded branch   11 ps           13 ps
Latest unpadded branch below the tap    189 ps          189 ps
Latest sink                             375 ps          at most 378 ps
Limit                                   380 ps          380 ps
======================================  ==============  ==============

Skew stays limited to 60 ps over every clk_core sink, SRAM clock pins
included. The sample-buffer branches are the only ones aimed at another
target than the latest (section 7.8). Routed, run 24 reached 362.7 ps at a
sample-port register and a skew of 49.6 ps, with the sample buffers the
earliest sinks. Build 2 of run 23 had reached 381.7 ps at a padded branch
that the route after the trim moved 8 ps later, so the trim now ends every
padded branch at least 4 ps under the latest unpadded one.

7.8 Hold at the sample-buffer inputs
------------------------------------

Release 1.0 holds 17,869 hold buffers, 12.6% of its cells (run 22, section
4). Of them, 6,668 serve the macro inputs, 9,762 the scan inputs of
registers and 974 the data inputs of the sample-port registers. The macro
asks 50 ps of hold at every corner (55 ps with the 10% derate of its
typical-only view), and its clock arrived with or after that of the slot and
port registers that launch its write data, address and enables, whose fastest
clock-to-output with its wire is some 15 to 25 ps at the fast corner. Each
``wd_in`` pin therefore took about four buffers of some 8 ps. Three fixes were
considered.

1. Launch the macro inputs from registers on the falling clock edge. This
   gives half a cycle (312 ps) of hold, but leaves half a cycle of setup for
   the write data, which crosses the channel, and the some 550 launching registers
   of each link then need lockup latches or an order of their own in the scan
   chains, and a shift-mode hold repair of their own.
2. Clock each macro earlier than its launching registers. The macro gate's
   branch is balanced to a target ``sram_lead`` below the latest branch,
   inside the 60 ps skew limit. Every path into the macro gains that much
   hold and loses that much setup, and the read data gains that much setup
   and loses that much hold into ``lag_value`` and ``replay_data``, whose own
   clock-to-output margin is large.
3. Free the kit's hold cells (``HB1xp67`` to ``HB4xp67``) for the hold repair
   alone. The dont-use list bars them (pattern ``*xp*``) because their slow
   transitions would harm setup repair. Lifting the bar around each
   ``repair_timing -hold`` alone lets one cell of 20 to 40 ps at the fast
   corner take the place of several buffers, on the macro inputs and on the
   scan inputs alike.

Fixes 2 and 3 change no RTL and are judged on placed and routed trials from
run 20's placement (run 23). Fix 1 is not built. Freeing the hold cells to the
repair as a whole cost setup on the sample-port input paths, where it placed
cells of 65 to 100 ps at the slow corner, so the release takes the macro lead
of fix 2 (30 ps at the slow corner) and puts the hold cells only on pins whose
setup can pay for them: each scan input, and each macro input whose setup
slack covers the cell's slow delay with 20 ps to spare. Before each hold
repair, such a pin that misses the repair's margin gets the smallest cell that
covers the miss with 4 ps to spare, and the repair finishes the rest.

The scan inputs took 9,762 buffers in release 1.0, because a scan input takes
its predecessor's QN directly and the chains are stitched by location before
the clock tree exists. Once the tree stands and is balanced, each window of
16 units of a chain is sorted from the latest clock arrival at the fast
corner to the earliest, so that only the step into the next window can run
from an early clock to a late one. Only the scan inputs are rewired, the
synchronizer units stay whole and the chain ends stay in place, and the
clock-tree stage writes the chain table that the routed netlist follows.

Release 1.1 holds 10,868 hold buffers and hold cells, 3,603 of them on the
macro inputs and 5,216 on scan inputs (run 24), against 17,869 in release
1.0.

7.9 Scan enable in shift mode
-----------------------------

The shift constraints time ``scan_en`` as an input of the shift clock, with
the specification's budget of 2.5 ns for every port in shift, and hold only
``test_mode`` by case analysis. Its tree is then timed at every scan-enable
pin of a scan flop and every test input of a clock gate, for the last shift
edge and for the capture edge after it, and the shift step of the flow
repairs it for slew and capacitance before its hold repair. The functional
constraints keep ``scan_en`` at 0.

In shift mode both clock ports carry the tester clock, so the crossings
between the two domains become paths of one clock source. The fabric tree is
some 200 ps shorter than the core tree, and a capture edge on both domains at
once would race from fabric to core registers. The crossings keep their
functional exceptions in shift mode, and test patterns must capture one
domain at a time across them, as is usual for asynchronous domains
(integration notes, scan).

8. Power and test
=================

Idle (three links listening to noise) must draw at most 18% of the
standard-cell power of full load (three lanes searching), and one link
searching at most 48%. Every engine, broadcast, template and derotator
register is clocked only during a search and holds its value otherwise. At
least 92% of core flops sit behind clock gates. Section 7.2 lists the gates,
and synthesis infers gates only on the free clock. LVT is the main flavour,
and SLVT is held to at most 32% of cells.

Full scan uses SDFH flops swapped in after the floorplan and stitched by
location after the first global placement. The synthesized netlist at
E = 16 has 19,055 registers, of which 19,048 are scan flops after the
reset synchronizers are left out. With at most 450 flops a chain (500 less
10%), the core needs 43 chains and the fabric domain one, so K = 44. No chain
crosses clock domains or ends on a synchronizer's first stage, and every clock
gate takes ``scan_en`` on its test input.

9. Sign-off
===========

The configuration is ``signoff/lovage_agc.toml``, which includes the locked
limits ``signoff/lovage_agc.limits.toml`` and the generated feed points. It
judges the routed database (the finish stage's DEF and GDS) in the modes
``func`` and ``shift``. The block is one flat level, so the command's timing is
already flat and no separate flat-timing run exists.

The project's own scripts cover the targets that the sign-off command does not
measure: the four-state reset run, the scan shift through every chain of the
routed netlist, insertion delay and skew, utilization and outline, the SLVT
share, the gated share, the idle toggles on engine and derotator inputs, and
the power ratios. ``make signoff`` rebuilds the block to GDS and runs the
command and all of these scripts. Items that still miss stand in
``signoff/pending``.


10. Release 1.2 sample-pin stage
================================

10.1 Stage
----------

Release 1.2 is a functional ECO on the routed block of release 1.1. Every
sample pin (``smpL_data[95:0]`` and ``smpL_valid``, 97 a link and 291 in all)
gets a register of a new pin stage, placed at the pin. The sample-port
registers of release 1.1 become the second stage, the port stage, and stay
where they are, beside their loads in the link channels. The RTL and scripts
of release 1.1 are not changed, so that release 1.1 can still be built. The
change to ``sample_port`` is a patch that the build applies to a copy of the
sources.

In release 1.1 the sample-port registers stand in the channels, those of
link 2 at 138 to 191 um from the west edge (run 19, section 4), so the wire
from each pin to its register is part of the input path. Sign-off's worst
setup path of release 1.1 is such a path (``smp2_data[16]``, +18.3 ps), and
the registers on port paths reach 30.9 ps from their mean clock arrival at
the fast corner, against the specification's 31.25 ps (run 24, section 2).
With a register at the pin, the wire to the channel moves into the path from
the pin stage to the port stage. That path has the whole cycle, where the
input path had the cycle less the input budget of 250 ps. The pin registers
then become the registers on the sample port paths, and their clock branch is
built for that purpose (section 10.5).

The registers of one link are given in the following table.

==============  ====  ====================================  ===============================  =======
Register        Bits  Clock                                 Loads                            Reset
==============  ====  ====================================  ===============================  =======
``pin_valid``   1     Free clock, behind delay buffers      ``smpL_valid`` in every cycle    Cleared
``pin_data``    96    Gate ``u_gate_pin``, enabled by the   ``smpL_data``                    None
                      reset or ``smpL_valid``
``port_valid``  1     Free clock                            ``pin_valid`` in every cycle     Cleared
``port_data``   96    Gate ``u_gate_data``, enabled by the  ``pin_data``                     None
                      reset or ``pin_valid``
``port_gain``   24    Gate ``u_gate_data``                  ``gainL_code``                   None
==============  ====  ====================================  ===============================  =======

The reset is synchronous, as for every other register (section 3.2). The port
stage takes the gain code in the cycle in which the strobe reaches it, one
cycle after the strobe at the pin. The block therefore behaves exactly as
release 1.1 does with the sample buses delayed by one core cycle, and the
cycles t of sections 7.2 and 7.3 count from the strobe at the port stage.

The GAIN field of a buffer entry (section 2.1) is the code on ``gainL_code``
in the cycle after the strobe at the pin. A code changes only at a reset or
9 cycles after a strobe. At the specified spacing of 16 cycles or more the
rules of both releases therefore store the same code, and they can differ
only for a strobe that sets OVERRUN.

10.2 Reset
----------

The core reset clears ``pin_valid``, so no strobe seen during a reset reaches
the port stage. The gate of ``pin_data`` is open in every reset cycle, as
every gate is (section 3.2). ``pin_data`` therefore loads whatever the bus
carries then, and holds data that the interface does not define until the
first strobe, as the data registers of the port stage do in release 1.1. Only
the port stage reads ``pin_data``.

The equivalence with a delayed bus has one exception. A strobe in the last
cycle of a reset would reach the port stage after the reset if the bus were
only delayed, but ``pin_valid`` is cleared in that cycle. Every link is
disabled after a core reset (LINK_CTRL.ENABLE is 0), so such a strobe is
ignored in both releases.

10.3 Latencies
--------------

The latencies at the ports are given in the following table for both
releases. Each counts from the cycle of the first event at the pins, and the
search bound from the event that section 4.3 gives.

============================================  ============  ============  ======
Latency in core cycles                        Release 1.1   Release 1.2   Limit
============================================  ============  ============  ======
Triggering strobe to changed ``gainL_code``   8             9             12
Search (section 4.3) to ``resL_valid``        at most       at most       5,400
                                              5,400         5,400
Longest search of the workload run            4,402         4,403
                                              (run 24)      (run 30)
============================================  ============  ============  ======

Every latency from the sample pins grows by one cycle. The search bound of
section 4.3 has about 200 cycles to spare at E = 64, so it holds with the
extra cycle, and the ECO's bench measured 4,403 cycles from the strobe of a
search's last sample against release 1.1's 4,402. The offer of a
record moves one cycle later against the strobes in the same way, so INDEX
counts the strobes up to cycle t_v - 4 instead of t_v - 3 (Lovage-AGC
Interface Specification, section 5). The handshake at the result port is not
changed.

10.4 Placement
--------------

Each pin register is an SDFHx1 scan flop, which has only an inverted output,
followed by an inverter that restores the true value. The flop stands in free
sites within 20 um of its pin, in the west strip. The inverter drives the long
wire to the port stage and stands about 22 um from the edge, so that it
leaves the room near the pins to the flops. No cell of release 1.1 moves or is
removed. The ECO places each new cell in the nearest free sites itself, with a
free site on each side for the router's pin access, because the legalizer
moved cells of release 1.1 by a site or two to make room.

The register takes the output of the pin's input buffer, which stands at
the edge. Timing repair of the start can replace that buffer by one far
inside the block, beside release 1.1's port register, and a pin whose
buffer stands more than 10 um from it is cut at its own net instead, so
that the register takes the pin directly and the far buffer repeats the
register's output, which has the whole cycle (15 pins in run 30's block).
A strobe pin is cut in the same way.

The sample pins form three clusters on the west edge. They are given in the
following table from run 24's database.

============  ==============  ====  ======  ======  ======
Cluster       Edge (y)        Pins  Link 0  Link 1  Link 2
============  ==============  ====  ======  ======  ======
South-west    1 to 8 um       41    0       9       32
Middle        79 to 144 um    102   72      23      7
North         183 to 202 um   148   25      65      58
============  ==============  ====  ======  ======  ======

A flop takes 0.36 um2 (1.35 x 0.27 um) and its inverter 0.04 um2, about
0.5 um2 a pin with padding. The west strip within 20 um of the edge has 90 to
100 um2 free in every 10 um of edge (run 24's database, fill excluded). The
densest pins are those of the north cluster, 147 of them at a pitch of
0.096 um over 14 um, or about 105 pins in 10 um of edge, which need some
53 um2 there. Their registers may also stand up to 20 um from the pin along
the edge, which spreads the north cluster's 74 um2 over some 38 um of edge
with about 350 um2 free. The hold buffers of the pin inputs (section 10.5)
stand in the same strip and fit in the remaining space.

10.5 Clock join
---------------

The pin registers of one link within one cluster share a clock gate, a copy
of the RTL's single gate ``u_gate_pin`` with the same enable and ``scan_en``
on its test input, and at most 24 registers a gate. This gave fourteen gates
in run 30's block. Each gate is an ICGx5, whose output transition at 24
registers and up to 20 um of wire stays below the 60 ps slew limit, where
an ICGx2 gave 94.5 ps. Each gate has its own enable gate (strobe or reset) beside it, whose
reset input comes from the reset tree's net that is nearest in depth and
distance, because the last nets of the tree at the west edge arrive some
700 ps into the cycle, too late for a gate's enable. Clock gates are proved as enables, so the
copies are equivalent to the RTL. The gates of a cluster take the clock from
a new buffer beside link 0's sample-buffer gates, near x = 42 um, which hang
on the tap nets. The south-west and middle clusters take it from
``clock_htree_2_0``, which serves the south half, beside the gates near
y = 86 um. The north cluster takes it from ``clock_htree_2_1``, which serves
the north half, beside the gates near y = 199 um. The three ``pin_valid``
registers stand in the north cluster and hang on its buffer behind delay
buffers, without a gate.

The delay buffers stand ahead of each gate, not behind it as in section 7.1.
The gate's enable comes straight from ``smpL_valid``, whose input budget of
250 ps counts from the mean clock arrival, and for the gates of the
south-west cluster it travels 180 to 190 um from the strobe pins at y = 183
to 192 um. With the delay buffers ahead, the gate's clock pin arrives only the
gate and its net before the registers, instead of the 100 to 200 ps of
section 7.3. They run in every cycle, as the three ``pin_valid`` registers
do. Of the 291 new flops, 288 sit behind gates.

Sign-off holds every register on a port path within 31.25 ps (5% of the
period) of the mean clock arrival of those registers at every corner. The
ECO aims at 28 ps. The pin registers are aimed at the mean arrival of the
other port registers (the gain, result and ready registers, about 270),
which keeps the mean where it is. The figures of run 24's flow are given in
the following table.

==========================================  ==============  ==============
Figure                                      Slow corner     Fast corner
==========================================  ==============  ==============
Other port registers, run 24                332 to 351 ps   207 to 226 ps
Mean, the target of the pin registers       342 ps          214 ps
Farthest other register from the mean       10 ps           12 ps
Pin registers within 18 ps of the target    324 to 360 ps   196 to 232 ps
Port-register target                        28 ps           28 ps
Limit                                       31.25 ps        31.25 ps
==========================================  ==============  ==============

The pin registers are about half of the port registers (291 of about 560). If
each lands within 18 ps of its target, the mean moves by at most 9 ps. A pin
register is then at most 27 ps from the mean, and another port register at
most 12 + 9 = 21 ps, both within the target of 28 ps.

The tap nets reach link 0's sample-buffer gates at about 183 ps at the slow
corner (92 ps of trunk, 78 ps of H-tree and 13 ps of tap net, section 7.7).
A pin branch therefore has about 160 ps for its buffer, the wire to its
cluster (some 110 um for the south-west cluster), its delay buffers, the gate
and the gate's net. At the latest, 360 ps, the pin registers stay below
the block's latest sink of 362.7 ps, and at the earliest, 324 ps, they stay
after the sample buffers, the block's earliest sinks at about 313 ps (run 24).
The insertion delay of at most 380 ps and the skew of at most 60 ps over all
``clk_core`` sinks are therefore kept as before.

Routing moved padded branches 10 to 35 ps in release 1.1 (section 7.4), so
the branches are not balanced on estimates. The ECO routes, extracts and
measures every branch at both corners, sets its delay buffers again, and
routes once more, for up to four rounds, until the counts stay.

A pin register's input has the cycle less the input budget and the
uncertainty, 625 - 250 - 20 = 355 ps, for its setup time and a short wire.
Its hold check has no such margin. The outside launches the sample at the
reference register's early arrival with no minimum delay, and the pin
register's check takes its own late arrival, so each pin input needs the
register's offset from the mean, the difference of the 5% derates (about
21 ps at the fast corner), the hold uncertainty of 8 ps and the flop's hold
time of about 8 ps in delay, about 40 ps at the fast corner for a register
at the mean. The same delay costs about three times as much at the slow
corner, out of the 355 ps, and the sample inputs must keep 100 ps of setup
there. The pin registers are therefore aimed 10 ps ahead of the mean of the
other port registers at the fast corner, and at that mean at the slow
corner, where a lead costs setup and buys no hold. A delay buffer adds about
20 ps at the slow corner and 11 ps at the fast one, while the branches miss
the slow corner by about three times as much as the fast one, so no count
meets both targets. Each branch takes, among the counts that keep it within
25 ps of every other port register at both corners, the one whose errors at
the two corners have the least sum of squares. In run 30's block this put
the branches from 12.3 ps before to 5.4 ps after the mean at the slow corner
and from 0.7 to 11.5 ps after it at the fast corner.

Each input takes the kit's hold cells that cover its own miss, sized from
the extracted wires. In place the cells give about a third more than their
table delay, so once routed each input gives back the cells that it can
spare and then exchanges each remaining cell for the smallest one of the
table that still keeps the margin, tried on the routed wires. In run 30's
block 692 cells were placed, 29 given back and 259 made smaller. The repair
is kept off those inputs, because it added two or three buffers more for
30 ps of extra margin. The gate enables from ``smpL_valid`` are short
paths too, and the repair covers their hold. The strobe reaches the gates of
far clusters through a repeater at each cluster, and a run of over 80 um
gets a second repeater half way. The path from the pin stage to the port stage keeps the wire
and the hold buffers of release 1.1's sample inputs, and gains the 250 ps of
input budget less the pin register's clock-to-output and inverter delays.

10.6 Scan join
--------------

The 291 new scan flops are split in pin order into six segments, three of
49 flops and three of 48. Each segment is spliced into a different
``clk_core`` chain after a member flop in the west strip. The segment's first
flop takes that member's scan output net, and the next member takes the
segment's last QN.

In run 30's start the 43 core chains hold at most 448 flops, so the six
chains grow to at most 496 flops, against the specification's 500. This uses most of the 10% spare of section 8, which set K. The spare
cannot be kept, because the pins, and with them K = 44, are frozen, and the
19,233 + 291 = 19,524 core flops of run 30's block over 43 chains average 454
flops.

A flop stores its value inverted when its position on the chain is odd. A
segment of 49 flops changes the parity of every later position on its
chain, so the polarity of those flops and of the chain's scan output
changes. The chain table of the ECO database gives the new order and
polarity, which the scan shift run of release 1.2 must follow.

10.7 ECO stage and sign-off
---------------------------

The ECO is a Tcl stage on the routed database of release 1.1, as the build
makes it from the unchanged sources. It runs the following steps.

1. Add the pin registers, their inverters, the reset and enable gates and
   the clock gates.
2. Join the clock (section 10.5) and the scan chains (section 10.6).
3. Place the new cells in the nearest free sites (section 10.4), route them
   incrementally and extract.
4. Balance the branches on the extracted wires, add the pin inputs' hold
   cells, and repair the new cells' hold with buffers only, the cells of
   release 1.1 held in place and size. Route and extract again, for up to
   four rounds.
5. Place the fill again, check the wiring and write the database.

The routing must leave no global-route overflow and no router violation.
The fill of release 1.1 holds every free site, so the ECO removes it first
and places it again after routing. Sign-off's [frozen] check does not count
fill as a cell, and the ECO's own count of moved and removed cells leaves it
out too.

The sign-off configuration of release 1.2 (``lovage_agc-eco``) includes the
same locked limits as that of release 1.1. Its [frozen] table starts from
release 1.1's routed database and keeps the pins, the pin order, the outline
and the placement, so that no start cell is moved or removed. Chip integration
then keeps the pins and outline of release 1.1, and the check shows that no
cell of release 1.1 was moved or removed. Logic, netlist and clock tree are
not kept, because the ECO changes the function, adds cells and connections,
and adds buffers, gates and sinks to two tap nets. The configuration records
the figures cells_added, cells_removed, cells_moved and nets_rerouted. The
equivalence checks compare the ECO's netlist with the patched RTL and its
synthesis.

10.8 Verification
-----------------

The testbench and the reference model of release 1.2 run from the patched
copy of the sources. The test change brings the reference model to the rule
of section 2.3, in which the code of a chain is looked up only when its own
index is set. A directed bench case writes a table entry that a chain is
using between two of its steps.
