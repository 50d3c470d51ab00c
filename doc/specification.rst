Fordyce-EC specification
========================

Fordyce-EC is the hybrid echo canceller of a full-duplex broadband power-line
modem (2 to 12 MHz band, 25 Msps, 1024-point FFT, 411 tones). It removes the
modem's own transmit echo in three stages, each adapting on what the stage
before it leaves:

* the replica filter, an 8-tap sign-data LMS filter over the transmit words
  whose 10-bit replica word the AFE subtracts ahead of its ADC;
* the FIR, a FIR_TAPS-tap sign-data LMS filter over the 10-bit transmit
  history whose estimate is subtracted from every 12-bit ADC word;
* the tone canceller, one complex weight per tone after the baseband FFT,
  adapted once per symbol.

Echo changes over the mains half-cycle, so every stage keeps a coefficient
set for each of six mains regions. The block is one flat level,
``fordyce_ec``, in sky130hd with nine SRAMs and three mutually asynchronous
clocks. Ports, registers and protocols are given in :doc:`interface`.
Floorplan and power grid are derived in :doc:`floorplan`, the compact
derivative, release 1.1 in a 65% outline, in :doc:`compact`, release 1.2,
the production layout with spare cells and the revision field, in
:doc:`release_1v2`, its first metal-only revision, release 1.2.1, in
:doc:`release_1v2_1`, release 1.3, the power-recovery release with
release 1.2.1's function, in :doc:`release_1v3`, and the plan of release 1.4,
release 1.3's function at 90 MHz, in :doc:`release_1v4`.

Units and domains
-----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Replica filter
     - ``ec_replica``
     - clk_smp
     - 8-tap filter over transmit words, adapted on the ADC word
   * - FIR with tap bank
     - ``ec_fir``, ``ec_tap_bank``
     - clk_smp
     - FIR_TAPS-tap filter, cancelled sample, tap swap and CLEAR of T
   * - Tone canceller
     - ``ec_tone``
     - clk_bb
     - per-tone complex weights in W0 to W5, transmit tones in X0 and X1
   * - Crossing FIFO
     - ``ec_sample_fifo``
     - clk_smp to clk_bb
     - 16-word Gray-pointer FIFO of cancelled samples
   * - Mailboxes
     - ``ec_mailbox``
     - clk_aon to clk_smp, clk_bb
     - register accesses and configuration loads
   * - Register port
     - ``ec_regs``
     - clk_aon
     - request and acknowledge port, configuration, status, windows
   * - Sequencer and mains timer
     - ``ec_seq``, ``ec_mains``
     - clk_aon
     - stop and restart of clk_smp and clk_bb, domain resets, region
   * - Wrappers
     - ``ec_sram_*``, ``ec_clock_gate``, ``ec_clock_mux``, ``ec_sync``,
       ``ec_reset_sync``, ``ec_metal_rev``
     - any
     - the only places where a macro or special cell is instantiated

RTL freeze
----------

The RTL is frozen at commit f4f9dad. A later change to rtl/ needs a reason from a report, a review or
a failing test, named in its commit. At the freeze the synthesized netlist has 33,789 logic cells and
349,807 um2 of standard cells, the nine macros take 2,304,490 um2, and the outline that 48% starting
utilization and an aspect of 1.4 give is a core of 2829.00 um by 2020.96 um (:doc:`floorplan`).

One change has been made since, to an assertion only (commit 7e7aae0): the ADC-to-tap assertion of
``ec_smp`` failed the resets and reset crossing runs where a domain reset cleared an update, and now
asks for the reset to stay released over its three cycles. With the narrowed timing exceptions the
synthesized netlist has 33,937 logic cells (R14).

Release 1.1 leaves rtl/ as it is. Its one change, the switch points of the configuration (Configuration
section of :doc:`interface`), is the patch ``eco/1_config_switch_points.patch``, which the build applies
to a copy; the failing ``check-config-windows`` run is its reason. The patched copy synthesizes to 33,718
logic cells with 5,706 registers, 37 more than release 1.0.

Release 1.2 keeps release 1.1's function and adds METAL_REV (Metal revision section) in the same way, as
the patch ``release_1v2/metal_rev.patch``, applied after those of ``eco/``. It adds ``rtl/ec_metal_rev.sv``
and changes only the ID read of ``ec_regs``. The patched copy synthesizes to 33,816 cells, macros and ties
included, 70 more than release 1.1's copy on the same count, with the same 5,706 registers.

Release 1.2.1 adds the slot pairing of the tone canceller (Tone canceller section) and sets METAL_REV to 1,
as the patch ``eco/release_1v2_1/1_slot_pairing.patch``, applied after release 1.2's. It changes
``ec_bb`` and moves bit 0 of ``ec_metal_rev`` to the HI pin. Its layout rewires spare cells of release
1.2's final database and adds no cell (:doc:`release_1v2_1`).

Release 1.3 keeps release 1.2.1's function and ID, and gates register banks at their existing load
condition (:doc:`release_1v3`). Its patches in ``release_1v3/`` are applied after release 1.2.1's and
change only ``rtl/``: the clock gates at the banks, and the holds of the registers whose gate opens on
exactly their own load. Bit 0 of ``ec_metal_rev`` is on the HI pin already in release 1.2.1's sources.

Sizing parameter
----------------

