Layout runs
===========

Each run starts from the same placement of the 60-tap netlist unless the record says otherwise. Slack
figures are sign-off's where the stage column says so, and the flow's own on extracted wires otherwise.
Setup is the worst over both modes at ss, hold the worst over both modes and all corners, and TNS is 0
wherever setup is met. Overflow counts the tracks over the global router's adjusted capacity. No
gcell edge was short of real tracks up to R12. From R13 to R17 the router's last passes left about 60
edges short of tracks, which it cleared by giving up the double spacing of two clk_scan feeds; the
router's final summary then had every edge with free tracks. Release 1.2's layouts keep every rule. DRC
counts the router's markers and, where the full sign-off ran, the markers of the kit's KLayout deck. Area is that of cells and macros together.

===  ====================================  ==================  =======  ===  ===========  ========  ==========  ==========
Run  Change                                Stage reached       Setup    TNS  Hold (ns)    Overflow  DRC         Area (um2)
                                                               (ns)
===  ====================================  ==================  =======  ===  ===========  ========  ==========  ==========
R02  first tree and route                  sign-off timing     +1.471   0    -0.678       2,302     0           2,821,925
R03  trees padded, root muxes cloned       sign-off timing     +1.435   0    -1.355       --        0           --
R04  no clones, shift-mode hold repair     sign-off timing     +0.960   0    +0.142       --        0           --
R05  ECO rounds on extracted wires         flow report         +0.764   0    +0.149       --        0           --
R06  R05 with slew and load margins        flow report         +1.220   0    +0.153       --        0           --
R07  incremental route after repair        full sign-off       +1.391   0    +0.144       1,846     0 / 6       2,810,119
R08  sink slew bound, latency cap, npc     full sign-off       +1.189   0    +0.100       2,797     0 / 0       2,808,880
R09  slew repair with mode ports free      full sign-off       +1.415   0    +0.047       2,399     0 / 0       2,807,196
R10  make signoff from R09's scripts       full sign-off PASS  +1.415   0    +0.047       2,399     0 / 0       2,807,196
R12  make signoff at the frozen RTL        full sign-off PASS  +1.415   0    +0.047       2,399     0 / 0       2,807,196
R13  scripted clock distribution           full sign-off FAIL  +1.210   0    +0.050       2,312     0 / 0       2,812,953
R14  release, clean checkout at f490790    full sign-off PASS  +1.241   0    +0.036       2,312     0 / 0       2,812,953
R15  functional ECO of release 1.1         full sign-off FAIL  +1.248   0    +0.130       --        0 / 0       2,817,461
R16  both releases, clean checkout         full sign-off PASS  +1.248   0    +0.130       --        0 / 0       2,817,461
R17  release 1.1, clean checkout           full sign-off PASS  +1.248   0    +0.130       --        0 / 0       2,817,461
R18  compact: facing weight rows           clock report FAIL   --       --   --           8,908     0           --
R19  compact: both weight rows south       full sign-off FAIL  +1.765   0    +0.067       983       0 / 0       2,768,878
R20  compact: access regions over band     global route FAIL   --       --   --           --        --          --
R21  compact: after the plan review        full sign-off PASS  +1.493   0    +0.133       1,148     0 / 0       2,755,063
R22  all three, clean checkout, release    full sign-off PASS  +1.493   0    +0.133       1,148     0 / 0       2,755,063
R23  release 1.2: first layout             clock report FAIL   --       --   --           --        --          --
R24  1.2: history hubs of four taps        clock report FAIL   +1.13    0    --           2,522     --          --
R25  1.2: clk_scan west of X0              clock report pass   +0.99    0    --           2,650     --          --
R26  1.2: review fixes, 316 spare flops    clock report FAIL   +1.26    0    +0.13        2,349     --          --
R27  1.2: bb root searched over the core   clock report FAIL   +1.16    0    +0.11        2,688     --          --
R28  1.2: feed trim on extracted wires     full sign-off       +1.259   0    +0.013       2,688     0 / 0       2,841,305
R29  all four, clean checkout, release     full sign-off PASS  +1.259   0    +0.013       2,688     0 / 0       2,841,305
R30  1.2.1: metal-only rewiring of R28     full sign-off OPEN  +1.251   0    +0.013       --        0 / 0       2,841,305
R31  all five, clean checkout, release     full sign-off FAIL  +1.251   0    +0.013       --        0 / 0       2,841,305
R32  all five, new bench checks, release   full sign-off FAIL  +1.251   0    +0.013       --        0 / 0       2,841,305
R33  1.3: gated banks, gate copies         sign-off, part      +1.498   0    +0.129       3,322     0 / --      2,781,914
R35  all six, clean checkout, release      1.3 sign-off FAIL   +1.498   0    +0.129       3,322     0 / 0       2,781,914
R36  1.3: figures recorded                 full sign-off PASS  +1.498   0    +0.129       3,322     0 / 0       2,781,914
R37  all six, clean checkout, release      five PASS, stopped  +1.498   0    +0.129       3,322     0 / 0       2,781,914
R38  all six side by side, clean, release  5 PASS, 1.2.1 OPEN  +1.498   0    +0.129       3,322     0 / 0       2,781,914
R39  1.3 timed at 11.111 ns, no change     timing at ss only   -0.786   <0   +0.596       --        --          2,781,914
===  ====================================  ==================  =======  ===  ===========  ========  ==========  ==========

