Compact derivative
==================

The compact derivative is release 1.1 in a smaller outline, for a second SoC that wants a lower die
cost. Function, RTL, testbench, clocks, modes, pin edges and every target of the specification are
those of release 1.1. Only the outline, the macro arrangement and the clock distribution are new.
It starts from release 1.1's synthesized netlist (``eco/1_config_switch_points.patch`` applied to rtl/)
and is built by ``make compact`` into ``build/compact/``. The layout scripts are release 1.0's. The
derivative's settings stand in ``flow/compact/settings.tcl``, which overrides ``flow/config.tcl``, and its
macro, blockage and pin procedures in ``flow/compact/arrangement.tcl``. It is signed off with
``signoff/fordyce_ec_compact.toml``, which includes the locked limits with a die area of at most
4,330,000 um2.

Outline
-------

Utilization is counted as for the main block (:doc:`floorplan`), at 65% instead of 48%, with the same
aspect ratio of 1.4. The figures are those of release 1.1's netlist.

=====================================  ===============
Item                                   Area (um2)
=====================================  ===============
Standard cells after synthesis         349,894
Scan flops over plain flops            35,630
Taps (22,440)                          28,077
Macros (6 W, 2 X, 1 T)                 2,304,490
Total                                  2,718,091
=====================================  ===============

At 65% the core is 4.18 mm2. With rows and sites rounded it is 2420.06 um by 1729.92 um (64.92%,
aspect 1.399), and the die adds the main block's margins, 2440.30 um by 1751.68 um, or 4,274,638 um2
against the limit of 4,330,000 um2. Taps take less than in the main block (28,077 um2 against 53,462),
because they fill the free rows, and those shrank by half. The tree, port buffers and repair add about
one point more.

Macro arrangement
-----------------

Every SRAM edge carries signal pins, so every SRAM keeps 60 um from the core edges and from the other
SRAMs, as in the main block. Three weight SRAMs in a row then take 3 x 683.10 + 2 x 60 + 2 x 60 =
2289.30 um of the 2420.06 um width, and leave 130.76 um, too little for T (479.78 um plus 60 um). The main
block's west column for T therefore does not exist here, and the macros are arranged afresh by the same
rules: smp logic and T in the west next to the AFE pins, bb logic, W and X next to the baseband pins in
the east, aon logic in the south between them, and every SRAM's port 0 pins facing its access logic.

=========  ===========  =====================================================================
SRAM       Orientation  Place
=========  ===========  =====================================================================
W0 to W2   R0           upper row, top edge 63 um below the north edge, port 0 pins south
W3 to W5   R0           lower row, 101 um below the upper row, port 0 pins south
T          MX           south-west corner, 60 um from the west and south edges, port 0 pins north
X0, X1     MX           south-east corner, X1 60 um from the east edge, port 0 pins north
=========  ===========  =====================================================================

- The weight columns sit against the west and east clearances, with the middle column halfway, which
  leaves two gaps of 125 um between them.
- Both weight rows face south. The upper row's port 0 pins face the 101 um channel between the rows, and
  the lower row's face the band under it, where the tone canceller's logic lies. The lower row's north
  edge, across the channel, carries only the tied port 1 pins.
- T and X are mirrored, so that their port 0 data pins lie on their north edges and face that band too,
  and their tied port 1 pins face the south edge. T's port 0 controls stay on its west edge.
- Every SRAM top edge sits 0.8 um above a multiple of 6.9 um, and every origin is on the site grid, as
  in the main block.

The band between the lower weight row and the SRAMs below it is 225 um high above X and 273 um above T.
Below it, the south area between T and X0 (859 um wide) holds the rest of the smp logic and the aon logic.

Channels
--------

The first arrangement kept the main block's facing rows (lower row MX) with a 140 um channel and a 184 um
band. At global route the channel was 25% over what detailed routing can fill, 304 gcell edges were
short of tracks, and the overflow was 8,730 tracks, nearly all of it in the channel along W1 and W2. Both
rows put their 160 port 0 pins a column into the channel, and the placer packed the tone canceller's
logic into it, between them. ``scripts/channel_demand.tcl`` (``make channel-demand``) counts the nets
that a cut must pass, from the legalized placement:

=========================================  ==================  ==================  ==================
Cut                                        Facing rows         Both rows south     Tracks (usable)
                                           (140 um channel)    (101 um channel)
=========================================  ==================  ==================  ==================
weight channel between W0 and W1           237 nets            106 nets            296 (101 um)
weight channel between W1 and W2           318 nets            115 nets            296 (101 um)
through the lower weight row               141 nets            189 nets            about 550
south area, west to east of X0             317 nets            258 nets            about 660
=========================================  ==================  ==================  ==================

Usable tracks are the met1 and met3 tracks of a horizontal cut (pitches 0.34 um and 0.68 um), or the met2
and met4 tracks of a vertical one (0.46 um and 0.92 um), less the global router's adjustments of 0.45,
0.35, 0.1 and 0.1 and the met4 straps. The lower row is crossed through four openings: the two gaps of
125 um and the west and east strips of 60 um. The south cut has the band above X and the strip under X.