FIR_TAPS is a parameter of ``fordyce_ec``, 36 to 60 in steps of 6, so that
taps pack two to a T word and split evenly over FIR_TAPS/3 multipliers. It
was chosen at the first synthesis as the value whose cell count comes
nearest the planned 38,000. At 48, 54 and 60 taps the synthesized netlist
has 31,257, 33,053 and 35,840 cells (macros included, buffers and ties
about 220 of them), so FIR_TAPS is 60. The clock gates of the tap bank and
history then replaced the enable multiplexers of those registers, which
brought the count at 60 taps to 33,900. Since 60 taps still falls short,
the planned size of the block is corrected to 33,900 cells, the count at 60
taps before scan. The FIR then has 20 multipliers and 34 T words a region.

Number formats and arithmetic
-----------------------------

All words are two's complement. ``sat(v, n)`` clamps v to
[-2^(n-1), 2^(n-1)-1]. ``>>>`` is an arithmetic shift right, which rounds
toward minus infinity. ``rnd(v, s)`` is ``(v + 2^(s-1)) >>> s``.
``sgn(x)`` is +1 for x >= 0 and -1 for x < 0. Intermediate sums are wide
enough never to wrap.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Notes
   * - Transmit word t
     - 10
     - afe_tx_word
   * - ADC word a
     - 12
     - afe_adc_word, the residue after the replica
   * - Replica word r
     - 10
     - afe_rep_word
   * - Replica coefficient c[k], k = 0..7
     - 16
     - reset 0 by power-on only
   * - FIR tap w[k], k = 0..FIR_TAPS-1
     - 16
     - reset 0 by power-on only
   * - Cancelled sample o
     - 16
     - bb_smp_data
   * - Bin, output bin
     - 2 x 16
     - re, im
   * - Tone X
     - 2 x 4
     - bb_tone_data = {I[3:0], Q[3:0]}
   * - Tone weight W
     - 2 x 16
     - SRAM word {re[15:0], im[15:0]} with re in bits 31:16

Sample events
-------------

The AFE ports are sampled on the rising edge of clk_smp. Each strobe is high
for one cycle per word, and two strobes of one port are at least 3 cycles
apart. The model sees the transmit and ADC words as one stream of events in
the order of the edges that sampled them; where a transmit and an ADC word
are sampled at the same edge, the transmit word comes first. The edge number
of each event (a clk_smp edge count that runs on across stops) is part of
the event, because a few rules below are stated in edges.

Latency is counted in register stages from pin to pin, port registers
included: a word sampled at edge e with latency L leaves its output register
after edge e+L-1, so the receiving side samples it at edge e+L.

Replica filter
--------------

The replica keeps a history x[0..7] of the newest transmit words (x[0]
newest) and a sign history of the newest 23 transmit words. For each
transmit word t sampled at edge e:

#. x and the sign history shift, with t and sgn(t) entering at position 0.
#. ``r = sat(rnd(sum_k c[k] * x[k], 15), 10)`` if REP_EN is set, else 0.
#. r is driven on afe_rep_word with afe_rep_strobe, latency 6 (limit 7).

The coefficients used are those standing after every update from an ADC
word sampled at edge e-3 or earlier, and before any later one.

For each ADC word a sampled at edge e, if REP_ADAPT is set and the CLEAR
command has completed in the smp domain and no tap swap is running:

#. ``g = (a * 16) >>> REP_MU``.
#. With s[k] the sign history entry at position REP_DELAY + k, as it stands
   once every transmit word sampled at edge e or earlier has entered it,
   ``c[k] = sat(c[k] + s[k] * g, 16)`` for k = 0..7.
#. The new coefficients are written at edge e+3.

REP_DELAY (0 to 15 samples) is the loop delay from the replica word to the
ADC word that contains its residue: the sign pattern used is that of the
history which formed the replica seen in that ADC word. With a wrong
REP_DELAY the loop can diverge, so an integrator sets it from the AFE's
measured delay (see :doc:`integration`).

FIR
---

FIR_TAPS = N taps w[0..N-1] over a history h[0..N-1] of transmit words (h[0]
newest), computed by M = N/3 multiply-accumulate units in three-cycle sweeps.
Every ADC word starts a sweep. Sweep j, started by ADC word j sampled at
edge e_j:

* uses the N newest transmit words sampled at edge e_j or earlier (the
  history shifts only at a sweep boundary, so one sweep never sees two
  histories, whatever the phase of the two strobes);
* uses the taps standing after every update from ADC words up to j-1;
* gives the estimate ``y = sat(rnd(sum_k w[k] * h[k], 10), 16)``, or 0 if
  FIR_EN is clear.

The estimate of sweep j is used by ADC word j+3. For ADC word n:

#. ``o = sat(a * 16 - y(n-3), 16)`` is the cancelled sample.
#. If FIR_ADAPT is set, CLEAR has completed and no swap runs:
   ``g = o >>> FIR_MU`` and ``w[k] = sat(w[k] + sgn(h(n-3)[k]) * g, 16)``,
   where h(n-3) is the history that sweep n-3 used.
#. The taps are written at edge e_n+4, which is the last edge of sweep n, so
   every sweep uses one tap set, except during a swap or across a CLEAR
   start. ADC word to every tap updated is 5 cycles
   (limit 6).

So the estimate for sample n uses taps updated through the error of sample
n-4: the delayed LMS delay D is 4. After a domain reset of smp the history
and the estimates in flight are zero, so the first three ADC words after the
reset see y = 0.

The cancelled sample o is written to the sample FIFO. If the FIFO is full
the sample is dropped and SMP_DROPS counts it. The cancelled-sample counter
SMP_SAMPLES counts every o, written or dropped, so the baseband can match
the n-th delivered word to its sample index with the two counters.

Pipeline of the FIR
~~~~~~~~~~~~~~~~~~~

