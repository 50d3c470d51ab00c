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

Utilization is counted as for the main block (:doc:`floorplan`), at global placement with scan flops and
taps, before the tree and repair, at 65% instead of 48% and with the same aspect ratio of 1.4. The
timing-driven global placement adds about 32,000 um2 of buffers and larger cells to the synthesized
netlist, so the core is sized for 65% after it:

=====================================  ===============
Item                                   Area (um2)
=====================================  ===============
Standard cells after synthesis         349,894
Scan flops over plain flops            35,630
Taps (22,440)                          28,077
Macros (6 W, 2 X, 1 T)                 2,304,490
Total at the floorplan                 2,718,091
Added by timing-driven placement       about 32,350
=====================================  ===============

The core is frozen at 2434.32 um by 1738.08 um (5,292 sites by 639 rows, 4.23 mm2, aspect 1.401):
64.27% at the floorplan and 64.97% at global placement (R21). The die adds the main block's margins,
2454.56 um by 1759.84 um, or 4,319,634 um2 against the limit of 4,330,000 um2, 26% less than the main
block's. Taps take less than in the main block (28,077 um2 against 53,462), because they fill the free
rows, and those shrank by half.

Macro arrangement
-----------------

Every SRAM edge carries signal pins, so every SRAM keeps 60 um from the core edges and from the other
SRAMs, as in the main block. Three weight SRAMs in a row then take 3 x 683.10 + 2 x 60 + 2 x 60 =
2289.30 um of the 2434.32 um width and leave 145 um, too little for T (479.78 um plus 60 um). The main
block's west column for T therefore does not exist here, and the macros are arranged afresh by the same
rules: smp logic and T in the west next to the AFE pins, bb logic, W and X next to the baseband pins in
the east, aon logic in the south between them, and every SRAM's port 0 pins facing its logic.

=========  ===========  =====================================================================
SRAM       Orientation  Place
=========  ===========  =====================================================================
W0 to W2   R0           upper row, top edge 64.6 um below the north edge, port 0 pins south
W3 to W5   R0           lower row, 101 um below the upper row, port 0 pins south
T          R180         south-west corner, 60 um from the west and south edges, port 0 data
                        pins north and controls east
X0, X1     MX           south-east corner, X1 60 um from the east edge, port 0 pins north
=========  ===========  =====================================================================

- The outer weight columns sit against the west and east clearances and the middle one halfway, which
  leaves gaps of 132 um between the columns.
- Both weight rows face south. The upper row's port 0 pins face the 101 um channel between the rows,
  and the lower row's face the band under it, where the tone canceller's logic lies. The lower row's
  north edge, across the channel, carries only tied port 1 pins.
- X is mirrored and T turned, so that their port 0 data pins lie on their north edges and face the band
  too. T's port 0 controls then face east, towards the smp logic, where they would face the west core
  edge in MX. The tied port 1 pins of both lie on their south edges and on their east (X) or west (T)
  edges, all 60 um or more from the core edges.
- Every SRAM top edge sits 0.8 um above a multiple of 6.9 um, and every origin is on the site grid, as
  in the main block.

The band between the lower weight row and the SRAMs below it is 232 um high above X and 280 um above T.
Below it, the south area between T and X0 (863 um wide) holds the rest of the smp logic and the aon logic.

Channels
--------

The first arrangement (R18) kept the main block's facing rows (lower row MX) with a 140 um channel and
a 184 um band. At global route the channel was 25% over what detailed routing can fill, 304 gcell edges
were short of tracks and the overflow was 8,730 tracks, nearly all of it in the channel along W1 and W2.
Both rows put their port 0 pins into the channel, and the placer packed the tone canceller's logic
between them. ``scripts/channel_demand.tcl`` (``make channel-demand``, and ``make
compact-channel-demand`` for the derivative) counts from the legalized placement the nets that each cut
must pass:

=========================================  ==================  ==================  ==================
Cut                                        Facing rows, R18    Both rows south,    Usable tracks
                                           (140 um channel)    R21 (101 um)        (R21)
=========================================  ==================  ==================  ==================
weight channel between W0 and W1           237 nets            104 nets            296
weight channel between W1 and W2           318 nets            117 nets            296
through the lower weight row               141 nets            245 nets            about 860
south area, west to east of X0             317 nets            253 nets            about 780
=========================================  ==================  ==================  ==================

Usable tracks are the met1 and met3 tracks of a horizontal cut (pitches 0.34 um and 0.68 um), or the met2
and met4 tracks of a vertical one (0.46 um and 0.92 um), less the global router's adjustments of 0.45,
0.35, 0.1 and 0.1 and the met4 straps. The lower row is crossed through four openings: two gaps of
132 um, and the west and east strips of 60 um. The south cut has the band above X and the strip under X.

With both rows facing south, the channel carries the six SRAMs' shared address and data logic and the
upper row's access wires, at about a third of its tracks, and 101 um is kept. The lower row's input
drivers stay in the channel with the shared logic that feeds them, so their nets cross the lower row
(245 nets, within the openings' tracks). Strips that hold those drivers and the first read-data loads
under each lower SRAM's pins (``weight_access_depth`` 40 um) raised the nets across the row to 265 and
across the south cut to 431, so they are left off. Two other channel widths failed at the floorplan:
190 um left a band of 134 um, too short for the 99 baseband pins at every second met3 track (135 um),
and 80 um put the baseband pin group on both sides of clk_bb, which stood in its middle at the time.

At global route R21 has 1,148 tracks of overflow on 1,105 gcell edges against the adjusted capacity, no
edge short of real tracks, and its tightest area at 106% of what detailed routing can fill, around the
smp and bb roots and the tap bank near (950, 620) um. The main block had 2,374 tracks at the same stage
(R14).

Pins
----

==========================================================  ======  =========================================
Ports                                                       Edge    Span
==========================================================  ======  =========================================
``afe_*``                                                   west    10 um above T to 20 um below the lower
                                                                    weight row
``bb_*``                                                    east    10 um above X to 20 um below the lower
                                                                    weight row
``reg_*``, ``pwr_*``, ``scan_*``, ``test_mode``,            south   80 um east of T to 80 um west of X0
``clk_aon``, ``rst_n``, ``mains_zc``
``clk_smp``, ``clk_bb``                                     west,   10 um below the lower weight row
                                                            east
``clk_scan``                                                south   below the estimated smp root
==========================================================  ======  =========================================

The west and east pins face the band, the only area that reaches both edges without passing an SRAM.
The 99 baseband pins need 133 um at every second met3 track, and their span is 212 um. The clock pins
stand above the groups, so that no data pin lies next to one, which the floorplan check now asserts.
The south pins face the aon logic between T and X0. Buses lie in the order of their bit names, as in
the main block (:doc:`integration`, Pins).

Power grid
----------

The grid is the main block's: met1 rails, met4 straps of 1.6 um at a 27.6 um pitch between the macros,
and met5 straps of 1.6 um at the chip grid's 27.2 um pitch over the whole block, out to the west and east
die edges. The smaller die has 63 met5 straps for VDD and 64 for VSS, against 74 each in the main block. The
IR-drop sources are both ends of every met5 strap, listed by ``scripts/power_sources.tcl`` in
``signoff/fordyce_ec_compact.power.toml`` and compared by ``make compact-check-power-sources``. Each
strap carries the current of a 27.2 um slice of a die that is 14% shorter, with the same power, so the
drop along the straps stays about the main block's (1.17 x 0.86), and the local drop in the rails rises
with the power density, by about 1.35. The sign-off figure is in ``runs/r18_compact.rst``.

Clocking
--------

The distribution is the main block's (:doc:`floorplan`, Clocking), with the roots found again from the
sinks and three settings of the derivative. The derivative's clock report bounds insertion delay at
3.25 ns and skew at 0.55 ns at ss in both modes, against 3.5 ns and 0.6 ns for the main block
(``make compact-clock-report``), so that a later ECO keeps room that release 1.1 no longer has.

Pins and roots
~~~~~~~~~~~~~~

The roots are found after placement by the main block's ``minimax_point``, and the pins are placed with
the floorplan from estimates:

=========  =================================  =====================  ==================  =============
Clock      Pin                                Root (R21)             Farthest sink       Trunk or feed
=========  =================================  =====================  ==================  =============
clk_smp    west edge, y = 740.4 um            860, 531 um            863 um              1,070 um
clk_bb     east edge, y = 740.4 um            890, 691 um            1,441 um            1,610 um
clk_aon    south edge, x = 1200.8 um             1280, 721 um           790 um              800 um
clk_scan   south edge, x = 883.9 um           feeds to the muxes     -                   555 um (smp),
                                                                                         697 um (bb),
                                                                                         1,120 um (aon)
=========  =================================  =====================  ==================  =============

- The smp logic fills the area west of X0 and below the weight rows, less T and its clearance. clk_scan
  enters below the centre of that area, so its feed to the smp root (555 um) is half the trunk from
  clk_smp, and shift mode is no later than functional mode in the largest tree.
- The bb sinks are the W clock pins, on the west edges of the six weight SRAMs from x = 70 um to
  x = 1701 um, the X clock pins and the tone canceller's registers in the band. The root is searched over
  the whole core (``bb_root_region core``) and lands in the band near the west gap of the lower row. The
  bb trunk from the east edge is 1,610 um, longer than the main block's 1,257 um, since the root follows
  the W clock pins west. Shorter trunks, which the architecture expected of the smaller die, therefore
  come only for smp and the clk_scan feeds.
- clk_aon stays in the ordered south group and lands 79 um west of its root's x. Its trunk runs
  north through the aon logic.

Tree
~~~~

The tree is the main block's seven-stage tree with three settings of the derivative. In R18 the latest
registers were the tap-bank registers (3.285 ns): each bank gate drove two leaf buffers at the centres
of the halves of its bank, and the gate, three times as slow per pF as a buffer, took 0.70 ns.

- The two leaf buffers of each bank gate stand beside the gate (``bank_leaf_at_gate``), so that the gate
  drives a short wire only. With one leaf for the whole bank (R19) the 32 registers, spread over 130 to
  270 um of half-perimeter, saw 169 ps edges at tt against the 150 ps limit.
- The balance window is 0.35 ns instead of 0.25 ns, since the skew bound is 0.55 ns, so that fewer
  leaves are made smaller on placement estimates and end late after routing.
- Trials that skipped the level between the history gate's hubs and its leaves, moved the bank gates up
  to the hub level, or halved the tap and hub reach made the smp tree later on placement estimates, and
  were dropped (``runs/r18_compact.rst``).

Results
~~~~~~~

The derivative's clock report on R21's extracted parasitics, without OCV derates:

=====================  ===========================  ===========================  ======================
Clock and mode         ss: latency, skew (ns)       ff: latency, skew (ns)       Margin at ss
=====================  ===========================  ===========================  ======================
clk_smp, func          2.772 to 3.173, 0.401        0.988 to 1.124, 0.136        77 ps, 149 ps
clk_bb, func           2.697 to 3.069, 0.372        0.954 to 1.111, 0.156        181 ps, 178 ps
clk_aon, func          2.384 to 2.464, 0.080        0.873 to 0.902, 0.028        786 ps, 470 ps
clk_scan, shift        2.663 to 3.124, 0.460        0.931 to 1.103, 0.172        126 ps, 90 ps
=====================  ===========================  ===========================  ======================

Release 1.1 (R17) had 13 ps of insertion and 26 ps of skew left against the main block's own bounds.
