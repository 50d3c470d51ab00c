Fordyce-EC interface
====================

This note gives what is seen at the ports and registers of ``fordyce_ec``,
fully enough to build a testbench from. The arithmetic and the order of
events are in :doc:`specification`.

Ports
-----

Every data port is registered at the block boundary. Inputs are sampled and
outputs change on the rising edge of the clock named.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Function
   * - clk_smp
     - in
     - 1
     - 
     - west
     - sample clock, 75 MHz, stoppable
   * - afe_tx_word
     - in
     - 10
     - clk_smp
     - west
     - transmit word, signed
   * - afe_tx_strobe
     - in
     - 1
     - clk_smp
     - west
     - afe_tx_word is valid
   * - afe_adc_word
     - in
     - 12
     - clk_smp
     - west
     - ADC word, signed
   * - afe_adc_strobe
     - in
     - 1
     - clk_smp
     - west
     - afe_adc_word is valid
   * - afe_rep_word
     - out
     - 10
     - clk_smp
     - west
     - replica word, signed
   * - afe_rep_strobe
     - out
     - 1
     - clk_smp
     - west
     - afe_rep_word is valid
   * - clk_bb
     - in
     - 1
     - 
     - east
     - baseband clock, 50 MHz, stoppable
   * - bb_smp_data
     - out
     - 16
     - clk_bb
     - east
     - cancelled sample, signed
   * - bb_smp_valid, bb_smp_ready
     - out, in
     - 1, 1
     - clk_bb
     - east
     - cancelled sample handshake
   * - bb_bin_in_re, bb_bin_in_im
     - in
     - 16, 16
     - clk_bb
     - east
     - receive bin after the FFT
   * - bb_bin_in_last
     - in
     - 1
     - clk_bb
     - east
     - last bin of a symbol
   * - bb_bin_in_valid, bb_bin_in_ready
     - in, out
     - 1, 1
     - clk_bb
     - east
     - bin handshake
   * - bb_bin_out_re, bb_bin_out_im
     - out
     - 16, 16
     - clk_bb
     - east
     - cancelled bin
   * - bb_bin_out_last
     - out
     - 1
     - clk_bb
     - east
     - last bin of a symbol
   * - bb_bin_out_valid, bb_bin_out_ready
     - out, in
     - 1, 1
     - clk_bb
     - east
     - output bin handshake
   * - bb_tone_data
     - in
     - 8
     - clk_bb
     - east
     - transmitted tone {I[3:0], Q[3:0]}, signed
   * - bb_tone_last
     - in
     - 1
     - clk_bb
     - east
     - last tone of a symbol
   * - bb_tone_valid, bb_tone_ready
     - in, out
     - 1, 1
     - clk_bb
     - east
     - tone handshake
   * - clk_aon
     - in
     - 1
     - 
     - south
     - always-on clock, 25 MHz
   * - reg_req, reg_write
     - in
     - 1, 1
     - clk_aon
     - south
     - register access request, write when 1
   * - reg_addr
     - in
     - 8
     - clk_aon
     - south
     - word address
   * - reg_wdata
     - in
     - 32
     - clk_aon
     - south
     - write data
   * - reg_ack, reg_error
     - out
     - 1, 1
     - clk_aon
     - south
     - acknowledge, access refused
   * - reg_rdata
     - out
     - 32
     - clk_aon
     - south
     - read data
   * - pwr_smp_stop_req, pwr_bb_stop_req
     - in
     - 1, 1
     - clk_aon
     - south
     - request to stop the domain's clock
   * - pwr_smp_clk_good, pwr_bb_clk_good
     - in
     - 1, 1
     - clk_aon
     - south
     - the domain's clock is running and stable
   * - pwr_smp_stopped, pwr_bb_stopped
     - out
     - 1, 1
     - clk_aon
     - south
     - the domain is stopped or not yet ready
   * - rst_n
     - in
     - 1
     - async
     - south
     - power-on reset, active low
   * - mains_zc
     - in
     - 1
     - async
     - south
     - mains comparator, each edge is a zero crossing
   * - clk_scan
     - in
     - 1
     - 
     - south
     - scan shift clock
   * - test_mode, scan_en
     - in
     - 1, 1
     - clk_scan
     - south
     - scan mode and shift enable
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - clk_scan
     - south
     - scan chains

