Floorplan
=========

Fordyce-EC is one flat block with nine SRAMs that take about 80% of the standard cell and macro area. The
floorplan places the SRAMs by the data flow: the six weight SRAMs (W0 to W5) of the tone canceller in two
rows along the north edge, the two transmit SRAMs (X0, X1) below them, right of centre, and the tap SRAM (T)
in the west, among the smp logic. The AFE pins are on the west edge, the baseband pins on the east edge, and
the register port, handshakes, resets and test pins on the south edge. The script ``flow/floorplan.tcl``
derives every position from the core and the macro sizes, and finds the macros by their master names.

Outline
-------

Utilization counts standard cells with taps and scan flops, and the macros, against the core, at global
placement and before the clock tree and repair. The target is 48% at an aspect ratio of 1.4 (width over
height). The core is sized from the synthesized netlist in two passes, because taps fill a share of the free
rows that is known only once the macros cut them.

=====================================  ===============
Item                                   Area (um2)
=====================================  ===============
Standard cells after synthesis         349,807
Scan flops over plain flops (5,654)    35,399
Taps                                   53,462
Macros (6 W, 2 X, 1 T)                 2,304,490
Total                                  2,743,158
=====================================  ===============

At 48% this gives a core of 5.72 mm2. With the rows and sites rounded the core is 2829.00 um by
2020.96 um (47.98%, aspect 1.400), and the die adds 10.12 um on the west and east and 10.88 um at the
north and south, 2849.24 um by 2042.72 um. These are the figures of the frozen RTL (commit f4f9dad).
``core_size`` in ``flow/config.tcl`` now holds this outline fixed; a placement made with it equals the one
made by sizing the core from the netlist. The clock tree and repair add about one point of utilization
(the figure of each run is in ``runs/``).

Clearances
----------

Every edge of every SRAM carries signal pins, as the script finds from the LEFs. Port 0 data pins lie on the
south edge, port 0 controls on the west edge, and the tied port 1 pins on the north and east edges. No SRAM
edge may therefore sit flush with the core edge, and we use these rules:

- every SRAM is at least 60 um from any other SRAM and from every core edge;
- a hard placement blockage of 10 um around each SRAM keeps cells off its pins;
- soft blockages cover the 60 um gaps between weight SRAMs, the strip east of the weight rows and the strip
  above them, so that only buffers are placed in these narrow channels;
- every SRAM top edge sits 0.8 um above a multiple of 6.9 um, a placement step at which the SRAM pins line up
  with the router's tracks;
- every SRAM origin is on the 0.46 um site grid in x, and all of them are on the 5 nm manufacturing grid.

Macro arrangement
-----------------

The plan puts T at the north-west corner in the same row as W0 to W2. That row needs
479.78 + 3 x 683.10 + 2 x 60 + 3 x 60 = 2829.08 um. The first core was 2810.60 um wide, so it did not
fit by 18.5 um, and the frozen core of 2829.00 um still misses by 0.08 um. Rotating T saves 82 um, but its met4 supply pins then run east to west, parallel to the met5 straps,
and the grid cannot reach them. We therefore keep T in R0 and move it out of the top row, to the west side
below the weight rows, where its port 0 controls still face west towards the AFE pins and the smp logic.

=========  ===========  ==============================================================
SRAM       Orientation  Place
=========  ===========  ==============================================================
W0 to W2   R0           top row, 60 um below the north edge, against the east clearance
W3 to W5   MX           lower row, under W0 to W2, across a 140 um channel
T          R0           60 um from the west edge, 60 um below the lower weight row
X0, X1     R0           100 um below the lower weight row, centred at 62% of the width
=========  ===========  ==============================================================

The two weight rows face each other, with the port 0 pins of both rows on the channel between them. The
channel is 140 um (51 rows) and holds the access registers and read multiplexers of the six weight SRAMs.
The weight rows take 2169.3 um of the width against the east clearance, which leaves a west column of
about 600 um beside them. T sits in its lower part, and the strip under X0 and X1 is about 430 um high. In the
first placement the smp logic gathers east and south of T, between T and X0, and the west column above T
stays nearly empty. The bb logic lies along the south side of the lower weight row and east of X1.

Pins
----

Pins are on met3 on the west and east edges and on met2 on the south edge, with buses kept in order.

==========================================================  ======  ================================
Ports                                                       Edge    Span
==========================================================  ======  ================================
``afe_*``                                                   west    30% to 75% of the height
``bb_*``                                                    east    10% of the height up to 40 um
                                                                    below the lower weight row
``reg_*``, ``pwr_*``, ``scan_*``, ``test_mode``,            south   25% to 75% of the width
``clk_aon``, ``rst_n``, ``mains_zc``
``clk_smp``, ``clk_bb``, ``clk_scan``                        own     placed one by one (Clocking)
==========================================================  ======  ================================

