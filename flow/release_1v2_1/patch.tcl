# X slot pairing as spare cells, one line a cell: name, type, then input pins and their sources.
# A source is another cell of this table (its output), with "net:" a net of release 1.2's final database,
# or "tie:low", the tie net of the cell's own group. Gate outputs get nets named u_bb.<cell>; a flop keeps
# its Q net. A single-stage nor2 or xor2 drives one load only, which the assignment keeps beside it.

# NETS OF RELEASE 1.2
# transmit_tone[0], [1]                tone counter, low bits
# _31136_, _31137_                     or4 terms of the tone counter's zero test (bits 2 to 8, !tone_pending)
# _03499_                              issue && bin_last, the receive end
# receive_symbol[0], [1], net9850     receive symbol counter and the complement of bit 1
# _01239_, _01245_                     !issue_slot[0], issue_slot[1]
# _00792_                              slot_valid[slot_first]
# _00797_                              tone_enable && receive_tone != 411 && !clear_running
# _31165_, _59183_/A2                  a term of tone != 410 and its pin on the transmit_bad gate (o31a_2)

# The count's code is L + 4 with bit 2 inverted: L + 4 = {q3, !q2, q1, q0}.
set patch_cells {
    lead_code_0        flop  {D next_0}
    lead_code_1        flop  {D next_1}
    lead_code_2        flop  {D next_2}
    lead_code_3        flop  {D next_3}
    transmit_overrun   flop  {D overrun_next}

    lead_code_0_b      buf   {A lead_code_0}
    lead_code_1_b      buf   {A lead_code_1}
    lead_code_2_b      buf   {A lead_code_2}
    lead_code_3_b      buf   {A lead_code_3}

    tone_low_zero      nor2  {A net:u_bb.transmit_tone[0] B net:u_bb.transmit_tone[1]}
    tone_high_zero     nor2  {A net:_31136_ B net:_31137_}
    transmit_start     and2  {A tone_low_zero B tone_high_zero}

    lead_code_0_n      inv   {A lead_code_0_b}
    lead_code_1_n      inv   {A lead_code_1_b}
    lead_code_2_n      inv   {A lead_code_2_b}
    lead_code_3_n      inv   {A lead_code_3_b}

    low_any            or2   {A lead_code_0_b B lead_code_1_b}
    bottom_pair_n      nand2 {A lead_code_2_b B lead_code_3_n}
    lead_bottom        nor2  {A low_any B bottom_pair_n}
    top_pair_n         nand2 {A lead_code_0_b B lead_code_1_b}
    high_any           or2   {A lead_code_2_b B lead_code_3_n}
    lead_top           nor2  {A top_pair_n B high_any}
    lead_held          mux2  {S lead_bottom A0 lead_top A1 lead_bottom}
    count_event        or2   {A transmit_start B net:_03499_}
    count_enable       mux2  {S lead_held A0 count_event A1 tie:low}

    step_0             mux2  {S transmit_start A0 lead_code_0_n A1 lead_code_0_b}
    step_1             mux2  {S transmit_start A0 lead_code_1_n A1 lead_code_1_b}
    step_2             mux2  {S transmit_start A0 lead_code_2_b A1 lead_code_2_n}
    toggle_1_n         nand2 {A count_enable B step_0}
    toggle_2           mux2  {S toggle_1_n A0 step_1 A1 tie:low}
    toggle_3_n         nand2 {A toggle_2 B step_2}
    next_0             mux2  {S count_enable A0 lead_code_0_b A1 lead_code_0_n}
    next_1             mux2  {S toggle_1_n A0 lead_code_1_n A1 lead_code_1_b}
    next_2             mux2  {S toggle_2 A0 lead_code_2_b A1 lead_code_2_n}
    next_3             mux2  {S toggle_3_n A0 lead_code_3_n A1 lead_code_3_b}

    issue_slot_0       inv   {A net:_01239_}
    receive_symbol_0_n inv   {A net:u_bb.receive_symbol[0]}
    pair_delay_0       mux2  {S issue_slot_0 A0 net:u_bb.receive_symbol[0] A1 receive_symbol_0_n}
    borrow_0           mux2  {S issue_slot_0 A0 tie:low A1 receive_symbol_0_n}
    difference_1       mux2  {S net:_01245_ A0 net:u_bb.receive_symbol[1] A1 net:net9850}
    pair_delay_1       xor2  {A difference_1 B borrow_0}

    sum_0              mux2  {S pair_delay_0 A0 lead_code_0_b A1 lead_code_0_n}
    carry_0            and2  {A lead_code_0_b B pair_delay_0}
    half_1             mux2  {S pair_delay_1 A0 lead_code_1_b A1 lead_code_1_n}
    sum_1              xor2  {A half_1 B carry_0}
    carry_2            mux2  {S half_1 A0 lead_code_1_b A1 carry_0}
    low_sum_any        or2   {A sum_1 B sum_0}
    sum_any            mux2  {S carry_2 A0 low_sum_any A1 carry_2}
    sum_above_4        and2  {A carry_2 B low_sum_any}
    lag_test           mux2  {S lead_code_2_n A0 sum_above_4 A1 sum_any}
    lag_n              mux2  {S lead_code_3_b A0 lag_test A1 lead_code_3_b}
    overrun_low_n      nand2 {A lead_code_2_n B sum_above_4}
    overrun_high_n     nor2  {A lead_code_2_n B sum_any}
    overrun_n          mux2  {S lead_code_3_b A0 overrun_low_n A1 overrun_high_n}
    start_high_n       nand2 {A lead_code_2_n B carry_2}
    start_overrun      nand2 {A lead_code_3_n B start_high_n}
    overrun_next       mux2  {S transmit_start A0 transmit_overrun A1 start_overrun}

    slot_first_valid   mux2  {S lag_n A0 lag_n A1 net:_00792_}
    active_terms       mux2  {S overrun_n A0 overrun_n A1 net:_00797_}
    bad_term           or2   {A net:_31165_ B transmit_overrun}
}

# Every load of the net on the left, or the one pin named, moves to the cell on the right.
set patch_cuts {
    _00792_ slot_first_valid
    _00797_ active_terms
    _59183_/A2 bad_term
}
