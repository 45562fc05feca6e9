.. ---------------------------------------------------------------------------
.. 22_release_1_0_power_and_area.rst  Power and area causes of release 1.0
.. ---------------------------------------------------------------------------

==========================================
Run 22  Power and Area of Release 1.0
==========================================

1. Scope
========

This run changes nothing. It measures the block of release 1.0 (run 20's
routed block, which run 21 rebuilt equal byte for byte) to find where its
sample-buffer power, its hold buffers and its front-end multiplexers come
from. The inputs are the routed netlist and DEF of run 20, its synthesized
netlist, and the power reports, windows and netlist traces that
``make power-ratios`` and ``make power`` made on that block. The power
windows are 2,263 to 6,263 ns for idle, 8,203 to 10,942 ns for one link and
9,608 to 11,022 ns for full load.

Every figure of the sample buffers rests on the macro's typical-only view,
so each one is an estimate.

2. Sample-buffer power
======================

2.1 The macro's power model
---------------------------

The Liberty view of ``fakeram_256x128`` gives internal power on five pins
and leakage, all at the typical corner (0.7 V, 25 C). Its energies are given
in the following table, per transition of the pin.

=============  ==================  ==================================
Pin            Energy (pJ)         Condition
=============  ==================  ==================================
clk            1.345 rise, 1.345   none
ce_in          0.013               none
we_in          0.013               none
addr_in        0.013 a bit         none
wd_in          0.013 a bit         we_in high or low, the same value
rd_out         none                no internal power is given
Leakage        128.9 uW a macro
=============  ==================  ==================================

The clock pin is charged at every edge whether ``ce_in`` is high or not,
and the view has no energy for a read or a write. At 1.6 GHz the clock pin
alone takes 2 x 1.345 pJ x 1.6 GHz = 4.304 mW in each macro, in every
workload.

2.2 Power by workload
---------------------

The twelve macros' power in the power reports of run 20, and its parts, are
given in the following table, in mW. The reports' macro group is read from
``report_power``. Its parts are the trace activity of each macro net times
the energies of section 2.1, summed over the twelve macros.

=================================  ========  ========  ========
Part                               Idle      One link  Full load
=================================  ========  ========  ========
clk, internal                      51.648    51.649    51.650
ce_in and we_in, internal          0.037     0.046     0.063
Leakage                            1.547     1.547     1.547
Macro group of the report          53.232    53.241    53.258
addr_in and wd_in, not reported    0.166     0.188     0.228
Standard cells, for comparison     9.113     25.986    58.818
=================================  ========  ========  ========

The report's internal power of the macros equals the clock, ``ce_in`` and
``we_in`` parts within 3 uW in each workload, so ``report_power`` leaves out
the internal power that the view gives on the ``addr_in`` and ``wd_in``
buses (0.17 to 0.23 mW by the same activity). It also gives the macros no
switching power, so the wire and pin load of the 1,536 ``rd_out`` nets is
counted nowhere. Neither was measured further.

The slow-corner reports (``make power``) give the same 53.232, 53.241 and
53.258 mW, because the macro keeps its typical view at both corners. Its
share of the block's power at full load and the typical corner is 47.5%.

Of the 53.2 mW, 97% is the clock pin, charged at every edge. Accesses
change the figure by 0.026 mW from idle to full load. Under this view the
figure follows the number of clock edges that reach the macro pins, not the
accesses. Section 3 shows that ``ce_in`` is high in 6.3% of the cycles of
idle and 12.5% of those of full load. If the clock pin saw only the edges of
cycles with ``ce_in`` high, the same view would give about 3.2 mW idle,
4.3 mW one link and 6.4 mW full load for the twelve clock pins. This is an
estimate on the typical-only view; no such design was built or timed.

3. Accesses of the sample buffers
=================================

The accesses were counted in the netlist traces of run 20's power runs, at
the macro pins. Each rising edge of ``clk_core`` in the window counts as one
cycle. A cycle with ``ce_in`` and ``we_in`` high is a write. A cycle with
``ce_in`` high and ``we_in`` low is a lag read if the chain's ``lag_issued``
register is set in it (it is set in the same cycle as the chip enable of
its read) and a replay read otherwise. No trace showed an unknown value on
these nets, or ``we_in`` high without ``ce_in``. The counts of one macro are
given in the following table.

==============================  =======  ===============  ===============
Figure                          Idle     One link         Full load
==============================  =======  ===============  ===============
Cycles in the window            6,400    4,382            2,262
Writes                          80       55               28 to 29
Lag reads                       320      219              113
Replay reads                    0        272 (link 0)     136 to 160
Cycles with ce_in high          400      546 (link 0)     277 to 301
Share with ce_in high           6.25%    12.46% (link 0)  12.2% to 13.3%
==============================  =======  ===============  ===============

