R39: release 1.3 timed at 90 MHz
================================

Release 1.4 is release 1.3's function with clk_smp at 11.111 ns (the architecture plan, section
Release 1.4: 90 MHz speed grade). Before any change we timed release 1.3's final layout against the
grade's constraints, to see which paths lose the 2.222 ns and what their time is made of. No RTL,
constraint or layout changed for this run.

What was run
------------

``make timing-1.3-90mhz THREADS=4`` runs ``scripts/speed_grade_timing.tcl`` three times on R33's final
layout in ``build/v1.3/final`` (database and slow SPEF, as rebuilt in R35 and R37 with the same final
DEF, sha256 fa41a14f...): functional mode with clk_smp at 11.111 ns, shift mode, and
functional mode at 13.333 ns for comparison. Each session reads the ss_100C_1v60 Liberty, the SRAMs'
typical views, the slow SPEF and the release's ``constraints/func.sdc`` or ``constraints/shift.sdc``
as they stand, so the derates are those of the flow and sign-off: 5% early and late on cells and nets,
10% on the SRAMs. Only the ss corner is timed, with propagated clocks.

The script sets clk_smp's period as the SDC creates the clock and holds every set_max_delay back until
the SDC is read. It then splits each bound into what clk_smp clocks and the rest, and every pair with
clk_smp on either side gets 11.111 ns. The AFE budgets stay 7.3 ns in and 6.7 ns out from the SDC's
reference pin at the mean clock arrival, so the inside budgets are 3.81 and 4.41 ns. What it applied
(``build/v1.3/timing_90mhz/func/constraints.txt``, shortened)::

    applied create_clock clk_smp -period 11.111 (release 13.333)
    read     set_timing_derate -late 1.05 -cell_delay
    read     set_input_delay -clock clk_smp -reference_pin pin u_smp.u_replica.product_q[0][24]$_DFF_P_/CLK -max 7.3 {24 ports, ...}
    applied set_max_delay 11.111 -ignore_clock_latency -from port rst_n -to {6 pins, u_smp_por_sync.stages_q[0]$_DFF_PN0_/RESET_B ...}
    kept     set_max_delay 13.333 -ignore_clock_latency -from port rst_n -to {9 pins, u_aon_reset_sync.stages_q[0]$_DFF_PN0_/RESET_B ...}
    applied set_max_delay 11.111 -ignore_clock_latency -from {2 clocks, clk_bb to clk_aon} -to {11 pins, u_smp_gate_sync.stage1_q$_DFF_PP0_/D ...}
    applied set_max_delay 11.111 -ignore_clock_latency -from {256 instances, u_fifo.storage_q[0]$_DFF_PP0_ ...} -to {16 pins, ...}
    applied set_max_delay 11.111 -ignore_clock_latency -from {33 instances, u_smp_mailbox.response_q[0]$_DFF_PP0_ ...} -to clock clk_aon
    kept     set_max_delay 13.333 -ignore_clock_latency -from {33 instances, u_bb_mailbox.response_q[0]$_DFF_PP0_ ...} -to clock clk_aon
    applied set_max_delay 11.111 -ignore_clock_latency -from {10 instances, scan_lockup_0_1 to scan_lockup_7_16} -to clock clk_smp
    kept     set_max_delay 13.333 -ignore_clock_latency -from port mains_zc -to pin u_mains.u_crossing_sync.stage1_q$_DFF_PP0_/D

Nine bound commands carry 11.111 ns and seven keep 13.333 ns. ``scripts/path_kinds.py`` then reads the
report of the worst 500 endpoints, checks that every line adds up to the next and that each slack is
required less arrival time, and sorts every path by start and end unit and by kind. It fails on any
line it cannot parse and on any start or end in no unit. ``make timing-1.3-90mhz-bad`` shows it failing
on three damaged copies of the report::

    PATH KINDS FAIL build/v1.3/timing_90mhz/bad/delay.rpt:105: does not add up, 3.0675 plus 0.9609 is not 3.9284: ...
    PATH KINDS FAIL no unit for u_unknown.total_q[0]$_DFF_P_
    PATH KINDS FAIL build/v1.3/timing_90mhz/bad/cut.rpt:105: cannot parse: '0.8609    3.9284 v u_smp.u_replica.half_q'

