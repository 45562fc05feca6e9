.. ---------------------------------------------------------------------------
.. 14_eco_slew_and_removal.rst  ECO for the misses of the whole sign-off run
.. ---------------------------------------------------------------------------

=========================================
Run 14  ECO for Slew, Removal and Setup
=========================================

1. Changes
==========

Run 12's whole sign-off run failed on three kinds of miss that the flow's own
reports passed. The ECO stage was changed for each (commit c5faf89), and only
the ECO, finish and view stages were built again from run 12's routed
database. Run 13 was a first attempt with a 15 ps setup margin and a 15% slew
margin on repair_design. It closed removal and left 4 setup endpoints at
-3.3 ps and the slew unchanged, because test_mode is constant under case
analysis and repair never looks at its nets.

- The inverter that feeds both reset bypass gates' select inputs (INVx1 over
  about 170 um) is made INVx4.
- Two buffers delay the raw fabric reset at its synchronizer's clears. In
  shift mode the port counts from the mean clock arrival and the
  synchronizer's flops are clocked later.
- repair_design runs in the ECO, and setup repair aims 25 ps past zero.

2. Results
==========

``signoff run --only slack,electrical,drc -j 3`` ran on the new database. The
figures are given in the following table.

==========================  =================  =================
Figure                      Run 12             Run 14
==========================  =================  =================
Sign-off setup slack        -3.97 ps (40)      -6.28 ps (10)
Sign-off removal (shift)    -11.7 ps           met
Sign-off max slew           3 pins over        met
Flow setup, hold (ECO)      +3.9, +12.0 ps     +5.0, +12.0 ps
Router violations           0                  0
Insertion delay, skew       363.2, 38.2 ps     363.1, 38.2 ps
==========================  =================  =================

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 775 s
   FAIL  slack        44 of 45 items passed, 777 s
           fail setup/func/SS: -0.00628 ns (at least 0), res0_ready to
           gen_link[0].u_lane.u_peak.drop_count[1]$_SDFFE_PP0P_/D; 10 of 40738
           endpoints miss, by 0.043 ns in all

The remaining setup misses are port-input paths, which sign-off reads about
10 ps worse than the flow. Both equivalence jobs gave EQUIVALENT on the new
netlist, and the route check passed. DRC failed as in run 12, on the same marker, in a
place that the ECO did not touch:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1863 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1
           along the direction perpendicular to the M1 length' at (144.51, 101.66)

3. Not done
===========

No whole sign-off run was made on this database, so its record row
(``--record``) is still missing. The power ratios were not measured again
after the ECO; the ECO changes a few cells on constant and reset nets only.