Edges after the ADC word is sampled at edge e (stage 1):

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - e
     - ADC word and strobe into the port register; estimate queue advances
   * - e+1
     - error o registered, sweep signs of h(n-3) selected
   * - e+2
     - scaled error g registered, four copies, one per quarter of the bank;
       sweep n: select registers load taps and history for phase 0
   * - e+3
     - select registers phase 1; multipliers phase 0
   * - e+4
     - select registers phase 2; taps written with the update of word n
   * - e+5 to e+8
     - multipliers, two-stage adder tree, three-cycle accumulator
   * - e+9
     - estimate of sweep n rounded and saturated into the estimate queue

A transmit word sampled at edge t waits in a holding register and enters the
history at the first edge after t that is not inside a sweep's select window
(e_j+2 to e_j+4) or is the last edge of one. With both strobes every 3
cycles this is always within 3 edges, so one holding register is enough.

Tap storage in T
~~~~~~~~~~~~~~~~

T (256 x 32) holds the replica coefficients and FIR taps of the six regions,
34 words a region from word 34 r, whatever N is. Word j < 4 holds
{c[2j+1], c[2j]}; word 4 + p holds {w[2p+1], w[2p]} for p < N/2. The odd
coefficient is in bits 31:16.

The tap bank and the replica coefficients hold the active region in
flip-flops. When the region delivered to smp differs from the region in the
bank, CLEAR has completed and no CLEAR runs, a swap starts at the next
sweep boundary, or at once when no sweep is under way: adaptation pauses,
and for j = 0 .. 3 + N/2 word j of the old region is written and word j of
the new one is read, one T access a cycle, 2 (4 + N/2) cycles in all (56 at
N = 48). Estimates and replicas during the swap use the bank as it stands,
partly old and partly new.

The bank, the replica coefficients, the bank's region and the swap and CLEAR
sequencers are reset by power-on only. A stop of clk_smp holds them, and a
swap or CLEAR that a stop interrupted resumes after the restart. A region
change made while smp is stopped is delivered with the configuration after
the restart and becomes an ordinary swap.

Tone canceller
--------------

Bins and tones carry no index. Tone k of a symbol is its k-th transfer after
a transfer with last set (or after a bb domain reset), counted from 0. The
receive symbol counter s and the transmit symbol counter t count transfers
with last set, modulo 4, and are cleared by a bb domain reset.

Transmit tones. Tone k of transmit symbol t is written to slot t mod 4 of X
at address k, for k <= 410 (slots 0 and 1 in X0, slots 2 and 3 in X1, X
address {slot[0], k[8:0]}). Its first tone clears the slot's valid flag. At
its last transfer the slot becomes valid if the symbol had exactly 411
tones, and BB_TX_BAD counts it otherwise. Tones past the 411th are not
written. The four valid flags are cleared by a bb domain reset.

Receive bins. At the first bin of receive symbol s the canceller latches
the region r delivered to bb and the slot q = (s - SYM_DELAY) mod 4 with its
valid flag. Each bin k of the symbol is then handled as follows:

* If TONE_EN is set, k <= 410 and slot q was valid, with X = X[q][k] and
  W = W[r][k]:

  - ``est_re = rnd(W_re*X_i - W_im*X_q, 3)``,
    ``est_im = rnd(W_re*X_q + W_im*X_i, 3)``
  - ``out_re = sat(bin_re - est_re, 16)``, ``out_im = sat(bin_im - est_im, 16)``
  - if TONE_ADAPT is set and CLEAR has completed in bb:
    ``u_re = out_re*X_i + out_im*X_q``, ``u_im = out_im*X_i - out_re*X_q``,
    ``W_re = sat(W_re + (u_re >>> TONE_MU), 16)``,
    ``W_im = sat(W_im + (u_im >>> TONE_MU), 16)``, written back to the
    macro of region r.

* Otherwise the bin passes unchanged and adapts nothing.

The output bin keeps the input's last flag. A symbol that ends before 411
transfers leaves its unreached tones unchanged and BB_SHORT counts it. A
symbol longer than 411 transfers passes its extra transfers unchanged and
BB_LONG counts it. Each tone thus adapts at most once a symbol.

Every bin is handled as if the bins before it had been completed, so a read
of tone k always sees the write-back of the previous symbol's tone k, even
after a symbol of a few transfers. The canceller lowers bb_bin_in_ready
while such a write-back is in flight.

Slot pairing (release 1.2.1). Receive symbol s reads the slot of transmit
symbol s - SYM_DELAY, and with two-bit counters a transmit side four symbols
past that pair (an overrun), or one that has not yet started it (a lag),
would give it another symbol's points. The canceller therefore keeps a lead
count L, transmit symbols started less receive symbols ended:

* A transmit symbol starts on the clk_bb edge that writes its tone 0 into X,
  at the end of the slot B cycle after the tone's transfer. A receive symbol
  ends on the edge at the end of the slot A cycle in which its last bin
  issues. The two never fall on one edge.
* L runs from -4 to 11, starts at 0 after a bb domain reset, and once at
  either end stays there, whatever comes next, until a bb domain reset.
* Each test takes S = L + D in the cycle of its event, where D is the
  SYM_DELAY that the current receive symbol's slot was taken with: the field
  as written until its first bin issues, and the value latched with the slot
  after that.
* A bin that issues with S >= 5 passes unchanged and adapts nothing.
* If S <= 0 when the first bin of a receive symbol issues, every bin of that
  symbol passes unchanged and adapts nothing.
* BB_TX_BAD counts, on the edge after its last tone is written, each transmit
  symbol that has other than 411 tones or that started with S >= 4, once
  where both hold.