The flow's slow SPEF is the one that the views copy. Sign-off extracts its own, so the same target ran
again on R36's extraction (``SPEED_GRADE_SPEF=build/signoff/v1.3/parasitics/ss_100C_1v60.spef``). At
13.333 ns it gives +1.498 ns on ``u_smp.u_replica.total_q[13]``, sign-off's setup figure of R36, and
+7.818 ns in shift mode against R36's +7.816 ns.

Results
-------

Each entry gives the flow's extraction first and sign-off's second. Paths that touch an SRAM rest on its
typical-only view and are estimates.

=====================================  ==================  ==============================
Figure at ss with OCV                  clk_smp 13.333 ns   clk_smp 11.111 ns
=====================================  ==================  ==============================
Setup, functional                      +1.436, +1.498 ns   -0.786, -0.724 ns
Endpoints below 0 (total)              0, 0                1,120 (-312.2 ns), 872 (-168.8 ns)
Endpoints below +0.4 ns                0, 0                1,330, 1,291
Setup, shift (no clk_smp)              +7.565, +7.818 ns   +7.565, +7.818 ns
Hold and removal, functional           +0.597, +0.515 ns   +0.597, +0.515 ns
Hold and removal, shift                +0.596, +0.599 ns   +0.596, +0.599 ns
AFE inputs, worst                      +2.693, +2.612 ns   +0.471, +0.390 ns (gate enable)
AFE inputs into registers, worst       +3.196, +3.111 ns   +0.974, +0.889 ns
AFE outputs, worst                     +4.017, +4.007 ns   +1.795, +1.785 ns
Gate enables, setup                    +2.693, +2.612 ns   +0.471, +0.390 ns
Gate enables, hold                     +1.188, +1.122 ns   +1.188, +1.122 ns
SRAM paths, worst (estimate)           +2.057, +2.064 ns   +0.955, +1.016 ns
Worst crossing bound                   +2.823, +3.016 ns   +2.823, +3.016 ns
=====================================  ==================  ==============================

The worst 500 endpoints at 11.111 ns run from -0.786 to -0.303 ns on the flow's extraction and all
start and end in clk_smp's FIR, tap bank and replica. The worst crossing bound is an aon-to-bb mailbox
word, which keeps its 13.333 ns.

Worst 500 endpoints
~~~~~~~~~~~~~~~~~~~

By kind, on the flow's extraction. Each share is the mean over the kind's paths and is given against
the path, which is the time that the period less the uncertainty must cover (cells, wires, skew and
setup). Wire is the delay on the nets plus the load of the wires on their drivers, estimated from the
fits below. Full adders is the part of the cell delay in fa and maj3 cells. No path of the worst 500 is
a MAC operand select, FIFO write, SRAM, AFE port or gate-enable path.

===============================  =====  ======  ============  ==========  ==========  ==========  ======  ===========  =======
Kind                             Paths  Worst   Cell (ns)     Wire (ns)   Skew (ns)   Setup       Path    Full adders  Wire
                                        (ns)                                          (ns)        (ns)    (ns)         (um)
===============================  =====  ======  ============  ==========  ==========  ==========  ======  ===========  =======
adder tree                       18     -0.786  10.433 (93%)  0.312 (3%)  0.124 (1%)  0.384 (3%)  11.253  5.844        283
replica                          74     -0.782  10.035 (90%)  0.406 (4%)  0.148 (1%)  0.548 (5%)  11.137  5.150        457
error fan-out to the tap adders  340    -0.679  9.735 (88%)   0.501 (5%)  0.204 (2%)  0.678 (6%)  11.118  5.273        632
multiplier                       65     -0.599  10.175 (91%)  0.399 (4%)  0.142 (1%)  0.407 (4%)  11.123  4.829        452
accumulator                      3      -0.514  10.183 (91%)  0.380 (3%)  0.125 (1%)  0.458 (4%)  11.146  4.565        322
===============================  =====  ======  ============  ==========  ==========  ==========  ======  ===========  =======