In idle every macro is the same. In the one-link run the macros of links 1
and 2 show the idle pattern (55 writes, 219 lag reads, 6.25%). A write
comes every 80 cycles (one word of four samples), a lag read every 20 (one
a sample), and a replay read of each chain every 16 cycles during a search.
In full load link 0 chain 3, link 1 chain 0 and link 2 chain 0 show 150 to
160 replay reads against 136 in the other nine macros. The cause was not
traced.

4. Hold buffers
===============

4.1 Buffers by endpoint
-----------------------

The routed netlist of run 20 holds 17,869 hold buffers (cells named
``holdN`` by the repair) among 142,335 standard cells, 12.6%. The repairs
that placed them are given in the following table, from the stage logs.

=====================================  =======
Repair                                 Buffers
=====================================  =======
Clock tree stage, setup repair         149
Clock tree stage, hold, func           8,679
Clock tree stage, hold, shift          439
Route stage, setup repair              137
Route stage, hold, func                3,557
ECO stage, setup repair                4
ECO stage, hold, func                  2,968
ECO stage, hold, shift                 1,939
Sum (three fewer in the netlist)       17,872
=====================================  =======

``scripts/hold_buffer_endpoints.py`` follows each hold buffer's output past
further hold buffers, buffers and inverters to the nearest endpoints, and
through cells of logic only where none is reached (30 buffers). A buffer
counts for the one kind of endpoint it reaches, or as "several kinds" (65
buffers). The inverters matter because every ASAP7 flop has only QN: a
buffer between a register and the inverter that rebuilds its Q serves what
that inverter drives.

4.2 Hold slack before repair
----------------------------

The clock-tree stage of run 20 was run again in the build folder from run
20's detailed placement, at four threads, with ``flow/cts.tcl`` cut just
before its first ``repair_timing -hold``. Its branch balance, its buffer
counts and its setup-repair rows equal those of run 20's stage log, and its
worst hold slack, -35.9 ps at ``port_data[60]`` of link 0's sample port, is
the one that run 20's hold repair started from. Every endpoint's hold slack
was then reported with ``report_checks -path_delay min -format end`` at both
corners of both modes, on parasitics estimated from placement. The worst hold slack was -26.2 ps at
the slow corner and -35.9 ps at the fast one, in both modes. The repair aims
at the flow's hold margin of 10 ps, on top of the 8 ps of hold uncertainty in
the constraints.

The buffers and the slack before repair, by kind of endpoint, are given in
the following table. Slack is in ps, functional mode. Shift mode gives the
same figures, except for five reset pins.

==========================  =======  =========  ==============  ==============  ==========
Endpoint kind               Buffers  Endpoints  Slow, worst     Fast, worst     Fast, under
                                                and median      and median      10 ps
==========================  =======  =========  ==============  ==============  ==========
SRAM write data             6,320    1,536      +13.6, +39.5    -25.9, -15.2    1,527
SRAM address                303      96         +22.5, +62.8    -21.6, +1.7     62
SRAM chip, write enable     45       24         +10.3, +96.2    -24.4, +24.0    8
Sample-port registers, D    974      363        -24.9, +68.2    -35.9, +18.0    144
Sample-port registers, SI   435      363        -17.5, +50.4    -33.7, +13.0    149
Other registers, SI         9,327    18,898     -26.2           -22.6           2,518
Other registers, D          395      18,900     +3.2            -5.5            17
Reset pins (shift)          5        5          -14.2           -13.9           5
Several kinds               65
All                         17,869
==========================  =======  =========  ==============  ==============  ==========

The scan inputs of the other registers, by unit, are given in the following
table.

==============  =======  =========  ===========  ===========  ==========
Unit            Buffers  Endpoints  Slow, worst  Fast, worst  Fast, under
                                                              10 ps
==============  =======  =========  ===========  ===========  ==========
link_detector   2,084    3,702      -26.2        -22.6        589
search_lane     2,004    4,014      -8.7         -14.6        500
link_capture    1,469    2,505      -20.5        -9.9         420
peak_select     1,251    2,490      -23.3        -21.0        378
link_agc        793      1,227      -23.4        -20.1        174
derotator       684      1,680      -15.2        -20.5        188
corr_engine     614      2,256      -6.0         -11.5        134
reg_bus         243      492        -16.5        -20.9        90
cfo_estimator   183      528        +1.2         -11.3        43
==============  =======  =========  ===========  ===========  ==========

Three causes stand out:

- SRAM write data takes 35% of the buffers. At the fast corner 1,515 of the
  1,536 ``wd_in`` pins missed hold before repair, by 15 ps at the median,
  while at the slow corner every one met by 13.6 ps or more. The write word
  goes from a slot register through one inverter to the macro. The macro's
  view asks 50 ps of hold at every corner, and its clock pin arrived after
  the slot registers' clock. On ``wd_in[40]`` of link 1 chain 2, before
  repair, the launch took 59.9 ps at the fast corner against a required
  306.0 ps (clock 41.6 ps later, less 19.0 ps of pessimism removal, plus
  8 ps of uncertainty and the 50 ps), a slack of -20.7 ps. At the slow corner
  the launch took 126.5 ps and the slack was +31.6 ps. These figures rest on
  the typical-only view and are estimates. About four buffers went to each
  pin.
- Scan inputs take 55% (9,762 with the sample port). The chains are stitched
  by location, so each SI is wired straight from a neighbour's QN with no
  logic, and the slack is the skew between the two registers' branches less
  the clock-to-QN time. ``scan_en`` is held at 0 in the functional
  constraints, but the hold check on SI stays, so the functional repairs fix
  these pins. The shift repairs placed 2,378 buffers in all.
- The sample-port registers take 1,409 (8%). Their D comes straight from the
  sample ports, whose minimum input delay is 0 ps from the mean register
  arrival, so each port register whose clock arrives after the mean needs
  that difference and the margin on D. Link 1's port registers are the
  latest sinks of the block (run 20).

The other registers' functional data inputs took 395 buffers. Only 17 of
their 18,900 D pins were under the margin at the fast corner before repair.

The slack figures are those of the clock-tree stage, before routing. The
route and ECO stages placed 8,605 of the buffers on routed and extracted
wires, after the clock trim of the ECO stage moved the branches, and their
slack before repair was not measured.

5. Front-end registers with a load-enable multiplexer
=====================================================

``scripts/enable_mux_registers.py`` reads a flat netlist and takes each
register of ``link_capture``, ``link_detector``, ``link_agc`` and
``cfo_estimator``. It follows D back past buffers and inverters to the first
other cell. The register counts as having a load-enable multiplexer when
that cell is an AND-OR or OR-AND cell of two or more terms and the
register's own output enters exactly one term. The other pins of that term
are the select. Where the select's complement also enters another term, the
multiplexer is plain (the column "Select pair seen"). Others have the select
merged with a reset or a constant term. The load enable is named by the
register that drives the select, or else by the registers within eight cells
ahead of it, and the gate of the RTL by tracing the clock pin back to a
clock gate past the tree buffers.

The counts on run 20's synthesized and routed netlists are given in the
following table.

==============  ==============  ===========  ==============  ===========
Unit            Synthesized     Pair seen    Routed          Pair seen
==============  ==============  ===========  ==============  ===========
link_capture    2,386 of 2,505  2,059        2,386 of 2,505  1,843
link_detector   3,183 of 3,702  2,703        3,210 of 3,702  2,478
link_agc        1,157 of 1,227  260          1,158 of 1,227  261
cfo_estimator   393 of 528      258          393 of 528      259
Front end       7,119 of 7,962  5,280        7,147 of 7,962  4,841
==============  ==============  ===========  ==============  ===========

Run 18's trace found 7,605 of 7,962 on its routed netlist. That trace was not
kept, so its rule is not known, and the two counts are not compared. The
routed netlist counts 28 more registers than the synthesized one, and 439
fewer with the select pair seen, after the repairs resized, buffered and
rebuilt cells ahead of D. The registers that changed were not traced one by
one.

The routed registers with a multiplexer are given by the gate of the RTL
that clocks them in the following table, for the three links together.

=============================================  ==============  =====
Gate of the RTL                                Unit            Count
=============================================  ==============  =====
``u_gate_window``                              link_detector   1,045
``u_gate_sample``                              link_detector   867
``u_table_gate``                               link_agc        576
``u_gate_schedule``                            link_detector   400
``u_gate_cordic``                              cfo_estimator   393
``gen_slot_gate[0]`` to ``[3]``                link_capture    1,488
``u_gate_lag``                                 link_capture    372
``u_gate_lock``                                link_agc        356
``u_gate_power``                               link_detector   329
``u_gate_product``                             link_detector   308
``u_gate_replay``                              link_capture    288
``u_gate_energy``                              link_detector   261
``u_gate_step``                                link_agc        226
``u_gate_port``                                link_capture    223
Free clock                                     link_capture    15
=============================================  ==============  =====

The largest groups by load enable in the routed netlist are given in the
following table, for the three links together. A select driven by a register
is named by that register. A select driven by logic is named by the registers
ahead of it, and by the RTL condition where the RTL shows which one it is.

================  =====================  ======================================================  =====
Unit              Gate                   Load enable                                             Count
================  =====================  ======================================================  =====
link_capture      ``gen_slot_gate[k]``   ``sample_valid`` in slot k (``accepted_count``,         1,488
                                         ``enable_seen``, ``port_valid``)
