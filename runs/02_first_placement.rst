.. ---------------------------------------------------------------------------
.. 02_first_placement.rst  First placement of the full RTL
.. ---------------------------------------------------------------------------

=======================================
Run 02  First Placement of the Full RTL
=======================================

1. Run
======

The full RTL (16 engines, 44 chains) went through ``make place`` on the
outline that had been drawn for the planned size, a core of 258.0 x 184.3 um.
Synthesis gave 95,152 cells with 19,052 registers and 2,485 clock gates, of
which 2,452 were inferred with their test input tied low.

2. Faults in the flow
=====================

The scan stitch stopped on the first attempt:

.. code-block:: text

   synchronizer first stage u_reg_bus.access_address\[0\]$_DFFE_PP_ has no second stage

The register bus captures the held address and data in clk_core under the
synchronized request. These 39 receivers take data from the other domain but
feed logic, so they are not synchronizers. The stitch now keeps them as single
flops and never lets one end a chain. The second attempt stopped on a
CKINVDCx16 that placement had put on scan_en, which the enable walk did not
take for an inverter. The stitch and the floorplan check now treat CKINV cells
as repeaters.

The 2,452 inferred clock gates are now rewired to scan_en by query, and the
scan outputs leave their tied buffers, which are removed with the tie cell.

3. Results
==========

The run reached detailed placement. Repair began with the clock gates' test
inputs as the worst endpoints, since scan_en was timed as a functional input
at 625 ps:

.. code-block:: text

   0 |  0 |  0 | 0 | 0 | 0 | +0.0% | -433.028 | -1895751.5 | 20412 | gen_link\[0\].u_lane.u_peak.u_gate_slot.u_icg/SE
   final ... | -153.737 | -94851.8 | 2505 | gen_link\[0\].u_detector.gen_chain\[0\].energy\[22\]$_DFFE_PP_/D
   [INFO RSZ-9960] The target was taken to be out of reach

The repair judged the target out of reach and took fewer steps. After
legalization the figures were those of the following table.

=====================  ===========
Figure                 Value
=====================  ===========
WNS (clk_core)         -160.6 ps
TNS                    -86,762.7 ps
Failing endpoints      2,505
Utilization            70.3%
Design area            33,105 um2
=====================  ===========

4. Diagnosis
============

Two flow causes dominated. scan_en, free in the flow for hold repair, was
held to the functional period although it changes only under the 100 MHz
shift clock, and its 21,530 loads took most of the repair's effort. The
outline was drawn for the plan's estimate and gave 70.3% instead of 62%.
Run 03 corrects both.