No port stalls for the rule. In legal traffic S lies from 1 to 4 at every
first bin and at most 3 at a start, so the rule never acts and the outputs
are release 1.2's, bit for bit. The rule depends only on symbol starts and
ends, so short and long symbols, TONE_EN, CLEAR and invalid slots do not
move it. After a period in which only one side runs, L sits at an end and
the pairing stays lost until a bb domain reset, which a clk_bb stop and
restart gives.

Releases 1.0 to 1.2 have no such rule. There the transmit side must stay
less than four symbols ahead of the receive symbol that reads its slot: a
tone written into the slot that the current receive symbol reads gives
undefined output bins and weights for that symbol (the weights of other
regions and symbols are not affected), and a receive symbol whose transmit
symbol has not started is cancelled with the slot's previous contents.

Slots. Each macro uses port 0 only, in a two-cycle rhythm. Slot A reads W
and X for bin k. Slot B writes W back for an earlier bin and writes one
transmit tone into X. One bin and one tone can be accepted every two cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Contents
     - Clock
   * - sky130_sram_2kbyte_1rw1r_32x512_8
     - W0 to W5
     - tone weights of region r, word k = tone k
     - clk_bb, gated
   * - sky130_sram_1kbyte_1rw1r_8x1024_8
     - X0, X1
     - transmitted tones, two symbol slots each
     - clk_bb, gated
   * - sky130_sram_1kbyte_1rw1r_32x256_8
     - T
     - replica and FIR coefficients of six regions
     - clk_smp, gated

Port 1 of every macro is tied off (csb1 high, clk1 and addr1 low) by tie
cells. Each macro clock has its own gate and runs only while the macro is
accessed. SRAM contents are undefined after power-up. CLEAR zeroes W0 to W5
in bb, and T, the tap bank and the replica coefficients in smp; until CLEAR
has completed in a domain, that domain adapts nothing and runs no swap. X
needs no clearing because of the valid flags.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty setup / hold
     - Source
     - Stops
   * - clk_smp
     - 13.333 ns
     - 0.4 / 0.05 ns
     - AFE PLL, west edge
     - yes
   * - clk_bb
     - 20 ns
     - 0.6 / 0.05 ns
     - baseband PLL, east edge
     - yes
   * - clk_aon
     - 40 ns
     - 1.0 / 0.05 ns
     - crystal, south edge
     - never
   * - clk_scan
     - 40 ns
     - 1.0 / 0.05 ns
     - test pin, south edge
     - shift mode only

Each functional clock enters through ``ec_clock_mux`` (clk_scan when
test_mode is 1). clk_smp and clk_bb then pass a root ``ec_clock_gate``
(sky130_fd_sc_hd__sdlclkp, test enable on test_mode) whose enable comes from
a two-flop synchronizer on the ungated root clock, reset by power-on only.

Functional clock gates use the same cell through ``ec_clock_gate``, with
the test enable on scan_en: one for each pair of FIR taps, open for an
update, a CLEAR or the load of that pair, and one for the FIR history,
open when a transmit word enters. They are instantiated in the RTL because
synthesis infers no gate for registers whose clock passes the root clock
mux. Each SRAM clock has its own gate as well.

rst_n is the power-on reset, asserted asynchronously. Each domain has two
``ec_reset_sync`` chains on its own clock: a power-on reset and a domain
reset (power-on or sequencer). Both release synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - Power-on (rst_n)
     - everything but SRAM contents
     - SRAM contents
   * - smp domain reset
     - replica and FIR pipelines, histories, estimate queue, the
       configuration copy, port registers and strobes, the smp side of the
       access mailbox response
     - coefficients, tap bank and its region, swap and CLEAR sequencers,
       FIFO write side, mailbox, counters SMP_DROPS and SMP_SAMPLES, T
       contents
   * - bb domain reset
     - tone pipeline, symbol counters, slot valid flags, configuration copy,
       bb_bin_in_ready, bb_tone_ready, bb_bin_out_valid, bb_smp_valid
     - W and X contents, W CLEAR sequencer, FIFO read pointer and head
       word, mailbox, counters BB_SHORT, BB_LONG, BB_TX_BAD, BB_BINS

After a domain reset is released the domain loads its configuration from
the aon registers through the mailbox; only then does STATUS show it ready,
and only then do its ports accept transfers. No port shows a transfer
(strobe, valid or ready) while its domain is in reset.

The minimum length of rst_n is 8 cycles of the slowest clock, clk_aon
(320 ns): long enough for every reset synchronizer (three stages) and for
the smp and bb reset releases that the sequencer orders afterwards.

Stop and restart
----------------

The sequencer handles clk_smp and clk_bb alike; the protocol and cycle
budgets are in :doc:`interface`. A stop waits for the domain to go idle
(pipelines and bin and replica port registers empty), clears the root gate
enable, waits two clk_aon cycles for the gate to close, asserts the domain
reset with the clock stopped and raises pwr_*_stopped one edge later,
three clk_aon edges after the enable cleared. The domain reset
never reaches the gate-enable path, so it cannot cause a runt pulse. A
restart opens the gate, holds the domain in reset for three domain cycles
and releases it, then loads the configuration and lowers pwr_*_stopped.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From, to
     - What
     - Scheme
   * - smp to bb
     - cancelled samples
     - 16-word FIFO, Gray pointers through two-flop synchronizers; storage
       written in smp, read through a mux in bb; the head word is the
       bb_smp_data port register
   * - aon to smp, aon to bb
     - register accesses, configuration and region, CLEAR
     - mailbox: data held, toggle request and acknowledge through two-flop
       synchronizers
   * - smp, bb to aon
     - access responses, counters and status
     - the same mailboxes' response data, held until acknowledged
   * - aon to smp, bb
     - root gate enables, stop requests
     - two-flop synchronizer
   * - smp, bb to aon
     - idle flags
     - two-flop synchronizer
   * - mains_zc to aon
     - mains zero crossings
     - two-flop synchronizer
   * - rst_n to every domain
     - power-on reset
     - reset synchronizer