A dash marks a figure that was not kept. Records: ``r02_first_route.rst``, ``r03_gate_clones.rst``,
``r04_channel_detours.rst`` (R04 to R07), ``r07_full_signoff.rst``, ``r08_clock_slew.rst``,
``r09_case_analysis_slew.rst``, ``r10_signoff.rst`` (R10 and R12), ``r11_insertion_delay.rst`` and
``r13_clock_distribution.rst`` (R13 and R14). R13 failed only sign-off's ``constrained`` check, on the
lockup-latch scan paths that a false path left unbounded (fixed in ``func.sdc`` before R14). A first
release run at commit 661f5c8 failed sign-off's antenna check on one net and was stopped; the ECO stage
now reroutes such nets (``r13_clock_distribution.rst``), and R14 is the run after that fix.

R15 to R17 are layouts of release 1.1, built by ``flow/functional_eco.tcl`` on R14's final database
(``r15_eco_1v1.rst``), and their figures are those of the ECO configuration. The ECO routes only the
edit incrementally, so no overflow of a whole global route is reported. R15 failed only sign-off's
``record`` check, since ``runs/signoff.csv`` had no row for the new configuration yet. R16 and R17
are ``make signoff`` from a clean checkout, which also rebuilt release 1.0 and gave R14's figures
again. In R16 (at af60a66, with ``--record``) both sign-off runs passed, but ``make signoff`` failed
on release 1.0's routed scan checks, whose netlist path the Makefile set too late; R17 (at 9f2f8e7)
passed as a whole, with the record check on both configurations.

R18 to R22 are layouts of the compact derivative, release 1.1's netlist in a 65% outline
(``r18_compact.rst``), at the core of the run's own outline. R18 failed the derivative's clock report
(3.25 ns and 0.55 ns at ss), with 304 gcell edges short of tracks at global route. R19 failed sign-off's
clock-pin slew at tt on the tap-bank registers. R20's placement regions stopped global route. R22 is
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout at a8b74a4 with an empty build
folder (68 minutes). It rebuilt release 1.0, release 1.1 and the derivative, with final DEFs byte-identical
to R14's, R17's and R21's, and gave ``SIGNOFF PASS`` on all three configurations; its row gives the
derivative's figures.

R23 to R28 are layouts of release 1.2 (``r23_release_1v2.rst``), built in ``build/v1.2`` on its own
netlist. R23 to R27 were judged by the project's clock report, with 3.40 ns and 0.55 ns at ss, and the
flow's own slack figures; R28's row is sign-off's, whose only failure was the missing record row
before ``--record`` wrote it. R29 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
checkout at 31c3d10 (99 minutes). It rebuilt all four layouts, with final DEFs byte-identical to R14's,
R17's, R21's and R28's, and gave ``SIGNOFF PASS`` on all four configurations; its row gives release
1.2's figures.

R30 is release 1.2.1, the metal-only revision of R28 (``r30_release_1v2_1.rst``): 60 spare cells and a
spare diode rewired, 90 nets routed again below via3, and no cell added, moved or resized. Its sign-off
is open on one item, the frozen check's li1 layer, which files the new pins' mcon vias under li1
(signoff/pending); the global route of the changed nets alone has no overflow column, since every other
net is held. Trials A to E before it are in its record.

