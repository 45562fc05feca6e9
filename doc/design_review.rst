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
definitions.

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

