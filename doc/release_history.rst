Release history
===============

Fordyce-EC has had five releases. Release 1.0 (commit f490790, run R14) was the first. Release 1.1 (commit
c97e19f, run R17) adds one functional ECO to its layout, which makes every word and bin take its
configuration at one switch point. The compact derivative (commit a8b74a4, run R22) puts release 1.1 on a
die a quarter smaller for a second SoC. Release 1.2 (run R28) lays release 1.1 out again for production
with spare cells and a metal-programmable revision field, and release 1.2.1 (commit a3969fd, run R30) is
its first metal-only revision. ``make signoff`` rebuilds every release from a clean checkout, and in each
such run (R22, R29, R31 and R32) every final DEF came out byte-identical to its reference. The runs table
is ``runs/runs.rst``.

Release 1.2.1
-------------

Release 1.2.1 is the first metal-only revision of release 1.2. It defines what the tone canceller does
when the transmit side runs four symbols past the pair of a receive symbol's X slot, or has not yet
started it. A lead count of transmit symbols started less receive symbols ended is held at -4 and 11,
so an overrunning bin or a lagging symbol passes unchanged and adapts nothing, and BB_TX_BAD counts a
transmit symbol that starts four or more ahead. METAL_REV reads 1 (ID 0xEC01_013C).

The revision rewires 60 spare cells and a spare diode of release 1.2's final database (R28). No cell is
added, removed, moved or resized, and only mcon, met1, via, met2, via2 and met3 change. The plan is
``doc/release_1v2_1.rst``, its review M1 to M14 is in ``doc/design_review.rst``, and the record is
``runs/r30_release_1v2_1.rst`` (trials A to E, R30, R31). Its sources are the patches in
``eco/release_1v2_1/``, and ``make release-1.2.1`` builds release 1.2 and then the revision.

Release 1.2.1 is the design at commit a3969fd, and the hand-off is its layout (run R30). Later commits
change no RTL, constraint or layout script. They add bench checks for every release, and change the
documents, ``runs/``, the picture, the wording of the pending row and comments in
``flow/release_1v2_1/settings.tcl``.

.. image:: ../runs/release_1v2_1.png
   :width: 400

The picture frames the spare groups in use in green and the diode in yellow, with the changed nets'
wiring in red.

Sign-off and checks
~~~~~~~~~~~~~~~~~~~

* R32 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout at 92c42c3. Its bench
  holds the checks added for 13 survivors of three further mutant draws (below) and judges the count of
  weights used before they were known at every power-on reset. It took 135 minutes and gave the
  verdicts of R31 with byte-identical final DEFs. The bench, its gate simulations, coverage and mutants
  passed on all five configurations, and coverage of 1.2.1's RTL rose to 98.1% of lines and 96.0% of
  branches.
* R31 is the same command from a clean checkout at a3969fd with an empty build folder (135 minutes).
  All five layouts were rebuilt with final DEFs byte-identical to R14's, R17's, R21's, R28's and R30's.
  Releases 1.0, 1.1, 1.2 and the derivative gave ``SIGNOFF PASS``. On release 1.2.1, 31 checks passed
  and ``--release`` failed the frozen check's pending li1 row only (below). Every project check of the
  five passed, and each bad case failed as it should.
* R30 is ``signoff run signoff/fordyce_ec_1v2_1.toml --record`` on the final layout, with 30 checks
  passed. Among them are the bench of 12 runs with the directed slot pairing run on the RTL, coverage,
  mutants, the bench on the synthesized and final netlists, equiv and rtl, and DRC, LVS and antennas
  with no fault. The five planted faults (rule removed, start one slot early, count not held, low end
  at -3, written SYM_DELAY) were each caught. The goals hold, with no cell added, removed, moved or
  resized and 90 rerouted nets, which are exactly the 90 changed nets. The frozen check keeps base
  layers, pins, pin order, outline, clock tree and via3, met4, via4 and met5, and fails only on li1.
