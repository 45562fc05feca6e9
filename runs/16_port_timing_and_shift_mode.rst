.. ---------------------------------------------------------------------------
.. 16_port_timing_and_shift_mode.rst  Port timing on wires, shift-mode hold
.. ---------------------------------------------------------------------------

==============================================
Run 16  Port Timing on Wires and Shift Hold
==============================================

1. Flow against sign-off on port paths
======================================

Sign-off read setup -6.28 ps on run 14's block (``res0_ready`` to
``gen_link[0].u_lane.u_peak.drop_count[1]``) where the flow read +5.0 ps. The
path was timed again on run 15's database, which repeats run 14, in four
ways: as the ECO stage ran it (A), with the SDC read after the flow's own
extraction (B), in the flow's timer with sign-off's SPEF (C), and by
``signoff run --only slack`` (D). The stages are given in the following
table, in ps.

====================================  ======  ======  ======  ======
Stage                                 A       B       C       D
====================================  ======  ======  ======  ======
Reference register, late arrival      356.1   362.2   367.9   370.3
Input delay                           310.0   310.0   310.0   310.0
Data path, port to D                  223.7   223.7   225.8   225.8
Capture clock                         936.5   936.5   941.5   941.6
Library setup                         21.7    21.7    21.8    21.8
Slack                                 +4.95   -1.14   -3.89   -6.28
====================================  ======  ======  ======  ======

The port budgets count from the register whose clock arrival is nearest the
mean, and the SDC picks that register as it is read. The route, clock-tree and
ECO stages read it before their wires, when the mean arrival was 230.9 ps
against 338.6 ps with wires, and the register they kept stood 5.4 ps early
(6.1 ps on this path). Sign-off's own extraction adds about 2.8 ps here (the
data path reads 1% slower, and the clock about 5 ps later, which mostly
cancels), and its pick of the register in one-corner sessions about 2.4 ps.
Drivers, loads, the 5% derates and the SRAM derate were the same in both.
With sign-off's SPEF and the same register, the flow's timer gives sign-off's
figures exactly.

2. Change
=========

The functional SDC now holds ``scan_en`` at 0 for every reader, and the
branch on the sign-off's environment and the flow's ``scan_en`` multicycles
are gone (commit 4b9d8f6). Hold of the shift paths is repaired in a step of
its own (flow/shift_hold.tcl), which reads the shift SDC into a second mode
with scenes at both corners after the functional repair of the clock-tree and
ECO stages. Every stage reads the SDC after its wires. The modes work in the
place-and-route tool of tools/README.rst. The OpenROAD binary of the machine
timed a two-flop case wrongly with two modes, so a plain read of one SDC over
the other cannot stand in (no command removes the constraints read before).

3. Result
=========

The block was rebuilt from synthesis with these scripts on the RTL of commit
ae5633b, at four threads, and sign-off's slack check ran on it. The figures
are given in the following table, in ps.

==========================  ======  ========
Figure                      Flow    Sign-off
==========================  ======  ========
func setup, slow (SS)       16.5    10.9
func setup, fast (FF)       128.2   125.7
func hold, slow (SS)        28.5    28.0
func hold, fast (FF)        12.1    11.8
shift setup, slow (SS)      393.6   399.7
shift hold, fast (FF)       12.1    11.8
==========================  ======  ========

Setup and hold are met at sign-off in both modes at every corner. The worst
path moved to ``smp2_valid`` to ``gen_link[2].u_capture.sample_data[72]``,
where the flow reads 5.6 ps better than sign-off (4.1 ps launch register and
mean, 2.6 ps data path). Over the 355 port endpoints within 50 ps the flow is
2.7 ps optimistic at the median, so the ECO stage keeps its 25 ps setup
margin. The shift step added 541 hold buffers at the clock-tree stage and
1,229 at the ECO stage (design area 36,379 um2 against 35,978). Both
equivalence jobs proved the routed netlist, and the route check passed.

4. Not checked
==============

No mode times the transition of ``scan_en`` itself: the functional SDC holds
it at 0 and the shift SDC at 1, as the plan defines the modes. Its fanout is
held to the slew and capacitance limits by the repair steps, and the shift
period is 10 ns. The re-repair of functional setup in the shift step never
ran, because the hold repair took no setup slack in either stage.
