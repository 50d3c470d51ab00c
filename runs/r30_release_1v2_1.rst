R30 and R31: release 1.2.1, the first metal-only revision
=========================================================

Release 1.2.1 defines the X slot overrun and lag of the tone canceller (doc/release_1v2_1.rst) and sets
METAL_REV to 1, as a rewiring of release 1.2's final database (R28). Every layout below starts from R28's
DEF and only rewires. No cell is added, removed, moved or resized, and the components, pins and power
grid of each final DEF are byte-identical to R28's.

.. image:: release_1v2_1.png

The picture frames the spare groups in use in green and the spare diode in yellow, and draws the wiring
of the changed nets in red, over release 1.2.1's metal (``make runs/release_1v2_1.png``, R30).

Cell-level patch
----------------

The first patch (trials A and B) was 46 cells in four groups. The plan review then moved the count's ends to
-4 and 11 and judged each symbol with the SYM_DELAY its slot was taken with (M8 and M9 of
doc/design_review.rst). The final patch reads that SYM_DELAY as ``receive_symbol - issue_slot`` from nets
of R28, so it needs no register of its own, and it has 5 flops and 55 gates (doc/release_1v2_1.rst). It
matches the RTL in all 524,288 cases of ``make check-patch-logic``.

R30's assignment (``build/v1.2.1/layout/assignment.txt``) takes cells from six of the seven groups within
reach:

=====  =================  =====  ================================================================
Group  Place (um)         Cells  Patch cells
=====  =================  =====  ================================================================
1      1,406, 955         12     transmit start, slot valid at the first bin, BB_TX_BAD term,
                                 issue_slot[0], counter bit 2
24     1,580, 919         9      active terms of the bin, SYM_DELAY bit 0 and borrow, carries
                                 and sum bit 1; one spare diode
16     1,255, 917         13     counter bit 3, count event, S >= 4, the transmit flag
15     1,722, 944         7      the lag and overrun tests
17     1,156, 854         8      counter bit 1, count direction and toggles
22     1,229, 737         11     counter bit 0, held-count decode and count enable
=====  =================  =====  ================================================================

Four of its 82 charged nets pass their limit by up to 51 um (``transmit_start``, 379 um against 328 um,
and three by 2 to 5 um); sign-off's electrical check passes on all of them. The slack at ss of the paths
that the patch cuts into, on extracted wires, and of the spare flops' inputs:

================================================  ===========  ===========
Path through                                      R28 (ns)     R30 (ns)
================================================  ===========  ===========
``_31691_/A2`` (slot valid at the first bin)      11.37        2.47
``_31696_/C`` (active terms of a bin)             11.27        3.52
``u_bb.slot_current_valid`` D                     6.96         6.08
``u_bb.transmit_bad`` D                           15.08        13.90
worst spare flop D (``spare_bb_01_flop3``)        --           3.65
================================================  ===========  ===========

clk_bb runs at 20 ns, so the tighter paths through the new compare logic still keep 2.47 ns.

Wiring attempts
---------------

=====  =========================================================  ==========================================
Trial  Change                                                     Result
=====  =========================================================  ==========================================
A      46 cells in groups 1, 24, 16 and 15, nearest free spare    70 changed nets, routed clean; 2 antenna
       of each type, then swaps                                   violations, one left after two diodes
B      annealed assignment, nets charged past a length, then      antennas clean; sign-off electrical: 41,
       past a limit for each driver type                          then 22 pins over the 1.0 ns slew at ss
                                                                  (nor2, xor2 and flops on 200 to 500 um)
C      plan review's RTL (57 cells), limits by driver type,       19 to 26 nets over their limits, one
       seven groups                                               antenna violation left after 3 diodes
D      assignment in Python from the Liberty drive, tie-low       8 pins over the slew limit, all on
       muxes for weak gates, issue_slot derivation                ``net1166``, an inv_1 of R28 tapped twice
E      its own inverter of ``receive_symbol[0]``                  electrical passes; sign-off's rtl check
                                                                  fails on ``u_bb.lead_2``
R30    patch nets named apart from RTL values                     90 changed nets; every sign-off check
                                                                  passes but the frozen li1 item
=====  =========================================================  ==========================================

Every attempt changed mcon, met1, via, met2, via2 and met3 only. In trial A the router's antenna cure
replaced two fill cells with two buf_1 loads (``antload1``, ``antload2``) and three smaller fill cells,
which the DEF splice refused, since the components differed. From then on the router is told to leave antennas to the
stage, which gives a violating net a spare diode and routes it again. The nearest diode did not cure a
320 um met3 run in trial A: two diodes raised the allowed side-area ratio from 3,022 to 3,196, against 3,890.
Shorter nets were the cure, and R30 needed one round with one diode (``u_bb.sum_0``, ``spare_bb_24_diode_3``,
7 um from its gate).