* The project checks of ``make v1.2.1-checks`` pass on R30. They are the clock report at ss and ff in
  both modes against 3.40 ns and 0.55 ns, the views against flat timing, exceptions, four-state at
  ``+metal_rev=1``, latency, the root gate, and scan shift through the eight routed chains. They also
  hold the METAL_REV trace with bit 0 on HI and its two bad cases, and the floorplan and scan check of
  release 1.2 with the 61 spares in use counted, which fails the same item on both releases' final
  layouts (below). The rest are the changed-net set, every clock and reset net's wiring against R28's
  (only the reset leaf net6615 differs), the patch logic against the RTL in all 524,288 cases, the
  equivalence proofs of the synthesized and final netlists against 1.2.1's RTL, the mask comparison
  and its bad cases, and the slot pairing run on release 1.2's routed netlist, which fails as it must.
* Release 1.2's worst removal is +13 ps, where release 1.1 had +263 ps on the same check. It comes from
  the rst_n branch, which release 1.1's ECO round had padded with three hold buffers. Release 1.2's
  repair stage ran no round, because its first measurement found no miss. Release 1.2.1 leaves the
  branch at +13 ps, and the record gives both paths.
* ``make ci`` took 16 minutes on 15 cores at da704ef, in a fresh clone with an empty HOME.

Open items and limits
~~~~~~~~~~~~~~~~~~~~~

* ``signoff/pending`` holds one row, a 'tool:' row. The frozen check files each L1M1_PR via under li1,
  so every pin that a metal-only revision connects counts as an li1 change (83 in R30), although the li1
  mask is unchanged. The mask comparison of ``make views-1.2.1`` stands in. Sign-off of release 1.2.1
  is therefore OPEN, not PASS, and ``--release`` fails on it.
* The margins of release 1.2 stay, with 13 ps of removal (rst_n, shift, ff), and 13 ps of insertion
  delay and 20 ps of skew for clk_scan in shift mode at ss.
* The slack at ss of the slot-valid path into the issue logic fell from 11.4 ns to 2.5 ns, through the
  new compare logic in several groups (clk_bb has 20 ns).
* On the final layouts of release 1.2 and 1.2.1 alike, the floorplan check's bb spread fails on one
  gate, ``_32086_``, which legalization moved 122 um west after the spares were placed. It lies 241 um
  from the nearest bb group, beyond the 200 um reach, with a bb register 103 um away. Release 1.2's
  check, run on its placement, passed.
* The revision used 60 spare cells in six of the 27 bb groups, so fewer spares remain near the symbol
  logic for a later revision. The spares have no delay cell, and a later metal-only hold fix has only
  buffers and muxes.