By start and end unit:

===========  ========  =====  ==========
Start unit   End unit  Paths  Worst (ns)
===========  ========  =====  ==========
FIR          FIR       86     -0.786
replica      replica   71     -0.782
FIR          tap bank  340    -0.679
smp control  replica   3      -0.488
===========  ========  =====  ==========

By the register banks at the two ends (``u_smp.`` left out):

=========================  ===============================  =====  ==========
Start bank                 End bank                         Paths  Worst (ns)
=========================  ===============================  =====  ==========
u_fir.product_q            u_fir.group_q                    17     -0.786
u_replica.half_q           u_replica.total_q                3      -0.782
u_fir.signs                u_tap_bank.g_pair.g_tap.tap_q    285    -0.679
u_fir.step                 u_tap_bank.g_pair.g_tap.tap_q    55     -0.628
u_fir.history_select_q     u_fir.product_q                  65     -0.599
u_replica.product_q        u_replica.half_q                 7      -0.582
u_replica.step_signs_q     u_replica.coefficient_q          23     -0.553
u_replica.history_q        u_replica.product_q              21     -0.546
u_replica.coefficient_q    u_replica.product_q              2      -0.516
u_fir.accumulator_q        u_fir.accumulator_q              3      -0.514
tx_word_q                  u_replica.product_q              3      -0.488
u_replica.gain_q           u_replica.coefficient_q          15     -0.479
u_fir.group_q              u_fir.total_q                    1      -0.311
=========================  ===============================  =====  ==========

On sign-off's extraction the worst 500 run from -0.724 to -0.161 ns with the same kinds and shares
within a few percent: replica 68 paths (worst -0.724), adder tree 17 (-0.605), error fan-out 356
(-0.544), multiplier 57 (-0.407), accumulator 2 (-0.299).

Every endpoint
~~~~~~~~~~~~~~

The same sorting of all 17,169 timed endpoints, by the worst path into each, flow's extraction then
sign-off's:

===============================  =========  ============  ============  ================
Kind                             Endpoints  Below 0       Below +0.4    Worst (ns)
===============================  =========  ============  ============  ================
MAC operand select               1,040      0, 0          0, 0          +1.923, +2.075
multiplier                       1,040      113, 89       149, 136      -0.599, -0.407
adder tree                       342        35, 27        45, 43        -0.786, -0.605
accumulator                      208        3, 3          5, 5          -0.514, -0.299
error fan-out to the tap adders  3,040      812, 629      926, 913      -0.679, -0.544
replica                          1,372      157, 124      202, 193      -0.782, -0.724
FIFO write                       828        0, 0          0, 0          +7.076, +7.217
SRAM paths (estimate)            742        0, 0          0, 0          +0.955, +1.016
AFE port paths                   37         0, 0          0, 0          +0.974, +0.889
clock-gate enables               429        0, 0          0, 1          +0.471, +0.390
other                            8,091      0, 0          3, 0          +0.115, +0.416
===============================  =========  ============  ============  ================

The three "other" endpoints under +0.4 ns are the top bits of the 32-bit drop counter
(``u_smp.drops_q[31]``, +0.115 ns), a ripple incrementer that spends 8.8 ns in a chain of nand, nor
and and cells. The error fan-out kind also holds the error register ``u_fir.sample`` (-0.284 ns from
``read_index_q``). A separate report of that path, in a session set up the same way, shows 1.774 ns in
the 3:1 select of the estimate queue before the subtraction starts. At 13.333 ns the SRAM paths keep
only 1.1 ns more than at 11.111 ns, since the SRAMs give read data after the falling edge.

Cause
~~~~~

The time is in the cells, and in full adders. Synthesis met 13.333 ns with ripple-carry adders, and on
the worst paths the fa and maj3 cells take 4.6 to 5.8 ns of about 10 ns of cell delay on average over
each kind, and 9.4 ns on the replica's total (12 full-adder and majority cells of 0.68 to 1.14 ns each). A full adder's carry takes
0.54 to 0.97 ns at ss, where the and-or cells between them take 0.12 to 0.26 ns. Wires take 3 to 5% of
the path with their load, skew 1 to 2% (0.12 to 0.20 ns on average, at most 0.41 ns), and setup 3 to
6%. The floorplan alone cannot close 0.786 ns plus the 0.4 ns goal.

