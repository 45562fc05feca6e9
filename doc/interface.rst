.. ---------------------------------------------------------------------------
.. interface.rst  Lovage-AGC ports, registers and result record
.. ---------------------------------------------------------------------------

==========================================
Lovage-AGC Interface Specification
==========================================

1. Overview
===========

Lovage-AGC connects to the digital front end (DFE) of three radios on its west
edge, to the demodulator on its east edge and to the fabric's AHB-Lite bus on
its north edge. The processing behind the ports is defined in the Lovage-AGC
Plan, section 2. Link L is 0, 1 or 2, and every per-link port exists three
times.

This specification covers releases 1.1 and 1.2. Release 1.2 adds a register
stage at the sample pins (Lovage-AGC Plan, section 10), and the two releases
differ only where a release is named.

2. Ports
========

2.1 Port list
-------------

The ports of ``lovage_agc`` are listed in the following table. K is the number
of scan chains (44).

==================  ====  =====  ===========  ========================================
Port                Dir   Width  Clock        Function
==================  ====  =====  ===========  ========================================
clk_core            in    1                   Core clock, 1.6 GHz
rst_core_n          in    1      async        Core reset, active low
clk_fabric          in    1                   Register bus clock, 400 MHz
rst_fabric_n        in    1      async        Register bus reset, active low
smpL_data           in    96     clk_core     Four chains of I/Q samples
smpL_valid          in    1      clk_core     Sample strobe
gainL_code          out   24     clk_core     Gain codes of the four chains
gainL_update        out   1      clk_core     Gain code change pulse
resL_data           out   64     clk_core     Result record
resL_valid          out   1      clk_core     Record valid
resL_ready          in    1      clk_core     Record taken
ahb_hsel            in    1      clk_fabric   Slave select
ahb_haddr           in    12     clk_fabric   Byte address
ahb_htrans          in    2      clk_fabric   Transfer type
ahb_hwrite          in    1      clk_fabric   Write
ahb_hsize           in    3      clk_fabric   Transfer size
ahb_hburst          in    3      clk_fabric   Burst type (not used)
ahb_hprot           in    4      clk_fabric   Protection (not used)
ahb_hwdata          in    32     clk_fabric   Write data
ahb_hready          in    1      clk_fabric   Previous transfer done
ahb_hrdata          out   32     clk_fabric   Read data
ahb_hreadyout       out   1      clk_fabric   Transfer done
ahb_hresp           out   1      clk_fabric   Error response
scan_en             in    1      test         Scan shift enable
test_mode           in    1      test         Test mode, bypasses reset synchronizers
scan_in             in    K      test         Scan chain inputs
scan_out            out   K      test         Scan chain outputs
==================  ====  =====  ===========  ========================================

All outputs come from registers. ``scan_en`` and ``test_mode`` must be 0 in
functional operation.

2.2 Samples
-----------

Chain c of ``smpL_data`` occupies bits 24c+23 to 24c, with I in the upper
12 bits and Q in the lower 12 bits, both two's complement. ``smpL_valid`` is a
one-cycle strobe, nominally every 20 cycles, and there is no backpressure.

Strobes must be at least 16 cycles apart (from cycle t to cycle t + 16 or later).
A strobe closer than that is still accepted and written to the buffer, and it
sets the link's sticky OVERRUN bit. The gain steps and detection of the window
that holds such a sample, and of the next window, are then unspecified.

A strobe is ignored while the link is disabled (LINK_CTRL.ENABLE = 0) and
while the core is in reset. Ignored strobes are not numbered.

2.3 Gain codes
--------------

The code of chain c occupies bits 6c+5 to 6c of ``gainL_code``. A new code
appears at most 12 cycles after the strobe of the sample that triggers the
step (the strobe in cycle t, the code in cycle t + 12 at the latest).
``gainL_update`` is 1 for exactly one cycle, the first cycle in which a changed
``gainL_code`` is driven, and codes change at most once in 16 cycles. During
and after a core reset the code of every chain is the default
GAIN_TABLE[INIT_INDEX], which is 48, and ``gainL_update`` is 0 in reset and
does not pulse for the return to the default.

2.4 Results
-----------

``resL_data`` and ``resL_valid`` form a valid/ready output. A record is
transferred in each cycle in which ``resL_valid`` and ``resL_ready`` are both
1, and every record is transferred exactly once. While ``resL_valid`` is 1 and
``resL_ready`` is 0, ``resL_data`` holds. ``resL_valid`` is 0 in the cycle
after a transfer, so two records never follow each other without a gap.

A search never waits for the result slot. It offers its record in one cycle,
the offer cycle t_o, and the outcome depends only on the port in that cycle, as
the following table gives. A dropped record advances DROP_COUNT.