Power grid
----------

The grid has met1 rails of 0.48 um on every row, met4 straps of 1.6 um at a 27.6 um pitch between the
macros, and met5 straps of 1.6 um at a 27.2 um pitch over the whole block, SRAMs included. The met5 straps
run to the west and east die edges, where the chip grid continues, and are the block's supply pins. Each SRAM
brings its supplies (vccd1, vssd1) up on met4 ring segments, which the met5 straps cross and join. The IR
drop check feeds each net at both ends of every met5 strap. ``scripts/power_sources.tcl`` lists these points
from the floorplan, and ``make check-power-sources`` compares them with ``signoff/fordyce_ec.toml``.

Scan
----

After the floorplan every flop except those of the reset synchronizers becomes its scan twin, with its scan
enable on ``scan_en``. After global placement the flops are stitched by location into eight chains of equal
length (706 or 707 flops each at present). The flops of each root clock tree are ordered along rows of 50 um, and a
``sky130_fd_sc_hd__dlxtn_1`` lockup latch is inserted where a chain passes from one tree to another. Every
chain starts and ends on a clk_aon flop, so that the scan ports keep one clock in functional mode. No chain
ends on the first stage of a synchronizer, and no lockup latch is fed from one.

Clocking
--------

Each functional clock enters on its own pin and passes a root mux, which selects ``clk_scan`` while
``test_mode`` is high. The smp and bb roots continue through a root gate (``sky130_fd_sc_hd__sdlclkp_4``)
whose enable is synchronized on the ungated root. The aon tree has no gate. Every SRAM clock passes its
own clock gate at the macro's clock pin.

We build the smp and bb distributions by script, from the pin down to the leaf buffers, and leave only
the small aon tree to the tree builder. ``flow/cts.tcl`` finds every object by query, with the procedures
in ``flow/clock_trunk.tcl``, and prints each root, trunk and tree as it goes.

Delay model
~~~~~~~~~~~

At ss (1.60 V, 100 C) a ``clkbuf_16`` takes about 0.26 ns plus 1.1 ns per pF of load, with a 0.2 ns
input edge, and the clock gate ``sdlclkp_4`` takes about 0.30 ns plus 3.3 ns per pF. A met3 or met4
clock wire adds about 0.2 fF per um, and its resistance is small next to the drivers' at these lengths.
Two rules follow. A stage costs at least 0.26 ns whatever it drives, so the number of stages sets the
latency. A gate is three times as slow per pF as a buffer, so a gate must drive only cells beside it.

The previous trees were 8 or 9 stages deep at about 0.45 ns each (runs/r11_insertion_delay.rst). The
target here is 7 stages from pin to register and 3.0 ns in all, about 0.43 ns a stage. A buffer stage may
then drive about 0.15 pF (some 750 um of wire with its loads), and a gate about 0.04 pF. The stages that
cross the block (pin trunk, hubs, clk_scan feeds) drive more than that and take about 0.5 ns each, so the
short stages at the root and the leaves must stay under it.

Pins and roots
~~~~~~~~~~~~~~

The pins are placed with the floorplan, before any cell is placed, so ``flow/pins.tcl`` estimates the
roots from the macros and puts each clock pin where its edge is nearest to that estimate. The roots are
found again after placement from the sinks themselves: ``minimax_point`` takes the free point (outside
every SRAM and its halo) whose longest Manhattan way to any register or SRAM clock pin is shortest.

=========  ==========================  =========================  ==========================  ==========
Clock      Pin                         Root (R13)                 Farthest sink from root     Clock pins
=========  ==========================  =========================  ==========================  ==========
clk_smp    west edge, y = 501.4 um     890, 551 um                820 um                      4,316
clk_bb     east edge, y = 1479.6 um    1630, 1433 um              1,305 um                    1,040
clk_aon    south edge, x = 1239.5 um   1190, 741 um               315 um                      339
clk_scan   south edge, x = 1764.3 um   feeds to the three muxes   2,100 um (to the bb mux)    all
=========  ==========================  =========================  ==========================  ==========

- clk_smp sits at the middle of the region under the weight rows and west of the transmit SRAMs, just
  below T. Its trunk to the root is 914 um.
- The bb sinks are the weight SRAMs, whose clock pins face the weight channel, the access registers in
  the channel and the tone logic between the lower weight row and the transmit SRAMs. Their centre lies
  inside W4, so the bb root is held to the channel, the only free way between the weight SRAMs, and
  clk_bb enters at the channel's mouth on the east edge (1,257 um of trunk).
- clk_aon is placed with the other south pins, in their ordered group. It lands 49 um from the x of
  its root.
