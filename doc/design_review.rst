.. ---------------------------------------------------------------------------
.. design_review.rst  Faults found in the plan and how each is covered
.. ---------------------------------------------------------------------------

==============================
Lovage-AGC Design Review
==============================

1. Scope
========

The plan was reviewed against the requirements by reviewers who had no part in
it. Each finding below was shown with a concrete failing case, and each changed
the plan before any RTL was written. Findings R-1 to R-9 come from the first
review, and R-10 to R-15 from a second one of the reset, crossing and result
definitions. R-21 to R-23 come from a review of the clock structure of release
1.1 (plan, sections 7.1 to 7.9): the sample-buffer gates, the gates by
pipeline stage, the hold fix at the sample-buffer inputs and the scan enable
in shift mode. R-24 to R-27 come from a review of the sample-pin stage of
release 1.2 (plan, chapter 10).

2. Findings
===========

The findings, their fixes and the test or run that covers each are listed in
the following table. Bench runs are named by their plusargs.

=====  ========  ===============================================  ===============================================  ======================================
Id     Severity  Failing case                                     Fix                                              Covered by
=====  ========  ===============================================  ===============================================  ======================================
R-1    high      The units summed to 52,500 cells outside the     Batch-major passes, so a lane holds only E       Cell counts of the first synthesis
                 engines and each lane held 4E metric sums, so    running sums. Estimates corrected to about       and placement in runs/, and the
                 48 engines gave 91,000 to 109,000 cells and      40,000 fixed cells and 340 per engine, with E    floorplan check script
                 67% to 77% utilization                           set from the placed count
R-2    high      One clock gate per lane drove about 2,300        Several gates per lane band at the H-tree        Insertion-delay and skew script at
                 sinks through three levels, so lane sinks        taps, each with at most about 400 sinks,         the slow corner
                 arrived at 425 to 440 ps against 380 ps          enabled from replicated registered enables
R-3    high      ASAP7 has no scan flop with an asynchronous      Synchronous resets everywhere but the reset      Four-state reset simulation, the
                 clear, and gated lanes got no clock edge in      synchronizers, clock-gate enables forced on      random-start reset runs and the scan
                 reset, so their flags stayed unknown             in reset, synchronizers bypassed by test_mode    chain script
R-4    high      A write during a core reset was posted and       Core-in-reset flag in the fabric domain, ERROR   test=core_reset
                 applied after the reset with no ERROR            on core-side access, lost posted writes
                                                                  recorded in WRITE_LOST
R-5    medium    A waiting record froze when the lane's gate      The peak selector and result slot have their     test=backpressure
                 closed, so the demodulator took it repeatedly    own gate, open until the handshake completes
R-6    medium    Lag reads and CFO angles toggled the             A replay sample register and a CFO step          Idle-toggle script on test=idle
                 derotator's inputs in the idle run               register that load only for a search
R-7    medium    A search waited behind a full result slot        A search never waits. The record is dropped      test=backpressure
                 until its samples were overwritten               and counted, and an overwrite guard aborts a
                                                                  search whose samples are reached
R-8    medium    Lag reads after a core reset returned samples    Lag pairs masked and detection held off until    test=core_reset
                 from before it and could fake a detection        64 samples and one window are written
R-9    medium    Strobes 19 cycles apart broke schedules shared   Strobes at least 16 cycles apart, every shared   test=registers
                 over 20 cycles                                   schedule within 16, a closer strobe sets
                                                                  OVERRUN
R-10   high      A reset asserting close to a clock edge reached  Two ordinary clocked stages after each reset     Static timing of the reset paths in
                 some flops a cycle before others, so a request   synchronizer, so that assertion is timed too.    sign-off, and test=both_reset
                 flop could post address 0 and data 0             Held crossing data is not reset
R-11   high      The core-in-reset flag asserted asynchronously   The flag's assertion and release both pass two   test=core_reset
                 into the bus logic, so HRESP and HREADYOUT       clk_fabric flops, and the bus reads only that
                 could disagree                                   output. Snapshots are not reset
R-12   medium    Autocorrelation pairs that spanned a gain step   Only pairs with equal gain codes and no clip     test=workload, which steps the gain
                 dominated the sum and spoiled detection and      flag are accumulated                             in every packet
                 the CFO angle
R-13   medium    A transfer in the cycles after a fabric reset    Address phases in those cycles are recorded by   test=fabric_reset
                 released was answered OKAY and lost              flops that work in reset, held, then answered
                                                                  with ERROR
R-14   medium    Configuration after a core reset alone was       A core reset restores all defaults and sets      test=core_reset and fabric_reset
                 contradictory, and readback hid the loss         RELOAD. Configuration reads return the core's
                                                                  copy
R-15   medium    The timing index had no reference that the       INDEX counts accepted strobes from the start     test=workload
                 demodulator could see                            sample to cycle t_v - 3 of the record
=====  ========  ===============================================  ===============================================  ======================================


3. Gated clock structure
========================

