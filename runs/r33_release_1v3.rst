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
N      copies within 60 um                                         trees later again: clk_scan 3.616 ns, skew 0.643 ns
O      copies of 10 within 85 um                                   sign-off's clocks pass; own report: every skew
                                                                   within 0.456 ns, clk_bb 3.370 ns; sign-off found one
                                                                   input net at 1.006 ns of slew where the flow has
                                                                   0.913 ns (a hold delay cell on reg_addr[5] with
                                                                   three antenna diodes)
P      rounds repair every slew above 0.95 ns                      the flow saw no pin above 0.95 ns; no round ran
Q      rounds repair every slew above 0.88 ns (R33)                one round; sign-off's frozen, electrical, slack and
                                                                   clocks pass; 80.77 mW
=====  ==========================================================  =====================================================

The gated banks needed a clock tree of their own kind. With each gate one level above its own leaf
buffers, as release 1.2 builds its tap-bank gates, the gated registers came last in both trees (trial
B), and with the leaf buffers moved to their groups the gate drove long wires (B1, B2). A copy of the
gate for each group of registers, standing in for that group's leaf buffer, gave trees as early as the
ungated ones (B3, B4), but then the copies set the window: at 20 registers a copy is slower than a
clkbuf_8 leaf (C), leaves near the root stayed early at their smallest size (D), and the copies' wires
decided the clock slew at tt (K, M). The final tree pads early leaves and copies up to the balance
window, keeps release 1.2's clkbuf_16 leaves below the tap-bank gates and the FIR history gate, and
copies every other gate for each 10 registers within 85 um; smaller copies made the trees later (L, N).

Two kinds of slew miss survived the repair rounds. Nets between a driver in the weight channel and a
load across the lower weight row were routed 2.4 to 3.5 mm round the row; a scripted step puts a
buffer halfway along each, which legalization places in the 60 um gap between the SRAMs (I, J). One
input net, a hold delay cell on reg_addr[5] with three antenna diodes, read 0.913 ns in the flow and
1.006 ns in sign-off; the rounds now repair every pin above 0.88 ns (O to Q).

Release 1.2's removal margin came from its repair stage running no round once the first measurement
met hold. The stage now runs a round whenever hold or removal in either mode is under 80 ps; in R33
the first measurement gave +0.093 ns in shift and +0.095 ns in functional mode on the flow's own
figures, one round took them to +0.135 and +0.142 ns, and sign-off's worst removal in shift mode at ff
is +0.142 ns, against +0.013 ns in R28.

Each measure against the layout
-------------------------------

From ``runs/power_breakdown_r28.rst`` and ``runs/power_breakdown_r33.rst``. The SRAM figures rest on
typical-only views, so every figure here is an estimate.

================================================  =============  ================================================
Measure                                           Estimate (mW)  R33 (mW)
================================================  =============  ================================================
smp banks gated                                   2.4 to 2.9     3.33: smp registers with an enable or behind a
                                                                 gate 6.61 to 3.28 (2,761 flops, 1.14 uW each
                                                                 behind a gate)
bb banks gated                                    1.0 to 1.3     1.60: bb registers with an enable 2.69 to 1.09
                                                                 (973 of them at 1.04 uW)
Hold multiplexers out                             0.3 to 0.6     1.97: other combinational logic 8.26 to 6.75,
                                                                 MAC array logic 9.58 to 9.12
Leaf buffers clkbuf_8, gate copies as leaves      1.0 to 1.5     0.54: clock buffers 12.85 to 10.84, bank gates
                                                                 and their 394 copies 0.18 to 1.65
Cells sized down above 0.9 ns                     0 to 0.5       0: the recovery pass changed no cell
Total                                             4.7 to 6.8     7.32 (88.09 to 80.77 mW)
================================================  =============  ================================================

The gate copies took most of what the smaller leaves saved, since each copy's clock pin toggles in
every cycle. The hold multiplexers and the enable logic behind them saved more than estimated, because
their select nets fanned out to every bit of a bank.

Before and after
----------------

Release 1.2's figures are R28's as sign-off measured them in R32, and release 1.3's are R33's layout as
sign-off measured it in R35 and R36 (the same final DEF, rebuilt from a clean checkout). The clock
report rows are ``make v1.2-clock-report`` and ``make v1.3-clock-report`` on R35's rebuilt layouts, the
unit rows ``runs/power_breakdown_r28.rst`` and ``runs/power_breakdown_r33.rst``. Power and IR drop rest
on the SRAMs' typical-only views and are estimates.

