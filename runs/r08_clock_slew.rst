R08: clock pin slew, latency cap and npc padding
================================================

R08 answers the layout faults of the first full sign-off (R07) and changes how the trees are
balanced.

- The trees are built with a sink slew bound of 0.22 ns at ss, for the 150 ps limit at the typical corner.
- The common target latency is capped at 3.2 ns (ss, derated, on placement estimates). In R07 the aon and
  smp trees were padded to the bb tree, which put all three over the 3.5 ns insertion limit. The shift-mode
  balance now comes from the ``clk_scan`` branches alone.
- ``and2_0`` is padded by one site on each side in every legalization from the clock tree on.
- The ECO stage runs a round only while a mode misses timing or an electrical limit. R08 needed one, for
  a shift hold miss of 8 ps.

The clock report on the final extracted wires (``make clock-report``, no derates):

==========  ============  ==================  ==================  ==========
Corner      Tree          R07 latency (ns)    R08 latency (ns)    R08 skew
==========  ============  ==================  ==================  ==========
ss          clk_smp       3.903 to 4.172      3.970 to 4.277      0.307
ss          clk_bb        3.794 to 4.231      3.215 to 3.376      0.161
ss          clk_aon       4.067 to 4.178      3.109 to 3.192      0.084
ss          clk_scan      4.836 to 5.377      5.420 to 5.951      0.531
ff          clk_smp       1.347 to 1.469      1.389 to 1.482      0.093
ff          clk_bb        1.336 to 1.501      1.143 to 1.217      0.074
ff          clk_aon       1.483 to 1.528      1.137 to 1.163      0.026
ff          clk_scan      1.644 to 1.836      1.832 to 2.059      0.226
==========  ============  ==================  ==================  ==========

Skew is under 0.6 ns everywhere. At ss the smp tree and ``clk_scan`` stay over 3.5 ns of insertion delay.

The smp and bb latencies move by up to 0.5 ns between tree builds with nearly the same settings. On one
placement, cluster diameters of 90 um to 150 um and sink slew bounds of 0.22 ns and 0.25 ns gave (smp, bb)
latencies at ss between (3.35, 3.73) and (3.78, 3.32) ns by the tree builder's own report, and no setting
put both under 3.4 ns. Building the two trees in separate calls with their own settings is not possible on
the port nets, since a tree built on a port net alone stops at the root mux. The bb figure follows from the
floorplan. The clock pin of W0 lies about 3.2 mm of wire from the ``clk_bb`` pin, and the pin buffer, root
mux and root gate take about 1.5 ns at ss before the tree starts.

The shift-mode insertion delay is the latest functional tree plus the ``clk_scan`` feed from the south pin
to the three root muxes, 1.5 ns to 2 ns at ss. With roots at the centres of their sinks, it cannot come
under 3.5 ns.

The full sign-off of R08 passed DRC (no npc.2 marker left) and the clock checks (clock pin slew and port
skew at every corner), and failed electrical on the test-mode net (``r09_case_analysis_slew.rst``) and
the one crossing that needs an RTL change (``r07_full_signoff.rst``).

.. code-block:: text

   SIGNOFF FAIL fordyce_ec (not signed off): 27 passed; failed: crossings, electrical
   PASS  drc          3 of 3 items passed, 1506 s
   figures: ... setup_slack_ns=1.1894 hold_slack_ns=0.10009 ...