- clk_scan must reach all three muxes. The point of the south edge whose longest way to the estimated
  smp and bb roots is shortest lies under X0, so the pin moves to the gap between X0 and X1. The feed to
  the bb mux then runs north through that gap, east to the gap between W4 and W5 and back west along the
  channel, about 2,100 um in all.
- The clock pin counts include the SRAM clock pins and the lockup latches, which the clock report leaves
  out of its register counts.
- The roots (mux, gate, root buffers, hubs) are fixed after legalization and held with ``dont_touch``,
  so that repair and later steps cannot move or resize them.

Tree structure
~~~~~~~~~~~~~~

The stages from pin to register are the same in both gated trees:

===  =====================  ======================  ================================================
#    Stage                  Cell                    Loads and wire
===  =====================  ======================  ================================================
1    pin buffer             ``clkbuf_16``           trunk to the root mux: 914 um (smp), 1,257 um (bb)
2    root mux               ``mux2_8``              root gate and the root-sink hub, beside it
3    root gate              ``sdlclkp_4``           root buffers (and the history gate), beside it
4    root buffer            ``clkbuf_16``           at most 12 hubs, beside it
5    hub                    ``clkbuf_16``           at most 4 taps and 900 um of wire in total
6    tap (first level)      ``clkbuf_16``           at most 8 leaves within 500 um (half perimeter)
7    leaf                   ``clkbuf_16`` to ``_4``  at most 20 registers within 100 um
===  =====================  ======================  ================================================

The taps and leaves come from recursive halving of the register positions along the longer side, with
the cut where two means settle. The cut then falls in the widest gap between clusters of registers,
which is usually a row of SRAMs. Each buffer sits at the centre
of its group. The gates take the place of a stage, so that none adds a level:

- A tap-bank gate (30 of them, 32 or 33 registers each) takes the place of a tap. A hub drives it. It is
  placed at the centre of its registers and drives two leaf buffers, since the gate alone would give a
  0.6 ns edge at ss.
- The FIR history gate (600 registers) takes the place of a root buffer. It sits beside the root gate and
  drives hubs of its own, with taps and leaves below them as above.
- An SRAM gate takes the place of a leaf buffer. It is placed at its macro's clock pin and driven by a tap.
- The gate-enable, stop and reset synchronizers on the ungated root lie spread out. They get leaf
  buffers and a hub of their own on the mux output, padded with delay cells at the hub to the median
  latency of their tree.

Trunk nets (pin, mux, gate, history gate, root buffer, hub and tap outputs, and the clk_scan feeds) get
a rule of twice the spacing, are held to met3 and met4, and are held against repair with ``dont_touch``.
Twice the width as well was tried while R13 was prepared (runs/r13_clock_distribution.rst): the extra
capacitance raised the bb latency from 2.907 ns to 3.115 ns, and clk_scan in shift mode, before the feeds
were sized on extracted wires, from 3.387 ns to 3.525 ns, so the width stays single. The tree builder was
also tried below 4 to 16 taps. It built 3 to 5 levels below each tap and left clk_smp at 3.94 ns and
clk_bb at 4.21 ns on placement estimates, so it builds only the aon tree, whose 339 sinks need no gates.

