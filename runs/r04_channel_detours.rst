R04 to R07: slew misses on nets through the SRAM gaps
=====================================================

With timing met in both modes (R04), sign-off still found slew and load misses at ss on a handful of
nets.

.. code-block:: text

   fail slew/func/ss_100C_1v60: 31 pins over; worst rebuffer3176/A 2.239 ns (at most 1)
   fail capacitance/func/ss_100C_1v60: 2 pins over; worst load_slew10197/X 422.9 fF (at most 353.4)

Every such net crosses the lower weight row through the 40 um gaps between the SRAMs. One of them joins
a driver at (1343, 947) um to a load at (1340, 1161) um, 215 um apart, with 2,373 um of routed wire. The
gaps carry the data and address nets of all six weight SRAMs and run out of vertical tracks, so the
router sends some nets round the end of the row. Repair on global routes had buffered the long routes,
but the full global route that followed moved the detours onto other nets.

We tried three changes in turn, judged on the count of slew and load misses that the flow itself reads
on extracted wires before each ECO round:

===  ==================================================  =====================================
Run  Change                                              Misses after each ECO round
===  ==================================================  =====================================
R05  ECO rounds on extracted wires                       28, 22, 10, 1
R06  R05 with 30% slew and 20% load margins              12, 11, 16, 18, 10 (no convergence)
R07  R06, and only the repaired nets routed again        1, 3, 1, 3, 0
===  ==================================================  =====================================

R07 keeps the global routes of the nets that the repair left alone, so the buffered detours stay
where they were. Sign-off's slack and electrical groups then passed.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   figures: period_ns=13.333 setup_slack_ns=1.3913 hold_slack_ns=0.14378

The gaps stay the tightest area of the block (max 7 and 8 tracks over the adjusted capacity in x and y).
Wider gaps between the weight SRAMs, or bb logic between the rows rather than south of them, would
remove the detours at their source.