Worst ten paths
~~~~~~~~~~~~~~~

Flow's extraction, ``build/v1.3/timing_90mhz/func/kinds.txt``. Cell lines of 0.5 ns or more are kept,
and the rest of the data path is summed on one line. Paths 3, 4, 9 and 10 repeat the launch of paths 1,
2, 6 and 6 and differ only in their last cells::

    1. u_smp.u_fir.product_q[3][0] -> u_smp.u_fir.group_q[0][26], adder tree, slack -0.7863 ns, full adders 5.745 ns
         3.1097  clock network delay (propagated)
         0.8361  ^ u_smp.u_fir.product_q[3][0]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
         0.9708  v _35459_/SUM (sky130_fd_sc_hd__fa_2)
         0.8553  v remap11181/X (sky130_fd_sc_hd__maj3_1)
         0.9746  v _35465_/COUT (sky130_fd_sc_hd__fa_1)
         0.9183  v _35475_/COUT (sky130_fd_sc_hd__fa_1)
         0.7439  v _35486_/COUT (sky130_fd_sc_hd__fa_2)
         0.7403  v _44675_/COUT (sky130_fd_sc_hd__fa_2)
         0.5416  ^ _44687_/COUT (sky130_fd_sc_hd__fa_2)
         4.3285  in 61 wire and cell lines under 0.5 ns
        11.1110  clock clk_smp (rise edge)
         2.8273  clock network delay (propagated)
        -0.4000  clock uncertainty
         0.1270  clock reconvergence pessimism
        -0.4324  library setup time

    2. u_smp.u_replica.half_q[1][15] -> u_smp.u_replica.total_q[13], replica, slack -0.7816 ns, full adders 9.399 ns
         3.0675  clock network delay (propagated)
         0.8609  v u_smp.u_replica.half_q[1][15]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
         0.8106  v _53967_/COUT (sky130_fd_sc_hd__fa_2)
         0.8005  v _53970_/COUT (sky130_fd_sc_hd__fa_2)
         0.6835  v remap11303/X (sky130_fd_sc_hd__maj3_2)
         0.6907  v remap11304/X (sky130_fd_sc_hd__maj3_2)
         0.7509  v _53979_/COUT (sky130_fd_sc_hd__fa_2)
         0.7532  v _53982_/COUT (sky130_fd_sc_hd__fa_2)
         0.7574  v _53984_/COUT (sky130_fd_sc_hd__fa_2)
         0.7531  v _53989_/COUT (sky130_fd_sc_hd__fa_2)
         0.7519  v _53992_/COUT (sky130_fd_sc_hd__fa_2)
         0.7554  v _53995_/COUT (sky130_fd_sc_hd__fa_2)
         0.7532  v _53998_/COUT (sky130_fd_sc_hd__fa_2)
         1.1386  ^ _54001_/SUM (sky130_fd_sc_hd__fa_2)
         0.5160  in 20 wire and cell lines under 0.5 ns
         2.6657  clock network delay (propagated), then -0.4000 uncertainty, +0.1270 pessimism, -0.4421 setup

    3. u_smp.u_fir.product_q[3][0] -> u_smp.u_fir.group_q[0][27], adder tree, slack -0.7321 ns
         as path 1, then 4.4486 in 63 lines under 0.5 ns; capture 2.8275, setup -0.2582

    4. u_smp.u_replica.half_q[1][15] -> u_smp.u_replica.total_q[12], replica, slack -0.7269 ns
         as path 2, then 0.4632 in 20 lines under 0.5 ns; capture 2.6666, setup -0.4410

    5. u_smp.u_fir.signs[54] -> u_smp.u_tap_bank.g_pair[27].g_tap[0].tap_q[5], error fan-out, slack -0.6791 ns, full adders 6.215 ns
         3.2223  clock network delay (propagated)
         1.2676  v u_smp.u_fir.signs[54]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_4)
         0.6917  v _41463_/X (sky130_fd_sc_hd__maj3_2)
         0.7639  v _41464_/COUT (sky130_fd_sc_hd__fa_2)
         0.7648  v _41465_/COUT (sky130_fd_sc_hd__fa_2)
         0.7608  v _41466_/COUT (sky130_fd_sc_hd__fa_2)
         0.7578  v _41467_/COUT (sky130_fd_sc_hd__fa_2)
         0.8077  v _41468_/COUT (sky130_fd_sc_hd__fa_2)
         4.6431  in 44 wire and cell lines under 0.5 ns
         2.8301  clock network delay (propagated), then -0.4000 uncertainty, +0.1270 pessimism, -0.6678 setup

    6. u_smp.u_fir.signs[55] -> u_smp.u_tap_bank.g_pair[27].g_tap[1].tap_q[6], error fan-out, slack -0.6330 ns, full adders 5.437 ns
         3.1962  clock network delay (propagated)
         1.2321  v u_smp.u_fir.signs[55]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_4)
         0.8197  v _41557_/COUT (sky130_fd_sc_hd__fa_2)
         0.9113  v _41558_/COUT (sky130_fd_sc_hd__fa_1)
         0.9414  v _41559_/COUT (sky130_fd_sc_hd__fa_1)
         0.7935  v _41560_/COUT (sky130_fd_sc_hd__fa_2)
         0.7462  v _41561_/COUT (sky130_fd_sc_hd__fa_2)
         0.6138  v _41589_/X (sky130_fd_sc_hd__o211a_2)
         4.3573  in 42 wire and cell lines under 0.5 ns
         2.8474  clock network delay (propagated), then -0.4000 uncertainty, +0.1270 pessimism, -0.7068 setup

    7. u_smp.u_fir.product_q[19][0] -> u_smp.u_fir.group_q[4][26], adder tree, slack -0.6325 ns, full adders 6.226 ns
         3.0764  clock network delay (propagated)
         0.7936  ^ u_smp.u_fir.product_q[19][0]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
         0.9506  v _44526_/SUM (sky130_fd_sc_hd__fa_2)
         0.7671  v _44529_/COUT (sky130_fd_sc_hd__fa_2)
         0.7917  v _44530_/COUT (sky130_fd_sc_hd__fa_2)
         0.7191  v remap11333/X (sky130_fd_sc_hd__maj3_4)
         0.7566  v _44578_/COUT (sky130_fd_sc_hd__fa_2)
         0.7387  v _44598_/COUT (sky130_fd_sc_hd__fa_2)
         0.7727  v _44599_/COUT (sky130_fd_sc_hd__fa_2)
         0.7290  v _44606_/COUT (sky130_fd_sc_hd__fa_2)
         3.7228  in 54 wire and cell lines under 0.5 ns
         2.7798  clock network delay (propagated), then -0.4000 uncertainty, +0.1270 pessimism, -0.4320 setup

    8. u_smp.u_fir.step[16] -> u_smp.u_tap_bank.g_pair[18].g_tap[0].tap_q[4], error fan-out, slack -0.6280 ns, full adders 5.456 ns
         3.1069  clock network delay (propagated)
         0.7940  ^ u_smp.u_fir.step[16]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
         0.7606  v _39785_/COUT (sky130_fd_sc_hd__fa_2)
         0.7685  v _39786_/COUT (sky130_fd_sc_hd__fa_2)
         0.7617  v _39787_/COUT (sky130_fd_sc_hd__fa_2)
         0.7692  v _39788_/COUT (sky130_fd_sc_hd__fa_2)
         0.7670  v _39789_/COUT (sky130_fd_sc_hd__fa_2)
         0.7538  v _39790_/COUT (sky130_fd_sc_hd__fa_2)
         0.5506  v _39814_/X (sky130_fd_sc_hd__o211a_4)
         4.5813  in 51 wire and cell lines under 0.5 ns
         2.7592  clock network delay (propagated), then -0.4000 uncertainty, +0.1694 pessimism, -0.6541 setup

    9. u_smp.u_fir.signs[55] -> u_smp.u_tap_bank.g_pair[27].g_tap[1].tap_q[7], error fan-out, slack -0.6246 ns
         as path 6, then 4.3522 in 42 lines under 0.5 ns; capture 2.8479, setup -0.7042

    10. u_smp.u_fir.signs[55] -> u_smp.u_tap_bank.g_pair[27].g_tap[1].tap_q[1], error fan-out, slack -0.6185 ns
         as path 6, then 0.6465 a221o_1 and 3.7432 in 39 lines under 0.5 ns; capture 2.8472, setup -0.6598

