R11: attempts at the insertion delay at ss
==========================================

R10 missed the 3.5 ns insertion delay at ss on three trees (clk_smp 3.674, clk_bb 3.944 and clk_scan in
shift mode 4.800 ns). These runs were made on copies of the R09 scripts and placement, judged at the
clock tree and then on the final layout with ``make clock-report``. None of them is in the committed
flow.

Tracing the per-stage arrivals showed where the delay goes:

- Every clock path is 8 or 9 cells deep, and each stage costs about 0.45 ns at ss, with 450 um to
  1000 um nets and 0.25 ns to 0.35 ns input slew.
- Before the tree starts, the pin buffer, root mux and root gate take 1.43 ns on clk_smp and 1.71 ns on
  clk_bb, whose two pin buffers drive about 1.7 mm to the mux. The W0 clock pin then arrives at 3.886 ns.
- The latest clk_smp sinks sit behind the tap-bank gates, each of which adds its own gate delay and the
  root buffer that the tree builder puts behind it.
- The tree builder moves the bb root gate by up to 0.6 mm and resizes it. With the root held, a move of
  about 120 um changed the bb latency by up to 0.8 ns, which is most of the 0.5 ns scatter between
  builds.
- In shift mode the clk_scan feed puts 1.5 ns to 1.9 ns in front of the root muxes.

Three kinds of change were tried, on top of the tree settings of R08 (sink slew bound and latency cap):

=====  ==============================================  ============  ============  ============  =========
Run    Change                                          clk_smp (ns)  clk_bb (ns)   clk_scan      Setup (ns)
=====  ==============================================  ============  ============  ============  =========
R10    as committed                                    3.674         3.944         4.800         +1.415
e1     clock pins moved along their edges              3.641         4.123         4.370         flow 0.95
e2     buffer distance 300 um                          4.69          5.48          --            --
e5     cluster diameter 160 um                         4.020         3.631         5.111         --
e12    roots held, bb root at the channel              3.565         3.760         5.313         flow 1.27
e16    e12 with a mux2_4 root mux                      3.528         5.241         7.21          --
e24    double-width rule on half the levels            3.609         3.857         4.722         flow 1.44
e29    roots held out of the macros, rule on half      3.535         3.702         4.873         +1.056
=====  ==============================================  ============  ============  ============  =========

The best run, e29, still misses on clk_smp by 35 ps, on clk_bb by 200 ps and on clk_scan by 1.37 ns,
lowers the setup slack, and its gain rests on where the tree builder happens to put the bb root on this
placement. It was not taken. Reaching 3.5 ns at ss needs one stage fewer on every path, which a trunk
built by hand from each pin to its root gate, with trees built only below the gates, could give, and
clk_scan needs its own buffered feed to each root mux. The item stays open in ``signoff/pending``.
