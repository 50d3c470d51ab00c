R10 and R12: the whole sign-off run
===================================

``make signoff`` rebuilt the layout from the scripts of R09 and ran the whole sign-off, then the
project's own checks. The run was made at commit ae03899. The only later RTL change (f4f9dad) narrows
the antecedent of an assertion, which synthesis does not read; the bench passes on it.

The sign-off command passed every check that applies (``runs/signoff/r10_signoff_verdicts.txt``):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 191 s
   PASS  clocks       16 of 16 items passed, 286 s
   PASS  drc          3 of 3 items passed, 1373 s
   PASS  lvs          12 of 12 items passed, 902 s
   SIGNOFF PASS fordyce_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's clock report failed on insertion delay at the slow corner
(``runs/signoff/r10_clock_report.txt``), so the target as a whole is not signed off:

.. code-block:: text

   FAIL slow   func clk_smp     sinks  4309  latency 3.435 to 3.674 ns  skew 0.239 ns
   FAIL slow   func clk_bb      sinks  1038  latency 3.811 to 3.944 ns  skew 0.133 ns
   PASS slow   func clk_aon     sinks   331  latency 3.320 to 3.349 ns  skew 0.030 ns
   FAIL slow   shift clk_scan   sinks  5678  latency 4.511 to 4.800 ns  skew 0.289 ns

All four trees are under 1.7 ns at the fast corner, and skew is under 0.3 ns at both. The four-state,
scan shift, latency and root-gate checks passed and each failed on its bad input.

Timing of paths into and out of the SRAMs rests on their typical-only Liberty with a 10% derate, so
those slacks are estimates.

R12 repeated ``make signoff`` at commit 80700c0, after the RTL and the outline were frozen, with the
same verdict and the same figures: SIGNOFF PASS, setup +1.415 ns, hold +0.047 ns, IR drop 0.28%, no
DRC marker, and the same clock report (``runs/signoff/r12_signoff_verdicts.txt``,
``runs/signoff/r12_clock_report.txt``). The fixed outline gave the same placement, as seen at
placement before the run.