While bb is stopped the FIFO fills and the smp side drops cancelled samples
at its input, counting them. A word that entered the FIFO leaves it exactly
once: the read pointer moves only on bb_smp_valid and bb_smp_ready together
and is reset by power-on only, and a bb domain reset clears only the valid
bit, which is rebuilt from the pointers after the release.

A request that finds its mailbox idle leaves aon at a fixed clk_aon edge,
counted from the edge that samples reg_req high. A write of SMP_CFG or
BB_CFG and a CLEAR leave at the second edge, after the port register and
the aon register or pending flag. A region forced through MAINS leaves at
the fourth, after the two registers of the mains block. The domain samples
the request toggle at its first root edge after that launch edge. A request
that finds the mailbox busy leaves once the response of the one ahead has
come back.

Modes
-----

* func: test_mode = 0, scan_en = 0; clocks clk_smp, clk_bb, clk_aon.
* shift: test_mode = 1, scan_en = 1; clk_scan reaches every register
  through the three root muxes.

Scan uses eight chains balanced to within one flip-flop, stitched by
location after a first global placement, with a sky130_fd_sc_hd__dlxtn
lockup latch where a chain passes from one root tree to another. The reset
synchronizers are left out of the chains, no chain ends on a synchronizer's
first stage and no lockup latch is fed from one. In test_mode the
sequencer's requests are masked, so the resets follow rst_n alone.

Metal revision
--------------

ID[15:8] is METAL_REV, the function revision of the 0xEC01 register map. A
full-layer release starts at the value of the function that it carries, and
a metal-only revision takes the next unused value. Firmware can then tell
what the register map and the canceller do from ID alone. Release 1.2 reads
0x00. Release 1.2.1, the metal-only revision of release 1.2 that adds the
slot pairing rule, moves bit 0 to the HI pin and reads ID 0xEC01_013C.
Release 1.3 is a full-layer release with release 1.2.1's function, so it
reads 1 as well, with bit 0 on the HI pin from its RTL on. At 0x00 firmware
would take it for release 1.2, which has no overrun rule and counts no
overrun in BB_TX_BAD. A metal-only revision of release 1.3 takes 2.

``ec_metal_rev`` holds one sky130_fd_sc_hd__conb_1 tie cell for each bit,
``u_tie_0`` to ``u_tie_7``, and the LO output of each cell drives its bit
into the ID read of ``ec_regs``. The HI output is left open. A revision sets
a bit by moving the bit's net from the LO pin of its cell to the HI pin, and
clears it by moving the net back. Each bit that changes therefore costs one
connection in the metal layers, and no cell is added or moved. The cells are
placed fixed beside the register port's read register of their bit
(``rdata_q[8]`` to ``rdata_q[15]``) and keep that place in every later
stage and revision.

The cells carry ``(* keep *)``. In the synthesized netlist every LO net must
still reach its read register through logic, because a LO that synthesis
folds to a constant leaves no net for a revision to move.

Releases 1.0 and 1.1 have no such cells and read ID[15:8] as a reserved 0,
the value of release 1.2.

Verification
------------

The testbench ``tb/fordyce_ec_tb.sv`` drives every port of ``fordyce_ec``
and compares each replica word, cancelled sample, output bin, counter and
window word with the reference model ``model/ec_model_pkg.sv``. A run is
chosen with ``+test=NAME`` and its random draws with ``+seed=N``, and the
runs listed in ``design.json`` are those that sign-off repeats, on the RTL
and, from three random start states and from all ones, on the synthesized
and final netlists. Whatever else it does, every run checks the following:

* the value of every replica word and its latency of 6 clk_smp cycles;
* the ADC-to-tap latency of 5 cycles, by an assertion in ``ec_smp``;
* that no strobe, valid or ready shows while the domain behind the port is
  stopped or in its domain reset, and that every output holds its reset
  value at the start and at the end of each power-on reset;
* the access time of every register access and the stop and restart
  budgets of every stop;
* that every cancelled sample of a power-on epoch is delivered once, in
  order and bit-exact by its index, with dropped samples matched against
  SMP_DROPS.

The bench drives clk_bb at 20 ns, clk_aon at 40 ns and clk_smp at the
period given by ``+period_ns``, which sign-off sets from the first clock of
``design.json`` (13.333 ns without it). It accepts clk_smp periods from 8 to
30 ns and fails at once outside them. Each half period is rounded to the
1 ps time precision, so 13.333 ns runs at 13.334 ns and 11.111 ns at
11.112 ns. Where a directed test aims at a domain edge against clk_aon, the
bench predicts the edge from the domain edges and period that it measures,
never from a ratio of the clock periods, and measures what it reached:

* each stop around the last ADC word is measured from the clk_smp count at
  the edge that samples the request, its error corrects the next plan, and
  the run fails unless all 25 offsets are reached;
* each swept configuration write is aimed at its launch edge (Crossings),
  its request and launch edges must lie at least 0.3 ns from every clk_smp
  edge, and the run fails if a write reaches another ADC phase than the one
  aimed at;
* each stop swept over CLEAR or a swap is measured in domain edges from the
  launch edge of its command to the edge that clears the root gate enable,
  its error corrects the next aim, and the run fails unless the sweep
  reaches every offset.

``make bench-period RELEASE=1.3 PERIOD_NS=11.111`` runs a release's bench
in sign-off at another clk_smp period, and CI runs release 1.3's at
11.111 ns, the period of its 90 MHz speed grade.