================  ================  ========================  ====================
``resL_valid``    ``resL_ready``    Outcome                   First cycle of
in t_o            in t_o                                      ``resL_valid``
================  ================  ========================  ====================
0                 0 or 1            Taken                     t_o + 1
1                 1                 Taken after the transfer  t_o + 2
1                 0                 Dropped                   none
================  ================  ========================  ====================

A record of the second row waits one cycle in a skid entry, because the slot
logic sees ``resL_ready`` only through a register. INDEX is counted when the
record enters the slot, so its rule in section 5 holds in both cases.

``resL_valid`` is 0 while the core is in reset, and the slot is empty after
it.

2.5 Register bus
----------------

The register bus is an AHB-Lite slave with a 4 KB window. Only word transfers
(``ahb_hsize`` = 2) at word-aligned addresses are supported. ``ahb_hburst``
and ``ahb_hprot`` are ignored, and a burst is taken as a sequence of single
transfers. A transfer is selected when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are all 1 at the end of its address phase.

The following transfers receive the two-cycle ERROR response
(``ahb_hresp`` = 1 with ``ahb_hreadyout`` = 0 in the first cycle, then 1 in
the second).

- A transfer of another size, or to an address that is not in the register
  map.
- A write to a read-only register.
- A transfer to a core-side register while CORE_IN_RESET is 1 (section 6.2).
- A transfer whose address phase ends while the fabric logic is in reset
  (section 6.3).

Fabric-side registers answer in the data phase with no wait state. A write to a
core-side register is posted and completes with no wait state, unless an
earlier core-side access is still under way, in which case the data phase
waits until it is done. A read of a core-side register waits until the core has
returned a snapshot of the register, which takes about 4 fabric cycles.

2.6 Latencies
-------------

The core-clock latencies of a link are given in the following table for both
releases. Each is counted from the cycle of the first event to the cycle of
the second, and the latency of a record from its offer is given in section
2.4. B, E and the buffered sample are those of the Lovage-AGC Plan, sections
2.1 and 2.7. For a register field the second event is the first cycle whose
snapshot (section 4) shows the new value.

==============  ========================================  ================================  ===========  ===========
Latency         From                                      To                                Release 1.1  Release 1.2
==============  ========================================  ================================  ===========  ===========
Gain step       Strobe of the sample that triggers the    Changed code on ``gainL_code``    8            9
                step
Search          Cycle in which sample B + 4E + 254 is     First cycle of ``resL_valid``     at most      at most
                buffered, or strobe of the lock           for the search's record           5,400        5,400
                window's last sample when that is later
Lock            Strobe of the lock window's last sample   LINK_STATUS.STATE = 1             18           19
Search request  Strobe of the lock window's last sample   LINK_STATUS.SEARCHING = 1         48           49
Missed request  Strobe of the lock window's last sample   LINK_COUNTS.MISSED_COUNT          47           48
                                                          advanced at a busy lane
==============  ========================================  ================================  ===========  ===========

In release 1.1 samples and their strobe are registered at the block's input,
in each link's sample port, and reach the capture logic one cycle later,
which the gain latency includes. These input registers stand in the link's
channel, beside the logic that reads them, and not at the pins.

In release 1.2 every sample pin has a register of its own that stands at the
pin, and the registers in the channel take the samples from it one cycle
later. Samples reach the capture logic two cycles after their strobe, and
every latency from the sample pins is one cycle longer than in release 1.1,
the offer of a record included. The block behaves as release 1.1 does with
the sample buses delayed by one cycle.

The gain code stored with each sample (GAIN, Lovage-AGC Plan, section 2.1) is
the code on ``gainL_code`` in the cycle of the strobe in release 1.1, and in
the cycle after the strobe in release 1.2. Codes change only at a reset or at
a fixed latency after a strobe, so both rules store the same code when
strobes are at least 16 cycles apart.

The search latency depends on the strobe spacing and on E (Lovage-AGC Plan,
section 4.3), so only its bound is given.

3. Register map
===============

3.1 Map
-------

The register map is given in the following table. Addresses are byte offsets
in the 4 KB window, and BASE(L) is 0x100 * (L + 1). Side tells which clock
domain holds the register.