The port timing budgets, drivers and loads are in the constraints
(``constraints/``) and the locked limits.

AFE ports
---------

Each strobe is high for one clk_smp cycle per word and at least 3 cycles
after the previous one. There is no back-pressure. The replica word of the
transmit word sampled at edge e is sampled by the AFE at edge e+6. The
cancelled sample of the ADC word sampled at edge e enters the sample FIFO
after edge e+3; with an empty FIFO and bb_smp_ready high it reaches
bb_smp_data within four clk_bb cycles more.

Baseband ports
--------------

All three streams use valid/ready: a transfer takes place at an edge where
both are high. A source holds its data and valid until the transfer. The
canceller accepts at most one bin every two clk_bb cycles and one tone every
two cycles, and delivers one output bin every two cycles when the baseband
keeps every ready high. bb_bin_in_ready is also low while a weight
write-back that the next bin depends on is in flight (symbols of fewer than
about six bins).

Register port
-------------

The register port uses a four-phase handshake on clk_aon:

#. The master raises reg_req with reg_write, reg_addr and reg_wdata, and
   holds them until it sees reg_ack.
#. The port raises reg_ack with reg_rdata and reg_error, and holds them
   while reg_req is high.
#. The master lowers reg_req.
#. The port lowers reg_ack. The master may start the next access once it
   sees reg_ack low.

reg_error set means that the access had no effect; its reg_rdata is 0.
reg_rdata and reg_error return to 0 when reg_ack falls.

The aon side refuses an access itself when the domain is not ready, the
address is unlisted, a read-only register is written, a WIN_DATA access has
MACRO or WORD out of range, or X is accessed with TONE_EN set. Refusals that
depend on the state of a domain are decided in that domain and come back
through its mailbox.

.. list-table:: Access time, clk_aon cycles from the first edge that samples reg_req high to the first that samples reg_ack high
   :header-rows: 1

   * - Access
     - Cycles
   * - aon register, or an access refused by the aon side
     - at most 4
   * - smp or bb register or window with the domain ready, including a
       refusal that depends on the domain's state (swap, CLEAR, the active
       W)
     - at most 24, with clk_smp and clk_bb at their nominal frequency

The testbench holds every access to these bounds at the clk_smp period it
runs at: 13.333 ns in sign-off, and 11.111 ns for the 90 MHz speed grade of
release 1.3. It accepts clk_smp periods from 8 to 30 ns, and rounds each
half period to 1 ps, so that 13.333 ns runs at 13.334 ns and 11.111 ns at
11.112 ns.

An access to an smp or bb register or window is refused at once while that
domain is not ready (STATUS), including from the edge that samples its
pwr_*_stop_req. An access already passed to the domain completes normally.

Registers
---------

