Timing exceptions
=================

Fordyce-EC has three mutually asynchronous functional clocks. Every path between them goes through one of
the schemes of the specification (Crossings): a two-flop synchronizer, a reset synchronizer, the Gray-pointer
sample FIFO or a toggle-handshake mailbox whose words are held until the acknowledge. A timing exception is
needed only at the end of such a crossing, so we accept exactly three kinds of excepted endpoint:

- the first stage of a synchronizer (``ec_sync``) or the reset pins of a reset synchronizer
  (``ec_reset_sync``);
- the FIFO head register ``u_fifo.read_data_q`` reading the FIFO storage ``u_fifo.storage_q``;
- a register or memory port that loads a mailbox request or response word under the handshake.

Anything else is class OTHER and must be timed. ``scripts/check_exceptions.tcl`` lists what each exception
command reaches and fails on any OTHER endpoint and on any exception that reaches a path starting and ending
on one clock. Everything below, up to the lockup-latch section, was measured on the R12 layout (commit
80700c0), with its final netlist, the slow SPEF and the SRAM views of that run placed in ``build/final``
and ``build/kit``.

How sign-off counts
-------------------

Sign-off's exceptions check gave ``excepted_endpoints`` 9,336 against 31,727 timed endpoints. Its audit
report (``timing/MODE/ss_100C_1v60/audit.tsv``) holds one ``covers`` line for each exception command in each
mode, for example::

    covers  set_max_delay   constraints/func.sdc:72   368
    covers  set_false_path  constraints/func.sdc:73   368
    covers  set_max_delay   constraints/async.sdc:3   4036

The figure is the sum of these lines. Each line counts the endpoints that the command's ``-from``, ``-to``
and ``-through`` reach at the slow corner, with the delay limits applied and the other exceptions held back.
An endpoint therefore counts once for each command that reaches it and once more in each mode, so every
``set_max_delay`` and ``set_false_path -hold`` pair counts it twice. Our check counts the same way and gets
the same figure:

=====  ========  ======================  ======================
Mode   Commands  Endpoints per command   Distinct endpoints
=====  ========  ======================  ======================
func   16        1,258                   580
shift  4         8,078                   4,039
All    20        9,336
=====  ========  ======================  ======================

Most of the figure came from shift mode, where ``test_mode`` takes rst_n around the reset synchronizers
straight to 4,036 reset pins, all under the rst_n exception of ``async.sdc``.

What the exceptions reached
---------------------------

Endpoints are counted once for each ``set_max_delay`` and ``set_false_path -hold`` pair. A capture of "none"
is a pin that has no timing check at all (an antenna diode, or a mux input behind case analysis).

========================  =====  ==========  ==============  ============  ====  =======  =====
Exception (R12)           Mode   Launch      Capture         Synchronizer  FIFO  Mailbox  OTHER
========================  =====  ==========  ==============  ============  ====  =======  =====
func.sdc:63, clock pair   func   clk_smp     clk_bb          5             16    0        0
func.sdc:66, clock pair   func   clk_bb      clk_smp         5             0     0        1
func.sdc:69, clock pair   func   clk_aon     clk_smp         6             0     99       6
func.sdc:72, clock pair   func   clk_aon     clk_bb          7             0     359      2
func.sdc:75, clock pair   func   clk_smp     clk_aon         3             0     43       7
func.sdc:78, clock pair   func   clk_bb      clk_aon         3             0     43       1
async.sdc:3, rst_n        func   rst_n       smp, bb, aon    15            0     0        0
async.sdc:3, rst_n        func   rst_n       none            0             0     0        5
async.sdc:6, mains_zc     func   mains_zc    clk_aon, none   1             0     0        2
async.sdc:3, rst_n        shift  rst_n       clk_scan        17            0     0        4,019
async.sdc:6, mains_zc     shift  mains_zc    clk_scan, none  1             0     0        2
========================  =====  ==========  ==============  ============  ====  =======  =====

No exception reached a path within one clock. The OTHER endpoints were of three sorts:

- 17 scan inputs (SCD) behind lockup latches. Where a chain passes from one root tree to the next, its
  lockup latch sits on the launching tree, so in func mode the path from the latch to the next flop runs
  between two functional clocks and fell under the clock-pair exceptions.
- 4,019 reset pins of ordinary registers that rst_n reaches in shift mode.
- 9 pins with no check: five mux inputs of the reset synchronizer bypass, which case analysis blocks in func
  mode, and the two antenna diodes on mains_zc in each mode.

The mailbox class holds 195 registers (configuration copies, access data and flags, and the aon read data)
and 306 pins of the W and X SRAMs and their clock gates. A register window writes W and X straight from the
request word, so their address, data, chip select and write enable pins and the macro clock-gate enables load
the word under the handshake with no register in between.

What was narrowed
-----------------

- The six clock-pair exceptions became, for each capturing clock, one pair from the other clocks to a list
  of synchronizer first stages (with the sequencer-driven reset synchronizer of that domain) and one pair
  from the mailbox request or response words. The FIFO has its own pair from the storage to the head
  register. Scan paths through lockup latches are now timed.
- rst_n is bounded in func mode only (``func.sdc``, RESET), and only to the reset pins of the reset
  synchronizers. mains_zc is bounded only to its first stage (``async.sdc``).
- In shift mode rst_n is an ordinary input timed on clk_scan with the other inputs. The tester drives it in
  that mode, and it reaches every reset pin, so recovery and removal are now checked there.

Every exception keeps a comment with its reason, and sign-off's exceptions check still passes (no reason
missing, no exception without paths, no blanket).

=======================  =====  ==========  ==========  ============  ====  =======  ===========
Exception (now)          Mode   Launch      Capture     Synchronizer  FIFO  Mailbox  OTHER
=======================  =====  ==========  ==========  ============  ====  =======  ===========
func.sdc:65, rst_n       func   rst_n       smp, bb,    15            0     0        0
                                            aon
func.sdc:77              func   aon, bb     clk_smp     11            0     0        0
func.sdc:80              func   clk_aon     clk_smp     0             0     99       0
func.sdc:88              func   aon, smp    clk_bb      12            0     0        0
func.sdc:91              func   clk_aon     clk_bb      0             0     359      0
func.sdc:96              func   clk_smp     clk_bb      0             16    0        0
func.sdc:103             func   smp, bb     clk_aon     6             0     0        0
func.sdc:107             func   smp, bb     clk_aon     0             0     43       0
async.sdc:3, mains_zc    func   mains_zc    clk_aon     1             0     0        0
async.sdc:3, mains_zc    shift  mains_zc    clk_scan    1             0     0        0
=======================  =====  ==========  ==========  ============  ====  =======  ===========

The check now counts 1,124 in func and 2 in shift, 1,126 in all, and sign-off counts the same
(``excepted_endpoints=1126``, ``exceptions=22``, since its exception count includes the four case
analysis lines). Timed endpoints fell from 31,727 to 31,718, the nine pins with no check.

Slack of the newly timed paths
------------------------------

From ``signoff run signoff/fordyce_ec.toml --only timing`` on the R12 layout with the narrowed constraints:

================================================  ===========  ===========  ===========
Newly timed                                       ss_100C      tt_025C      ff_n40C
================================================  ===========  ===========  ===========
func setup, 17 lockup paths (worst)               **-1.718**   +0.325       +1.190
func hold, 17 lockup paths (worst)                +0.601       +0.214       +0.130
shift recovery, rst_n to 4,036 reset pins         +9.395       +13.757      +15.621
shift removal, rst_n to 4,036 reset pins          +0.639       +0.340       +0.205
================================================  ===========  ===========  ===========

The shift setup items rose (+11.062 ns at ss, from +8.127 ns), because rst_n into the running-state
synchronizer is now timed on clk_scan instead of against the 13.333 ns bound. Every other slack item is as at
R12. The worst func setup slack apart from the lockup path is still +1.415 ns at ss, and the worst hold slack
is still +0.047 ns (shift, ff). Sign-off's slack check now fails on one
endpoint::

    fail setup/func/ss_100C_1v60: -1.7177 ns (at least 0), scan_lockup_1_4/Q to
        u_smp.u_fir.history_q[43][5]$_DFF_PP0_/SCD; 1 of 11717 endpoints miss, by 1.718 ns in all

