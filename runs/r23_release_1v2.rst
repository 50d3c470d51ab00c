R23 to R29: release 1.2
=======================

Release 1.2 lays release 1.1's function out again in the main outline with spare cells, the revision
field, buses in bit order and clock margin (``doc/release_1v2.rst``). It is built in ``build/v1.2`` by
the layout stages of release 1.0 with the settings in ``flow/release_1v2/`` and signed off with
``signoff/fordyce_ec_1v2.toml``. Six trials on release 1.1's netlist came first, then four layouts.

Trials on release 1.1's netlist
-------------------------------

Each trial ran in a folder of its own (``build/trial12_*``) from the floorplan with 7 or 8 threads.
Global route's overflow counts the tracks over the adjusted capacity in its final summary. Every run
ended with every gcell edge holding free tracks, but in D, B, C and F only after the router had given
up the double spacing of the clk_scan feeds to smp and bb (GRT-0273), as release 1.0 did in R14; the
edge count is that of the router's last pass before it did so. Setup is the flow's at global route.

=====  ==============================================  ========  ============  ==============  ===========
Trial  Change                                          Overflow  Edges short   Feeds' spacing  Setup (GR)
=====  ==============================================  ========  ============  ==============  ===========
D      release 1.0's settings                          4,297     189           given up        --
A      1.2's pins and spares, history hubs to leaves   --        --            --              --
B      1.2's pins and spares, bank leaves at the gate  5,435     345           given up        +1.46 ns
C      B without spares                                5,602     479           given up        --
F      B with routability-driven placement             5,714     406           given up        --
E      B with placement density 0.45                   2,814     0             kept            +1.29 ns
=====  ==============================================  ========  ============  ==============  ===========

The congestion maps of D, B and E put the red gcells in the weight channel above W4, in the 60 um gap
between W3 and W4, and in the middle of the smp logic. At 0.55 the placer packed the smp logic into the
south-west and the access logic into the channel's middle, and left the south-east empty. At 0.45 the
gap is still over its adjusted capacity but every edge keeps free tracks.

A let the history gate's hubs drive its leaf buffers directly. On placement estimates the gate then
drove ten hubs over 0.46 pF and took 1.86 ns, and the history registers reached 4.94 ns, so A was not
routed. A first version of the spare script put an smp group at the AFE input buffers on the west edge,
which moved the smp root from 890 to 640 um and its farthest sink to 1,068 um; groups now sit at
registers, clock gates or SRAM clock pins.

Clock report of the routed trials at ss:

=====================  ====================  ====================  ====================
Latency, skew (ns)     R17 (release 1.1)     Trial B               Trial E
=====================  ====================  ====================  ====================
clk_smp                3.253, 0.574          3.183, 0.546          3.146, 0.420
clk_bb                 2.976, 0.294          2.916, 0.246          2.847, 0.263
clk_scan, shift        3.487, 0.574          3.430, 0.594          3.264, 0.420
=====================  ====================  ====================  ====================

In B the router took the clk_scan feed to the bb root over 2,650 um round the congested gap (2,390 um in
R14), and bb set the shift-mode latency. E's settings went into release 1.2.

R23 to R28: release 1.2's layouts
---------------------------------

Each layout is ``make release-1.2`` in ``build/v1.2`` with 8 threads, on release 1.2's own netlist, the
settings of the commit named. The clock report is the project's own at ss, against 3.40 ns and 0.55 ns.

====  ==========================================  ===============  ===============  ===============  ======
Run   Change                                      clk_smp          clk_bb           clk_scan, shift  Result
====  ==========================================  ===============  ===============  ===============  ======
R23   first 1.2 layout, E's settings               3.184, 0.508     2.870, 0.259     3.420, 0.508     fail
R24   history hubs of four taps                   3.158, 0.486     2.860, 0.252     3.407, 0.486     fail
R25   clk_scan west of X0                         3.095, 0.427     2.851, 0.263     3.389, 0.427     pass
R26   review fixes: 316 spare flops, clearance    3.148, 0.449     2.959, 0.271     3.445, 0.449     fail
R27   bb root searched over the core              3.155, 0.457     3.190, 0.341     3.314, 0.578     fail
R28   feed trim on extracted wires                3.155, 0.458     3.194, 0.349     3.386, 0.529     pass
====  ==========================================  ===============  ===============  ===============  ======

R23 missed the shift-mode bound by 20 ps. Its latest smp registers were the FIR history again
(3.184 ns), behind a history gate that drove eight hubs of two taps each with 0.63 ns:

.. code-block:: text

   5  0.050  0.256  0.462  14.592 ^ u_smp_root_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
   8  0.082  0.393  0.627  15.220 ^ u_smp.u_fir.u_history_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
   2  0.138  0.232  0.493  15.713 ^ u_history_gate_hub611435/X (sky130_fd_sc_hd__clkbuf_16)

