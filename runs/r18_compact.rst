R18 to R22: the compact derivative
==================================

The compact derivative puts release 1.1's netlist in a 65% outline (``doc/compact.rst``). It is built
by the layout stages of release 1.0 with the settings in ``flow/compact/`` and signed off with
``signoff/fordyce_ec_compact.toml``. Four layouts decided it, with trials at placement, global route
and final extraction in between.

R18: facing weight rows
-----------------------

The first arrangement kept the main block's weight rows facing each other across a 140 um channel,
with T and the transmit pair mirrored in the south-west and south-east corners, at the 65% core sized
from the netlist (2420.06 x 1729.92 um). Global route was the worst of any run so far:

.. code-block:: text

   [INFO GRT-9038] Overflow: 8908 tracks on 4550 gcell edges, 304 edges short of tracks.
   [INFO GRT-9011] Tightest area (1338.6, 1255.8) (1366.2, 1283.4) um: 125% of what detailed
                   routing can fill; 2.2% of the die is above 100%.

The congestion map put nearly all of it in the channel along W1 and W2, where the port 0 pins of both
rows meet and the placer had packed the tone canceller's logic. The route still closed with no
violations, but the clock report failed the derivative's bounds at ss: clk_bb 3.482 ns with 0.630 ns of
skew (the X clock pins, reached from a root in the channel by a hub wire with a 0.78 ns edge), clk_smp
3.285 ns, and clk_scan in shift mode 3.750 ns.

Floorplan trials
----------------

Each trial ran from the floorplan through global and detailed route with 4 threads. Overflow is the
global route's after its repair, against the adjusted capacity.

=====  ==========================================  ===========  ==============  ============
Trial  Arrangement                                 Overflow     Edges short     Tightest
=====  ==========================================  ===========  ==============  ============
R18    facing rows, 140 um channel, 184 um band    8,908        304             125%
V1     facing rows, 190 um channel                 stopped      -               -
V2     both rows south, 100 um channel, 225 band   1,286        0               107%
V3     both rows south, 140 um channel             12,532       742             145%
T4     V2 with clk_scan at the smp root estimate   2,467        0               108%
T5     T4 with all weight SRAMs mirrored (MY)      3,105        0               111%
T6     T4 with an 80 um channel                    stopped      -               -
=====  ==========================================  ===========  ==============  ============

V1 and T6 stopped at the floorplan. V1's band of 134 um was too short for the 99 baseband pins at
every second met3 track (135 um), and in T6 the baseband group fitted on neither side of clk_bb,
which then stood in the middle of the band. Facing south, the lower row's pins no longer share the channel with the upper row's, so the channel
carries only the shared address and data logic and the upper row's wires (104 and 117 nets at its two
cuts against 237 and 318). V2's arrangement was kept. T5 moved the W clock pins to the east edges and
brought the bb root east, but made the smp tree later and was dropped.

Clock tree trials
-----------------

In R18 the latest smp registers were the tap-bank registers (3.285 ns at ss). Each bank gate drove
two leaf buffers at the centres of the halves of its bank, and the gate took 0.70 ns with their wires.
We tried these trees on the V2 arrangement, each against T4 on placement estimates:

- The history gate's hubs drove its leaves directly, with no level between (``large_gate_levels`` 0).
  The smp tree reached 4.3 to 4.5 ns, and the idea was dropped.
- The root buffers drove the bank gates (``bank_gate_level hub``). It reached 3.53 ns and was dropped.
- Halved tap and hub reach (300 um and 600 um) reached 3.56 ns and was dropped.
- One leaf buffer for the whole bank (``bank_leaf_sinks`` 40 with a wide diameter), beside the gate,
  with a 0.35 ns balance window, reached 3.24 ns and went into R19.
- Two leaf buffers beside the gate (``bank_leaf_at_gate``) followed R19.

The trials' own clock reports came from a second make call that lacked the netlist setting, so the
flow rebuilt those trial layouts from release 1.0's netlist (37 registers fewer) before measuring.
Their final figures are therefore not quoted here. Only the estimates of the tree stage, from release
1.1's netlist, chose between them, and R19 and R21 confirm the choice on the real build.

R19: both rows south
--------------------

