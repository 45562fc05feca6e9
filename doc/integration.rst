.. ---------------------------------------------------------------------------
.. integration.rst  Lovage-AGC as a hard block in the chip
.. ---------------------------------------------------------------------------

====================================
Lovage-AGC Integration Notes
====================================

1. Block
========

Lovage-AGC is handed to the chip as one hard block, ``lovage_agc``, on ASAP7.
It runs on ``clk_core`` at 1.6 GHz and on ``clk_fabric`` at 400 MHz, holds
twelve ``fakeram_256x128`` sample buffers, and serves the three links of the
access point from a single instance. Its function, ports and registers are
given in the Lovage-AGC Plan and the Lovage-AGC Interface Specification. This
document gives what the chip needs to place, clock, power and test it.

The figures below come from release 1.2 as the present commit builds it,
unless another run is named: release 1.1's sources with the mends of runs 28
and 30, laid out by the flow, and the ECO of release 1.2 on that block,
which ``make gds eco-gds THREADS=8`` builds from commit d935d0a (run 30).
Release 1.2 adds a register stage at the sample pins, so the block behaves
as release 1.1 does with the sample buses delayed by one core cycle
(Lovage-AGC Plan, chapter 10). Its flow figures are setup +23.9 ps and hold
+30.0 ps at the slow corner, setup +145.4 ps and hold +11.7 ps at the fast
corner, shift-mode hold +11.7 ps, no router violation and no global-route
overflow, a routed insertion delay of 362.7 ps and a skew of 47.3 ps.

A figure that names run 24, 25 or 26 was measured on an earlier block,
release 1.1's of commit c7916c2 or the ECO of commit c94d6da, and was not
measured again on the present one. These are the abstract and timing-model
comparisons of section 2, the feed points and drop of section 5.2 where run
24 is named, and the power of section 5.3. Section 7 says what is still
open.

The hand-off views are listed in the following table. ``make eco-views``
writes those of release 1.2 from the ECO's routed database into
``build/lovage_agc_eco/views/``, and ``make views`` those of release 1.1 into
``build/lovage_agc/views/``. Both then check the abstract against the netlist
and the routed DEF.

================  ============================  =============================================
View              File                          Content
================  ============================  =============================================
Layout            ``lovage_agc.gds``            Routed layout with the cell layouts merged,
                                                as the finish stage wrote it
Abstract          ``lovage_agc.lef``            Outline, pins, M7 supply straps, obstructions
                                                on M1 to M7
Netlist           ``lovage_agc.v``              Routed netlist without fill and taps
Physical netlist  ``lovage_agc_physical.v``     Every cell, fill and taps included, with the
                                                supply connections
Parasitics        ``lovage_agc_slow.spef``,     One extraction, written once for each corner
                  ``lovage_agc_typical.spef``,
                  ``lovage_agc_fast.spef``
Timing            ``lovage_agc_slow.lib``,      Timing model of the routed block at each
                  ``lovage_agc_typical.lib``,   corner, written one corner a session
                  ``lovage_agc_fast.lib``
Constraints       ``lovage_agc_func.sdc``,      Each mode as sign-off reads it, drivers and
                  ``lovage_agc_shift.sdc``      case analysis included, with the reference
                                                registers of the port budgets resolved
================  ============================  =============================================