The latch is on the clk_bb tree and the flop on clk_smp. With no common period between 20 ns and 13.333 ns
the timer pairs a clk_bb falling edge at 13,330 ns with a clk_smp rising edge at 13,333 ns, which leaves
3 ns for latch, three load buffers and the clock skew. The path carries scan data only, which no flop
samples while scan_en is 0, and in shift mode it is timed on clk_scan and passes.

Lockup-latch paths in functional mode
-------------------------------------

We took the second choice. In func mode the scan inputs behind the lockup latches are a fourth kind of
crossing end, and ``func.sdc`` (SCAN PATHS) bounds the paths from the latches with ``set_max_delay
-ignore_clock_latency`` and drops their hold check, as for the other crossings. A false path was tried
first and failed sign-off's ``constrained`` check in R13, which wants every crossing bounded. The check
classes these endpoints as ``scan`` (only a scan input fed by lockup latches alone) and the two antenna
diodes on the latches' nets, which have no check of their own, as ``diode``. In shift mode the latches
are timed on clk_scan with everything else.

On the R13 layout with the present constraints the check counts 1,162 excepted endpoints in func mode
and 2 in shift. In R13 itself, with the false path, sign-off counted 1,143 under 23 commands, and in
R14, with the bound, 1,166 under 24 against 31,721 timed endpoints. No exception reaches a path within one clock, and no endpoint is of class OTHER:

=====================  =====  ==========  ==========  ============  ====  =======  ====  =====
Exception (R13)        Mode   Launch      Capture     Synchronizer  FIFO  Mailbox  Scan  Diode
=====================  =====  ==========  ==========  ============  ====  =======  ====  =====
func.sdc:65, rst_n     func   rst_n       smp, bb,    15            0     0        0     0
                                          aon
func.sdc:77            func   aon, bb     clk_smp     11            0     0        0     0
func.sdc:80            func   clk_aon     clk_smp     0             0     99       0     0
func.sdc:88            func   aon, smp    clk_bb      12            0     0        0     0
func.sdc:91            func   clk_aon     clk_bb      0             0     359      0     0
func.sdc:96            func   clk_smp     clk_bb      0             16    0        0     0
func.sdc:103           func   smp, bb     clk_aon     6             0     0        0     0
func.sdc:107           func   smp, bb     clk_aon     0             0     43       0     0
func.sdc:117, lockups  func   all three   all three   0             0     0        17    2
async.sdc:3, mains_zc  func   mains_zc    clk_aon     1             0     0        0     0
async.sdc:3, mains_zc  shift  mains_zc    clk_scan    1             0     0        0     0
=====================  =====  ==========  ==========  ============  ====  =======  ====  =====

The worst bounded crossing has 3.733 ns of slack against its 13.333 ns bound (clk_aon to clk_bb, at
``u_bb.acc_rdata[19]``), and the lockup-latch paths 8.347 ns.

Not checked
-----------

- The check classifies by the instance names that synthesis keeps and by the startpoints in each endpoint's
  fanin that the exception's ``-from`` names. It reads the slow corner only, and it ignores ``-through``
  when it lists startpoints, which can only add OTHER findings.

To regenerate the tables and the count::

    make check-exceptions THREADS=4
    make check-exceptions-bad THREADS=4
    signoff run signoff/fordyce_ec.toml --only timing -j 4 --out build/signoff/narrowed

``make check-exceptions-bad`` runs the check on ``tests/cases/exceptions_bad.sdc``, which bounds the ADC
word port like a crossing and adds a hold false path into the FIFO head register with no ``-from``. The
check fails there on the ADC port register (OTHER, and within one clock) and on 16 head-register bits that
the false path reaches from clk_bb itself (same clock).
