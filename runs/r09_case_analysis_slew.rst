R09: slew hidden by case analysis
=================================

The full sign-off of R08 passed the clock checks but failed electrical at ss, in both modes, on the
test-mode net.

.. code-block:: text

   fail slew/func/ss_100C_1v60: 13 pins over; worst u_bb.g_weights[1].u_weights.u_clock_gate.u_cell/SCE 1.082 ns (at most 1)

The net runs from ``test_mode`` through ``_32316_`` and a ``clkinv_8`` to the root muxes and the SRAM clock
gates, with 0.44 pF of wire. The flow read 0.33 ns at the same pin, and 1.02 ns once ``test_mode`` and
``scan_en`` were released from case analysis. The timer carries no slew through a pin held constant, so
every repair in the flow was blind to this net, and ``repair_design -case_ports`` alone changed nothing.

The routing stage now frees ``test_mode`` for its electrical repair, and the ECO stage frees both ports
whenever it counts or repairs slew and load. Sign-off's timing groups on the R09 layout:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=13.333 setup_slack_ns=1.415 hold_slack_ns=0.046505

The clock report of R09 (``make clock-report``):

==========  ============  ==================  ==========
Corner      Tree          Latency (ns)        Skew (ns)
==========  ============  ==================  ==========
ss          clk_smp       3.435 to 3.674      0.239
ss          clk_bb        3.811 to 3.944      0.133
ss          clk_aon       3.320 to 3.349      0.030
ss          clk_scan      4.511 to 4.800      0.289
ff          clk_smp       1.194 to 1.296      0.102
ff          clk_bb        1.359 to 1.420      0.060
ff          clk_aon       1.198 to 1.210      0.012
ff          clk_scan      1.563 to 1.669      0.107
==========  ============  ==================  ==========

The tree build came out differently from R08 on the same settings (smp 0.5 ns earlier, bb 0.6 ns later),
as ``r08_clock_slew.rst`` describes. Insertion delay at ss is over 3.5 ns for smp, bb and ``clk_scan``.

The full sign-off of R09 passed every layout, timing, deck and function check. It took 24 minutes.

.. code-block:: text

   SIGNOFF FAIL fordyce_ec (not signed off): 28 passed; failed: crossings
   fail unlisted/func: 2 crossings with no [[crossing]] entry: u_seq.g_domain[1].ready_q (clk_aon) to
        u_bb_ready_sync.stage1_q (clk_bb), u_seq.g_domain[1].stop_req_q (clk_aon) to u_bb_ready_sync.stage1_q (clk_bb)
   figures: ... setup_slack_ns=1.415 hold_slack_ns=0.046505 ...

==================  ==========
Figure              R09
==================  ==========
Port skew (ns)      0.084
Clock slew (ps)     114
IR drop (%)         0.28
Power (mW)          82.4
Cell area (um2)     449,156
Wire length (um)    2,610,100
==================  ==========

The remaining crossing is the gate ``ready_q && !stop_req_q`` in front of ``u_bb_ready_sync``, which
needs an RTL change. ``runs/signoff.csv`` holds the figures of this run. Unchecked here: the density
rules (not enabled in the configuration) and the insertion-delay limit, which only the project's clock
report judges and which fails at ss.