The bench holds rst_n low for exactly its minimum of 8 clk_aon cycles in
every power-on reset. The sign-off takes twelve runs at most, so the reset
length and reset crossing tests run as the second part of the resets and
restart runs: ``+test=resets`` runs resets and then reset_length, and
``+test=restart`` runs restart and then reset_crossing, each at both of its
seeds. The project's own checks are make targets, each with
a bad input that must fail.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Test
     - Run or check
     - What is checked
   * - rst_n alone, in mid-traffic
     - ``+test=resets +seed=3``, ``+test=resets +seed=8``,
       ``+test=resets +seed=8``
     - 24 power-on resets that cut register accesses into either domain,
       stops, configuration loads and full traffic (resets), and rst_n at a
       random phase of the traffic (reset_length)
   * - smp domain reset alone, in mid-traffic
     - ``+test=resets +seed=3``, ``+test=resets +seed=8``
     - smp stopped and restarted while bins, tones and samples run in bb
   * - bb domain reset alone, in mid-traffic
     - ``+test=resets +seed=3``, ``+test=resets +seed=8``
     - bb stopped and restarted while the AFE strobes run and the FIFO fills
   * - Access in the first cycle after rst_n ends
     - ``+test=resets +seed=3``, ``+test=resets +seed=8``,
       ``+test=restart +seed=7``
     - the first access sampled 4 clk_aon cycles after the release edge,
       to ID or to a domain register, which is refused or reads 0
   * - Access in the first cycle after a domain reset ends
     - ``+test=resets +seed=3``, ``+test=resets +seed=8``
     - a domain register read that starts at the edge that sees
       pwr_*_stopped fall; in reset_length the AFE strobes and the bins and
       tones also start in that cycle
   * - Resets at their minimum length
     - every run (rst_n), ``+test=resets +seed=8`` (domain resets)
     - rst_n low for 320 ns; each stop request lowered at the edge that
       first sees the domain stopped, so the domain reset lasts from the
       gate closing to three domain cycles after the gate opens
   * - Resets together
     - ``+test=resets +seed=8``, ``+test=resets +seed=3``
     - smp and bb stopped by one request edge and restarted at one edge;
       rst_n over both domain resets (reset_length); rst_n during a stop
       (resets)
   * - Resets from a random start state
     - sign-off gate simulation of every run, ``make check-x``
     - every run on both netlists from three random starts and all ones;
       check-x from random:1 to random:3 and all ones on the synthesized
       netlist, with rst_n and both domain resets at their minimum length
       and every register with a stated reset value read back
   * - Resets in each cycle of a transfer between clocks
     - ``+test=restart +seed=7``
     - rst_n in each of the first 10 clk_aon cycles of a register access
       into smp and into bb, and in each of 8 cycles of a configuration
       load; a stop of smp or bb in each of 10 cycles of an access into it,
       which must be served with the model's value or refused at once; a
       stop of either domain in each of the 6 clk_aon cycles after a lone
       ADC word, at a random smp phase, as its sample crosses the FIFO
   * - 20 stops and restarts of each domain at random phase in sustained
       traffic, no word lost, duplicated or corrupted
     - ``+test=restart +seed=2``, ``+test=restart +seed=7``
     - 20 smp and at least 20 bb stops 10 to 60 clk_aon cycles apart, many
       with the clock switched off and restarted at a random phase; samples
       bit-exact by index with drops counted, replica words, bins and
       counters against the model
   * - Transmit word to replica word, at most 7 clk_smp cycles
     - every run with traffic
     - latency of every replica word, which must be 6
   * - ADC word to every tap updated, at most 6 cycles
     - every run, ``make check-latency``
     - assertion of 5 cycles in ``ec_smp``; register stages from
       afe_adc_word and afe_adc_strobe to every tap of the synthesized
       netlist
   * - No port accepts a transfer while the logic behind it is in reset
     - every run, ``make check-x``
     - port outputs while stopped, in the domain reset and with rst_n low
   * - Scan shift through every chain
     - ``make check-scan``, ``make check-scan-final``
     - 1,430 shift cycles through all eight chains of the placed netlist
       and of the routed netlist, whose chains are traced and compared
       with the stitched ones
   * - No control output unknown after reset
     - ``make check-x``
     - four-state runs on the RTL and the synthesized netlist with constant
       inputs, with random four-state inputs (seeds 1 and 2) and from four
       start states
   * - R1: stop of smp too slow
     - ``+test=restart +seed=2``, ``+test=restart +seed=7``
     - smp stops right after the last ADC word, during a swap and during a
       CLEAR, with the budgets asserted
   * - R2: bank loaded from uncleared T
     - ``+test=regions +seed=5``, sign-off gate simulation, ``make check-x``
     - region forced before CLEAR and CLEAR in the first cycle after ready,
       T read back; starts from random states and all ones on the netlists
   * - R3: window access to the active W at full bin rate
     - ``+test=workload +seed=1``, ``+test=windows +seed=6``
     - window accesses in the measurement window (refused for the active
       W), slot B reads of the active W at 2 clk_bb cycles a bin
   * - R4: symbols of other than 411 transfers
     - ``+test=symbols +seed=4``
     - symbols of 300, 410, 412 and 600 transfers and others, weights read
       back, short, long and bad transmit symbols counted
   * - R5: sample lost at a bb stop
     - ``+test=restart +seed=2``, ``+test=restart +seed=7``
     - bb_smp_ready dropped 0 to 3 cycles before the request, every sample
       seen once by index; bb stops as a sample crosses the FIFO
   * - R6: gate-enable synchronizer reset while the clock runs
     - ``+test=restart +seed=2``, ``make check-gate-enable``
     - stop and restart budgets; root gate enables reset by power-on only
       in the synthesized and placed netlists
   * - R7: clk_scan skew between trees
     - sign-off clocks, ``make clock-report``
     - port skew in mode shift, clk_scan insertion delay of every tree
   * - R8: macros flush with the core edge
     - ``make check-floorplan``, sign-off routing
     - macro edges and keep-outs, orientation and pin sides
   * - R9: delayed-LMS delay and update count
     - ``+test=workload +seed=1``, every run, ``make check-latency``
     - bit-exact cancelled samples; the ADC-to-tap assertion and check
   * - R10: write-back across a region change
     - ``+test=regions +seed=5``
     - tones 409 and 410 read back in both regions
   * - R11: swap length and tap packing
     - ``+test=regions +seed=5``
     - T read back after swaps
   * - R12: restart budget without the reload
     - ``+test=restart +seed=2``
     - restart budget asserted at every restart
   * - R13: counters incoherent across the crossing
     - ``+test=restart +seed=7``
     - SMP_DROPS read 8 times while bb is stopped and samples are being
       dropped, each read bounded by the samples produced and none below
       the one before
   * - C1: replica signs without a delay to the ADC word
     - ``+test=workload +seed=1``
     - AFE delay equal to REP_DELAY, bit-exact, residue down by 6 dB
   * - C2: restart on a clk_good level or edge
     - ``+test=restart +seed=2``, ``+test=restart +seed=7``
     - clock kept and clock switched off, clk_good raised before or after
       stop_req falls, a cancelled stop
   * - C3: duplicate or hang at a bb stop
     - ``+test=restart +seed=2``, ``+test=restart +seed=7``
     - bb_smp_ready kept high and dropped before the request
   * - C4: history shift in mid-sweep
     - ``+test=restart +seed=2``, ``+test=resets +seed=3``
     - random ADC strobe phase at every resume (restart) and random gaps
       between pairs (resets), bit-exact
   * - C5: stop during CLEAR or swap
     - ``+test=clear_smp_stops +seed=9``, ``+test=clear_bb_stops +seed=11``,
       ``+test=swap_stops +seed=10``
     - a stop on every cycle offset of the access pipeline at the start,
       middle and end of T and W CLEAR and of a swap, then all of W and T
       read back against the model
   * - C6: short symbol before a full one
     - ``+test=short_symbols +seed=12``
     - symbols of 1 to 8 bins, each followed at full rate by 411 bins in
       the same region, outputs bit-exact and weights read back
   * - Stop and restart corners
     - ``+test=restart +seed=2``, ``+test=restart +seed=7``
     - every stop of a running domain takes at least 7 clk_aon cycles;
       every fall of pwr_*_stopped follows an edge that sampled stop_req
       low and clk_good high; bb stops requested at the edge that first
       sees pwr_bb_stopped low and again during the configuration load,
       and clk_good raised 40 cycles after stop_req falls
   * - Mains timer from power-on
     - ``+test=clear_bb_stops +seed=11``
     - REGION read at exact counts from power-on at and beside region
       boundaries, and with REGION_LEN 6554, whose fifth threshold passes
       bit 15; smp reads served while a region load is in flight and bb
       is stopped
   * - CLEAR pending across a restart load
     - ``+test=clear_bb_stops +seed=11``
     - a CLEAR written while bb is stopped, then a BB_CFG write that lands
       2 and 3 cycles before the restart ends, W read back as zeros
   * - Bins of two regions back to back
     - ``+test=regions +seed=5``
     - a symbol of 1 and one of 2 bins, then a symbol of another region at
       full rate, each bin 2 clk_bb edges after the one before; W2 read
       behind its last write-backs at a region change
   * - Oldest replica signs and swap phases
     - ``+test=regions +seed=5``
     - REP_DELAY 15 written in traffic; one idle cycle every 19 pairs
       around the swaps in traffic, so the sweeps meet each swap at
       another phase
   * - Transmit symbol longer than 411 tones
     - ``+test=symbols +seed=4``
     - a 540-tone transmit symbol, counted in BB_TX_BAD, whose slot stays
       invalid