R19 is V2's arrangement with one leaf buffer per bank gate and clk_scan below the estimated smp root.
Global route had 983 tracks of overflow and no edge short of tracks (0.2% of the die over 100%), and the
clock report passed at ss with clk_smp 3.229 ns and 0.464 ns, clk_bb 3.159 ns, clk_scan in shift mode
3.196 ns and 0.499 ns. The sign-off failed on one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 168.99 ps (at most 150),
                u_smp.u_tap_bank.g_pair[23].g_tap[0].tap_q[2]$_DFF_PP0_/CLK; 370 of 5723 pins over
   SIGNOFF FAIL fordyce_ec_compact (not signed off): 28 passed; failed: clocks

A single ``clkbuf_16`` drove the 32 registers of a bank over 130 to 270 um of half-perimeter, with 0.21
to 0.28 ns edges at ss. Each bank gate now drives two leaf buffers placed beside it, so the gate still
drives a short wire and each leaf half the bank.

Plan review
-----------

The plan's review found two serious and seven minor faults (``doc/design_review.rst``, D1 to D9).
These fixes changed the layout:

- clk_smp and clk_bb moved to the top of their bands, above the pin groups, since the baseband group
  had straddled clk_bb with two pins one track from it.
- The outline was frozen at 2434.32 x 1738.08 um for 65% at global placement. The timing-driven
  placement adds 32,000 um2, and R19 stood at 65.70%.
- T was turned by 180 degrees, so that its port 0 controls face the smp logic.

R20: access regions
-------------------

The review also found the lower row's input drivers in the channel, 1,228 um on average from W3's pins.
R20 held them to regions over the whole band under each lower SRAM. The regions kept every other cell
out of the band, the logic moved to the south area and the transmit gap, and global route stopped:

.. code-block:: text

   [WARNING GRT-1285] 467 nets must cross the edge of the area from (1414.5, 75.9) to (1932.0, 510.6) um,
                      but at these settings the router counts 280 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

A trial with strips of 40 um under the pins only, with the input drivers and the first read-data loads
in them, routed (1,214 tracks, no edge short) but raised the nets across the lower row from 245 to 265
and across the south cut from 253 to 431, since the drivers' own inputs come from the shared logic in
the channel. The strips stay a setting (``weight_access_depth``) and are off.

R21: sign-off
-------------

R21 is R19 with the review's fixes and two leaf buffers beside each bank gate. Global route:

.. code-block:: text

   [INFO GRT-9038] Overflow: 1148 tracks on 1105 gcell edges, 0 edges short of tracks.
   [INFO GRT-9011] Tightest area (952.2, 621.0) (979.8, 648.6) um: 106% of what detailed routing can
                   fill; 0.2% of the die is above 100%.

``runs/compact_placement.png`` shows the placement with the gcells over the adjusted capacity in red.
They lie around the smp and bb roots and the tap bank, where the trunks with their double spacing meet
the densest smp logic. The channel and the openings of the lower row are clear.

The derivative's own clock report passed at ss and ff in both modes (``runs/signoff/r21_compact_clock_report.txt``):
clk_smp 3.173 ns and 0.401 ns, clk_bb 3.069 ns and 0.372 ns, clk_aon 2.464 ns and 0.080 ns, and clk_scan
in shift mode 3.124 ns and 0.460 ns, against 3.25 ns and 0.55 ns. ``signoff run
signoff/fordyce_ec_compact.toml --record`` then passed at commit ed47519 with the layout of that commit
(``runs/signoff/r21_compact_verdicts.txt``):

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 862 s
   SIGNOFF PASS fordyce_ec_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

So did the project's own checks on the same layout (``make compact-checks``,
``runs/signoff/r21_compact_checks.txt``): the floorplan and scan check with the derivative's targets and
its bad cases (the main block's bad case, and release 1.0's placement under the derivative's settings,
which fails on utilization and orientation), the views against flat timing (464 arcs within 10 ps at
each corner), the exception check, four-state, latency, root-gate and scan shift through all eight
routed chains, each with its bad input.

R22: sign-off from a clean checkout
-----------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean checkout at a8b74a4, with an empty build
folder, rebuilt release 1.0, the ECO of release 1.1 and the derivative, and ran the three sign-off
configurations and the project's own checks in 68 minutes (``runs/signoff/r22_signoff_verdicts.txt``,
``runs/signoff/r22_checks.txt``). The derivative's final DEF was byte-identical to R21's.

.. code-block:: text

   SIGNOFF PASS fordyce_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fordyce_ec_1v1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fordyce_ec_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