With both rows facing south, the channel carries only the upper row's access wires, and the lower row's
access logic joins the tone canceller in the band, which is open to the south area. The channel then
needs about a third of its tracks, and 101 um is kept. A channel of 190 um was also tried with facing
rows; it left a band of 134 um, in which the 99 baseband pins no longer fit at every second met3 track
(135 um are needed), and the floorplan stopped. A channel of 80 um left 246 um of band, but the baseband
pin group, split by clk_bb in its middle, did not fit on one side of it.

Pins
----

==========================================================  ======  =========================================
Ports                                                       Edge    Span
==========================================================  ======  =========================================
``afe_*``                                                   west    10 um above T to 10 um below the lower
                                                                    weight row
``bb_*``                                                    east    10 um above X to 10 um below the lower
                                                                    weight row
``reg_*``, ``pwr_*``, ``scan_*``, ``test_mode``,            south   80 um east of T to 80 um west of X0
``clk_aon``, ``rst_n``, ``mains_zc``
``clk_smp``                                                 west    middle of the band above T
``clk_bb``                                                  east    middle of the band above X
``clk_scan``                                                south   see Clocking
==========================================================  ======  =========================================

The west and east pins face the band, the only area that reaches both edges without passing an SRAM. The
south pins face the aon logic between T and X0.

Power grid
----------

The grid is the main block's: met1 rails, met4 straps of 1.6 um at a 27.6 um pitch between the macros,
and met5 straps of 1.6 um at the chip grid's 27.2 um pitch over the whole block, out to the west and east
die edges. The smaller die has 63 met5 straps for each net (the main block 74). The IR-drop sources are
both ends of every met5 strap, listed by ``scripts/power_sources.tcl`` in
``signoff/fordyce_ec_compact.power.toml`` and compared by ``make compact-check-power-sources``. The
straps are shorter (2440 um against 2849 um), so the drop along them should fall.

Clocking
--------

The distribution is the main block's (:doc:`floorplan`, Clocking), with the roots found again from the
sinks and three settings of the derivative. The derivative's clock report bounds insertion delay at
3.25 ns and skew at 0.55 ns at ss in both modes, against 3.5 ns and 0.6 ns for the main block
(``CLOCK_MAX_LATENCY`` and ``CLOCK_MAX_SKEW`` of ``make compact-clock-report``).

Pins and roots
~~~~~~~~~~~~~~

The roots are found after placement by the main block's ``minimax_point``, and the pins are placed with
the floorplan from estimates:

- clk_smp enters the west edge in the middle of the band above T (y = 606.7 um). The smp logic fills the
  area west of X0 and below the weight rows, less T and its clearance. The centre of that area is at
  x = 878 um, and the smp root is found at about x = 880 um in every trial, near the top of the area
  where the band joins it.
- clk_bb enters the east edge in the middle of the band above X (y = 630.9 um). The bb sinks are the W
  clock pins, on the west edges of the six weight SRAMs from x = 70 um to x = 1687 um, the X clock pins
  and the tone canceller's registers in the band. The root is searched over the whole core
  (``bb_root_region core``), not held to the channel, and lands in the band near the lower row's
  west gap (about 880, 670 um).
- clk_scan enters the south edge below the estimated smp root, at x = 878 um. Its feed to the smp root
  is then about 650 um against about 910 um of trunk from clk_smp, so shift mode is no later than
  functional mode in the largest tree. The bb and aon feeds are longer, but those trees are shallower
  and are padded in shift mode anyway.
- clk_aon stays in the ordered south group and lands near its root.

Distances from root to farthest sink are about 960 um for smp (820 um in the main block) and 1,450 um for
bb (1,305 um). The compact die is narrower but not shorter in smp, because the smp logic spreads along
the band instead of around T.

Tree
~~~~

The tree is the main block's seven-stage tree, with three settings of its own. Trials at the clock tree
and final extraction (``runs/r18_compact.rst``) showed where the latest registers were:

- Tap-bank registers were the latest in the first trials (up to 3.45 ns): each bank gate drove two leaf
  buffers at the centres of their halves of the bank, and the gate, three times as slow per pF as a
  buffer, took 0.70 ns. With one ``clkbuf_16`` leaf for the whole bank (``bank_leaf_sinks`` 40,
  ``bank_leaf_diameter`` 1000 um), which sits at the registers' centre beside the gate, the gate drives
  a short wire and the bank registers came 0.35 ns earlier.
- The balance window is 0.35 ns instead of 0.25 ns, since the skew bound is 0.55 ns. Fewer leaves are
  made smaller on placement estimates, and fewer of those end late after routing.
- Trials that skipped the level between the history gate's hubs and its leaves, moved the bank gates up
  to the hub level, or halved the tap and hub reach all made the smp tree later (3.5 to 4.5 ns on
  placement estimates), and were dropped.

CLOCKING_TABLE