link_detector     ``u_gate_sample``      ``sample_valid`` (``enable_seen``, ``port_valid``)      825
link_agc          ``u_table_gate``       write of the entry (``table_q`` of the register         492
                                         bus)
link_capture      ``u_gate_lag``         ``lag_returned`` of each chain                          372
link_detector     ``u_gate_power``       ``valid3``                                              329
link_capture      ``u_gate_replay``      ``replay_returned``                                     288
link_detector     ``u_gate_energy``      ``valid2``                                              261
link_detector     ``u_gate_window``      logic of ``last4``, ``valid4``                          242
cfo_estimator     ``u_gate_cordic``      logic of ``add_phase``, ``busy``, ``corr_valid``        241
link_detector     ``u_gate_schedule``    ``operand_valid``                                       233
link_agc          ``u_gate_lock``        logic of ``pending``, ``angle_valid``, ``lane_busy``    184
link_detector     ``u_gate_product``     ``product_valid``                                       175
link_detector     ``u_gate_window``      ``corr_valid``                                          175
link_detector     ``u_gate_window``      ``magnitude_valid``                                     174
link_detector     ``u_gate_window``      ``window6``                                             164
Others            72 further enables                                                             1,504
================  =====================  ======================================================  =====

In the two largest groups the register's load enable is the enable of its
gate without the reset term: ``u_gate_sample`` opens on
``rst | sample_valid``, and its registers load on ``sample_valid``, and the
slot gates open for the slot's strobe, whose entries load on
``sample_valid`` in that slot. ``u_table_gate`` opens on
``rst | table_write.write``, and each gain-table entry loads on a write to
its own index, so its 32 entries share one gate and each keeps its own
multiplexer.

6. Scripts and their checks
===========================

The two scripts read flat netlists and the cell LEF files of the kit, and
print the tables of sections 4 and 5. They were run on run 20's netlists as
follows, the hold slack reports being those of section 4.2:

.. code-block:: text

   python3 scripts/enable_mux_registers.py --netlist build/lovage_agc/synth/lovage_agc.v
   python3 scripts/enable_mux_registers.py --netlist build/lovage_agc/finish/lovage_agc.v
   python3 scripts/hold_buffer_endpoints.py --netlist build/lovage_agc/finish/lovage_agc.v \
       --slack "func, slow corner=func_slow.rpt" --slack "func, fast corner=func_fast.rpt" \
       --slack "shift, slow corner=shift_slow.rpt" --slack "shift, fast corner=shift_fast.rpt"

The slack reports came from the clock-tree stage cut before its hold repair
(lines 1 to 672 of ``flow/cts.tcl``), followed by these commands for each
corner, and the same in shift mode after ``flow/modes.tcl``:

.. code-block:: tcl

   report_checks -path_delay min -scenes $corner -group_path_count 1000000 \
       -endpoint_path_count 1 -format end -digits 2 > func_$corner.rpt

Each script failed with status 1 and a message on bad input:

- ``enable_mux_registers.py`` on a netlist path that does not exist
  (``FAIL no netlist``), and on a copy of the synthesized netlist with one
  statement replaced by a line that is no instance (``FAIL unparsed
  statement``);
- ``hold_buffer_endpoints.py`` on the same two netlists, on a slack report
  path that does not exist (``FAIL no slack report``), and on a slack report
  whose header line it does not know (``FAIL unparsed line``).

The macro power parts of section 2 and the access counts of section 3 were
computed once from the activity files and traces by short commands that are
not kept.

7. What was not run
===================

- No power or simulation run was made for this record, and the only layout
  run was the clock-tree stage of section 4.2, cut before its hold repair.
  The power figures are those of run 20's reports.
- ``report_power -instances`` on the twelve macros was started on run 20's
  DEF with the traced activity and stopped before it gave a result, so that
  the clock-tree run could have the machine.
  The parts of section 2 are therefore activity times the view's energies,
  which agree with the report's macro group within 3 uW. The switching power
  of the ``rd_out`` nets was not measured.
- The macro figures with a gated clock (section 2.2) are an estimate on the
  typical-only view. No such design was built, simulated or timed.
- The accesses were counted over the power windows only, from the netlist
  traces. No RTL simulation was run for them.
- The hold slack before repair is that of the clock-tree stage on estimated
  parasitics. The 8,605 buffers of the route and ECO stages were not traced
  to a slack before their repair.
- A hold buffer is given the kind of its nearest endpoints, not of the path
  that the repair was fixing when it placed the buffer.
- The load enables of section 5 are named from register names and the RTL,
  not proved. The rule of run 18's count of 7,605 is not known, so its count
  and these were not compared.