* Three further mutant draws (``--seed`` 2 to 4 on 1.2.1's RTL) left 20 different survivors in older
  logic. The bench has since gained checks in the restart, clear_bb_stops, regions and symbols runs,
  for every release, which catch 13 of them. The draws now catch 30, 29 and 26 of 30 general mutants
  and 19 of 20 control mutants each. The seven others show only in timing within a stated bound, in
  test mode or in power, and ``doc/specification.rst`` (Verification notes) gives each reason. The
  record is in ``runs/r30_release_1v2_1.rst``.
* The limits of releases 1.1 and 1.2 remain (no scan capture patterns or fault coverage, SRAM figures
  are estimates, no density rules or metal fill).

Targets and results
~~~~~~~~~~~~~~~~~~~

==================================  =================  ============================  ============================
Target                              Limit              Release 1.2.1 (R30)           Release 1.2 (R28)
==================================  =================  ============================  ============================
Cells added, removed, moved,        0 (1.2.1)          0, 0, 0, 0                    --
resized
Nets rerouted                       the changed nets   90 of 90                      --
Masks changed                       mcon to met3       mcon, met1, via, met2,        --
                                    (1.2.1)            via2, met3
Setup, ss_100C_1v60 with OCV        >= 0               +1.251 ns                     +1.259 ns
Hold and removal, ss and ff         >= 0               +0.013 ns (removal, shift,    +0.013 ns (removal, shift,
                                                       ff)                           ff)
Insertion delay, ss                 3.40 ns (1.2)      3.387 ns (clk_scan, shift)    3.386 ns (clk_scan, shift)
Skew per domain, ss                 0.55 ns (1.2)      0.530 ns (clk_scan, shift)    0.529 ns (clk_scan, shift)
Insertion delay, ff                 3.5 ns             1.221 ns                      1.221 ns
Wire length                         no limit           2.879 m                       2.868 m
Static IR drop per rail             3% (54 mV)         0.31% (5.6 mV), estimate      0.31% (5.6 mV), estimate
Power, sustained workload           no limit           88.1 mW, estimate             88.1 mW, estimate
Samples and bins, sustained         3 and 2 cycles     3.000 and 2.000               3.000 and 2.000
DRC, LVS, antennas                  0                  0                             0
==================================  =================  ============================  ============================

Release 1.2
-----------

Release 1.2 is release 1.1's function in the main block's frozen outline, laid out again so that later
fixes cost only metal masks. ID[15:8] becomes METAL_REV, eight tie cells that read 0x00 and that a
metal-only revision rewires one connection a bit. Spare cells stand in every domain. They are groups of
four flops with a hold mux each and the gates, clock gate and diodes of a fix, placed first among the
pipelines that release 1.1's ECO extended and then within 200 um of every logic cell. Every bus leaves
the block in the order of its bit numbers. The clock trees keep within 3.40 ns and 0.55 ns at ss in both
modes, and the placement leaves no gcell edge short of tracks. The next revision is metal-only on this
database.

The plan (``doc/release_1v2.rst``) was reviewed before the layout and again after its first layouts
(``doc/design_review.rst``, P1 to P10). ``runs/r23_release_1v2.rst`` records the trials and layouts R23
to R29, and release 1.2's layout is R28's.

.. image:: ../runs/release_1v2.png
   :width: 400

The picture frames the 79 spare groups in green and the revision ties in red.

Sign-off and checks
~~~~~~~~~~~~~~~~~~~

* R29 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout at 31c3d10 with an
  empty build folder (99 minutes). It rebuilt releases 1.0, 1.1 and 1.2 and the compact derivative and
  gave ``SIGNOFF PASS`` on all four configurations, ``signoff/fordyce_ec_1v2.toml`` with 30 checks
  passed (record included, and frozen, rebuilt, levels and faults not applicable). Every project check
  passed on all four layouts (``runs/signoff/r29_*.txt``). Release 1.2's layout came out byte-identical
  to R28's. Until the work on release 1.2.1 began, later commits changed only documents and ``runs/``.
* R28's own checks pass (``make v1.2-checks``). They are the clock report at ss and ff in both modes
  against 3.40 ns and 0.55 ns, the floorplan and scan check with release 1.2's items and both bad cases,
  the hand-off views against flat timing, the exceptions, the four-state check, latency, the root-gate
  check and scan shift through the eight routed chains (750 and 751 flops, spare flops included). They
  also hold the revision field's trace on the routed netlist with its folded bad case, the bench on a
  netlist copy with METAL_REV bit 0 moved to HI (fails at the default, passes at ``+metal_rev=1``), the
  build guard's mismatched call, and the proofs of the synthesized and the final netlist against release
  1.1's RTL.
* The bench, coverage and mutants on release 1.2's RTL give 12 runs and the same five survivors as
  release 1.1, each listed in ``doc/specification.rst``. The bench's only change is the ``+metal_rev``
  plusarg (``runs/r23_release_1v2.rst``).
* Releases 1.0 and 1.1 rebuilt from the same checkout give final DEFs byte-identical to R14's and R17's,
  and the derivative's to R21's (R29, ``runs/r23_release_1v2.rst``).

Open items and limits
~~~~~~~~~~~~~~~~~~~~~

* The shift-mode clock margins are thin, with 14 ps of insertion delay and 21 ps of skew under 3.40 ns
  and 0.55 ns at ss (R28). The worst removal check, rst_n to the smp power-on synchronizer in shift mode
  at ff, has 13 ps.
* Sign-off's ``rtl`` check passed with a note, since 904 of 17,708 compare points rest on 20,000 random
  cycles and not on a proof. The project's own proofs of the synthesized and the final netlists are
  complete.
* The spares take 1,975 cells (22,000 um2), since the 200 um reach asks for 79 groups. Using a group's
  clock gate moves a clock net, which the plan states.
* Only revision 1 (bit 0 moved) has been simulated. Scan capture patterns and fault coverage do not
  exist, SRAM timing, power and IR are estimates, and density rules and metal fill are not run, as in
  release 1.1.
* The X slot overrun and lag are undefined, as in releases 1.0 and 1.1 (the specification's Tone
  canceller section). Release 1.2.1 defines them, and release 1.2's routed netlist fails its slot pairing
  run (``make v1.2.1-check-slot-pairing-bad``).

Targets and results
~~~~~~~~~~~~~~~~~~~

==================================  =================  ============================  ==========================
Target                              Limit              Release 1.2 (R28)             Release 1.1 (R17)
==================================  =================  ============================  ==========================
Setup, ss_100C_1v60 with OCV        >= 0               +1.259 ns                     +1.248 ns
Hold and removal, ss and ff         >= 0               +0.013 ns (removal, shift,    +0.130 ns (shift, ff)
                                                       ff)
Insertion delay, ss                 3.40 ns (1.2),     3.386 ns (clk_scan, shift);   3.487 ns (clk_scan,
                                    3.5 ns             clk_smp 3.155, clk_bb 3.194,  shift)
                                                       clk_aon 2.072
Skew per domain, ss                 0.55 ns (1.2),     0.529 ns (clk_scan, shift);   0.574 ns
                                    0.6 ns             0.458 ns (clk_smp)
Insertion delay, ff                 3.5 ns             1.221 ns                      1.248 ns
Spare flops per domain              24, 24, 8 (1.2)    184, 108, 24 (smp, bb, aon)   none
Spare reach, legalized placement    200 um (1.2)       185, 198, 150 um; 57 bb       --
                                                       cells with no site near lie
                                                       within 370 um
Bus order                           bit numbers (1.2)  bit numbers                   bit names
Global route, edges short           none (1.2)         none, trunk rules kept        61 before the feeds'
                                                                                     spacing was given up
Die area                            5,820,500 um2      5,820,200 um2                 5,820,200 um2
Starting utilization                48%                48.67% without spares         48% (R14)
Static IR drop per rail             3% (54 mV)         0.31% (5.6 mV), estimate      0.29% (5.1 mV), estimate
Power, sustained workload           no limit           88.1 mW, estimate             85.0 mW, estimate
Samples and bins, sustained         3 and 2 cycles     3.000 and 2.000               3.000 and 2.000
DRC, LVS, antennas                  0                  0                             0
==================================  =================  ============================  ==========================

Compact derivative
------------------

The compact derivative is release 1.1's netlist, function, bench, clocks, modes and pin edges in a 65%
outline instead of 48%, for a second SoC that wants a lower die cost. Its die is 2454.56 um by
1759.84 um (4,319,634 um2, 26% less). The main block's arrangement does not fit, so both weight rows
span the width and face south, and T and the transmit pair sit below them in the south-west and
south-east corners. The clock trees keep within tighter bounds of their own, 3.25 ns of insertion delay
and 0.55 ns of skew at ss, so that a later ECO has room.

The derivative is the design at commit a8b74a4, and its hand-off is the layout of R22 (``make
views-compact``). ``doc/compact.rst`` derives it and ``runs/r18_compact.rst`` records its runs (R18 to
R22). Its settings stand in ``flow/compact/``. The script changes that it needed leave release 1.0's
final layout unchanged, which was confirmed by comparing the rebuilt DEF's PINS, COMPONENTS and NETS
sections (``runs/r18_compact.rst``). The plan was reviewed against the requirements
(``doc/design_review.rst``, D1 to D9).

.. image:: ../runs/compact.png
   :width: 400

Sign-off and checks
~~~~~~~~~~~~~~~~~~~

R22 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout at a8b74a4 with an empty build
folder. It rebuilt release 1.0, release 1.1 and the derivative and gave ``SIGNOFF PASS`` on all three
configurations, ``signoff/fordyce_ec_compact.toml`` with 30 checks passed (frozen, rebuilt, levels and
faults not applicable). The project's own checks passed on all three layouts
(``runs/signoff/r22_*.txt``). Releases 1.0 and 1.1 came out byte-identical to R14 and R17, and the
derivative to R21, whose figures the table gives. Until the work on release 1.2 began, later commits
changed only documents, ``runs/`` and the default and picture targets of the Makefile.

Open items and limits
~~~~~~~~~~~~~~~~~~~~~

* The global route leaves 1,148 tracks over the router's adjusted capacity around the smp and bb roots
  and the tap bank, with no gcell edge short of real tracks. The detailed router clears them.
* The lower weight row's input drivers sit in the channel with the address and data logic that the six
  SRAMs share, so 245 nets cross the lower row (``doc/design_review.rst``, D2). Holding them under the
  pins made the crossings worse and is left off.
* The bb trunk (1,610 um) is longer than the main block's, since the bb root follows the weight SRAMs'
  clock pins west. The bound still holds with 181 ps to spare.
* The trials between R18 and R21 measured their final clock figures on layouts that a make call without
  the netlist setting had rebuilt from release 1.0's netlist. Those figures are not quoted, and the
  choices rest on the tree-stage estimates and on R19 and R21.
* Release 1.1's own limits apply as well, and its buses leave in the order of their bit names.

Targets and results
~~~~~~~~~~~~~~~~~~~

Every target that the table leaves out is the main block's and is checked by the same sign-off
configuration and checks.

==================================  =================  ============================  ============================
Target                              Limit              Compact derivative (R21)      Release 1.1 (R17)
==================================  =================  ============================  ============================
Die area                            4,330,000 um2      4,319,634 um2                 5,820,200 um2 (its limit
                                    (derivative)                                     5,820,500)
Starting utilization                65% (64% to 66%)   64.97% at global placement    48% (main block)
Outline aspect ratio                1.4:1              2434.3 x 1738.1 um, 1.40      2829.0 x 2021.0 um, 1.40
Setup, ss with OCV                  >= 0               +1.493 ns                     +1.248 ns
Hold, ss and ff                     >= 0               +0.133 ns                     +0.130 ns
Insertion delay, ss                 3.25 ns            3.173 ns (clk_smp); clk_scan  3.487 ns (against 3.5)
                                    (derivative)       3.124 in shift mode
Skew per domain, ss                 0.55 ns            0.460 ns (clk_scan, shift)    0.574 ns (against 0.6)
                                    (derivative)
Static IR drop per rail             3% (54 mV)         0.30% (5.4 mV), estimate      0.29% (5.1 mV), estimate
Power, sustained workload           no limit           85.3 mW, estimate             85.0 mW, estimate
Wire length                         no limit           2.75 m                        2.76 m
Samples and bins, sustained         3 and 2 cycles     3.000 and 2.000               3.000 and 2.000
DRC, LVS, antennas                  0                  0                             0
==================================  =================  ============================  ============================

Release 1.1
-----------

Release 1.1 is the design at commit c97e19f, and the hand-off is its layout (run R17). It is release 1.0
with one functional ECO, after which every ADC word, transmit word and bin takes all of its
configuration fields at one switch point (``doc/interface.rst``, Configuration). Release 1.0 takes each
field at its own pipeline stage (see Release 1.0 below), and release 1.1 removes that defect.

The ECO leaves release 1.0's RTL and layout scripts as they are, and ``make`` still rebuilds its
database. The RTL change is ``eco/1_config_switch_points.patch`` (37 registers, no stage added), applied
to a copy. ``flow/functional_eco.tcl`` builds it into release 1.0's final layout. It copies the fan-in
cones of the added and changed registers, sweeps the dead gates, places only the new cells and routes
the edit again (``runs/r15_eco_1v1.rst``). Its sign-off configuration ``signoff/fordyce_ec_1v1.toml`` has
the same locked limits, a frozen table and goals on the change.

Sign-off and checks
~~~~~~~~~~~~~~~~~~~

* R22 (see the compact derivative) repeated R17's sign-off of both releases with ``--release``, at
  a8b74a4, with the same layouts.
* R17 is ``make signoff`` from a clean checkout at 9f2f8e7 with an empty build folder. It rebuilt release
  1.0 and the ECO and gave ``SIGNOFF PASS`` on both configurations. ``signoff/fordyce_ec.toml`` (release
  1.0) had 30 checks passed, with frozen, rebuilt, levels and faults not applicable.
  ``signoff/fordyce_ec_1v1.toml`` (release 1.1) had 31 passed, frozen and record included, with rebuilt,
  levels and faults not applicable. Until the work on the compact derivative began, later commits
  changed only documents, ``runs/``, the picture rules of the Makefile and ``tools/README.rst``.
* ``signoff run signoff/fordyce_ec_1v1.toml --release`` on the same layout, at c97e19f, gave ``SIGNOFF
  PASS`` too (31 passed, ``runs/release.rst``).
* The project's own checks pass on both releases in the same run. They are the clock report at ss and ff
  in both modes, the exception check, the four-state, latency, root-gate and scan shift checks (placed
  and routed netlists), and, on release 1.1, the hand-off views against flat timing, each with a bad
  input that fails.
* Release 1.1's regions run makes the writes of several fields in traffic. It sweeps writes of FIR_EN
  with FIR_ADAPT, REP_EN with REP_ADAPT and REP_MU, and TONE_ADAPT with TONE_MU across every cycle offset
  of a sweep, a transmit word and a bin, bit-exact against one switch point. It passes on release 1.1
  and fails on release 1.0. The bench's reset-during-configuration write is now seen by the model in
  both releases.
* The bench has twelve runs, with coverage of 97.7% of lines and 95.5% of branches (1.1). Mutants caught
  86.7% of the general draw and 95.0% of the control draw in both releases. The five survivors are
  listed with the reason no test can catch them in ``doc/specification.rst`` (Verification notes). The
  restart run now requests a stop at 25 clk_smp offsets around the last ADC word, which confirms why
  mutant 2 survives.
* The review cases R1 to R13, C1 to C6, K1 to K9 and, for the ECO, E1 to E3 are in
  ``doc/design_review.rst``, with the run or check that covers each.

Open items and limits
~~~~~~~~~~~~~~~~~~~~~

* ``signoff/pending`` was empty at this release.
* Margins are thin, with 26 ps of skew on clk_smp and on clk_scan in shift mode and 13 ps of insertion
  delay on clk_scan in shift mode (R17). The ECO's new clock sinks added 8 ps to both.
* Only scan shift is simulated. No capture patterns or fault coverage exist.
* The four-state check from random start states fails on the RTL, because an asynchronous reset that
  starts low gives the simulator no falling edge. It passes on the netlist. ``make check-x-rtl-starts``
  keeps the RTL runs as a listed miss.
* Paths at the SRAMs, the power and the IR drop rest on the SRAMs' typical-only views and are estimates.
* Density rules and metal fill are not run (filler cells only).
* ID reads the same in both releases, and firmware tells them apart only by the netlist delivered
  (``doc/design_review.rst``, E2).
* The ECO's first estimate of rerouted nets (2,050, the nets the edit touches) missed sign-off's count
  of 4,480, which also counts the neighbours that the router moves. The goal was set after the first
  layout (``runs/r15_eco_1v1.rst``).
* Functional clock gates are instantiated in the RTL for the tap bank and the FIR history, because
  synthesis infers none behind the root clock mux.

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures are from R17, and release 1.0's from R14, which R17 repeated. Timing figures of paths at the
SRAMs rest on their typical-only Liberty and are estimates. Stop and restart times are the largest that
the bench's restart runs measured.

==================================  =================  ============================  ==========================
Target                              Limit              Release 1.1 (R17)             Release 1.0 (R14)
==================================  =================  ============================  ==========================
Setup, ss_100C_1v60 with OCV        >= 0               +1.248 ns                     +1.241 ns
Hold, ss and ff_n40C_1v95           >= 0               +0.130 ns (shift, ff)         +0.036 ns (shift, ff)
Skew per domain, ss                 0.6 ns             0.574 ns (clk_smp; clk_scan)  0.568 ns
Insertion delay per domain, ss      3.5 ns             3.487 ns (clk_scan, shift);   3.479 ns (clk_scan, shift)
                                                       clk_smp 3.253, clk_bb 2.976,
                                                       clk_aon 1.970
Insertion delay per domain, ff      3.5 ns             1.248 ns (clk_scan, shift)    1.247 ns
Port registers around mean arrival  2% of the period   0.261 ns                      0.257 ns
Clock pin slew, typical             150 ps             138 ps                        138 ps
Outline aspect ratio                1.4:1              2829.0 x 2021.0 um, 1.40      the same
Die area                            5,820,500 um2      5,820,200 um2                 5,820,200 um2
Starting utilization                48%                49.3% after the ECO           49.2% after repair
Signal layers                       met1 to met4       met1 to met4                  met1 to met4
Static IR drop per rail             3% (54 mV)         0.29% (5.1 mV), estimate      0.28% (5.1 mV), estimate
Transmit to replica word            7 cycles           6                             6
ADC word to every tap updated       6 cycles           5                             5
Samples, sustained                  3 cycles a sample  3.000                         3.000
Bins, sustained                     2 cycles a bin     2.000                         2.000
Stop, request to stopped            16 clk_aon cycles  10 (with the new stop sweep)  9
Restart, to out of reset and ready  32 clk_aon cycles  11                            11
Cells (synthesized, logic)          67,800 at most     33,718                        33,937
DRC, LVS, antennas                  0                  0                             0
==================================  =================  ============================  ==========================

The ECO's own goals, against the estimate made before its sign-off run (``runs/r15_eco_1v1.rst``):

====================  =====================  ========  ===========
Figure                Goal                   Estimate  R17
====================  =====================  ========  ===========
cells_added           1,560 at most          1,250     1,222
cells_removed         875 at most            700       674
nets_rerouted         5,600 at most          2,050     4,480
====================  =====================  ========  ===========

Release 1.0
-----------

Release 1.0 is the design at commit f490790, and its hand-off was the layout of run R14. R14 was the
whole sign-off from a clean checkout and gave ``SIGNOFF PASS`` (``runs/release.rst``). R17 repeated it,
and release 1.0's figures are the last column of release 1.1's table above.

Release 1.0 takes each configuration field at its own pipeline stage. One SMP_CFG or BB_CFG write that
changes several fields, such as enabling a stage and starting its adaptation, can therefore reach a word
or bin in part. ``make -f tools/sim.mk check-config-windows`` fails on it with 7,213 errors. Release 1.0
keeps that defect, and release 1.1 removes it. ``make`` still builds release 1.0 from synthesis to GDS,
and ``make repair`` is its repair round on the routed database.

Make targets
------------

These targets build and check the earlier releases. The README lists those of release 1.2.1, the
sign-off and CI.

==============================  ==============================================================
Command                         Result
==============================  ==============================================================
``make release-1.2``            release 1.2 from its patched sources to GDS, in ``build/v1.2/``
``make views-1.2``              its hand-off views and spare list, in ``build/v1.2/views/``
``make v1.2-checks``            its own checks, with its clock bounds, the revision field's
                                checks, both equivalence proofs and the build guard's bad case
``make compact``                the compact derivative's layout from release 1.1's netlist, in
                                ``build/compact/``
``make views-compact``          its hand-off views, in ``build/compact/views/``
``make compact-checks``         its own checks, with its clock bounds
``make eco``                    release 1.1's layout from release 1.0's final database
``make eco-checks``             release 1.1's own checks on the ECO layout
``make views-release-1.1``      release 1.1's hand-off views, in ``build/v1.1/views/``
``make views-release-1.0``      release 1.0's hand-off views, in ``build/views/``
``make check-views``            port timing of each Liberty view against flat timing at its
                                corner, with its bad inputs in ``make check-views-bad``
``make check-exceptions``       what each timing exception reaches on the final layout, by
                                clock and endpoint class
==============================  ==============================================================