Every launch starts at clk_smp's rise edge at 0 ns and every capture at 11.111 ns.

AFE ports
~~~~~~~~~

=========================================================  ======================  ===============
Path                                                       Slack (ns)              Inside budget
=========================================================  ======================  ===============
afe_tx_strobe to the replica history gate, copy 4          +0.471, +0.390          3.81 ns
afe_adc_strobe to the ADC word gate                        +1.054                  3.81 ns
afe_tx_strobe to ``u_smp.u_replica.enable_q[0]``           +0.974, +0.889          3.81 ns
afe_tx_word[3] to ``u_smp.tx_word_q[3]``                   +1.471                  3.81 ns
``u_smp.u_replica.rep_word[0]`` to afe_rep_word[0]         +1.795, +1.785          4.41 ns
=========================================================  ======================  ===============

Every data port goes into a port register, but the two strobes also reach clock-gate enables: the
transmit, ADC and replica history gates and twelve copies of them. The transmit strobe reaches the
history gate's copies through its input buffer, an and3b_4 and a buf_8. Those gates are clocked 0.38
to 0.51 ns ahead of the mean arrival, and on sign-off's extraction the transmit strobe keeps only
+0.390 ns, under the 0.4 ns goal.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

396 of the 472 gates are timed. The other 76 are the spare groups' gates, whose enables are tied. No
enable check fails at 11.111 ns. The worst setup checks are the gates that the AFE strobes drive
(+0.471 ns, then +1.054 and +1.091 ns), then the FIR history gate at +2.376 ns. Every other gate keeps
more than 3 ns. Hold is unchanged by the period, and the worst is ``u_bb.u_bin_gate`` copy 2 at
+1.188 ns (+1.122 ns on sign-off's extraction).

Port register skew
~~~~~~~~~~~~~~~~~~

Each clock arrival is taken midway between its early and late arrival at ss, against the mean over the
4,517 rising-edge clk_smp registers without macros and gates: 2.960 ns on the flow's extraction (2.994
ns on sign-off's). The 37 afe\_ port registers lie 0.008 to 0.154 ns ahead of the mean, the worst
``u_smp.u_replica.rep_strobe``, inside the 222 ps window that the plan review, section Release 1.4
plan review, sets in finding S1. The 15 gates that the strobes drive lie 0.375 to 0.507 ns ahead, the
worst ``u_smp.u_replica.u_history_gate.u_cell_copy4``.

Wire delay per um at ss
~~~~~~~~~~~~~~~~~~~~~~~

Every two-pin net driven by a buffer gives the stage from the buffer's input to its load against the
net's routed length. The fits over nets of 20 to 500 um (``wire_delay.tsv``):

======  ====  ==============  ==============  ====  ===========
Driver  Nets  Flow (ps/um)    Sign-off        r2    Mean length
                              (ps/um)               (um)
======  ====  ==============  ==============  ====  ===========
buf_1   420   1.86            1.92            0.41  63
buf_2   694   0.59            0.63            0.22  197
buf_4   94    0.70            0.71            0.59  290
buf_6   33    0.67            0.67            0.79  295
======  ====  ==============  ==============  ====  ===========

Loads and input slews vary from net to net, so the fits are loose. The wire column above uses them for
each driver by its strength.

Not run
-------

- Hold at ff, and any corner but ss. The period moves no hold check of clk_smp, but release 1.4's
  layout is timed at ff as well.
- Sign-off itself, since release 1.4 has no configuration yet, and the project's clock report.
- Any change of RTL, constraint or layout. Every gain in the plan is an estimate until synthesis and a
  layout measure it.
- Paths through the SRAMs rest on their typical-only views and are estimates.