After the build the tree is balanced from the top down. Hubs, then first-level buffers, then leaves
whose registers all see the clock more than 0.25 ns before the latest register of their tree are made
one size smaller (down to ``clkbuf_8`` for hubs and ``clkbuf_4`` below them), one size a round. A size
that gives a leaf buffer's input an edge over 0.4 ns, or a register clock pin an edge over 0.2 ns at ss
on placement estimates (150 ps at the typical corner, the sign-off's limit), is taken back.

The clk_aon tree is not padded in functional mode: the three functional clocks are asynchronous, and
only shift mode times paths between the trees.

Scan clock feeds
~~~~~~~~~~~~~~~~

In shift mode ``clk_scan`` drives three feed buffers (``clkbuf_16``) beside its pin, one for each root
mux, so that its insertion delay is the feed plus the common tree below the mux. The feeds are about
2,100 um (bb), 1,500 um (aon) and 1,410 um (smp) long. Paths between the trees are timed in shift mode, so the
feeds are balanced in two steps:

- on placement estimates, delay cells go in front of a mux whose tree's latest register is more than
  0.45 ns before the latest tree's, and the feed buffer is then made smaller while that stays under it;
- in the ECO stage, on extracted wires, the tree whose latest register is latest with a full-size feed is
  the reference. Every other feed buffer takes the size (``clkbuf_16`` down to ``clkbuf_2``) that gives
  the narrowest window of arrivals together with the reference, without passing the reference's latest
  register by more than 0.1 ns and with an edge of at most 0.6 ns at the mux.

SRAM clock gates
~~~~~~~~~~~~~~~~

Every SRAM keeps its clock gate, because each saves more power than it costs. The SRAM views give 13.8 pJ
(W), 9.4 pJ (X) and 9.6 pJ (T) on each clock edge, whether or not the macro is selected, and a gate itself
takes a few hundredths of a milliwatt. These figures rest on the typical-only SRAM views and are estimates.

======  =============================  =====================================  =================
SRAM    Clock power while clocked      Accessed                               Saved by the gate
======  =============================  =====================================  =================
W0-W5   1.38 mW each at 50 MHz         the active region's macro only         6.9 mW
X0, X1  0.94 mW each at 50 MHz         one or both, while tones or bins run   0 to 1.9 mW
T       1.44 mW at 75 MHz              swaps, CLEAR and window accesses       1.4 mW
======  =============================  =====================================  =================

The block draws 82 mW in the sustained workload (R12), so the gates save about a tenth of it.

Results
~~~~~~~

``scripts/clock_report.tcl`` measures skew and insertion delay over all registers and SRAM clock pins
that a clock reaches, at ss and ff on the extracted parasitics of the final layout, without the OCV
derates, and fails where one is over 0.6 ns of skew or 3.5 ns of insertion delay (``make clock-report``).
The figures of each run are in ``runs/``. The latest path of each kind at ss in R13:

==============================  ====================================================  =========
Sink                            Stages (output arrival in ns)                         Latency
==============================  ====================================================  =========
FIR history register            pin 0.41, mux 0.80, gate 1.27, history gate 1.92,     3.25 ns
                                hub 2.48, tap 2.93, leaf 3.25
tap-bank register               pin 0.41, mux 0.80, gate 1.27, root buffer 1.67,      3.24 ns
                                hub 2.11, bank gate 2.79, leaf 3.24
other smp register              pin 0.41, mux 0.80, gate 1.27, root buffer 1.67,      3.20 ns
                                hub 2.14, tap 2.75, leaf 3.20
bb register                     pin 0.46, mux 0.88, gate 1.21, root buffer 1.55,      2.87 ns
                                hub 2.02, tap 2.51, leaf 2.87
T clock pin                     pin 0.41, mux 0.80, gate 1.27, root buffer 1.64,      2.69 ns
                                hub 2.05, tap 2.38, T gate 2.69
W0 clock pin                    pin 0.46, mux 0.88, gate 1.21, root buffer 1.55,      2.71 ns
                                hub 2.01, tap 2.39, W0 gate 2.71
==============================  ====================================================  =========

The history and tap-bank paths are the latest, because the history gate and the tap-bank gates are
slower drivers than the buffers whose place they take. The SRAM clock pins come about 0.5 ns before the
registers of their tree. In shift mode the latest registers see clk_scan 0.22 ns (smp) and 0.34 ns (bb)
later than their own clocks in functional mode, and the aon registers 1.35 ns later, since its feed is
padded to the other trees.

Checks
------

``scripts/check_floorplan.tcl`` reads the legalized placement, the global placement for utilization,
and the flow settings (the compact derivative's with its own targets), and fails on any of these:

- utilization at global placement outside 47% to 49%, or an aspect ratio off 1.4 by more than 0.01;
- an SRAM edge with signal pins closer than 60 um to the core edge, two SRAMs closer than 60 um, a cell
  inside a halo, or a halo without its blockage;
- a weight SRAM in the wrong orientation or with its data pins turned away from the channel, T with its
  port 0 controls off the west, or any other SRAM not in R0;
- a port off its edge, or a signal pin within two tracks of a clock pin;
- a routing layer above met4 in the settings, or a signal wire or pin above it;
- a scan flop outside the chains, chains that differ by more than one flop, a missing lockup latch between
  trees, a reset synchronizer in a chain, or a chain that ends on a synchronizer's first stage.

``make check-floorplan-bad`` moves the top weight SRAM against the north edge, drops the mirror of a lower
weight SRAM, moves an AFE pin to the east edge and scan_en beside clk_scan, and expects the check to fail
on exactly these faults.

Release 1.2's settings add items (``doc/release_1v2.rst``): utilization without the spare cells, every bus
in the order of its bit numbers, 20 um of free edge beside clk_smp, clk_bb and clk_scan, the spare groups'
count, cells, ties and clocks per domain, each logic cell within reach of a group of its domain, the
spare flops near each pipeline of the fix on record, and the eight revision ties fixed beside their read
registers. ``make v1.2-check-floorplan-bad-1v2`` puts two AFE bus pins back in bit-name order, removes the
aon spares and unfixes one revision tie, and expects exactly those items to fail.