The clock structure of the Lovage-AGC Plan, section 7 was changed after RTL
freeze to stop the front ends' trees in idle, and the changed plan was reviewed
against the requirements by a reviewer who had no part in it. The findings are
listed in the following table.

=====  ========  ===============================================  ===============================================  ======================================
Id     Severity  Failing case                                     Fix                                              Covered by
=====  ========  ===============================================  ===============================================  ======================================
R-16   high      A trial tree reached 379.2 ps at the clock-      Gates of the RTL stand beside their tap          Insertion-delay and skew script on
                 tree stage, 0.8 ps below the 380 ps limit,       buffer, and gates enabled by a port strobe       the routed database: 400.1 ps in
                 and routing added about 4 ps in run 14           stand beside their registers. The ECO stage      run 18, 374.6 ps in run 19
                                                                  trims the delay buffers on the routed wires
R-17   high      A table write or a clear arriving while every    The table gate is enabled by the write strobe    test=registers, which writes and
                 gate of its unit is closed would be lost,        itself, and no register behind a closed gate     reads back the gain table and clears
                 because the plan listed only three enables       takes a clear. The plan now lists every          OVERRUN and ABORTED. Writes in each
                 from other units                                 enable that comes from another unit              cycle of a strobe period are not run
R-18   medium    Enables lose 200 ps to the gate's early clock,   Every enable path ends on a clock-gating         Sign-off slack in both modes, runs
                 and the long cross-unit enables had no budget    check that the flow repairs and sign-off times   18 and 19
R-19   medium    The plan's idle figure priced a gated leaf-      The ratio is judged only on the routed           Power ratios on the routed database,
                 tree sink at 1.6 uW against 3.1 to 3.9 uW        database with its extracted parasitics. Stage    runs 18 and 19
                 measured, which puts idle at 17.8% to 18.6%      gates for the detector schedule not made
R-20   medium    The plan evaluated the HOLD count after          The count is evaluated with the window's gain    The gain-latency assertion of every
                 detection, so the return to LISTEN would         steps, as the RTL does, and the plan says so     bench run
                 change the codes 19 cycles after the sample
R-21   high      A table write to an entry that chain b uses      Each chain has a refresh flag of its own, and    make gain-table, a directed test
                 reached ``gainL_code`` when another chain of     its code loads only on it, behind the code       that fails on release 1.0's AGC and
                 the link stepped, because all four codes         gate. Release 1.0 had the same fault             passes on release 1.1's
                 loaded on any refresh. The specification looks
                 a code up only when its own index is set
R-22   medium    The insertion budget of release 1.1 kept 1.7     Padded branches are trimmed to end 4 ps under    Insertion-delay and skew script on
                 ps of margin, and 45 new gates on the tap nets   the latest unpadded branch, and the routed       the routed database of run 24
                 could add 3 to 4 ps to every branch              insertion is judged, not the budget
R-23   medium    The sample-buffer lead was aimed below the       The trim keeps the lead, the lead is judged at   Hold cells by endpoint and the
                 latest branch, not below the launching           both corners on the routed database, and the     clock-arrival table of runs 23 and
                 registers, shrinks at the fast corner, and the   macro inputs keep a share of the hold budget     24
                 trim did not keep it, so the macro inputs
                 would still need hold cells
R-24   high      The pin branches were balanced before routing    The ECO measures every branch at both corners    The arrival table of each routed
                 and never measured again. Routing moved padded   on extracted wires after each routed round and   round in the ECO log, the
                 branches 10 to 35 ps later in release 1.1, so a  sets the delay buffers again, for up to three    port-skew and check_clock scripts and
                 register balanced to 342 ps could land at 377    rounds                                           sign-off clocks on the ECO database
                 ps, 64 ps after the sample buffers
R-25   medium    Every site that the ECO uses holds fill, so      The ECO removes the fill and places it again     Sign-off frozen, which does not count
                 "no start cell moved or removed" cannot hold if  after routing. Neither sign-off's [frozen]       the fill, and the ECO's own count of
                 fill counts as cells                             check nor the ECO's own count takes fill as a    start cells moved and removed
                                                                  cell
R-26   medium    INDEX and the GAIN field move by one cycle       The patched bench counts INDEX one strobe        The twelve bench runs on the patched
                 behind the pin stage. The bench, if not          later, and its offer-phase strobes move with     sources
                 changed, expects INDEX one too high whenever a   the edge so that both sides of it stay tested
                 strobe falls at t_v - 3
R-27   low       The hold budget of the pin inputs left out the   The pin registers are clocked 10 ps ahead of     Sign-off slack on the ECO database
                 pin registers' own offset from the mean and the  the other port registers, hold cells are sized   and sample-setup (every sample path
                 gate enables, so the hold delay and its setup    from each input's miss, and the repair covers    at least +100 ps at the slow corner)
                 cost at the slow corner were understated         the gate enables
=====  ========  ===============================================  ===============================================  ======================================