R31 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout at a3969fd (135
minutes). It rebuilt all five layouts, with final DEFs byte-identical to R14's, R17's, R21's, R28's and
R30's, and gave ``SIGNOFF PASS`` on releases 1.0, 1.1, 1.2 and the derivative. On release 1.2.1,
``--release`` fails the frozen check's pending li1 row, the only failure; its row gives release 1.2.1's
figures.

R32 repeats R31 from a clean checkout at 92c42c3, whose bench has the checks added for the survivors
of three further mutant draws (``r30_release_1v2_1.rst``). It took 135 minutes and gave the same
verdicts and byte-identical final DEFs; the bench, its gate simulations, coverage and mutants passed
on all five configurations.

R33 is release 1.3 (``r33_release_1v3.rst``): release 1.2.1's function with the register banks gated,
laid out again in release 1.2's outline with release 1.2.1's pins. Trials A to Q before it are in its
record. Its row gives sign-off's frozen, slack, electrical, clocks and power checks on the final layout
(80.77 mW); global route left 5 gcell edges short of real tracks, which detailed routing closed.

R35 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout at 6d5c5c0, stopped
during release 1.3's project checks once its sign-off had failed on the missing record. It rebuilt the
five earlier layouts with final DEFs byte-identical to those that a clean checkout at fcd81e9, the last
commit before release 1.3's work, built on the same machine at the same time. Release 1.3's sign-off
passed 30 checks and failed only ``record``, since ``runs/signoff.csv`` had no row for it yet; of the
project checks that ran, only the clock report failed, on the row ``v1.3-clock-report``
(``signoff/r35_v1.3_signoff.txt``, ``signoff/r35_v1.3_checks.txt``). R36 is ``signoff run
signoff/fordyce_ec_1v3.toml --record`` in the working checkout on a copy of R35's build: ``SIGNOFF
PASS``, 30 checks passed and 15 figures written to ``runs/signoff.csv``
(``signoff/r36_v1.3_signoff.txt``). Its wire length is 2.924 m, its IR drop 0.28% (5.07 mV, an estimate)
and its DRC, LVS and antenna counts 0.

R37 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout at 0482e27, which holds
R36's figures. It rebuilt all six layouts, release 1.3's final DEF byte-identical to R35's and the five
earlier ones to the build at fcd81e9, and gave ``SIGNOFF PASS`` on release 1.3 (31 checks, with
``--release``) and on releases 1.0, 1.1, 1.2 and the derivative. It was stopped during release 1.2.1's
sign-off, after about four hours, so that the records could land; the frozen check alone, run on the
same build beside it, still files the revision's 83 pin vias under li1 (the 'tool:' row). The project
checks of releases 1.0, 1.1, 1.2 and the derivative passed. Of release 1.3's, the clock report failed on
the row ``v1.3-clock-report`` and the proof of the final netlist against the RTL ended undecided after
2,320 s (row ``v1.3-equiv-final``), where the same job proved release 1.2's final netlist in 17 s; the
others passed (``signoff/r37_signoff_verdicts.txt``, ``signoff/r37_v1.3_checks.txt``).

R38 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout at 722d5f9, the first
with the sign-off runs side by side (``r38_signoff.rst``). Its six final DEFs are byte-identical to a clean
build at 5e4860f. Releases 1.0, 1.1, 1.3 and the derivative passed in the make. A third run started when
the check chain ended, memory ran out, the kernel ended release 1.2.1's run and release 1.2's was
stopped; both were repeated in the same checkout: release 1.2 passed, and release 1.2.1 failed with
``--release`` on its frozen li1 'tool:' row alone, OPEN without it. The project checks passed but for
release 1.3's clock report (row ``v1.3-clock-report``); its final-netlist proof now passes. The figures
in the row are release 1.3's.

R39 times R33's final layout with clk_smp at 11.111 ns, release 1.4's period, before any change for
that release (``r39_release_1v3_at_90mhz.rst``, ``make timing-1.3-90mhz``). Its figures are the flow's
timing at ss alone on the flow's extraction: 1,120 endpoints miss, with a TNS of -312.2 ns, and hold
is that of both modes at ss. On sign-off's own extraction of the same layout the worst setup is
-0.724 ns.

The hand-off views of R12 and their comparison with flat timing are recorded in ``views.rst``.
