Release 1.2.1
=============

Release 1.2.1 is the first metal-only revision of release 1.2. It defines what the tone canceller does
when the transmit side runs too far ahead of the receive symbols or has not yet started the one that a
receive symbol needs, and it sets METAL_REV to 1. It is built on release 1.2's final database (R28) by
rewiring spare cells, so only the masks from mcon to met3 change.

The collision
-------------

The transmit side writes the tones of transmit symbol t into X slot t mod 4, and receive symbol r reads
slot (r - SYM_DELAY) mod 4, where it expects transmit symbol r - SYM_DELAY. Both symbol counters are two
bits wide. Once the transmit side is four symbols past that pair (an overrun), or has not yet started it
(a lag), the receive symbol reads another symbol's points. Releases 1.0 to 1.2 call the overrun's bins and
weights undefined and cancel a lagging symbol with whatever the slot holds. In both cases W of the current
region is adapted from a mismatched pair, and the error stays in W until it adapts out.

Rule
----

The canceller keeps a lead count L: transmit symbols started less receive symbols ended.

- A transmit symbol starts on the clk_bb edge that writes its tone 0 into X, at the end of the slot B
  cycle in which ``tone_pending`` is set and the tone counter is 0. That is the cycle after the tone
  transfer.
- A receive symbol ends on the edge at the end of the slot A cycle in which its last bin (last set)
  issues, the edge that advances the receive symbol counter.
- A start falls in slot B and an end in slot A, so they never meet on one edge.
- L runs from -4 to 11. At either end it stays put, whatever comes next, until a bb domain reset, which
  clears it to 0. A clk_bb stop and restart gives such a reset.

A receive symbol is judged with the SYM_DELAY that its first bin took, the switch point of the interface
for SYM_DELAY. Between symbols, and for the first bin itself, that is the field as written. With
S = L + that SYM_DELAY, taken in the cycle of each event:

- A bin that issues with S >= 5 (overrun) passes unchanged and adapts nothing.
- If S <= 0 (lag) when the first bin of a receive symbol issues, every bin of that symbol passes
  unchanged and adapts nothing.
- In a run in which neither of these acts, every output is release 1.2's, bit for bit. No port stalls
  for the rule in any case.
- BB_TX_BAD counts each transmit symbol that has other than 411 tones or that starts with S >= 4, once
  where both hold. It counts on the edge after the symbol's last tone is written, as before.

The rule depends only on symbol starts and ends, never on which tones were read, so short and long
symbols, TONE_EN, CLEAR and invalid slots do not move it. After a period in which only one side runs,
the count sits at an end, and the pairing stays lost until a bb domain reset.

The ends follow from the window. In legal traffic S is 1 to 4 at a first bin and at most 3 at a
transmit start, and a receive end can take S down to 0 before the next start, so L reaches -3 at
SYM_DELAY 3 and 4 at SYM_DELAY 0. At -4 every SYM_DELAY gives S <= -1, and at 5 and above every
SYM_DELAY gives S >= 5, so a held count keeps every bin passing and no legal sequence reaches an end.
We take the count up to 11 so that a lead that comes back from an overrun of up to eleven symbols is
tracked.

RTL
---

``eco/release_1v2_1/1_slot_pairing.patch`` changes ``rtl/ec_bb.sv`` and moves bit 0 of
``rtl/ec_metal_rev.sv`` to the HI pin. The count is held as L + 4 in four bits with bit 2 inverted
(``lead_code``), so that a clear gives L = 0, since the spare flops have a clear and no preset. The
SYM_DELAY that a receive symbol's slot was taken with is ``receive_symbol - issue_slot`` (mod 4), which is
the written field until the first bin issues and the latched one after, so it needs no register of its
own. A fifth register (``transmit_overrun``) holds, for the transmit symbol in progress, whether it
started with S >= 4. The overrun gates the bin's ``issue_active``, the lag gates the slot's valid flag as
the first bin takes it (``slot_first_valid``), and the transmit flag joins the BB_TX_BAD term.

Bench
-----

The RTL change and the model and bench change are patches in ``eco/release_1v2_1/``, applied after
release 1.2's patch to a copy in ``build/v1.2.1/src``. Release 1.2's sources and database stay as they
are.

