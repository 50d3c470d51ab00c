# X slot pairing as spare cells, one line a cell: name, type, then input pins and their sources.
# A source is another cell of this table (its output) or, with "net:", a net of release 1.2's final
# database. Gate outputs get nets named u_bb.<cell>; a flop keeps its Q net.

# NETS OF RELEASE 1.2
# transmit_tone[0], [1]                tone counter, low bits
# _31136_, _31137_                     or4 terms of the tone counter's zero test (bits 2 to 8, !tone_pending)
# _03499_                              issue && bin_last, the receive end
# _03504_                              tone_pending && tone_last
# symbol_delay[0], [1]                 SYM_DELAY
# _00792_                              slot_valid[slot_first]
# _00797_                              tone_enable && receive_tone != 411 && !clear_running
# _31166_                              the transmit_bad term before its two inverting buffers
set patch_cells {
    lead_code_0        flop  {D next_0}
    lead_code_1        flop  {D next_1}
    lead_code_2        flop  {D next_2}
    lead_code_3        flop  {D next_3}
    transmit_overrun   flop  {D overrun_next}

    tone_low_zero      nor2  {A net:u_bb.transmit_tone[0] B net:u_bb.transmit_tone[1]}
    tone_high_zero     nor2  {A net:_31136_ B net:_31137_}
    transmit_start     and2  {A tone_low_zero B tone_high_zero}

    lead_code_0_n      inv   {A lead_code_0}
    lead_code_1_n      inv   {A lead_code_1}
    lead_code_2_n      inv   {A lead_code_2}
    lead_code_3_n      inv   {A lead_code_3}

    low_pair_n         nand2 {A lead_code_0 B lead_code_1}
    high_any           or2   {A lead_code_2 B lead_code_3}
    lead_zero          nor2  {A low_pair_n B high_any}
    low_any            or2   {A lead_code_0 B lead_code_1}
    high_pair_n        nand2 {A lead_code_2 B lead_code_3}
    lead_full          nor2  {A low_any B high_pair_n}
    lead_held          or2   {A lead_zero B lead_full}
    no_event           nor2  {A transmit_start B net:_03499_}
    count_enable       nor2  {A lead_held B no_event}

    step_0             mux2  {S transmit_start A0 lead_code_0 A1 lead_code_0_n}
    step_1_n           mux2  {S transmit_start A0 lead_code_1_n A1 lead_code_1}
    step_2             mux2  {S transmit_start A0 lead_code_2_n A1 lead_code_2}
    toggle_1_n         nand2 {A count_enable B step_0}
    toggle_2           nor2  {A toggle_1_n B step_1_n}
    toggle_3_n         nand2 {A toggle_2 B step_2}
    next_0             mux2  {S count_enable A0 lead_code_0 A1 lead_code_0_n}
    next_1             mux2  {S toggle_1_n A0 lead_code_1_n A1 lead_code_1}
    next_2             mux2  {S toggle_2 A0 lead_code_2 A1 lead_code_2_n}
    next_3             mux2  {S toggle_3_n A0 lead_code_3_n A1 lead_code_3}

    carry_0            and2  {A lead_code_0_n B net:u_bb.symbol_delay[0]}
    half_1             xor2  {A lead_code_1_n B net:u_bb.symbol_delay[1]}
    carry_2            mux2  {S half_1 A0 lead_code_1_n A1 carry_0}
    either_0           or2   {A lead_code_0_n B net:u_bb.symbol_delay[0]}
    reach_3            mux2  {S half_1 A0 lead_code_1_n A1 either_0}
    overrun_high_n     nand2 {A lead_code_2 B carry_2}
    overrun_n          and2  {A lead_code_3_n B overrun_high_n}
    start_high_n       nand2 {A lead_code_2 B reach_3}
    start_overrun      nand2 {A lead_code_3_n B start_high_n}
    lag_n              mux2  {S high_any A0 carry_2 A1 high_any}
    overrun_next       mux2  {S transmit_start A0 transmit_overrun A1 start_overrun}

    slot_first_valid   mux2  {S lag_n A0 lag_n A1 net:_00792_}
    active_terms       mux2  {S overrun_n A0 overrun_n A1 net:_00797_}
    bad_extra          and2  {A net:_03504_ B transmit_overrun}
    transmit_bad_next  mux2  {S bad_extra A0 net:_31166_ A1 bad_extra}
}

# Every load of the net on the left moves to the cell on the right.
set patch_cuts {
    _00792_ slot_first_valid
    _00797_ active_terms
    _31166_ transmit_bad_next
}
