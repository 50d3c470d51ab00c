R02: first clock tree and route
===============================

The first layout ran the clock tree, global and detailed routing, fill and extraction on the placement of
the 60-tap netlist, with the trees built to a 0.3 ns skew bound and no balancing between them. The router
finished with no violations and timing was met in func mode, but sign-off found hold misses in shift mode.

.. code-block:: text

   FAIL  slack  42 of 45 items passed
     fail hold/shift/ss_100C_1v60: -0.67811 ns (at least 0), u_seq.g_domain[0].gate_enable_q$_DFFE_PP0P_/Q
          to u_smp_gate_sync.stage1_q$_DFF_PP0_/D; 30 of 11679 endpoints miss
     fail hold/shift/ff_n40C_1v95: -0.32871 ns ... 72 of 11679 endpoints miss

In func mode these paths are crossings with no hold check. In shift mode ``clk_scan`` drives all three
trees, so they are timed as one clock. The aon tree reached its registers at 2.69 ns and the smp tree at
4.36 ns, because the aon tree is short (331 sinks near the south pin) and the smp and bb trees are deep.
The flow repaired hold in func mode alone, so nothing padded these paths.

The fix is in ``flow/cts.tcl``: the trees are padded to a common target behind the root muxes, the
``clk_scan`` branches are padded at the mux inputs until all trees see ``clk_scan`` together, and hold is
repaired with the shift constraints as well as with the functional ones.

=========================  ===========  ===========
Figure                     R02          R04
=========================  ===========  ===========
Setup, sign-off (ns)       +1.471       +0.960
Hold, sign-off (ns)        -0.678       +0.142
Shift hold endpoints miss  30 (ss)      0
=========================  ===========  ===========