- The model states the rule and counts how often it acts, and every run prints the counts. Every run but
  the directed one fails if the rule acts, so the existing runs show that they drive no overrun and no
  lag on 1.2.1's RTL and netlists.
- Every run takes ``+metal_rev=1``. The four-state check runs at ``+metal_rev=1`` too.
- The directed run ``+test=slot_pairing`` holds S at 5 and at 8 for eight receive symbols and more, holds
  L at 11 and at -4 through further starts and ends, holds S at 0 and below, steps a transmit start across
  4/5 and 1/0 at -2, 0 and +2 edges from the issue of a receive symbol's last bin for each SYM_DELAY from
  0 to 3, and changes SYM_DELAY from 0 to 3 and back over full slots with a standing lead. It also runs the
  legal start at SYM_DELAY 3 that takes L to -3 (which must not hold), a steady run at the tightest legal
  timing with no action, and SYM_DELAY writes inside a receive symbol at S = 5 and S = 4, with and without
  a transmit start in it. It reads BB_TX_BAD after each phase and W after each phase.
- On release 1.2's routed netlist the directed run must fail (``make v1.2.1-check-slot-pairing-bad``).
  Release 1.2 gets no pending row, since it stays signed off with the collision in its known limits.
- Five faults, each planted in the built copy of the RTL by ``tests/cases/slot_pairing_fault.py``, must
  fail the bench: the rule taken out, the start judged at the tone transfer, a count that saturates
  without holding, the low end at -3, and every bin judged with the written SYM_DELAY.

Cell-level patch
----------------

The logic is written as spare cells in ``flow/release_1v2_1/patch.tcl``, a table of cells by type with
the nets of release 1.2 that each one reads, and compared with the RTL over every count, flag and input,
start and end on one edge included, by ``scripts/check_patch_logic.py`` (524,288 cases, make
check-patch-logic). It reads these nets of R28, each free of via3 and met4:

==========================  ==========================================  ==============================
Signal                      Net in R28                                  Driver
==========================  ==========================================  ==============================
tone counter bits 0, 1      ``u_bb.transmit_tone[0]``, ``[1]``          sdfrtp_1
tone counter 2 to 8, and    ``_31136_``, ``_31137_`` (the zero test's   or4_1
tone_pending                two or4 terms)
receive end                 ``_03499_`` (issue and last)                and2_4
receive symbol counter      ``u_bb.receive_symbol[0]``, ``[1]``,        sdfrtp_1, inv_1
                            ``net9850`` (bit 1 inverted)
issue slot                  ``_01239_`` (bit 0 inverted), ``_01245_``   a21oi_1, a22o_1
slot valid at first bin     ``_00792_``, cut                            o22ai_1
active terms of the bin     ``_00797_``, cut                            and3_1
BB_TX_BAD term              ``_31165_`` and pin A2 of ``_59183_``, cut  inv_1, o31a_2
reset                       ``net6615``, a bb reset leaf                buf_12
==========================  ==========================================  ==============================

The patch is 5 flops and 55 gates:

==========  =====  ==============================================================
Cell        Count  Use
==========  =====  ==============================================================
sdfrtp_1    5      ``lead_code[3:0]``, ``transmit_overrun``
buf_4       4      the count's bits to the logic of every group
mux2_2      23     next state of each flop (the hold muxes), count direction,
                   SYM_DELAY and the carries of S, and AND and OR terms where the
                   driver must be strong or the late signal must take the data
                   input; three of them take the group's tie-low net
nand2_2     7      held-count decode, toggle chain, S >= 4 and S >= 5
nor2_2      5      transmit start, held-count decode, S >= 5
and2_2      3      transmit start, carries of S
or2_2       5      held-count decode, count event, sum of S, BB_TX_BAD term
inv_2       6      complements of the count, issue_slot[0] and receive_symbol[0]
xor2_2      2      SYM_DELAY bit 1 and the sum bit 1
==========  =====  ==============================================================

Each single-stage nor2 and xor2 drives one load, and each tap of a weak driver adds one pin.