R24 let those hubs take up to four taps over 1,800 um, which took the gate to 0.489 ns but gave 0.06 ns
back in the hubs and 0.05 ns in the first level through their slower edges, 26 ps in all. R25 moved
clk_scan west of X0 and took the smp feed from 1,408 um to 863 um. It passed, but its latest registers
in both modes were the synchronizers on the ungated smp root, which the last trim buffer had padded
0.14 ns past their target (3.193 against 3.050 ns on estimates). The padding now takes that buffer out
again where it overshoots by more than it made up.

The review after R25 (``doc/design_review.rst``, P5 to P10) found the spares unusable for a fix of release
1.1's size and a spare flop at the end of chain 4, so R26 placed them again with pipeline groups, a hold
mux for each flop and a 200 um reach: 79 groups and 316 flops against 16 and 84. With those sinks and
20 um of free edge round clk_scan, the history registers set the shift-mode latency at 3.445 ns. R27
searched the bb root over the whole core, which took it from (1690, 1433) to (1330, 1041) um, between the
tone canceller and the weight SRAMs' clock pins. Insertion passed with 86 ps to spare, but clk_scan then
reached the bb registers from 2.736 ns, and skew in shift mode was 0.578 ns. No feed size corrects that
within the mux's 0.6 ns slew limit, so the repair round, which sizes the feeds on extracted wires, may
now pad an early tree with trim buffers at its mux while that narrows the window. In R28 it put one
``clkbuf_4`` in front of the bb mux:

.. code-block:: text

   FEED bb sky130_fd_sc_hd__clkbuf_16, arrivals 3.107 to 3.473 ns, edge at the mux 0.371 ns,
        reference smp 2.960 to 3.440 ns

R28 passed with 14 ps of insertion delay and 21 ps of skew to spare in shift mode, and 245 ps and
92 ps in func mode. The route logs of R24, R26, R27 and R28 were read: each ended global route with
every gcell edge holding free tracks and every trunk rule kept (the others were overwritten unread).

Bench change
------------

The bench and the four-state bench take the expected METAL_REV from ``+metal_rev`` (default 0). This is
the whole change to tb/ (commit ae0401d); the model and the bench patches in eco/ are unchanged, and the
patches still apply:

.. code-block:: text

   tb/fordyce_ec_tb.sv
   +  bit [7:0]    metal_rev = 0;  // expected METAL_REV, ID[15:8]
   -    if (value[31:16] !== 16'hEC01 || value[15:8] !== 8'h00)
   +    if (value[31:16] !== 16'hEC01 || value[15:8] !== metal_rev)
   -    expect_register(ADDR_ID, SERVED_AON, 32'hEC01_0000 | fir_taps, '1, "ID");
   +    expect_register(ADDR_ID, SERVED_AON, {16'hEC01, metal_rev, 8'(fir_taps)}, '1, "ID");
   -    expect_register(ADDR_ID, SERVED_AON, 32'hEC01_0000 | fir_taps, '1, "ID after a refused write");
   +    expect_register(ADDR_ID, SERVED_AON, {16'hEC01, metal_rev, 8'(fir_taps)}, '1, "ID after a refused write");
   +    void'($value$plusargs("metal_rev=%d", metal_rev));
   tb/x_check_tb.sv
   +  bit [7:0] metal_rev = 0;  // expected METAL_REV, ID[15:8]
   +    void'($value$plusargs("metal_rev=%d", metal_rev));
   -    expect_register(ADDR_ID, 32'hEC01_0000, 32'hFFFF_FF00, "ID");
   +    expect_register(ADDR_ID, {16'hEC01, metal_rev, 8'h00}, 32'hFFFF_FF00, "ID");

Releases 1.0 and 1.1 and the derivative run the same benches at the default. On R28's routed netlist
with bit 0 moved from LO to HI, the windows run fails at the default on the three ID reads alone
(``ID reads ec01013c``) and passes with ``+metal_rev=1``.

Sign-off of R28
---------------

``signoff run signoff/fordyce_ec_1v2.toml`` on R28 passed every check but ``record``, which had no row
for the new configuration yet (29 passed; frozen, rebuilt, levels and faults not applicable). A run
with ``--record`` wrote the row (``runs/signoff.csv``). The project's own checks (``make v1.2-checks``)
passed on R28: the clock report at ss and ff, the floorplan check and both bad cases, the views against
flat timing, the exceptions, the four-state check, latency, the root-gate check, scan shift through the
eight routed chains of 750 and 751 flops with the spare flops in them, the revision field's trace and
bench, the build guard, and the equivalence of the synthesized and the final netlists with release
1.1's RTL. The worst hold figure is a removal check in shift mode at ff, rst_n to the smp power-on
synchronizer, with 13 ps to spare.

R29: sign-off from a clean checkout
-----------------------------------

R29 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone at 31c3d10 with an empty build
folder. It rebuilt release 1.0, the ECO of release 1.1, the compact derivative and release 1.2 in 99
minutes, signed each off with ``--release`` and ran each one's own checks:

.. code-block:: text

   SIGNOFF PASS fordyce_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fordyce_ec_1v1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fordyce_ec_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fordyce_ec_1v2: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.2's sign-off noted that 904 of 17,708 compare points of its ``rtl`` check rest on 20,000 random
cycles rather than a proof; the project's own proofs of the synthesized and the final netlist against
release 1.1's RTL ended EQUIVALENT. Every project check passed on all four layouts, and each bad input
failed as it should (``runs/signoff/r29_checks.txt``, ``r29_signoff_verdicts.txt``).

Build guard
-----------

``make check-build-guard`` copies release 1.2's record into an empty folder and makes its floorplan with
release 1.0's netlist and no settings, as the derivative's trials once did by mistake. The call stops
before any prerequisite is built:

.. code-block:: text

   BUILD GUARD STOP at names: build/guard_case was built from
       netlist build/v1.2/synth/fordyce_ec.v
       settings flow/release_1v2/settings.tcl
       file flow/release_1v2/settings.tcl
     and this call names
       netlist build/synth/fordyce_ec.v
       settings none
     Give the same netlist and settings, or remove the folder to build it anew.

The trial folders were built before the guard checked nested settings files, which their own
settings files use, so they would stop now.

Releases 1.0, 1.1 and the derivative
-------------------------------------

Release 1.2 changed shared scripts: new settings in ``flow/config.tcl`` whose defaults are release 1.0's
behaviour, the spare and revision procedures sourced by the placement script, bus order and clock-pin
clearance in ``flow/pins.tcl``, spare flops kept off chain ends in ``flow/scan.tcl``, hub reach, nearest
padding and feed trims in the tree and repair scripts, and the build guard. Before the changes the final
DEFs of release 1.0 (R14), release 1.1 (R17) and the derivative (R21) were kept. The clean checkout of R29
(at 31c3d10, 8 threads) rebuilt all three with the final scripts, and each whole DEF was byte-identical to
the one kept. Release 1.2's own DEF from R29 was byte-identical to R28's. The sections' SHA-256 sums, first
16 hex digits:

=============  ==================  ==================  ==================  ==================
Section        Release 1.0         Release 1.1         Derivative          Release 1.2
=============  ==================  ==================  ==================  ==================
PINS           1e6c26278e819c4b    1e6c26278e819c4b    67cc8cdd54d2aac6    6de2d723a99d0d67
COMPONENTS     d9fb809906585524    c20e82b89b8095cc    e56a31fa63308286    9e413d0dd997879d
NETS           b1bd4bdcde7c4293    b315d97ef206b15b    7608e189eadd4025    1f02387148e83d64
=============  ==================  ==================  ==================  ==================

Release 1.0's sums equal those that the derivative's record gives for R14 and R22.

Before and after
----------------

==========================================  ===========================  ===========================
Figure                                      Release 1.1 (R17)            Release 1.2 (R28)
==========================================  ===========================  ===========================
Die area, core area                         5,820,200 um2, 5.717 mm2     the same
Utilization at global placement             48% (R14's placement)        48.67%, spares left out
Synthesized cells                           33,737                       33,807
Cells in the layout, without fill and taps  41,902                       43,640 (41,665 without the
                                                                         1,975 spare cells)
Repair cells (buffers, hold and slew)       6,786                        6,942
Wire length                                 2.761 m                      2.868 m
Power, sustained workload (estimate)        85.0 mW                      88.1 mW
clk_smp at ss: latency, skew                3.253, 0.574 ns              3.155, 0.458 ns
clk_bb at ss                                2.976, 0.294 ns              3.194, 0.349 ns
clk_aon at ss                               1.970, 0.034 ns              2.072, 0.030 ns
clk_scan in shift mode at ss                3.487, 0.574 ns              3.386, 0.529 ns
clk_scan in shift mode at ff                1.248, 0.226 ns              1.221, 0.219 ns
Setup at ss (sign-off)                      +1.248 ns                    +1.259 ns
Hold and removal, all modes and corners     +0.130 ns                    +0.013 ns (removal, shift, ff)
Global route overflow, edges short          R14: 2,374 tracks, 61 short  2,688 tracks, 0 short, trunk
                                            until the feeds' spacing     rules kept
                                            was given up
Static IR drop, worst rail (estimate)       0.29% (5.13 mV)              0.31% (5.59 mV)
==========================================  ===========================  ===========================

Release 1.1's layout is an ECO on R14's route, so its global route is R14's.

Not run or left open
--------------------

- Scan capture and fault coverage are still not simulated, as in release 1.1.
