rtl/ec_sync.sv
rtl/ec_reset_sync.sv
rtl/ec_clock_gate.sv
rtl/ec_clock_mux.sv
rtl/ec_sram_weights.sv
rtl/ec_sram_tones.sv
rtl/ec_sram_taps.sv
rtl/ec_mailbox.sv
rtl/ec_sample_fifo.sv
rtl/ec_tap_bank.sv
rtl/ec_fir.sv
rtl/ec_replica.sv
rtl/ec_smp.sv
rtl/ec_tone.sv
rtl/ec_bb.sv
rtl/ec_mains.sv
rtl/ec_seq.sv
rtl/ec_regs.sv
rtl/fordyce_ec.sv
