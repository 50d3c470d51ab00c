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
made by sizing the core from the netlist. After the clock tree and repair the utilization is 49.1%.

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
479.78 + 3 x 683.10 + 2 x 60 + 3 x 60 = 2829.08 um, and the core is 2810.60 um wide, so it does not fit by
18.5 um. Rotating T saves 82 um, but its met4 supply pins then run east to west, parallel to the met5 straps,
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
580 um beside them. T sits in its lower part, and the strip under X0 and X1 is about 430 um high. In the
first placement the smp logic gathers east and south of T, between T and X0, and the west column above T
stays nearly empty. The bb logic lies along the south side of the lower weight row and east of X1.

Pins
----

Pins are on met3 on the west and east edges and on met2 on the south edge, with buses kept in order.

==========================================================  ======  ================================
Ports                                                       Edge    Span
==========================================================  ======  ================================
``afe_*``, ``clk_smp``                                      west    30% to 75% of the height
``bb_*``, ``clk_bb``                                        east    10% of the height up to 40 um
                                                                    below the lower weight row
``reg_*``, ``pwr_*``, ``scan_*``, ``test_mode``,            south   25% to 75% of the width
``clk_aon``, ``clk_scan``, ``rst_n``, ``mains_zc``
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
length (632 flops each at present). The flops of each root clock tree are ordered along rows of 50 um, and a
``sky130_fd_sc_hd__dlxtn_1`` lockup latch is inserted where a chain passes from one tree to another. Every
chain starts and ends on a clk_aon flop, so that the scan ports keep one clock in functional mode. No chain
ends on the first stage of a synchronizer, and no lockup latch is fed from one.

Clocking
--------

Each functional clock enters on its own pin and passes a root mux (``sky130_fd_sc_hd__mux2``), which
selects ``clk_scan`` while ``test_mode`` is high. The smp and bb roots continue through a root gate
(``sky130_fd_sc_hd__sdlclkp_4``) whose enable is synchronized on the ungated root. The aon tree has no
gate. Behind the roots, every SRAM clock passes its own clock gate next to the macro.

==========  ===========  =====================  =====  ==============================
Tree        Pin edge     Root cells             Sinks  Root place (um)
==========  ===========  =====================  =====  ==============================
clk_smp     west         mux, gate              4,309  mean of the gated registers
clk_bb      east         mux, gate              1,038  mean of the gated registers
clk_aon     south        mux                    331    as placed
==========  ===========  =====================  =====  ==============================

``flow/cts.tcl`` builds the trees in these steps:

- The smp and bb gates are moved to the mean position of the registers that they clock, and each mux
  20 um west of its gate, before the tree is built. The pin wires then become part of one trunk.
- The trees are built from ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` with 32 sinks to a cluster
  within 120 um, a skew bound of 0.3 ns and a sink slew bound of 0.22 ns at ss, which keeps register
  clock pins under 150 ps at the typical corner. Gate clones are not allowed, so that each tree keeps
  one root mux.
- The trees are padded to a common target latency right behind the root mux, with
  ``clkdlybuf4s50_2`` and ``clkbuf_4`` cells, until the median register arrival is within 0.1 ns of the
  latest tree. The target is capped at 3.2 ns (ss, with derates, on placement estimates), so that a late
  tree does not push the others over the insertion limit.
- In shift mode ``clk_scan`` reaches the three muxes from the south pin over 0.3 mm to 1.7 mm of wire.
  Each branch is padded at the mux's ``clk_scan`` input until the median arrival of every tree is within
  0.1 ns of the latest, so that the port registers of all three trees lie close to their mean.

The limits are 0.6 ns of skew and 3.5 ns of insertion delay in every domain, and the same for
``clk_scan`` in shift mode, over all registers and SRAM clock pins that a clock reaches.
``scripts/clock_report.tcl`` measures both at ss and ff on the extracted parasitics of the final
layout, without the OCV derates, and fails where one is over (``make clock-report``).

The smp and bb trees cannot meet the insertion limit at ss. The clock pin of W0 lies about 3.2 mm of
wire from the ``clk_bb`` pin, and the pin buffer, root mux and root gate take about 1.5 ns at ss before
either tree starts. Their latencies also move by up to 0.5 ns between tree builds with the same settings,
and no setting tried put both under 3.4 ns. In shift mode the ``clk_scan`` feed from the south pin to the
three muxes adds 1 ns to 2 ns to the latest tree. At ff every tree and ``clk_scan`` are within both limits.
The measured figures of each run are in ``runs/``.

Checks
------

``scripts/check_floorplan.tcl`` reads the legalized placement and the flow settings and fails on any of
these:

- utilization outside 47% to 49%, or an aspect ratio off 1.4 by more than 0.01;
- an SRAM edge with signal pins closer than 60 um to the core edge, two SRAMs closer than 60 um, a cell
  inside a halo, or a halo without its blockage;
- a weight SRAM in the wrong orientation or with its data pins turned away from the channel, T with its
  port 0 controls off the west, or any other SRAM not in R0;
- a port off its edge;
- a routing layer above met4 in the settings, or a signal wire or pin above it;
- a scan flop outside the chains, chains that differ by more than one flop, a missing lockup latch between
  trees, a reset synchronizer in a chain, or a chain that ends on a synchronizer's first stage.

``make check-floorplan-bad`` moves the top weight SRAM against the north edge, drops the mirror of a lower
weight SRAM and moves an AFE pin to the east edge, and expects the check to fail on exactly these faults.
