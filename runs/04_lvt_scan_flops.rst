.. ---------------------------------------------------------------------------
.. 04_lvt_scan_flops.rst  LVT scan flops and the worst paths by unit
.. ---------------------------------------------------------------------------

========================================
Run 04  LVT Scan Flops and Worst Paths
========================================

1. Diagnosis
============

In run 03 synthesis had mapped 16,762 of the 19,045 scan registers to RVT,
and the scan swap kept the flavour. On the worst paths the RVT twin cost
about 30 ps from clock to QN and 12 ps of setup against LVT, as these lines
of the report show:

.. code-block:: text

   102.1  102.1 v ...gen_chain[3].quadrature_parts[30]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    72.9   72.9 v ...u_capture.sample_data[69]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   -41.3  563.7   library setup time   (SDFHx1_ASAP7_75t_R)
   -29.4  575.6   library setup time   (SDFHx1_ASAP7_75t_L)

LVT is the main flavour of the design, so the scan swap now places every scan
flop in LVT. Repair may still move a flop with slack to spare to another
flavour.

2. Results
==========

The figures before and after are given in the following table. Clocks are
ideal, with 5% derates and the uncertainties of the specification, at the
slow corner.

=====================  ==============  ==============
Figure                 Run 03          Run 04
=====================  ==============  ==============
WNS (clk_core)         -35.0 ps        -13.6 ps
TNS                    -3,866.6 ps     -29.3 ps
Failing endpoints      499             5
Worst hold             not measured    26.1 ps
SLVT share             6.8%            8.4%
Design area            33,311 um2      33,281 um2
=====================  ==============  ==============

3. Worst paths by unit
======================

The worst paths of run 03 are grouped below by the units of their start and
end registers. All are register to register, with wires under a few tens of
microns, so their depth comes from the RTL. Levels count the cells between
the launching flop and the capturing one.

==========================  ======  =====  ========  =======================================================
Start and end               Paths   Lvls   Slack     Logic in one cycle
==========================  ======  =====  ========  =======================================================
detector to detector        28      10     -35.0     energy: sum of four 24-bit parts of two squares
                                                     (quadrature_parts to energy)
lane (peak select)          50      14     -33.6     qualify: 23-bit compare of each running metric with
                                                     the first-path threshold
CFO to CFO                  10      15     -32.8     CORDIC add phase: y plus or minus the registered
                                                     shifted x, 34 bits, with the direction select
capture to detector         12      12     -28.8     square parts of a 12-bit sample (6 x 7-bit products)
                                                     straight from the capture register
lane (engines)              66      12     -24.9     sign XOR to 27 loads, operand select and 21-bit
                                                     accumulate
detector to detector        20      11     -22.1     ratio_low: sum of up to three shifted copies of the
                                                     31-bit total power
register bus to AGC         4       14     -19.4     target and deadband compare of the log power with
                                                     live configuration fields
detector to detector        14      10     -17.2     29-bit window sum with its clear
detector to AGC             5       16     -14.3     step size: distance to target, quarter, limit
AGC to AGC                  3       17     -7.3      index update compare and select
==========================  ======  =====  ========  =======================================================

In run 04 the five failing endpoints are two of the capture-to-detector
squares (-13.6 ps, SDFHx1 capture register through 12 levels) and three of
the detector-to-AGC step computation (-3.6 ps to -2.9 ps).

4. Pipeline changes proposed
============================

These changes to the RTL would remove the paths above. None was made here.

- Detector energy: add the two squares' parts in a carry-save stage and
  register the two rows, then add them in the next cycle. Samples arrive at
  most every 16 cycles, so one more stage costs only latency, which the gain
  loop's three cycles of reserve cover.
- Detector squares: register the sample in the detector before the partial
  products, rather than taking them from the capture register.
- Peak select: register the threshold one cycle earlier and split each
  23-bit compare into two 12-bit halves with registered results.
- CFO estimator: shift and add already alternate, so the add phase holds a
  34-bit add with its direction select. Split it into low and high halves
  with a registered carry (a third phase per step), or narrow x and y.
- Engines: register the sign-conditioned operand (I plus or minus Q, negated
  by the template sign) in the broadcast copy, so that the engine only adds.
- Detector ratio and AGC step: register the distance to the target and the
  scaled total power, one stage each, inside the gain loop's reserve.
- Register bus to AGC: keep a registered copy of the configuration fields in
  the AGC, or precompute target minus deadband at configuration time.
