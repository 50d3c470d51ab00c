R33: release 1.3, power recovery
================================

Release 1.3 lays release 1.2.1's function out again in release 1.2's outline with its pins, with the
register banks gated at their load condition (doc/release_1v3.rst). Every layout below is built from
release 1.3's patched sources in ``build/v1.3`` (trial A from release 1.2.1's netlist) with
``flow/release_1v3/settings.tcl`` as it stood at the time.

.. image:: release_1v3.png

Measured first
--------------

``make power-breakdown-1.2`` grouped sign-off's per-instance power on release 1.2's final layout (R28,
measured again in R32) by unit and class (``runs/power_breakdown_r28.rst``) before any RTL change. The
clock trees drew 13.06 mW of the 52.09 mW table, smp registers with an enable 4.56 mW at 3.80 uW each
against 1.32 uW behind the tap-bank gates, bb registers with an enable 2.69 mW at 2.70 uW, and the 316
spare flops 0.93 mW. The plan sized its measures from these figures.

Trials
------

=====  ==========================================================  =====================================================
Trial  Change                                                      Result
=====  ==========================================================  =====================================================
A      release 1.2.1's netlist with the new settings: clkbuf_8     85.53 mW (-2.56 mW), setup +1.603 ns, hold +0.085
       leaves, groups against legalized cells, repair round for    ns; sign-off's clock slew 158 ps at tt on tap-bank
       hold under 80 ps; spare flops behind their tied gate        registers behind clkbuf_8 leaves; the early run
                                                                   found 74 scan inputs unconstrained behind the gated
                                                                   spare flops, so they went back to the root clock
B      release 1.3's first RTL (59 gates, every hold kept), the    gated registers latest, 3.53 ns smp and 3.89 ns bb
       tree of release 1.2 (gate above its own leaves)             on estimates; repair rounds diverged (setup -0.88
                                                                   ns, 176 slew misses, bank leaves at 1.4 ns of slew)
B1     leaf buffers of each gate at their groups                   4.23 ns (smp) and 4.48 ns (bb) on estimates
B2     as B1, gates at the hub level                               4.57 ns and 4.75 ns
B3     a copy of each gate for each leaf group, standing in for    3.43 and 3.59 ns; 119 slew misses, 118 of them on
       the leaf                                                    the two mailbox request gates on clk_aon
B4     as B3, only the history above 500 registers keeps a         converged: setup +1.216 ns, hold +0.152 ns, no
       subtree, trees below the aon gates                          slew miss after four rounds
C      RTL without the unreachable holds, copies of 20 registers   clock report: smp skew 0.595 ns, bb 0.549 ns, aon
                                                                   1.492 ns (the aon gates' subtrees)
D      aon request gates taken out of the RTL, copies of 10        smp 2.77 to 3.41 ns (0.645 ns): leaves left early
                                                                   at clkbuf_2 and the history leaves latest
E      early leaves padded up to the window, clkbuf_16 history     81.47 mW; func skew 0.496 and 0.479 ns, shift 0.559
       leaves                                                      ns; clock slew 150.2 ps at tt; 2 slew misses
F      as E, history hubs driving its leaves directly              history latest at 3.80 ns on estimates; stopped
G      as E, gates and copies padded like leaves                   81.56 mW, sign-off's clocks pass; own report smp
                                                                   skew 0.503 ns, bb latency 3.394 ns, shift skew
                                                                   0.513 ns; 2 slew misses
H      as G, copies within 50 um, window 0.15 ns, eight rounds     latest 3.57 ns on estimates; the third round's
                                                                   routing left 432 shorts and extraction stopped
I      as G, six rounds                                            the same 2 slew misses after six rounds, both
                                                                   routed 2.4 to 3.5 mm round the lower weight row;
                                                                   a buffer halfway along each cleared both
J      as I with that split as a scripted step                     setup +1.095 ns, hold +0.149 ns, no slew miss;
                                                                   sign-off: frozen pins failed, 35 AFE pins 4 um off
                                                                   (the pin placer follows the new netlist), and the
                                                                   floorplan check found an aon cell 633 um from any
                                                                   aon group
K      pins given release 1.2.1's shapes, a group beside a cell    81.59 mW, setup +1.366 ns, hold +0.148 ns, frozen,
       with no register of its domain within twice the reach       electrical and floorplan checks pass; clock slew
                                                                   165 ps at tt on tap-bank registers behind copies
L      copies of 8 registers within 60 um                          trees 0.2 ns later: smp 3.417 ns, clk_scan 3.585
                                                                   ns in shift mode
M      copies of 10, tap-bank gates with their clkbuf_16 leaves    80.45 mW; own report smp skew 0.440 ns, bb 3.363
       beside them as in release 1.2                               ns, shift skew 0.507 ns; clock slew 150.24 ps at
                                                                   tt on FIFO entries behind copies
=====  ==========================================================  =====================================================