===========  =================  ======  ======  ======================================
Offset       Register           Access  Side    Function
===========  =================  ======  ======  ======================================
0x000        ID                 RO      fabric  Block identifier, 0x4C41_4743
0x004        BUS_STATUS         RW1C    fabric  Bus and reset status
0x010        CORE_STATUS        RW1C    core    Core reset status
BASE+0x00    LINK_CTRL          RW      core    Link enable
BASE+0x04    AGC_CONFIG         RW      core    Power target and steps
BASE+0x08    CLIP_CONFIG        RW      core    Clip count and step
BASE+0x0C    DETECT_CONFIG      RW      core    Detection thresholds
BASE+0x10    SEARCH_CONFIG      RW      core    Search base offset and first path
BASE+0x14    HOLD_CONFIG        RW      core    Hold length
BASE+0x18    LINK_STATUS        RW1C    core    Link state and sticky flags
BASE+0x1C    LINK_COUNTS        RO      core    Event counts
BASE+0x20    GAIN_STATUS        RO      core    Gain indexes
BASE+0x80    GAIN_TABLE[i]      RW      core    Gain code of index i, at BASE+0x80+4i
===========  =================  ======  ======  ======================================

Unlisted bits read as 0 and ignore writes. RW1C bits are cleared by writing 1
and ignore a written 0.

3.2 Fields
----------

The fields, their reset values and their use are listed below.

==================  =======  ========  ============================================
Register.Field      Bits     Reset     Meaning
==================  =======  ========  ============================================
BUS_STATUS
  CORE_IN_RESET     0        n/a       RO. The core is in reset. It follows
                                       the core reset alone (section 6.2), and
                                       a fabric reset leaves it unchanged
  WRITE_LOST        1        0         RW1C. A posted write was discarded by a
                                       core reset
CORE_STATUS
  RELOAD            0        1         RW1C. Set by every core reset. Core-side
                                       registers hold their reset values
LINK_CTRL
  ENABLE            0        0         Strobes are accepted when 1
AGC_CONFIG
  TARGET            6:0      96        Log-power target
  DEADBAND          11:8     2         No power step while abs(e) <= DEADBAND
  MAX_STEP          14:12    4         Largest power step in indexes
  INIT_INDEX        20:16    24        Index after reset and after HOLD
CLIP_CONFIG
  CLIP_COUNT        4:0      4         Clip samples in a window that trigger a
                                       clip step, 0 disables
  CLIP_STEP         12:8     6         Clip step in indexes
DETECT_CONFIG
  DET_RATIO         4:0      8         Detection ratio in sixteenths
  DET_COUNT         11:8     2         Stable detecting windows for a lock
  MIN_POWER         31:16    16        Least floor(PW / 32768) for detection
SEARCH_CONFIG
  SEARCH_OFFSET     10:0     0         Signed offset of the search base from
                                       the end of the lock window, in samples
  FP_RATIO          19:16    8         First-path threshold in sixteenths
HOLD_CONFIG
  HOLD_WINDOWS      11:0     64        Windows in HOLD after a lock (0 is 1)
LINK_STATUS
  STATE             0        0         RO. 0 LISTEN, 1 HOLD
  SEARCHING         1        0         RO. A search is waiting or running
  OVERRUN           2        0         RW1C. A strobe came less than 16 cycles
                                       after the previous one
  ABORTED           3        0         RW1C. The overwrite guard aborted a search
LINK_COUNTS
  DROP_COUNT        7:0      0         Records dropped at a full slot, saturates
  MISSED_COUNT      15:8     0         Search requests discarded at a busy lane,
                                       saturates
  LOCK_COUNT        31:16    0         Locks, wraps
GAIN_STATUS
  INDEX_c           8c+4:8c  24        Gain index g_c of chain c
GAIN_TABLE[i]
  CODE              5:0      2i        Gain code of index i
==================  =======  ========  ============================================

The log-power error e, the window power PW and the other quantities are those
of the Lovage-AGC Plan, section 2.

4. Timing of register effects
=============================

A write to a core-side register is applied in the core at most 12 core cycles
plus 4 fabric cycles after its data phase. All bits of the register change in
one core cycle, so no decision sees a mix of old and new fields. A write
affects every decision made after it is applied. For a decision made while it is being applied the order is free,
so a gain-table write while the AGC runs gives a step either the old or the new
code, and a threshold write applies to the current window or the next one.
Writes are applied in the order in which they were made.

A read of a core-side register returns a snapshot taken in one core cycle
after the read's address phase, so every bit of the value is from the same
cycle. Whether an update in the same cycle is seen is free. Core-side accesses
pass the crossing one at a time in bus order, so a read of a core-side
register returns its value after every earlier core-side write.

A write of 1 to LINK_CTRL.ENABLE while it is 1 has no effect. Clearing ENABLE
stops the acceptance of strobes. The link's state, buffer, search and result
slot are kept, and acceptance resumes with the next sample number when ENABLE
is set again.

5. Result record
================

The record of a search is laid out as in the following table.