Where each cell goes is left to ``scripts/assign_spares.py``, which anneals the assignment to the spares of
the seven bb groups nearest the symbol logic (1, 24, 16, 15, 17, 22 and 4, within 500 um of it) from eight
seeds and keeps the best. A net is charged its half-perimeter and twenty times the length by which it
passes what its driver reaches at ss within the 1.0 ns slew limit: the load from the slow Liberty at a
0.3 ns input edge, with 15% kept back, 3 fF a pin and 0.27 fF for each um of half-perimeter (measured on
the first layouts). A net of release 1.2 that the patch taps is charged against its own driver in the
same way. A nor2 or xor2 then reaches about 150 um with one load, a mux2 about 370 um, and a buf_4 about
700 um, and the groups lie 150 to 200 um apart. The spare flops take ``net6615`` as RESET_B and keep
their clock and scan connections. No spare clock gate is used.

clk_bb runs at 20 ns, and the new paths are at most ten cells deep. The slack at ss is given in the run
record, before and after.

Layout
------

A script on R28's final DEF that only rewires: no cell added, removed, moved or resized, fill included
(``flow/metal_eco.tcl``). In a session read from the DEF every net whose connections do not change is made
special, with its wires, vias and patches as special shapes, so that the router treats it as fixed. The
changed nets, which are the cut and tapped nets, the spare cells' nets, their tie nets, the reset leaf
and the revision bit, are routed with met3 as the top layer, and ``scripts/splice_def.py`` writes their
wiring and connections into R28's DEF. METAL_REV bit 0 moves from the LO to the HI pin of
``u_regs.u_metal_rev.u_tie_0``. Every changed net that existed in R28 is checked free of via3 and met4
before it is touched.

The router's own antenna cure would put new diodes or buffers in place of fill, so it is left out. A net
that breaks a rule gets the free spare diode nearest its gate, and only that net is routed again, in a
round of its own (``flow/metal_diodes.tcl``), up to three rounds.

The finishing stage of every release then writes the netlists, parasitics and reports. Its fill step
finds no free site.

Targets:

- only mcon, met1, via, met2, via2 and met3 change; li1, via3, met4, via4 and met5 keep every shape;
- the rerouted nets are exactly the changed nets;
- no clock net or reset net moves, except the reset leaf that the spare flops join;
- sign-off in both modes at both corners, with release 1.2's own checks.

Checks
------

- ``signoff/fordyce_ec_1v2_1.toml`` includes the locked limits, runs the bench on 1.2.1's RTL and its
  synthesized and final netlists, and has a ``[frozen]`` table that starts from R28's DEF and keeps base
  layers, pins, pin order, outline and clock tree, and the layers li1, via3, met4, via4 and met5, with
  goals of no cell added, removed, moved or resized and nets_rerouted at the changed-net count. Sign-off
  files each L1M1_PR via (the mcon cut with its li1 and met1 pads) under li1, so every pin that the
  revision connects counts as an li1 change although the li1 mask does not change. That item stays open
  in signoff/pending, and the mask comparison below stands in for it.
- The equivalence of the synthesized and the final netlist with 1.2.1's RTL.
- Release 1.2's own checks on the new layout: the clock report at ss and ff in both modes against
  3.40 ns and 0.55 ns, four-state at ``+metal_rev=1``, latency, root gate, scan shift through the eight
  chains, exceptions and views against flat timing.
- The floorplan and scan check of release 1.2 on the final layouts of both releases, which must fail
  exactly the same items, with the spares that the layout record lists in use and every other spare idle.
- The METAL_REV trace with each bit on its expected pin (bit 0 on HI, bits 1 to 7 on LO), with bad
  cases of a folded field and of bit 0 on the other pin.
- The nets whose wiring or connections differ from R28's must be exactly the changed nets, and every
  clock and reset net's wiring and connections must equal R28's, except the reset leaf.
- The list of changed masks for the hand-off, from a layer-by-layer comparison of release 1.2's and
  1.2.1's GDS (``scripts/mask_diff.py``), in which every base layer and li1, via3, met4, via4 and met5
  must be unchanged. It fails on a GDS with one cell moved by a site.

Names: ``build/v1.2.1/``, ``make release-1.2.1``, ``make views-1.2.1`` (with the spare list and the
changed masks), ``make v1.2.1-checks``; ``make views`` writes the newest release's views and
``make signoff`` signs off all five configurations.