In trial E sign-off's rtl check failed on 16 registers and one reset, ``u_bb.lead_2``. The buffer of
``lead_code[2]`` had been named ``u_bb.lead_2``, which sign-off pairs with the RTL's ``lead[2]``, the
inverted bit. Named ``lead_code_2_b``, R30 passes the rtl check (906 of 17,723 compare points on random
cycles, as release 1.2 has 904).

Hold margin of release 1.2
--------------------------

Release 1.2's worst removal is rst_n to ``u_smp_por_sync.stages_q[2]`` in shift mode at ff, +13 ps in R28
where R17 had +263 ps on the same check (R17's worst hold of any kind was +130 ps). Both paths are timed
from the input delay at the reference register's clock pin to the synchronizer's RESET_B, against the
synchronizer's clock on the padded branch of the smp root:

=================================================  ===========  ===========
Sign-off, shift, ff                                R17 (ns)     R28 (ns)
=================================================  ===========  ===========
Clock at the reference register (input delay)      1.126        1.090
rst_n to RESET_B                                   0.736        0.416
Data arrival                                       1.862        1.506
Clock at the synchronizer                          1.327        1.224
Uncertainty and removal time                       0.272        0.268
Slack                                              +0.263       +0.013
=================================================  ===========  ===========

The clock side is 67 ps better in R28. The difference is the rst_n branch: in R17 it passes four hold
buffers (``hold11479``, ``hold11514``, ``hold11559`` and ``hold10338``, 0.28 ns), in R28 two
(``hold11550``, ``hold11551``, 0.11 ns). The first three of R17's are not in release 1.0's netlist: release
1.1's ECO added them, in the repair round that its 866 slew misses started, whose shift-mode hold repair
pads narrowly met endpoints. The repair stage of a full layout runs its rounds only when its first
measurement finds a miss, and R28's found none (``ECO round0 shift setup 6.790 ns, hold 0.007 ns,
electrical misses 0``), so its shift-mode hold repair and margin never ran; the route stage repairs hold
in functional mode only. The flow's own view with both corners loaded gives +7 ps on this path, close to
sign-off's, so the corner mixing of a multi-corner session does not hide it.

Release 1.2.1 changes no clock net and no net of the rst_n tree. R30's removal in shift mode at ff is
+13 ps on the same path, and its worst hold of any kind the same.

Sign-off
--------

Trial E's sign-off also failed the design check, with 13 bench runs against the locked 12. The short
symbols run now goes on to the slot pairing test in the same simulation, after checking that the rule
never acted in its own traffic, and the runs are 12 again.

R30 is ``signoff run signoff/fordyce_ec_1v2_1.toml --record`` on the final layout (commit a3969fd, whose
message calls it R34, a number given up when the trials were named A to E). Its only failing item is
the frozen check's li1 layer, which stays open in signoff/pending: sign-off files each L1M1_PR via under
li1, so the 83 pins that the revision connects or disconnects count as li1 changes, although the mask
comparison finds the li1 mask unchanged:

.. include:: signoff/r30_v1.2.1_signoff.txt
   :literal:

Changed masks (``build/v1.2.1/views/fordyce_ec_masks.rst``):

.. include:: signoff/r30_v1.2.1_masks.txt
   :literal:

R31: all five releases from a clean checkout
--------------------------------------------

R31 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean checkout at a3969fd with an empty
build folder (135 minutes). It rebuilt releases 1.0, 1.1, 1.2, the compact derivative and 1.2.1, and
every final DEF was byte-identical to its reference: R14's, R17's, R21's, R28's and R30's. Sign-off gave
``SIGNOFF PASS`` on the first four configurations. On release 1.2.1 it passed 31 checks, and
``--release`` turned the pending li1 row into a failure, so its verdict is ``SIGNOFF FAIL``, with frozen
the only failed check:

.. include:: signoff/r31_signoff_verdicts.txt
   :literal:

Every project check of the five layouts passed, and each bad case failed as it should. The proofs of
1.2.1's synthesized and final netlists against its RTL ended with no difference found. The floorplan
check of 1.2.1 fails the bb spread on one gate, as release 1.2's final layout does (README, known limits),
and the check that compares the two lists of failures passed. Release 1.2.1's own checks:

.. include:: signoff/r31_v1.2.1_checks.txt
   :literal:

The frozen check alone was run again on R31's layout with the same sign-off version (``--only frozen``)
and found the same 83 li1 changes; the pending row stays.

Other mutant draws
------------------