The start-state runs of check-x fail on the RTL. The domain reset
synchronizers, and the flops that they reset, take their asynchronous reset
from a flop output (or from rst_n gated by the sequencer's hold flop) that
can start low, and an always_ff then sees no falling edge and keeps its
start value. The cell models of the netlist are level-sensitive, so the
netlist runs stand for the random start state, and ``make check-x`` runs the
start states on the netlist only. ``make check-x-rtl-starts`` keeps the RTL
start-state runs, which fail for this reason; they are listed as a miss.

Verification notes
------------------

The testbench compares every output with the transaction-level model in
``model/ec_model_pkg.sv``. The SRAM models count macro clock edges without
an access, and every run fails if there is one.

A configuration or region write takes effect in its domain at an edge that
the register port cannot see. While its window is open, from the write to
24 clk_aon cycles after the acknowledge, the bench keeps one model for each
word or bin that could be the first to see the change. Each output drops
the models that disagree with it, and an output that no model explains is
an error. The regions run makes region, SMP_CFG and BB_CFG writes in this
way with both domains at full rate, and so also compares every estimate and
replica during a swap. For the swap the bench takes three details from the
design's pipeline, because this specification does not state them:

* the first T access also waits until no coefficient update is in flight;
* word j of the new region enters the bank two edges after its read is
  issued;
* multiplier m selects taps m, m + M and m + 2M at edges e+2, e+3 and e+4
  of a sweep.

SYM_DELAY is not written during traffic in the runs of releases 1.0 to
1.2. The bench pairs receive and transmit symbols by SYM_DELAY as it
generates them, and a change in the stream can leave the transmit side four
symbols ahead of the slot being read, where the output bins are undefined
in those releases. Release 1.2.1's model states the slot pairing rule and
counts how often it acts, and its ``slot_pairing`` run drives overruns and
lags on purpose, SYM_DELAY writes inside a symbol included.

Configuration switch points. Release 1.0 takes each field at its own
pipeline stage: FIR_EN when the sweep's estimate is written (edge e+9),
REP_ADAPT, FIR_ADAPT, REP_MU and REP_DELAY at edge e+1, FIR_MU at e+2,
REP_EN at edge t+5 of a transmit word, TONE_EN and TONE_ADAPT as the bin
issues and TONE_MU five cycles later. A write that changes several fields
can therefore reach one word or bin in part, and the regions run with
``+multi_field_writes`` fails there (``make -f tools/sim.mk
check-config-windows``). Release 1.1 keeps the switch points of the
Configuration section of :doc:`interface`, and its regions run makes these
writes always: random ones in traffic, and swept ones that change FIR_EN
with FIR_ADAPT, REP_EN with REP_ADAPT and REP_MU, and TONE_ADAPT with
TONE_MU, landing at every clk_smp offset from e-1 to e+10 of an ADC word and
t-1 to t+10 of a transmit word, and at every clk_bb offset from one edge
before a bin's issue to six after. The bench derives these offsets from the
stream phases that it drives and from one delay between the register
request and the switch point, which it checks against every swept write,
because it cannot see inside the design. SMP_CFG is counted from the first
clk_smp edge after its launch edge, the second clk_aon edge after the
request (Crossings). BB_CFG is counted from the first clk_bb edge after the
request, which keeps one distance to the launch edge because clk_bb runs at
twice clk_aon.

The mutants below survive every run. No test can catch them within the
stated clocks and run time, or they show only in test mode or in power.
The first four come from sign-off's own draw. The others come from three
further draws (``--seed 2`` to ``4``) on release 1.2.1's RTL, whose other
13 survivors are caught by the checks added for them (listed under
Verification).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - ``adc_valid`` left out of the FIR busy flag (``ec_fir``)
     - The flag then misses a word in the ADC port register, and is wrong
       in one cycle only. The sequencer trusts only idle samples taken from
       the third clk_aon edge after stop_pending rises, at least 6 clk_smp
       cycles after the last word that can still be accepted, so the stop
       waits for the pipeline all the same. Only a clk_smp of about 33 MHz
       or less could show it. The bench accepts clk_smp down to 33 MHz
       (30 ns), and there the restart runs pass with the mutant too. The
       restart run requests a stop at each of 25 clk_smp offsets from 12
       edges before to 12 after the last ADC word and checks that every
       word taken comes out whole; it passes with the mutant, which
       confirms the order of the handshake.
   * - csb0 of T or X1 held low (``ec_sram_taps``, ``ec_sram_tones``)
     - The clock gate still passes an edge only with the access enable, so
       every macro edge is an access either way. In test_mode the gate is
       open and the extra accesses are reads whose data no stage takes.
   * - ``cancel_adapt`` held high in the W busy mask (``ec_tone``)
     - Bins issue in slot A and reach the cancel stage in slot A, while a
       W window is granted only in slot B. The term differs only where it
       is not read.
   * - bit 25 of SMP_DROPS stuck at 0 (``ec_smp``)
     - The counter reaches bit 25 after 2^25 drops, which at one sample
       every three clk_smp cycles is 1.34 s of simulated time.
   * - smp forward target taken as always true (``ec_regs``, seed 2)
     - Every access forwarded to bb also sends a copy to the smp mailbox,
       which smp refuses without a change because it decodes only its own
       addresses. An smp configuration load, region load or CLEAR due in
       that cycle then leaves up to one mailbox round trip (about 3 clk_aon
       cycles) later, which the 24-cycle delivery window allows.
   * - test_mode inverted in the bb domain reset synchronizer
       (``ec_reset_sync``, seeds 3 and 4)
     - The bb domain reset then ends at the clk_aon edge that opens the gate
       instead of three clk_bb cycles later. The ports stay closed until the
       configuration load ends, so only the restart time changes, from 11 to
       9 clk_aon cycles in the runs, within the bound of 32. The length of a
       domain reset is not visible at the ports.
   * - the aon test clock stuck at 0 (``ec_clock_mux``, seed 4)
     - With test_mode low the cell passes clk_aon. clk_scan clocks the aon
       flops only in shift mode, whose chains exist in the netlist alone,
       where the scan shift simulation of the routed netlist covers them.
   * - the CLEAR start not masked by a running CLEAR (``ec_smp``, seed 3)
     - The extra start pulses zero again a tap bank and coefficients that
       are already zero. No swap or update can start while a CLEAR runs,
       and a CLEAR written during one merges with it either way.
   * - the T macro enable held low (``ec_sram_taps``, seed 4)
     - As csb0 of T above: the clock gate passes an edge only with the
       access enable.
   * - the T read enable never reset (``ec_smp``, seed 4)
     - The enable is reset by power-on only. A stale 1 gives one extra read
       of T word 0 at the first clk_smp edge, and every user of the read
       data issues its own read first, so only power differs.
   * - the tone macro enable held high (``ec_bb``, seed 4)
     - The X macro of the issue slot is then clocked in every cycle. The
       extra accesses are reads, or coincide with the tone write, which
       wins, and the cancel stage and the window take the read data only
       in the cycle after their own read, so only power differs.
