R07: first full sign-off
========================

The layout of R07 (timing and electrical checks clean) went through one whole sign-off run. It took
25 minutes, most of it in DRC (24 minutes) and LVS (14 minutes, in parallel), and about 10 GB.

.. code-block:: text

   SIGNOFF FAIL fordyce_ec (not signed off): 26 passed; failed: crossings, drc, clocks, record
   fail slew/func/tt_025C_1v80: 165.22 ps (at most 150), u_smp.u_tap_bank.g_pair[10].g_tap[1].tap_q[2]$_DFF_PP0_/CLK;
        245 of 5686 pins over
   fail rule/npc.2: 6 of 'npc.2 : min. npc spacing ...' at (720.74, 944.94) in fordyce_ec, (1216.32, 575.02) ...
   fail unlisted/func: 2881 crossings with no [[crossing]] entry
   error run: runs/signoff.csv has no row for fordyce_ec

Slack, electrical, routing, antenna, grid, IR drop, LVS, equivalence and gate simulation passed. The
three layout faults have these causes and fixes:

- Clock pin slew. The trees were built with the library's slew limit, and 245 register clock pins
  reached 150 ps to 165 ps at the typical corner. The trees now get a sink slew bound of 0.22 ns at ss.
- npc.2. Every marker lies where an ``and2_0`` abuts an ``o21ai_0`` or a ``clkbuf_1``. The stages from the
  clock tree on now pad ``and2_0`` by one site on each side, as they already did ``conb_1``.
- Crossings. The configuration listed no crossing. It now names the synchronizers, resets and
  qualified words. One crossing is left unlisted on purpose: ``u_bb_ready_sync`` samples
  ``ready_q && !stop_req_q`` of the sequencer, a gate on two aon registers, which the synchronizer
  rule does not allow. That is a change to the RTL.

The record item needs a run with ``--record`` whose file is committed.

==================  ==========
Figure              R07
==================  ==========
Setup slack (ns)    +1.391
Hold slack (ns)     +0.144
Port skew (ns)      0.273
IR drop (%)         0.28
Power (mW)          81.5
Cell area (um2)     452,080
Wire length (um)    2,664,600
DRC markers         6 (npc.2)
==================  ==========