With ``--release`` no item may be open, and the record check compared each configuration's figures
with ``runs/signoff.csv``. CI (``.ci/run`` in a fresh clone with an empty HOME) passed at a8b74a4 in
449 s beside this run, and at a0db7fb, alone, in 447 s.

Release 1.0 unchanged
---------------------

The derivative changed shared scripts: the stage folders, netlist and settings file became make
variables, the pin regions a procedure, and ``flow/config.tcl``, ``flow/floorplan.tcl`` and
``flow/cts.tcl`` took new settings whose defaults are release 1.0's behaviour. Release 1.0's final
database was rebuilt before the first change (at 78e96ad, the R17 build), again after it, and from the
clean checkout of the final scripts (R22, at a8b74a4, 8 threads), and the final DEF's sections were
compared with ``sed -n '/^SECTION /,/^END SECTION/p' fordyce_ec.def | sha256sum``:

=============  ==================  ==================  ==================
Section        Before (78e96ad)    After the change    R22 (a8b74a4)
=============  ==================  ==================  ==================
PINS           1e6c26278e819c4b    1e6c26278e819c4b    1e6c26278e819c4b
COMPONENTS     d9fb809906585524    d9fb809906585524    d9fb809906585524
NETS           b1bd4bdcde7c4293    b1bd4bdcde7c4293    b1bd4bdcde7c4293
=============  ==================  ==================  ==================

The whole DEF was byte-identical each time, and so was release 1.1's after its ECO on the rebuilt
database (checked after the first change and in R22). The figures are the first 16 hex digits of the SHA-256 sums.

Against release 1.1
-------------------

R17 is release 1.1's layout, R21 the derivative's. Timing figures at the SRAMs, the power and the IR
drop rest on the typical-only SRAM views and are estimates.

=====================================  ============================  ============================
Figure                                 Release 1.1 (R17)             Compact derivative (R21)
=====================================  ============================  ============================
Die                                    2849.24 x 2042.72 um,         2454.56 x 1759.84 um,
                                       5,820,200 um2                 4,319,634 um2 (-25.8%)
Core                                   2829.00 x 2020.96 um,         2434.32 x 1738.08 um,
                                       5,717,300 um2                 4,231,033 um2
Utilization at global placement        48.6% (release 1.0)           65.0%
Cell area (sign-off)                   459,421 um2                   450,573 um2
Wire length (sign-off)                 2,761,180 um                  2,749,000 um
Power, sustained workload (estimate)   84.96 mW                      85.33 mW
clk_smp at ss, latency and skew        3.253 ns, 0.574 ns            3.173 ns, 0.401 ns
clk_bb at ss                           2.976 ns, 0.294 ns            3.069 ns, 0.372 ns
clk_aon at ss                          1.970 ns, 0.034 ns            2.464 ns, 0.080 ns
clk_scan in shift mode at ss           3.487 ns, 0.574 ns            3.124 ns, 0.460 ns
clk_smp at ff                          1.162 ns, 0.226 ns            1.124 ns, 0.136 ns
clk_bb at ff                           1.090 ns, 0.127 ns            1.111 ns, 0.156 ns
clk_aon at ff                          0.737 ns, 0.013 ns            0.902 ns, 0.028 ns
clk_scan in shift mode at ff           1.248 ns, 0.226 ns            1.103 ns, 0.172 ns
Setup at ss, worst (sign-off)          +1.248 ns                     +1.493 ns
Hold, worst (sign-off)                 +0.130 ns                     +0.133 ns
Global route overflow                  2,312 tracks (R14)            1,148 tracks, 0 edges short
Cells added after the tree             179 (R14), then the ECO       515
Antenna diodes                         101 (R14)                     156
Static IR drop, VDD (estimate)         5.13 mV, 0.29%                5.37 mV, 0.30%
=====================================  ============================  ============================

Release 1.1 is an ECO on release 1.0's layout, so its global route and repair figures are R14's. The
wire length fell by less than half a percent: the smp logic spreads along the band, and 245 nets cross
the lower weight row. clk_aon is later, since its root lies 790 um from its farthest register against
315 um in the main block, but it is far inside the bounds and is padded in shift mode anyway. The IR
drop rose slightly with the power density, as the plan expects.

Not run or not checked
----------------------

- Density rules and metal fill, as for the main block.
- The trials' final clock figures (see above).
- No capture patterns or fault coverage.