==================================  ========================  ========================
Figure                              Release 1.2 (R28)         Release 1.3 (R33)
==================================  ========================  ========================
Power, sustained workload           88.09 mW                  80.77 mW
Clock, sequential, combinational    13.05, 18.46, 18.09 mW    12.52, 13.63, 16.13 mW
MAC array, FIR other                15.83, 3.85 mW            15.49, 2.27 mW
Tap bank, replica, smp other        3.29, 4.04, 1.11 mW       3.27, 3.15, 0.37 mW
FIFO, tone, bb other, control       1.32, 3.19, 2.26, 0.73    0.43, 1.69, 1.62, 0.56
                                    mW                        mW
Clock tree, spares, SRAMs           13.06, 0.93, 2.49 mW      12.52, 0.92, 2.49 mW
                                    (+36 mW fixed)            (+36 mW fixed)
Synthesized cells, registers        33,807, 5,706             32,398, 5,711
Clock gates, synthesis and final    42 and 42                 99 and 396 (297 copies)
Cell area, wire length              483,265 um2, 2.868 m      477,424 um2, 2.924 m
Setup at ss, func and shift         +1.259, +6.902 ns         +1.498, +7.816 ns
Hold or removal, func ss, ff        +0.469, +0.133 ns         +0.508, +0.129 ns
Hold or removal, shift ss, ff       +0.061, +0.013 ns         +0.597, +0.142 ns
clk_smp at ss (own report)          2.698 to 3.155 ns,        2.759 to 3.210 ns,
                                    0.458 ns                  0.452 ns
clk_bb at ss (own report)           2.845 to 3.194 ns,        2.929 to 3.378 ns,
                                    0.349 ns                  0.449 ns
clk_aon at ss (own report)          2.042 to 2.072 ns,        2.308 to 2.422 ns,
                                    0.030 ns                  0.114 ns
clk_scan in shift at ss             3.386 ns, skew 0.529 ns   3.276 ns, skew 0.452 ns
Clock slew at tt (sign-off)         129 ps                    148 ps
Static IR drop, VDD                 0.31% (5.6 mV)            0.28% (5.07 mV)
Spare flops (smp, bb, aon)          184, 108, 24              192, 92, 20
Spare reach on the final layout     bb cell at 241 um, fault  no fault, farthest 179 um
Delay cells among the spares        none                      one in each of 76 groups
==================================  ========================  ========================