=========  ================  ====================================================
Bits       Field             Content
=========  ================  ====================================================
9:0        INDEX             Number of accepted strobes from the strobe of the
                             start sample S, inclusive, to cycle t_v - 3 in
                             release 1.1 or t_v - 4 in release 1.2, where t_v
                             is the first cycle of ``resL_valid`` for this
                             record. 1023 when larger, 0 when aborted
25:10      CFO               CFO angle theta of the lock window, 1/65536 turn
49:26      GAINS             Settled gain codes, chain c at bits 26+6c+5:26+6c
52:50      RANK              Rank of the first path in the sorted list
53         ABORT             The overwrite guard aborted the search
54         SATURATED         INDEX was limited to 1023
55         (reserved)        0
63:56      METRIC            Bits 22:15 of MET(h) of the first path
=========  ================  ====================================================

INDEX tells the demodulator where the L-LTF starts. The start sample S is the
INDEX-th strobe counted back from cycle t_v - 3 in release 1.1, and from cycle
t_v - 4 in release 1.2, whose sample pins add one cycle before the count. In
an aborted record INDEX, RANK and METRIC are 0.

6. Resets
=========

6.1 Reset lengths
-----------------

Both resets are asserted asynchronously and released synchronously inside the
block. Each must be held low for at least 10 ns, which is 16 clk_core cycles
and 4 clk_fabric cycles, with both clocks running. They may be asserted alone
or together in any order. ``clk_fabric`` may stop between transfers while
neither reset is asserted, and the core runs on.

6.2 Core reset
--------------

``rst_core_n`` resets every core-side register to its reset value, empties the
buffers' valid range, the searches and the result slots, and sets
CORE_STATUS.RELOAD. The gain tables and all configuration therefore return to
their defaults, and software must reload them after a core reset. The core
logic enters reset at the second ``clk_core`` edge after ``rst_core_n`` falls,
so from the third edge every chain's code on ``gainL_code`` is 48 and
``gainL_update`` and ``resL_valid`` are 0 (from the first edge in test mode,
section 6.4).

In release 1.2 the core reset also clears the register at each ``smpL_valid``
pin, so no strobe seen during a reset reaches the capture logic. The registers
at the ``smpL_data`` pins load the bus in every cycle of a reset and hold
undefined data until the first strobe, as the sample registers in the channel
do in both releases. Every link is disabled after a core reset, so no strobe
near the end of a reset is accepted in either release.

BUS_STATUS.CORE_IN_RESET becomes 1 at most 3 fabric cycles after
``rst_core_n`` falls, and 0 between 3 and 5 fabric cycles after it rises, which
is always after the core logic has left reset. While it is 1, every transfer to
a core-side register receives ERROR, and fabric-side registers answer
normally. A core-side read that is waiting when CORE_IN_RESET becomes 1 ends
with ERROR. A posted write that the core has not yet applied when
CORE_IN_RESET becomes 1 is discarded and sets BUS_STATUS.WRITE_LOST.

6.3 Fabric reset
----------------

``rst_fabric_n`` resets the fabric-side registers and the bus interface. The
core keeps running on its configuration, and the core side of the register
crossing returns to idle once it sees the fabric side idle. A posted write that
was already completed on the bus before the fabric reset is applied in the
core. The fabric logic enters reset at the second fabric clock edge after
``rst_fabric_n`` falls and leaves it 2 to 4 fabric cycles after
``rst_fabric_n`` rises. From the third edge after the fall until it leaves
reset, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0, except in the data phase
of a transfer whose address phase ended in reset. While the reset
synchronizer holds the reset, as it does while ``rst_fabric_n`` is low and
until the second fabric edge after it rises, such a transfer is held for one
cycle with ``ahb_hreadyout`` = 0 and then receives the two-cycle ERROR
response. A transfer whose address phase ends after that and before the logic
leaves reset is held until the logic leaves reset and then receives the
two-cycle ERROR response. The raw reset reaches no output directly, because
it is asynchronous to every register behind the ports. A transfer still
waiting when the fabric logic enters reset is abandoned. The first transfer
whose address phase ends after the logic leaves reset is served normally.

6.4 Test mode
-------------

With ``test_mode`` = 1 the reset synchronizers are bypassed and both internal
resets follow their ports directly, so that the scan tester controls them.
Nothing else changes, and with ``scan_en`` = 0 the block works as in
functional operation. The fabric logic is then in reset exactly while
``rst_fabric_n`` is 0. The bus outputs are as in section 6.3 from the first
fabric edge after the fall, and after a power-on fall from the third. A
transfer whose address phase ends in that time is held for one cycle and
answered with the two-cycle ERROR of section 6.3, and a transfer whose
address phase ends at the first fabric edge after the rise is served.