For release 1.2 the abstract check passed with 751 of 751 ports, 366 west,
198 east and 183 north. In run 24 the abstract check passed with 751 of 751 ports on their edges and
layers, obstructions on M1 to M7 only and 26 M7 straps for each supply. The
constraint files name the register from which the port budgets count
(section 3.3), so they need neither the sign-off command's helper that chose
it nor ``constraints/``. The timing models keep the 5% derates in their setup
and hold values and leave them out of their clock-to-output and insertion
delays, which the top derates again. The model writer drops path exceptions
given with ``-to`` or ``-through``, so the 625 ps bound on the raw resets is
taken from the constraint file and not from the model. ``make liberty-compare``
timed every port arc of the three models of run 24 (release 1.1) on its
routed block at the same corner, one corner a session, at zero input and clock
transition and no external load. The models agreed within 0.44 ps on setup,
0.01 ps on hold, and 1.18 ps on late and 0.12 ps on early clock-to-output
without derates (run 25's record, section 4). The reset ports' setup, which the 625 ps bound governs,
was not compared. Other slews and loads were not compared.

The sample buffers are abstract views of the kit. They are empty cells in the
GDS, and their timing comes from a typical-only Liberty view.

2. Outline and pins
===================

2.1 Outline
-----------

The outline of the routed DEF is given in the following table. The block is
placed unrotated, with its west edge toward the digital front end, its east
edge toward the demodulator, its north edge toward the fabric bus and its
south-east corner toward the clock spine.

===========  ======================  ======================  ===========
Outline      Size                    Lower left              Area
===========  ======================  ======================  ===========
Die          282.528 x 203.040 um    (0, 0)                  57,364 um2
Core         278.208 x 198.720 um    (2.160, 2.160)          55,285 um2
===========  ======================  ======================  ===========

2.2 Pins
--------

Every signal pin lies on the die edge, on M4 on the west and east edges and
on M5 on the north and south edges, and each pin's exact shape is in the
abstract. The bits of one port are not in order along the edge, and ports of
different links interleave, because the pins were placed for the shortest
wires inside the block. ``scripts/pin_map.py`` generates the table below from
the routed DEF of run 24.

The signal pins are given in the following table by edge. From and To are the
first and last pin of a port in um along its edge, y on the west and east edges
and x on the north and south edges of the 282.528 x 203.040 um die.

=====  ================  ======  ====  =====  =======  =======
Edge   Port              Dir     Pins  Layer  From     To
=====  ================  ======  ====  =====  =======  =======
West   smp2_data[95:0]   input   96    M4     1.068    199.020
West   smp1_data[95:0]   input   96    M4     1.932    201.900
West   gain2_code[23:0]  output  24    M4     99.660   136.140
West   gain0_code[23:0]  output  24    M4     108.492  118.284
West   smp0_data[95:0]   input   96    M4     108.684  194.412
West   gain1_code[23:0]  output  24    M4     112.812  173.196
West   gain0_update      output  1     M4     119.244  119.244
West   gain2_update      output  1     M4     170.508  170.508
West   smp2_valid        input   1     M4     183.276  183.276
West   gain1_update      output  1     M4     187.788  187.788
West   smp0_valid        input   1     M4     191.244  191.244
West   smp1_valid        input   1     M4     191.532  191.532
North  scan_in[43:0]     input   44    M5     180.012  270.156
North  scan_out[43:0]    output  44    M5     185.772  194.028
North  ahb_hwdata[31:0]  input   32    M5     188.460  270.252
North  ahb_hrdata[31:0]  output  32    M5     191.244  195.948
North  ahb_hsize[2:0]    input   3     M5     196.620  197.100
North  ahb_haddr[11:0]   input   12    M5     196.716  198.828
North  ahb_hsel          input   1     M5     197.004  197.004
North  ahb_htrans[1:0]   input   2     M5     197.196  270.348
North  ahb_hready        input   1     M5     197.292  197.292
North  ahb_hwrite        input   1     M5     197.676  197.676
North  ahb_hresp         output  1     M5     200.556  200.556
North  ahb_hreadyout     output  1     M5     200.652  200.652
North  test_mode         input   1     M5     209.292  209.292
North  scan_en           input   1     M5     239.148  239.148
North  ahb_hprot[3:0]    input   4     M5     270.444  275.148
North  ahb_hburst[2:0]   input   3     M5     275.244  275.436
North  clk_fabric        input   1     M5     276.588  276.588
North  rst_fabric_n      input   1     M5     276.684  276.684
East   res0_data[63:0]   output  64    M4     1.932    103.116
East   res0_valid        output  1     M4     82.284   82.284
East   res0_ready        input   1     M4     92.940   92.940
East   res1_data[63:0]   output  64    M4     100.044  187.788
East   res2_data[63:0]   output  64    M4     104.364  150.252
East   res1_valid        output  1     M4     143.052  143.052
East   res1_ready        input   1     M4     143.916  143.916
East   res2_ready        input   1     M4     151.980  151.980
East   res2_valid        output  1     M4     152.652  152.652
South  clk_core          input   1     M5     276.588  276.588
South  rst_core_n        input   1     M5     276.684  276.684
=====  ================  ======  ====  =====  =======  =======

2.3 Keep-outs
-------------

The block uses the layers up to M7 for signals, clocks and supplies, and the
abstract obstructs M1 to M7 over the whole outline. M8 and M9 are left to the
chip's power grid (section 5). The coupling of any chip wire over the block to
the block's M7 wires was not analysed.

The block needs no halo of its own. The 2.16 um margin between core and die
holds only the pin wires and the ends of the M7 straps. Chip cells and wires
below M8 must stay outside the outline, and the chip's own spacing rules to
the outline apply.

3. Clocks and port timing
=========================

3.1 Clock entry
---------------

``clk_core`` enters on the south edge at x = 276.588 um, 5.94 um from the
south-east corner, with ``rst_core_n`` beside it. ``clk_fabric`` and
``rst_fabric_n`` enter at the same place on the north edge. Inside, three
trunk buffers with wires of double width and spacing on M6 and M7 carry
``clk_core`` 210.4 um north and then west to the centre of the register load
at (166.7, 100.6) um (run 20, clock tree stage). A two-level H-tree feeds four
tap points from there. The clock gates of the RTL hang on the tap nets beside
the tap buffers, and the leaf trees hang below them.

The timing of the block assumes that each clock pin is driven by a cell as
strong as ``BUFx8_ASAP7_75t_R``, every other input by one as strong as
``BUFx2_ASAP7_75t_R``, and that every output drives 10 fF.

3.2 Insertion delay
-------------------

The mean clock arrival at the registers is the delay that the chip's spine
must balance against the rest of the chip. It was measured on the ECO
database of release 1.2 with its finish SPEF and the functional SDC, one
corner a session (``scripts/clock_arrivals.tcl``), and is given in the
following table. Each sink's arrival is taken midway between its early and
late arrival under the 5% derates of the constraints. The twelve SRAM clock
pins are given apart.

============  ======  ==========  ============  ==================
Clock         Corner  Sinks       Mean arrival  Earliest, latest
============  ======  ==========  ============  ==================
clk_core      slow    19,527      347.7 ps      328.1, 362.7 ps
clk_core      fast    19,527      219.1 ps      207.1, 236.3 ps
clk_fabric    slow    101         108.3 ps      106.4, 108.8 ps
clk_fabric    fast    101         72.0 ps       69.7, 72.9 ps
SRAM clocks   slow    12          324.5 ps      315.4, 333.9 ps
SRAM clocks   fast    12          205.8 ps      197.1, 214.0 ps
============  ======  ==========  ============  ==================

The 291 pin registers of release 1.2 are the registers of the sample ports.
The stage aims their clock 10 ps ahead of the other port registers' mean at
the fast corner, to shorten the hold delay that the sample inputs need, and
at that mean at the slow corner, within 25 ps of every other port register
at both corners. Their branches lie from 12.3 ps before to 5.4 ps after the
mean at the slow corner and 0.7 to 11.5 ps after it at the fast corner
(run 30, on the flow's extracted wires), since a delay buffer cannot move
the two corners by the ratio in which the branches miss them.
The port-register skew
is 13.9, 11.4 and 11.9 ps at the slow, typical and fast corners by the flow
(``make eco-checks ECO_CHECKS=port-skew``) and 16.0, 16.2 and 18.4 ps at
sign-off (run 30), against the release's 28 ps.

The spine must deliver ``clk_core`` so that 347.7 ps after the pin at the slow
corner, and 219.1 ps at the fast one, lines up with the clock of the logic
that exchanges data with the block. The port budgets count from the register
whose arrival is nearest the mean (section 3.3). The constraint files of the
views name ``gen_link[0].u_capture.gen_chain[0].gen_slot[0].entry[8]`` for
``clk_core``, at 347.7 ps (slow) and 219.0 ps (fast), and
``u_reg_bus.held_wdata[22]`` for ``clk_fabric``, at 108.2 ps and 72.0 ps.

The sample buffers are clocked ahead of the registers on purpose, by about
20 ps at the slow corner and 15 ps at the fast one, which gives the hold of
their inputs that much (Lovage-AGC Plan, section 7.8). The latest
``clk_core`` sink is a sample-port register at 362.7 ps, within the
specification's insertion limit of 380 ps, and the skew over all
``clk_core`` sinks, SRAM clock pins included, is 49.6 ps against 60 ps (run
24, ECO clock report, slow corner). The ECO stage trims the delay buffers of
each branch on the routed wires (Lovage-AGC Plan, section 7.4). The
sample-port registers are the latest at the fast corner too (241.6 ps),
since their trees run on long wires that the fast corner speeds up less than
the cells. The shift mode uses the same tree with every gate open, and its
arrivals were not measured.

3.3 Port budgets
----------------

Every port budget counts from the clock arrival at the reference register of
its clock at the same corner (section 3.2). An input budget is the time after
that arrival by which the data must be at the pin, and an output budget is the
time that the chip takes from the pin to its own register. The budgets of each
mode are given in the following table, from ``constraints/`` of run 24.

======================================================  =====  ==========  ========  ========
Ports                                                   Mode   Clock       Input     Output
======================================================  =====  ==========  ========  ========
``smpL_data``, ``smpL_valid``                           func   clk_core    250 ps
``gainL_code``, ``gainL_update``                        func   clk_core              280 ps
``resL_ready``                                          func   clk_core    310 ps
``resL_data``, ``resL_valid``                           func   clk_core              310 ps
``ahb_*``                                               func   clk_fabric  1,250 ps  1,250 ps
``scan_en``, ``scan_in[42:0]``, ``scan_out[42:0]``      func   clk_core    125 ps    125 ps
``scan_in[43]``, ``scan_out[43]``                       func   clk_fabric  500 ps    500 ps
Every port of a domain, resets included                 shift  its own     2,500 ps  2,500 ps
======================================================  =====  ==========  ========  ========

The minimum budget of every port is 0, so the chip's paths to and from the
block must meet hold with no delay counted outside it. In the functional mode
``scan_en`` and ``test_mode`` must be held at 0, and in the shift mode
``test_mode`` at 1. The functional constraints hold both at 0, so no
transition of either is timed there. The shift constraints hold ``test_mode``
at 1 and time ``scan_en`` as an input of the tester clock with the 2,500 ps
budget of the table, at every scan-enable pin and clock-gate test input
(section 6).
The setup uncertainty is 20 ps on ``clk_core`` and 75 ps on ``clk_fabric``, and
the hold uncertainty is 8 ps on both. In the shift mode both clock ports carry
the 100 MHz tester clock. In the functional mode the resets are asynchronous
and need no timing relation to either clock (section 4). Their paths to the
synchronizers are bounded to 625 ps from the clock edge, with the clock latency
ignored.

4. Resets
=========

Both resets are asserted asynchronously and released through synchronizers
inside the block. Each must be held low for at least 10 ns with both clocks
running, and they may be asserted alone or together in any order. The
lengths and release times are given in the following table (Lovage-AGC
Interface Specification, section 6).

================  ==================================  =====================  ====================================
Reset             Clears                              Minimum low            Release inside the block
================  ==================================  =====================  ====================================
``rst_core_n``    Capture, detection, AGC, search,    10 ns (16 clk_core     Core logic 5 to 6 clk_core cycles
                  results, core-side registers        and 4 clk_fabric       after the rise, CORE_IN_RESET 3 to
                                                      cycles)                5 clk_fabric cycles after the rise
``rst_fabric_n``  Fabric-side registers and the bus   10 ns                  2 to 4 clk_fabric cycles after the
                  interface                                                  rise
================  ==================================  =====================  ====================================

A reset of one domain alone is seen at the ports as the following table
gives. Every output comes from a register, so neither raw reset reaches an
output directly.

=========================  ==========================================  ==========================================
Ports                      ``rst_core_n`` alone                        ``rst_fabric_n`` alone
=========================  ==========================================  ==========================================
``smpL_valid``,            Strobes are ignored and not numbered        Samples are taken as usual
``smpL_data``
``gainL_code``,            Every chain shows the default code 48,      The core runs on its last configuration
``gainL_update``           with no update pulse
``resL_valid``,            ``resL_valid`` is 0, and the slot is        Records are offered as usual
``resL_data``              empty after the reset
Core-side registers        Two-cycle ERROR while CORE_IN_RESET is 1.   A posted write completed before the
on ``ahb_*``               A waiting read ends with ERROR, and a       reset is still applied
                           posted write not yet applied is discarded
                           and sets WRITE_LOST
Fabric-side registers      Answer as usual                             From the third fabric edge after the
on ``ahb_*``                                                           fall, ``ahb_hreadyout`` is 1 and
                                                                       ``ahb_hresp`` 0. A transfer whose
                                                                       address phase ends in reset is held
                                                                       and then gets the two-cycle ERROR,
                                                                       and one still waiting at the fall is
                                                                       abandoned
=========================  ==========================================  ==========================================

A core reset returns all configuration and the gain tables to their
defaults and sets CORE_STATUS.RELOAD, so software must reload them. With
``test_mode`` at 1 the synchronizers are bypassed and both internal resets
follow their ports directly.

5. Power
========

5.1 Supply pins
---------------

The block's supply pins are its M7 straps, which run the full height of the
core. They are 0.544 um wide and 10.8 um apart for each net, and VDD and VSS
alternate 5.4 um apart. Below them the grid has M5 straps every 2.7 um, M6
straps every 5.4 um and M1 and M2 rails, with M5 straps every 2.16 um over
each SRAM. ``scripts/pin_map.py --supplies`` generates the table below from
the routed DEF of run 24.

The supply pins are given in the following table, in um, for a die of 282.528 x
203.040 um.

===  =====  ======  =====  ======  =======  =======  ================
Net  Layer  Straps  Width  Pitch   First x  Last x   y span
===  =====  ======  =====  ======  =======  =======  ================
VDD  M7     26      0.544  10.800  9.560    279.560  2.151 to 200.889
VSS  M7     26      0.544  10.800  4.160    274.160  2.151 to 200.889
===  =====  ======  =====  ======  =======  =======  ================

5.2 Feed points and IR drop
---------------------------

The block's static IR drop is analysed with the chip grid assumed to run
horizontal M8 straps of each net every 43.2 um, VDD from y = 10.8 um and VSS
from y = 32.4 um. The supply enters at the crossings of those straps with the
block's M7 straps of the same net, which ``scripts/power_sources.py`` lists in
``signoff/lovage_agc.sources.toml``. For the grid of run 24 the file holds 130
feed points for VDD (26 straps at five heights) and 104 for VSS (26 straps at
four heights). The chip grid must provide M8 straps and M7 to M8 vias at least
at these crossings, or the analysis does not hold.

The block's worst static drop on run 24 is 1.80% (12.6 mV) on VSS and 1.03%
(7.2 mV) on VDD, at an H-tree buffer, with 2.0 mW for each active SRAM and all
130 VDD and 104 VSS feed points (sign-off ir; run 20 read 2.02% and 0.90%).
The specification's 2.5% a rail covers the whole path from the chip's supply
to the cells, so the chip's grid from its bumps to these feed points may add
at most 0.70% on VSS and 1.47% on VDD. On run 18
the drop was 3.64% on VSS at an H-tree tap, where the tap buffer, the gates
beside it and their delay buffers drew through the two nearest via stacks;
the tree buffers now stand between the straps and the M5 pitch is halved.

5.3 Power figures
-----------------

The power of the three workloads of the specification is given in the
following table for run 24, at the typical corner with the activity of the
bench runs on the routed netlist. The idle run has three links listening to
noise, the one-link run covers the first search of link 0, and the full-load
run has three lanes searching. The twelve SRAMs are clocked only in the
cycles that read or write them, and their figures rest on the typical-only
view and are estimates. They are left out of the ratios.

==========  ==============  ==================  =====  =====================
Workload    Standard cells  Share of full load  Limit  SRAMs (estimate)
==========  ==============  ==================  =====  =====================
Idle        7.62 mW         13.5%               18%    4.81 mW
One link    23.99 mW        42.6%               48%    5.89 mW
Full load   56.33 mW        100%                       8.05 mW
==========  ==============  ==================  =====  =====================

Both ratios are met (``make power-ratios`` on run 24). In release 1.0 (run
20) the standard cells drew 9.11, 25.99 and 58.82 mW and the SRAMs about
53.2 mW in every workload, since every SRAM was clocked in every cycle.
``make power`` also reports each workload at the slow corner and by clock
group and unit. At the slow corner (SS, 0.63 V, 100 C) idle is 8.43 mW, one
link 21.74 mW and full load 47.99 mW, which is 17.6% and 45.3%, because
leakage weighs more in the small idle figure there.

6. Test
=======

The block has full scan with 44 chains, stitched by location after the first
placement and reordered by clock arrival, within windows of 16 flops, once
the clock tree stands. Release 1.2 splices its 291 pin registers in six
segments into chains 4, 23, 28, 32, 36 and 41. No chain crosses a clock
domain. The chains are given in the following table, from the chain table of
release 1.2.

=========================  ==========  ==========  =======================================
Chains                     Clock       Flops each  Ports
=========================  ==========  ==========  =======================================
4, 23, 28, 32, 36 and 41   clk_core    491 to 494  ``scan_in``, ``scan_out`` of the chain
Other chains of 0 to 42    clk_core    444 or 445  ``scan_in[42:0]``, ``scan_out[42:0]``
43                         clk_fabric  94          ``scan_in[43]``, ``scan_out[43]``
=========================  ==========  ==========  =======================================

The chains hold 19,519 flops in release 1.2 (19,228 in release 1.1). Shift runs with ``scan_en`` and ``test_mode``
at 1 and the 100 MHz tester clock on both clock ports. Every clock gate takes
``scan_en`` on its test input, so shift clocks every flop. The reset
synchronizers are left off the chains and are bypassed by ``test_mode``, so
the tester controls both resets through their ports.

Some flops are stitched through their inverted output, and 42 of the 44
chains deliver their data inverted at ``scan_out``. The order and polarity of
every flop are in the chain table that the clock-tree stage writes
(``build/lovage_agc_eco/eco/scan_chains.tsv`` for release 1.2,
``build/lovage_agc/cts/scan_chains.tsv`` for release 1.1), which the chip's pattern
generation needs.

The shift mode times ``scan_en`` as an input of the tester clock with a
budget of 2.5 ns, at every scan-enable pin and every clock-gate test input.
The crossings between the two domains keep their exceptions in that mode,
and the fabric tree is some 200 ps shorter than the core tree, so a capture
edge on both clock ports at once would race from fabric to core registers.
Patterns must therefore capture one domain at a time across the crossings. The shift through all 44 chains was simulated on the routed
netlist of run 24, and every chain shifted intact.

7. Open items and estimates
===========================

Release 1.2 is not signed off. The whole sign-off run with ``--record`` on
the block of commit d935d0a passed every check, but the own check
sample-setup misses the release's +100 ps on one path, +98.5 ps from
``smp2_data[37]`` (run 30's record, sections 3 and 4). The release run was
not made. Release 1.1's block of commit c7916c2 is signed off (run 24's
record, section 2, and run 25's).

The following were not checked for the chip.

- DRC, LVS and timing with the block placed in a chip.
- The coupling of chip wires over the block to its M7 wires.
- The clock arrival in the shift mode, and capture cycles with
  ``test_mode`` at 1 and ``scan_en`` at 0, which no sign-off mode times
  apart from the first capture edge after the shift.
- Dynamic IR drop. Only the static drop was analysed.
- Pattern generation and fault coverage of the scan chains.
- The views in a top. No top has read them. The timing models of release 1.1
  were compared with that block's own timing at zero input transition and
  load (run 25's record, section 4), and those of release 1.2 not at all.

The following figures rest on the typical-only view of the SRAM or on
assumed inputs and are estimates.

- Every timing path through an SRAM, and so the setup and hold figures of the
  block, since the view is derated by 10% at both corners.
- The SRAM clock pin arrivals of section 3.2, whose loads come from that view.
- The SRAM power of section 5.3 (4.81 to 8.05 mW), and every power figure
  there, which use typical Liberty.
- The IR drop of section 5.2, which rests on 2.0 mW for each active SRAM and
  on the assumed chip grid.
