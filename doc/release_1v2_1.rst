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
- L runs from -3 to 12. At either end it stays put, whatever comes next, until a bb domain reset, which
  clears it to 0. A clk_bb stop and restart gives such a reset.

With S = L + SYM_DELAY taken in the cycle of each event:

- A bin that issues with S >= 5 (overrun) passes unchanged and adapts nothing.
- If S <= 0 (lag) when the first bin of a receive symbol issues, every bin of that symbol passes
  unchanged and adapts nothing.
- For S from 1 to 4 every output is release 1.2's, bit for bit. No port stalls for the rule in any case.
- BB_TX_BAD counts each transmit symbol that has other than 411 tones or that starts with S >= 4, once
  where both hold. It counts on the edge after the symbol's last tone is written, as before.

The rule depends only on symbol starts and ends, never on which tones were read, so short and long
symbols, TONE_EN, CLEAR, invalid slots and a lowered SYM_DELAY do not move it. A SYM_DELAY write between
symbols is judged at once. After a period in which only one side runs, the count sits at an end, and the
pairing stays lost until a bb domain reset.

The ends follow from the window. At -3 every SYM_DELAY gives S <= 0, and at 5 and above every SYM_DELAY
gives S >= 5, so a held count keeps every bin passing. We take the count up to 12 so that a lead that
comes back from an overrun of up to twelve symbols is tracked.

RTL
---

``eco/release_1v2_1/1_slot_pairing.patch`` changes ``rtl/ec_bb.sv`` and moves bit 0 of
``rtl/ec_metal_rev.sv`` to the HI pin. The count is held as L + 3 in four bits with the two low bits
inverted (``lead_code``), so that a clear gives L = 0, since the spare flops have a clear and no preset.
A fifth register (``transmit_overrun``) holds, for the transmit symbol in progress, whether it started
with S >= 4. The overrun gates the bin's ``issue_active``, the lag gates the slot's valid flag as the
first bin takes it (``slot_first_valid``), and the transmit flag joins the BB_TX_BAD term.

Bench
-----

The RTL change, the model change and the bench change are patches in ``eco/release_1v2_1/``, applied
after release 1.2's patch to a copy in ``build/v1.2.1/src``. Release 1.2's sources and database stay as
they are.

- The model states the rule and counts how often it acts. Every existing run must pass on 1.2.1's RTL
  and final netlist with the rule never acting. A run that makes it act drives an overrun or a lag, and
  the record says which.
- A directed run holds S at 5 and at 8 for at least eight receive symbols, holds it at 0 and below, steps
  across 4/5 and 1/0 in the slot pair of a receive symbol's last bin and in the next, for each SYM_DELAY
  from 0 to 3, and changes SYM_DELAY from 0 to 3 and back over full slots. It reads BB_TX_BAD after each
  phase. On release 1.2's routed netlist the same run must fail.
- The bench and the four-state check run at ``+metal_rev=1`` on 1.2.1.
- Faults that must each fail the bench: the rule taken out (release 1.2's behaviour), the overrun judged
  one slot early at the tone transfer, and a count that saturates without holding.
- Coverage and mutants on 1.2.1's RTL; a survivor in the new logic gets a better test.

Cell-level patch
----------------

The logic is derived as cells before any layout and checked against the RTL by an exhaustive comparison
of the next state and the gated signals over every count, flag and input value (63,488 cases).
It taps only nets that release 1.2 already has:

==========================  ==================================  ===========================
Signal                      Net in R28                          Layers in R28
==========================  ==================================  ===========================
tone counter bits 0, 1      ``u_bb.transmit_tone[0]``, ``[1]``  li1, met1, met2
tone counter 2 to 8, and    ``_31136_``, ``_31137_`` (the       li1, met1, met2
tone_pending                zero test's two or4 terms)
receive end                 ``_03499_`` (issue and last)        up to met3
last tone written           ``_03504_``                         li1, met1
SYM_DELAY                   ``u_bb.symbol_delay[0]``, ``[1]``   li1, met1, met2
slot valid at first bin     ``_00792_`` (cut)                   li1, met1, met2
active terms of the bin     ``_00797_`` (cut)                   li1, met1, met2
BB_TX_BAD term              ``_31166_`` (cut)                   up to met3
reset                       ``net6615``, a bb reset leaf        li1, met1, met2
==========================  ==================================  ===========================

None of them has a via3 or met4 shape. The patch is 5 flops and 41 gates:

==========  =====  =============================================================
Cell        Count  Use
==========  =====  =============================================================
sdfrtp_1    5      ``lead_code[3:0]``, ``transmit_overrun``
mux2_2      14     next state of each flop (the hold muxes), count direction,
                   carries of S, and four two-input AND and OR terms on the
                   cut nets, where the late signal takes the data input
nand2_2     7      held-count decode, toggle chain, S >= 4
nor2_2      7      transmit start, held-count decode, enable, toggle chain
and2_2      4      transmit start, carry, S >= 5, BB_TX_BAD term
or2_2       4      held-count decode, carry
inv_2       4      complements of the count
xor2_2      1      carry of S
==========  =====  =============================================================

The bb groups nearest the symbol logic are groups 1, 24, 16 and 15, 48 to 278 um from its centre
(about x = 1,450 um, y = 945 um). Four groups hold 16 flops, 16 mux2, 8 nand2, 8 nor2, 4 and2, 4 or2,
8 inv and 4 xor2, so the patch fits in them with one nand2, one nor2, two mux2 and 3 xor2 to spare.
Each cell is taken from the nearest group that has one of its type free. The spare flops take
``net6615`` as RESET_B and keep their clock and scan connections. No spare clock gate is used.

clk_bb runs at 20 ns. The longest new path (tone counter to the flop's hold mux) is eight cells deep, and
the cut nets' existing paths gain one mux2 each. Their slack at ss before and after the rewiring is given
in the run record.

Layout
------

A script on R28's final database that only rewires: no cell added, removed, moved or resized, fill
included. In a session read from R28's DEF, every net whose connections do not change is made special
with its shapes as special wires, so the router treats it as fixed. The changed nets (the cut and tapped
nets, the spare cells' nets, the reset leaf and the revision bit) are routed with met3 as the top layer,
and their wiring is spliced into R28's DEF with the new connections. METAL_REV bit 0 moves from the LO
to the HI pin of ``u_regs.u_metal_rev.u_tie_0``. Antenna repair uses the groups' spare diodes.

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
  goals of no cell added, removed, moved or resized and nets_rerouted at the changed-net count.
- The equivalence of the final netlist with 1.2.1's RTL.
- Release 1.2's own checks on the new layout: the clock report at ss and ff in both modes against
  3.40 ns and 0.55 ns, four-state at ``+metal_rev=1``, latency, root gate, scan shift through the eight
  chains, exceptions, views against flat timing, and the floorplan and scan check with the spares in use
  counted.
- The METAL_REV trace with each bit on its expected pin (bit 0 on HI, bits 1 to 7 on LO), which fails on
  a netlist with bit 0 still on LO.
- A comparison of every clock and reset net's wiring with R28's.
- The list of changed masks for the hand-off, from a layer-by-layer comparison of release 1.2's and
  1.2.1's GDS, in which every base layer must be unchanged; it fails on a GDS with one cell moved.

Names: ``build/v1.2.1/``, ``make release-1.2.1``, ``make views-1.2.1``; ``make views`` writes the
newest release's views and ``make signoff`` signs off all five configurations.