The bb tree is later than release 1.2's by 184 ps at its latest register. On that path the trunk from
the clk_bb pin reaches the root mux's output at 1.130 ns in both releases, the level-1 buffer switches
86 ps later under more leaves, and the gate copy into 8 registers takes 0.453 ns where release 1.2's
latest leaf, an SRAM gate, took 0.356 ns (``scripts/bb_trunk_probe.tcl`` on both of R35's layouts). A
clkbuf_16 repeater on the 1.5 mm trunk, tried by the same probe at a third, half and two thirds of its
length, made the latest register 0.24 to 0.33 ns later on placement estimates.

Proof of the final netlist
--------------------------

The project's proof of the final netlist against release 1.3's RTL (``make v1.3-equiv-final``) was
undecided in R37. The equivalence checker used up its budget at 2,320 s there and at 2,599 s in a second
run, and found neither a relation between the registers nor a difference. The same job proved the
globally placed netlist in 18 s and release 1.2's final netlist in 17 s, so the cause lay in what the
clock tree adds. That is the 297 bank-gate copies, behind which the registers no longer sit behind the
gate that the RTL names. Two trials by hand failed. With the clock gates read as enables the checker was
still undecided at 660 s, and with registers paired one to one and copied gates accepted it stopped on
698 registers without a partner (spare flops and lockup latches).

The recipe now merges every copy back into its original before the proof (``scripts/merge_gate_copies.py``).
A copy is found by its name (``<gate>_copy<n>``, as the clock tree stage writes it). The step checks that
it has the original's clock gate function in the Liberty and that its CLK, GATE and SCE pins come from
the original's nets through buffers and an even number of inverters. It then moves the copy's loads to
the original's output, drops the copy and writes the netlist for the proof. Any copy that differs, or
that has no original, stops the proof. The step assumes only what the Liberty functions of the buffers,
inverters and gates state. A copy and its original take the same latch input whenever their clock is
low, so they can disagree only in the first high phase after power-up, which leaves the registers in a
state that a power-up could also give. A copy that the tree stage named otherwise would stay in the
netlist and leave the proof undecided, not passed.

::

    GATE COPIES u_bb.u_bin_count_gate.u_cell: 5 copies, 24 loads moved
    GATE COPIES PASS: 297 copies of 53 gates merged into their originals

The bad case (``make v1.3-equiv-final-bad``) gives the first copy the enable of another bank's gate in a
copy of the final netlist, and the proof must stop on that copy's GATE and nothing else::

    gate-copy-enable: u_bb.u_bin_count_gate.u_cell_copy0 takes the enable of u_bb.u_bin_gate.u_cell
    GATE COPIES FAIL u_bb.u_bin_count_gate.u_cell_copy0: GATE from !_02299_, original's from u_bb.bin_delivered
    GATE COPIES FAIL: 1 of 297 copies differ from their original, no netlist written

A copy on the other domain's clock and a copy renamed away from its original, tried by hand, stopped the
step in the same way. As a cross-check by another route, the checker proved the final netlist with its
copies in place equal to the globally placed netlist in 2 s, with registers paired and copied gates
accepted, and the placed netlist is proved against the RTL by ``make v1.3-equiv``.

Every proof below ran alone, one after the other, with 8 threads and the budget now set to 1,200 s, and
with the layouts marked old (make's ``-o``) so that none was rebuilt. The machine was shared with other
work, at a load average of 4 to 5. The times are the whole make rule, and in brackets the checker's own
part. The job now stands in a make include of its own, so that later changes to it leave the synthesis
stamp alone, but the move itself changes that stamp once, and the next build of each release runs
synthesis again.

==============================  ============================  =========================
Proof                           Before                        After
==============================  ============================  =========================
``v1.3-equiv-final``            undecided at 2,320 s (R37)    pass, 29 s (15 s)
``v1.3-equiv-final-bad``        none                          stops on the copy, 14 s
``v1.3-equiv-synth``            pass, 17 s (R37)              pass, 22 s (16 s)
``v1.3-equiv`` (placed)         pass, 18 s (CI)               pass, 25 s (16 s)
``v1.2-equiv-final``            pass, 17 s (R37)              pass, 35 s (18 s)
``v1.2-equiv-synth``            pass (R37)                    pass, 25 s (17 s)
``v1.2-equiv`` (placed)         pass (CI)                     pass, 23 s (16 s)
``equiv-1.2.1-final``           pass (R30)                    pass, 51 s (36 s)
``equiv-1.2.1-synth``           pass (R30)                    pass, 24 s (16 s)
``equiv-final`` (1.0)           not recorded                  pass, 30 s (17 s)
``equiv-synth`` (1.0)           not recorded                  pass, 24 s (17 s)
``equiv`` (1.0, placed)         pass (CI)                     pass, 24 s (16 s)
``compact-equiv`` (placed)      pass (CI)                     pass, 23 s (17 s)
==============================  ============================  =========================

In every proof but release 1.3's final one, the netlist came out of the merge step byte for byte as it
went in. The Makefile has no proof of release 1.1's or the derivative's final netlist, so none was run.
``make v1.3-checks`` and ``make signoff`` were not run, so the bad case has not yet run inside them.

Open
----

- clk_bb's insertion delay, 3.378 ns at ss, is 28 ps into the 50 ps room below 3.40 ns that the
  release asks of the project's clock report (row ``v1.3-clock-report`` of ``signoff/pending``).
- The clock slew at tt, 148 ps against 150 ps, and the power margin, 1.2 mW under 82.0 mW, are thin.
- The spare flops stay on the functional clock (trial A), so they draw 0.92 mW.

Sign-off
--------

R35 and R37 rebuilt this layout from clean checkouts with byte-identical final DEFs. R36 recorded its
figures (``SIGNOFF PASS``, 30 checks), and R37 gave ``SIGNOFF PASS`` with ``--release`` (31 checks;
``signoff/r37_v1.3_checks.txt`` holds its project checks).
