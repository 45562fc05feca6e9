.. ---------------------------------------------------------------------------
.. 08_power_ratios.rst  First run of the power-ratio check
.. ---------------------------------------------------------------------------

======================================
Run 08  First Run of make power-ratios
======================================

1. Run
======

``make power-ratios`` (scripts/power.mk) wrote the netlist of the placed
database (place_detail, no clock tree, no routing), ran the idle, one_link
and workload runs of the bench on the RTL to find their windows, ran the same
three runs on that netlist under tests/power_trace_tb.sv with a trace of the
window, and gave each trace to OpenROAD with the typical Liberty, the
functional SDC and parasitics estimated from placement. It took 13 min 23 s
of wall time on 3 threads and failed at the activity check.

2. Windows
==========

The windows are given in the following table. Every netlist run passed to
its end (BENCH PASS) with the window figures of its RTL run, and each trace
spans its window exactly at the 625 ps core period.

==========  ======================  =========  =================================
Run         Window (ns)             Length     Definition
==========  ======================  =========  =================================
workload    9,608 to 11,022         1,414 ns   the bench's full-load window
one_link    8,203 to 10,942         2,739 ns   first search of link 0, from its
                                               last needed sample to its record
idle        2,263 to 6,263          4,000 ns   2 us after the last link enable
==========  ======================  =========  =================================

3. Failure
==========

The check stopped with exit 1 on the workload report:

.. code-block:: text

   Annotated 751 pin activities.
   vcd           751
   unannotated 475526
   power_ratios: FAIL workload: activity on 0.2% of 476277 pins, at least 95.0% needed

The trace holds the nets of the device (``$dumpvars(1, bench.dut)``), but
read_vcd matches trace variables to pins by name, so only the 751 port pins
received activity. The trace must hold the pins of the cell instances
(one level deeper) for the annotation to reach the cells. No power figure of
this run is valid, and none is quoted.

4. Not run
==========

No ratio was measured. The routed database, extracted parasitics and the
clock tree were not available. The demonstration on swapped idle and
full-load traces was not run.
