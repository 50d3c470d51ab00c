Integration notes
=================

Fordyce-EC is one hard block, ``fordyce_ec``, with the AFE on its west
edge, the baseband on its east edge and the always-on controller, the
power handshakes and the test pins on its south edge. Supplies are vccd1
and vssd1. Signals use met1 to met4; met5 carries the block's horizontal
straps, which line up with the chip grid and are fed from it at the west
and east edges.

Bring-up
--------

We expect this order after power-up:

#. Hold rst_n low for at least 8 clk_aon cycles with clk_aon running.
#. Start the AFE and baseband clocks and raise pwr_smp_clk_good and
   pwr_bb_clk_good with both stop requests low. Each domain then leaves
   reset, loads its configuration and lowers its pwr_*_stopped.
#. Program SMP_CFG, BB_CFG and MAINS with the enables clear.
#. Write CMD.CLEAR and wait for CLEAR done in SMP_STATE and BB_STATE.
   SRAM contents are undefined until then, and no stage adapts before it.
#. Set the enables, then the adapt bits, replica first.

Loop settings
-------------

* REP_DELAY must equal the delay, in samples, from a replica word at
  afe_rep_word to the ADC word that holds its residue, measured through
  the AFE's DAC, subtractor and ADC. A wrong value can make the replica
  loop diverge.
* The step sizes are right shifts: a larger value adapts more slowly. The
  reset values (REP_MU 12, FIR_MU 9, TONE_MU 6) make the replica the
  slowest loop and the tones the fastest, so each stage settles on what the
  stage before it leaves.
* SYM_DELAY is the number of symbols between a transmit symbol's tones and
  the receive symbol that carries its echo. The transmit side must stay
  less than four symbols ahead of the receive symbol that reads its slot.

Stopping a clock
----------------

The AFE and the baseband stop their clocks with the handshake of
:doc:`interface`. The AFE must have sent its last strobe before it raises
pwr_smp_stop_req; the baseband must keep bb_bin_out_ready high until
pwr_bb_stopped. Cancelled samples produced while bb is stopped are held
(16 words) or dropped and counted, so the baseband can recover the sample
index of each word it receives from SMP_SAMPLES and SMP_DROPS.

Scan
----

test_mode selects clk_scan on all three clock roots and opens every clock
gate, and the resets then follow rst_n alone. There are eight chains from
scan_in[i] to scan_out[i], with scan_en selecting shift. Shift runs at
25 MHz.