Addresses are word addresses. Unlisted addresses are refused. Writes to
read-only registers are refused. Reset values apply at power-on.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Held in
     - Fields (reset)
   * - 0x00
     - ID
     - R
     - aon
     - [31:16] 0xEC01, [15:8] METAL_REV, [7:0] FIR_TAPS
   * - 0x01
     - SMP_CFG
     - RW
     - aon
     - [0] REP_EN (0), [1] REP_ADAPT (0), [5:2] REP_MU (12), [9:6] REP_DELAY
       (0), [10] FIR_EN (0), [11] FIR_ADAPT (0), [15:12] FIR_MU (9)
   * - 0x02
     - BB_CFG
     - RW
     - aon
     - [0] TONE_EN (0), [1] TONE_ADAPT (0), [5:2] TONE_MU (6), [7:6]
       SYM_DELAY (1)
   * - 0x03
     - MAINS
     - RW
     - aon
     - [17:0] REGION_LEN (41667), [20:18] FORCE_REGION (0), [21] FORCE (0)
   * - 0x04
     - REGION
     - R
     - aon
     - [2:0] current mains region
   * - 0x05
     - CMD
     - W
     - aon
     - [0] CLEAR; reads are refused
   * - 0x06
     - STATUS
     - R
     - aon
     - [0] SMP_READY, [1] BB_READY, [2] SMP_STOPPED, [3] BB_STOPPED, [4]
       SMP_CLEAR_PENDING, [5] BB_CLEAR_PENDING
   * - 0x07
     - WIN_ADDR
     - RW
     - aon
     - [9:0] WORD (0), [13:10] MACRO (0)
   * - 0x08
     - WIN_DATA
     - RW
     - macro
     - a read or write of word WORD of macro MACRO
   * - 0x10
     - SMP_SAMPLES
     - R
     - smp
     - cancelled samples produced, wraps at 2^32
   * - 0x11
     - SMP_DROPS
     - R
     - smp
     - cancelled samples dropped at a full FIFO, wraps at 2^32
   * - 0x12
     - SMP_STATE
     - R
     - smp
     - [2:0] region in the tap bank, [3] swap running, [4] CLEAR running,
       from the edge at which smp takes the CLEAR, also while a swap
       completes before it, [5] CLEAR done, [31:16] swaps completed
   * - 0x18
     - BB_SHORT
     - R
     - bb
     - receive symbols shorter than 411 bins
   * - 0x19
     - BB_LONG
     - R
     - bb
     - receive symbols longer than 411 bins
   * - 0x1A
     - BB_TX_BAD
     - R
     - bb
     - transmit symbols of other than 411 tones, and in release 1.2.1 also
       those that start four or more symbols ahead of their receive symbol
       (slot pairing in the specification)
   * - 0x1B
     - BB_STATE
     - R
     - bb
     - [2:0] region of the current receive symbol, or of the last one
       between symbols, [3] CLEAR running, [4]
       CLEAR done, [11:8] slot valid flags, [13:12] receive symbol counter,
       [15:14] transmit symbol counter
   * - 0x1C
     - BB_BINS
     - R
     - bb
     - output bins delivered, wraps at 2^32

The smp registers (0x10 to 0x12) are reset by power-on only; the bb
counters (0x18 to 0x1A, 0x1C) too. BB_STATE's region, counters and valid
flags are cleared by a bb domain reset.

Metal revision
~~~~~~~~~~~~~~

METAL_REV is the function revision of the 0xEC01 register map. A full-layer
release starts at the value of the function that it carries, and a metal-only
revision takes the next unused value. Release 1.2 reads 0x00, release 1.2.1
reads 1, and release 1.3, a full-layer release with release 1.2.1's function,
reads 1 as well, so that firmware never takes release 1.3 for release 1.2,
which has no overrun rule and counts no overrun in BB_TX_BAD. A metal-only
revision of release 1.3 will read 2. Each bit comes from its own tie cell,
placed fixed beside the register port's read path. A revision changes a bit
by moving the bit's net from the LO pin of its cell to the HI pin, or back,
so it changes one connection for each bit that differs (see the Metal
revision section of the specification). ID[31:16] and FIR_TAPS do not change
with the revision.

Releases 1.0 and 1.1 read ID[15:8] as a reserved 0, the same value as
release 1.2. Releases 1.2.1 and 1.3 read ID 0xEC01_013C.

Configuration
~~~~~~~~~~~~~

SMP_CFG, BB_CFG and the mains region are held in aon and copied into each
domain through its mailbox: after every write, after every region change
and after every domain reset release. A write is in effect in the domain
within 24 clk_aon cycles of its acknowledge, at an edge that the register
port cannot see. Adaptation in a domain also needs that domain's CLEAR done.

Each word or bin takes every field that acts on it at one edge, its switch
point, and keeps those values until it has left the pipeline. A write that
reaches the domain before the switch point applies to the word or bin in
full, and one that reaches it later does not apply at all. Whether a word
or bin whose switch point falls within the 24-cycle window is before or
after the write is free. A bin issues once the output has room, so a bin
held by a low bb_bin_out_ready can take a write made after its transfer.
The switch points are:

.. list-table::
   :header-rows: 1

   * - Stream
     - Fields
     - Switch point
   * - ADC word sampled at edge e
     - FIR_EN, FIR_ADAPT, FIR_MU, REP_ADAPT, REP_MU, REP_DELAY
     - clk_smp edge e+1
   * - transmit word sampled at edge t
     - REP_EN
     - clk_smp edge t
   * - receive bin
     - TONE_EN, TONE_ADAPT, TONE_MU
     - clk_bb edge at which the bin issues
   * - receive symbol
     - SYM_DELAY, region
     - clk_bb edge at which its first bin issues

FIR_EN of ADC word n decides whether the estimate of sweep n, which ADC
word n+3 uses, is zero (see the FIR section of the specification). The
region delivered to smp has no switch point of its own: it starts a swap
at the next sweep boundary, and words during the swap use a bank that is
partly old and partly new.

Mains region
~~~~~~~~~~~~

mains_zc is the output of a mains comparator, so each of its edges starts a
half-cycle. The region is min(5, floor(n / REGION_LEN)), n being the clk_aon
cycles since the last synchronized edge of mains_zc. REGION_LEN 0 gives
region 5. Until the first such edge after power-on, n is 0 at the third
clk_aon edge after the first edge that samples rst_n high, and a REGION read
returns the region of n at the edge that samples the read. With FORCE set
the region is FORCE_REGION (values 6 and 7 read as 5). The smp domain swaps
its taps at its next sweep boundary after the region arrives, or at once
when no sweep is under way. The bb domain uses the new region from the first
bin of the next receive symbol; whether a symbol whose first bin issues
within the 24-cycle delivery window belongs to the old or the new region is
free.

CLEAR
~~~~~

Writing 1 to CMD.CLEAR zeroes W0 to W5, T, the tap bank and the replica
coefficients. The aon side holds a CLEAR request for each domain
(STATUS.*_CLEAR_PENDING) until that domain has taken it; a domain that is
stopped takes it after its restart. A CLEAR written while one is pending or
running in a domain is merged with it.

* In smp, the tap bank and the replica coefficients are zeroed when the
  CLEAR starts, and T is zeroed one word a cycle (256 cycles). A running
  swap completes first. Estimates and replicas after the start use zero
  coefficients. A sweep under way at the start may use old taps and zeros
  in part, as during a swap.
* In bb, W0 to W5 are zeroed in parallel one word a cycle (512 cycles).
  Bins during the CLEAR pass unchanged and adapt nothing.
* SMP_STATE and BB_STATE show CLEAR running and CLEAR done. CLEAR done stays
  set until power-on reset.

Memory windows
~~~~~~~~~~~~~~

WIN_ADDR selects a macro and a word. Each access to WIN_DATA that is not
refused reads or writes that word and then adds 1 to WORD (modulo 1024).

.. list-table::
   :header-rows: 1

   * - MACRO
     - Macro
     - Words
     - Data
     - Refused while
   * - 0 to 5
     - W0 to W5
     - 0 to 511
     - {re[15:0], im[15:0]}
     - bb not ready; bb CLEAR running; TONE_EN, TONE_ADAPT and bb CLEAR done
       all set and the macro is BB_STATE's region or the region delivered
       for the next receive symbol
   * - 6, 7
     - X0, X1
     - 0 to 1023
     - [7:0]
     - bb not ready; TONE_EN set
   * - 8
     - T
     - 0 to 255
     - 32 bits
     - smp not ready; swap or CLEAR running

WIN_ADDR takes any value. A WIN_DATA access with MACRO 9 to 15 or a WORD
beyond the macro's depth is refused. An access to the current region's W
with TONE_ADAPT clear uses slot B and keeps the bin rate. A window read of a
word that the canceller writes back in the same period returns either the
old or the new value; the order is free.

Stop and restart
----------------

The two stoppable domains follow one protocol. For smp the peer is the AFE,
for bb the baseband.

Stop:

#. The peer stops its traffic: the AFE sends no more strobes. The baseband
   offers no more bins or tones, and keeps bb_bin_out_ready high until it
   sees pwr_bb_stopped.
#. The peer raises pwr_*_stop_req and holds it high for as long as the
   domain is to stay stopped.
#. New register accesses to the domain are refused. The domain drains its
   pipelines; bb lowers bb_smp_valid, bb_bin_in_ready and bb_tone_ready.
   The word in the bb_smp_data register stays in the FIFO.
#. pwr_*_stopped rises at most 16 clk_aon cycles after the edge that
   samples pwr_*_stop_req high, and at least 7 for a domain that was
   running, because idle is trusted only from the third edge after the
   request and crosses two flops before the gate takes two cycles to
   close. The domain's clock is then gated at its root and its domain
   reset is asserted.

The peer may then switch its clock off. If it does, it lowers
pwr_*_clk_good before it lowers pwr_*_stop_req.

Restart:

#. The sequencer restarts the domain when it samples pwr_*_stop_req low
   and pwr_*_clk_good high. This also holds after power-on, when both
   domains start stopped with pwr_*_stopped high.
#. The root gate opens, the domain is released from reset at most 32
   clk_aon cycles after the first edge that samples both conditions, loads
   its configuration, and pwr_*_stopped falls. The peer starts its
   traffic once it sees pwr_*_stopped low. The bb handshakes open a few
   clk_bb cycles after that edge, because the ready flag crosses into bb
   through a synchronizer. The AFE ports take strobes from the
   configuration load on, which precedes the fall of pwr_smp_stopped.

A peer that cancels a stop before pwr_*_stopped rises has it completed
first and then restarted. A stop requested again during a restart, before
pwr_*_stopped falls, is served as any other: no port opens while
pwr_*_stopped is high, and it is high at most 16 clk_aon cycles after the
edge that samples the request. A ready domain ignores pwr_*_clk_good.

While bb is stopped the smp side keeps producing cancelled samples. The
FIFO fills with 16 words and the rest are dropped and counted in
SMP_DROPS. While smp is stopped bb delivers what the FIFO holds and then
keeps bb_smp_valid low.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Seen at the ports
   * - rst_n low
     - every output low except pwr_*_stopped, which are high; reg_ack low;
       all registers at their reset values
   * - smp domain reset (during a stop)
     - afe_rep_strobe low; no sample enters the FIFO; smp registers refused
   * - bb domain reset (during a stop)
     - bb_smp_valid, bb_bin_in_ready, bb_bin_out_valid and bb_tone_ready
       low; bb registers refused

rst_n must stay low for at least 8 clk_aon cycles (320 ns). It is
asserted asynchronously, and released on each clock by its own
synchronizer. The first register access may start at the first clk_aon
edge after the release that samples rst_n high plus 4 cycles. Each
stoppable domain then starts as in Restart.

A domain reset is ordered only by the sequencer during a stop, so it always
lasts from the gate closing until three domain cycles after the gate opens.
What it clears and keeps is listed in :doc:`specification`.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - window access and the stage that needs the macro
     - refused at once as in Memory windows, or served in a free slot
   * - region change and a running swap
     - the swap completes to the region it started with; another swap
       follows if the delivered region differs
   * - region change and a stop
     - delivered with the configuration after the restart, then swapped
   * - region change and a symbol boundary
     - the new region applies from the first bin of the next symbol; a
       change delivered during the first bin's issue may apply to that
       symbol or to the next one (free)
   * - CLEAR and traffic
     - traffic continues as in CLEAR; adaptation waits for CLEAR done
   * - CLEAR and a swap
     - the swap completes, then the CLEAR runs; no swap starts during a
       CLEAR
   * - CLEAR and a stop
     - a running CLEAR holds while stopped and resumes after the restart; a
       pending one is taken after the restart
   * - short or long receive symbol
     - unreached tones unchanged, extra transfers pass unchanged and
       adapt nothing; both counted
   * - short or long transmit symbol
     - its slot stays not valid; bins that read it pass unchanged
   * - a transmit symbol written into the slot of a receive symbol that has
       not ended (overrun)
     - release 1.2.1: every bin that issues with L + SYM_DELAY >= 5 passes
       unchanged and adapts nothing, and BB_TX_BAD counts a transmit symbol
       that starts with L + SYM_DELAY >= 4 (slot pairing in the
       specification); releases 1.0 to 1.2: the receive symbol's bins and
       weights are undefined
   * - a receive symbol whose transmit symbol has not started (lag)
     - release 1.2.1: if L + SYM_DELAY <= 0 at its first bin, all its bins
       pass unchanged and adapt nothing; releases 1.0 to 1.2: it is
       cancelled with the slot's previous contents
   * - SYM_DELAY written inside a receive symbol
     - the symbol keeps the SYM_DELAY that its first bin took, for its slot
       and, in release 1.2.1, for the slot pairing tests
   * - cancelled samples while bb is stopped
     - FIFO holds 16, the rest dropped and counted in SMP_DROPS
   * - two register accesses
     - served one at a time in order