Sign-off's own draw on 1.2.1's RTL holds no mutant in the slot pairing logic, and its survivors are the
five of release 1.1 and 1.2. As a probe, three more draws were run (``signoff run
signoff/fordyce_ec_1v2_1.toml --only mutants --seed N``, N = 2, 3, 4, on R30's sources). Their three
mutants in the slot pairing logic (``transmit_tone == '0`` stuck at 1, ``lead_code`` never reset, and the
increment's condition inverted) were all caught. They left 21 survivors in older logic, and draw 4
catches 25 of its 30 general mutants, under the bar:

* draw 2: ``ec_seq.sv:110`` constant bit in the stop request, ``ec_sync.sv:14`` the mains crossing's
  second stage inverted, ``ec_tone.sv:363`` and ``:364`` the hazard's region compares stuck at 1,
  ``ec_bb.sv:181`` bit 7 of the tone counter's increment inverted, ``ec_regs.sv:300`` the forward target
  compare stuck at 1, ``ec_regs.sv:318`` a bit of ``kind_q``;
* draw 3: ``ec_seq.sv:98`` ``ready_q`` stuck at 1, ``ec_replica.sv:47`` an old sign bit stuck at 1,
  ``ec_reset_sync.sv:20`` ``test_mode`` inverted, ``ec_seq.sv:52`` ``clk_good_q`` stuck at 1,
  ``ec_tap_bank.sv:29`` the load stuck at 1, ``ec_smp.sv:350`` ``!clear_active_q`` stuck at 1;
* draw 4: ``ec_mains.sv:63`` a high bit of a length, ``ec_reset_sync.sv:20`` ``test_mode`` inverted,
  ``ec_sram_taps.sv:31`` the clock gate's enable, ``ec_clock_mux.sv:9`` the aon test clock,
  ``ec_bb.sv:555`` the tone macro's enable, ``ec_tone.sv:380`` the region mask, ``ec_regs.sv:222`` the
  target's ready flag, ``ec_smp.sv:403`` ``t_enable_q`` never reset.

The bench then gained checks for them (commits cc24f7c to b284945, in tb/fordyce_ec_tb.sv alone, for
every release). Thirteen of the 20 different survivors are now caught, and the seven others are listed
with the reason no run catches them in doc/specification.rst (Verification notes): an access forwarded
to bb that delays an smp load within the delivery window, the bb reset synchronizer's test_mode, the aon
test clock, a CLEAR start pulse during a running CLEAR, two macro enables and a read enable that change
only power, with the T enable's the same as an earlier listed survivor. The same three draws on the new
bench (1.2.1's RTL unchanged):

=====  ==================  ==================  ========================================
Draw   General, before     General, after      Control, before and after
=====  ==================  ==================  ========================================
2      28 of 30            30 of 30            15 to 19 of 20 (1 proved equivalent)
3      27 of 30            29 of 30            17 to 19 of 20
4      25 of 30 (83.3%)    26 of 30 (86.7%)    17 to 19 of 20 (1 proved equivalent)
=====  ==================  ==================  ========================================

The checks that catch them:

* restart runs: every stop of a running domain takes at least 7 clk_aon cycles, and every fall of
  pwr_*_stopped follows an edge that sampled stop_req low and clk_good high; bb stops requested at the
  edge that first sees pwr_bb_stopped low and again during the configuration load, and clk_good raised
  40 cycles after stop_req falls (the sequencer's count, ready and clk_good mutants);
* clear_bb_stops: REGION at exact counts from power-on and with REGION_LEN 6554, smp reads during a
  region load with bb stopped, and a CLEAR pending across a restart load (the mains crossing, a region
  threshold bit, the forward refusal and the update taken as a CLEAR);
* regions: bins of two regions back to back with the bin spacing checked, W2 read behind its write-backs,
  REP_DELAY 15 in traffic, and the swaps met at another sweep phase (the two hazard compares, the W busy
  mask, the oldest replica signs, a tap pair's load);
* symbols: a 540-tone transmit symbol, whose count wraps to 411 at the mutated bit (the tone counter).

In simulated time the regions run grows from 705 to 795 us on release 1.2.1 (release 1.0's from 523 to
629 us), the restart runs from 572 to 600 and 609 us, and the clear_bb_stops run from 2582 to 2642 us (measured before the branches were merged). The regions run also fails unless its three
window reads behind a write-back return data, since such a read may be refused and was then only noted.

R32: the new bench checks on all five releases
----------------------------------------------

R32 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean checkout at 92c42c3, with the
bench checks above and a bench that judges the count of weights used before they were known at every
power-on reset (135 minutes). Every final DEF was again byte-identical to its reference, the verdicts
were those of R31, and every project check passed:

.. include:: signoff/r32_signoff_verdicts.txt
   :literal:

On every configuration the bench passed 18 of 18 items and its gate simulations 24 of 24. Sign-off's
own mutant draw is unchanged (26 of 30 general and 19 of 20 control mutants caught, the same five
survivors), and line and branch coverage of release 1.2.1's RTL rose from 97.7% and 95.6% in R30 to
98.1% and 96.0% (1,039 of 1,059 lines, 434 of 452 branches).

Before and after
----------------

.. include:: signoff/r30_v1.2.1_compare.txt
   :literal:
