Integration notes
=================

Fordyce-EC is one flat hard block, ``fordyce_ec``, of 2849.24 um by 2042.72 um in sky130hd. The AFE pins
are on its west edge, the baseband pins on its east edge, and the register port, power handshakes,
resets and test pins on its south edge. Signals use met1 to met4, and met5 carries the supply straps,
which continue the chip grid across the block. The figures in these notes come from the R16 layout
(release 1.1, the ECO of release 1.0) unless a figure names another run. Figures that rest on the typical-only SRAM views
are marked as estimates.

Hand-off views
--------------

``make views`` writes the views of the newest release, 1.3, into ``build/v1.3/views/``, and ``make
views-release-1.1`` writes release 1.1's below into ``build/v1.1/views/``. Release 1.2 adds a list of its
spare cells and revision ties (section Release 1.2). The record of how the views were built and checked
is ``runs/views.rst``.

===================================  ===========================================================
File                                 Content
===================================  ===========================================================
``fordyce_ec.gds``                   layout, cells and SRAMs included, pins also on drawing layers
``fordyce_ec.v``                     routed netlist
``fordyce_ec_pg.v``                  routed netlist with supply pins, without filler cells
``fordyce_ec.lef``                   abstract: pins, supply straps, obstructions
``fordyce_ec_<corner>.lib``          timing view of func mode at ss_100C_1v60, tt_025C_1v80 and
                                     ff_n40C_1v95
``fordyce_ec_<corner>.spef``         parasitics, max RC rules at ss, nominal at tt, min at ff
``fordyce_ec_func.sdc``,             constraints of both modes as plain commands, which need no
``fordyce_ec_shift.sdc``             other file
``fordyce_ec_scan.rst``,             scan chains: ports, lengths, lockup latches, mode settings,
``fordyce_ec_scan.csv``              and the order of every element
===================================  ===========================================================

Each timing view was written in a session with only its corner loaded, from constraints without
``set_driving_cell``. Compared with flat timing on the routed netlist and SPEF, every setup, hold and
clock-to-output arc of the synchronous ports in the R16 views agrees within 9.3 ps (``make
check-views``). We ask the chip's timing session to keep these rules:

* Apply a cell derate of 1.05 late and 0.95 early to the fordyce_ec instance. The clock-to-output arcs
  of the views carry no derate, and without it they are 0.37 ns optimistic at ss (R12). The setup and
  hold arcs already include the block's derates.
* Add 10 ps to every arc, the tolerance of the check.
* Treat rst_n and mains_zc as asynchronous. The block bounds them only to the first stages of their
  synchronizers, which a timing view cannot show, so the views carry no arc for them.

Pins
----

.. include:: pins.rst

In release 1.1, whose pins the table gives, a bus of ten bits or more lies in the order of its bit names
on every edge, so that [10] and [11] sit between [0] and [1]. Each bit's place follows from the first
position, the pitch and the rank of its name. The chip's wiring into these buses must allow for that
order. Release 1.2 puts every bus in the order of its bit numbers (section Release 1.2).

Clocks
------

The four clocks are asynchronous to each other. clk_smp and clk_bb can be stopped by the handshake
below, clk_aon never stops, and clk_scan runs in shift mode only. Each functional clock enters on its
own pin and passes a root mux, and clk_smp and clk_bb a root gate, before their trees. clk_scan reaches
the three muxes from its own pin on the south edge. The table gives the entry pin and the insertion
delay, as rise arrival at every register clock pin, on the extracted parasitics and without OCV derates,
each corner timed in a session of its own. SRAM clock pins are left out.

.. include:: clocks.rst

The chip's tree should balance against the mean. The timing views' own clock tree attributes read 0.08
ns to 0.25 ns lower at ss than these figures (R12, ``runs/views.rst``), so the table is the one to use.
The port budgets of the constraints refer to the register nearest the mean arrival of each clock.

Supply
------

The block has one supply, VDD and VSS in its LEF and netlists, which the chip joins to its vccd1 and
vssd1. The SRAMs' own vccd1 and vssd1 pins are tied to them inside the block. Both nets are the met5
straps of the pin table, which run across the block from the west to the east edge. The chip's
horizontal met5 straps must line up with them and join them at both edges.

The sign-off run of R16 gives the block's current and its static IR drop. Power was taken at tt on the
sign-off workload in func mode, and the drop with each net held ideal at all 148 strap ends. Both are
estimates, because the SRAM power comes from their typical view and a set 4 mW each in the sign-off
configuration.

==================================  =================================
Figure (R16, estimate)              Value
==================================  =================================
Power                               85.0 mW, SRAMs 38.5 mW of it
Current from 1.8 V                  47.2 mA
Worst static drop, VDD              5.13 mV (0.29%)
Worst static drop, VSS              5.06 mV (0.28%)
Share of the 3% (54 mV) budget      9.5%
==================================  =================================

This leaves 49 mV of the budget for the chip grid up to the block's edges.

Obstructions and keep-outs
--------------------------

The abstract obstructs nwell, pwell, li1 and met1 to met5 over the whole die, so the chip places and
routes nothing over the block. Signal pins sit at the die edge, 0.8 um deep on met3 on the west and east
edges and 0.485 um deep on met2 on the south edge. The north edge has no pins. The block's rows stop
10.12 um inside the west and east edges and 10.88 um inside the north and south edges. Each signal pin
carries its antenna data in the abstract.

Bring-up
--------

The block powers up with clk_aon running and rst_n low. The order and rules are given in
*Fordyce-EC interface* (sections Resets, and Stop and restart) and *Fordyce-EC specification* (section
Clocks and resets). In short:

#. rst_n is held low for at least 8 clk_aon cycles. It resets asynchronously, and every clock releases
   it through its own synchronizer. The register port may be used 4 clk_aon cycles after the first
   edge that samples rst_n high.
#. Both stoppable domains come out of reset stopped, with pwr_smp_stopped and pwr_bb_stopped high.
   A domain starts once its pwr_*_stop_req is low and its pwr_*_clk_good is high, so the AFE and
   baseband raise clk_good once their clocks run. The domain is out of reset within 32 clk_aon cycles,
   loads its configuration and then lowers pwr_*_stopped. The peer starts its traffic only after that.
#. Software programs the configuration, runs CLEAR and sets the enables and adapt bits, as in
   *Fordyce-EC interface* (section Registers). REP_DELAY must equal the delay, in samples, of the
   chip's loop from afe_rep_word through the AFE back to afe_adc_word.

A single SMP_CFG or BB_CFG write may enable a stage and start its adaptation. Each ADC word, transmit
word and bin takes every field at one switch point (*Fordyce-EC interface*, section Configuration),
so it sees the whole write or none of it. This holds from release 1.1 on. Release 1.0 takes the fields
at different pipeline stages, and software for it must change one field a write, or write with the
domain's traffic stopped.

Clock stop
~~~~~~~~~~

Before it stops clk_smp or clk_bb, the peer (the AFE or the baseband) ends its traffic and raises
pwr_*_stop_req, which it holds for as long as the clock is to stay off. The block drains the domain,
gates its root clock, resets it and raises pwr_*_stopped within 16 clk_aon cycles. Only then may the
clock be switched off. A peer that switches it off lowers pwr_*_clk_good before it releases the stop
request. The restart follows the power-up rule above. The cases of a cancelled stop and of samples lost
while bb is stopped are covered in *Fordyce-EC interface* (section Stop and restart).

Resets
~~~~~~

rst_n is the only reset input. The domain resets of smp and bb are made inside, by the sequencer and
only during a stop, and never reach the root gate enables. During any reset no port shows a transfer,
and pwr_*_stopped stay high. What each reset clears is listed in *Fordyce-EC specification* (section
Clocks and resets).

Test mode
---------

test_mode switches the three root muxes to clk_scan, opens the root and SRAM clock gates and masks the
sequencer, so that the resets follow rst_n alone. scan_en selects shift and opens the functional clock
gates. The settings of the two constrained modes are:

=====  =========  =======  =======================================================
Mode   test_mode  scan_en  Clocks
=====  =========  =======  =======================================================
func   0          0        clk_smp 13.333 ns, clk_bb 20 ns, clk_aon 40 ns
shift  1          1        clk_scan 40 ns (25 MHz), on all three trees
=====  =========  =======  =======================================================

There are eight chains from scan_in[i] to scan_out[i], of 711 to 712 flops with 17 lockup latches in all
(R16). Every chain starts and ends on a clk_aon flop. ``fordyce_ec_scan.rst`` gives the chains and
``fordyce_ec_scan.csv`` the order of every element, traced from the routed layout. We expect this
sequence for a shift test:

#. Stop the functional clocks low and keep clk_scan low, then raise test_mode. The root muxes are plain
   mux2 cells, so a change of test_mode while a clock is high can cut a pulse short on a whole tree.
#. Keep rst_n high for the whole test. 4,052 of the 5,691 scan flops have an asynchronous reset or set,
   which in test mode follows rst_n.
#. Raise scan_en and shift on clk_scan. Loading a chain takes 712 cycles.
#. To leave test mode, lower scan_en, stop clk_scan low, lower test_mode and then apply a power-on
   reset, since scan leaves every register in an arbitrary state.

In shift mode the scan ports and all other ports are budgeted at half the clk_scan period against the
mean clock arrival, which is 3.28 ns at ss (R16). Capture with test_mode high and scan_en low is neither
constrained nor simulated.

Release 1.2
-----------

Release 1.2 is release 1.1's function in the same outline, ports, registers, constraints and modes,
laid out again for production (``doc/release_1v2.rst``). ``make views-1.2`` writes its views into
``build/v1.2/views/``, the set above and ``fordyce_ec_spares.csv``. The figures below come from R28.

What the chip team sees change against release 1.1:

* Every bus leaves the block in the order of its bit numbers, so the pins of a bus move within their
  span, and no bit name sits out of sequence as [10] and [11] did. The edges and spans are release 1.1's.
* clk_scan enters the south edge at x = 1,248.7 um instead of 1,764.3 um, with 20 um of free edge on
  each side, where release 1.1 kept 504 um. The chip should shield its route to the pin, or keep nets
  that switch in shift mode away from it, since its shift-mode margins are thin (3.386 ns against
  3.40 ns, 0.529 ns against 0.55 ns at ss). The other clock pins are where they were.
* ID[15:8] is METAL_REV (*Fordyce-EC interface*, ID register). It reads 0x00 in this release and 1 in
  release 1.2.1, so software and the chip's tests must read the revision from it rather than expect 0.
  The rule that later releases follow is given under Release 1.3.
* The block has spare cells. ``fordyce_ec_spares.csv`` lists each spare and revision tie with its group,
  cell and place. A metal-only revision of the block changes only metal and via masks, from met1 up, and
  leaves the block's abstract and pins as they are.

.. include:: release_1v2_pins.rst

.. include:: release_1v2_clocks.rst

Release 1.2's trees were built to the tighter bounds of its own clock report, 3.40 ns of insertion delay
and 0.55 ns of skew at ss in both modes, so that a revision's rerouted wires and a later fix have room.

==================================  =================================
Spares (R28)                        Count
==================================  =================================
Groups (smp, bb, aon)               46, 27, 6
Spare flops                         316 (``sdfrtp``, on the clock trees and in the chains)
Spare cells in all                  1,975, 22,000 um2
Revision ties                       8, fixed beside the ID read registers
==================================  =================================

Its sign-off run gives the power and static IR drop with the same assumptions as above, each net held
ideal at all 148 strap ends. Both are estimates.

==================================  =================================
Figure (R28, estimate)              Value
==================================  =================================
Power                               88.1 mW, SRAMs 38.5 mW of it
Current from 1.8 V                  48.9 mA
Worst static drop, VDD              5.59 mV (0.31%)
Worst static drop, VSS              5.46 mV (0.30%)
Share of the 3% (54 mV) budget      10.4%
==================================  =================================

Release 1.2.1
-------------

Release 1.2.1 is the first metal-only revision of release 1.2 (``doc/release_1v2_1.rst``). It has release
1.2's die, pins, abstract, clock trees, scan chains and base layers, and ``make views-1.2.1`` writes the
same set of views into ``build/v1.2.1/views/``, with the spare list marking the cells now in use and
``fordyce_ec_masks.rst``, the list of changed masks. The figures below come from R30.

What firmware and the chip team see change against release 1.2:

* ID reads 0xEC01_013C: METAL_REV is 1.
* The tone canceller keeps a lead count L of transmit symbols started less receive symbols ended, from
  -4 to 11, cleared by a bb domain reset (which a clk_bb stop and restart gives) and held at either end
  until one. With S = L + the SYM_DELAY that the current receive symbol's slot was taken with, a bin
  that issues with S >= 5 passes unchanged and adapts nothing, and a receive symbol with S <= 0 at its
  first bin passes whole. BB_TX_BAD also counts a transmit symbol that starts with S >= 4, once if it
  is also of the wrong length. Firmware that sees BB_TX_BAD rise without a length fault has let the
  transmit side run four or more symbols ahead; after a period in which only one side ran, the pairing
  stays lost until it stops and restarts clk_bb.
* In legal traffic (S from 1 to 4 at every first bin) every output is release 1.2's. Releases 1.0 to
  1.2 give undefined bins and weights for an overrun and cancel a lagging symbol with the slot's old
  contents.
* Only the masks mcon, met1, via, met2, via2 and met3 change. Every base layer and li1, via3, met4, via4
  and met5 are unchanged, by a layer-by-layer comparison of the two GDS files.

==================================  ==========================  ==========================
Figure                              Release 1.2.1 (R30)         Release 1.2 (R28)
==================================  ==========================  ==========================
ID                                  0xEC01_013C                 0xEC01_003C
Spare cells in use                  60 and one diode of 1,975   none
Worst setup, ss                     +1.251 ns                   +1.259 ns
Worst hold or removal               +0.013 ns (shift, ff)       +0.013 ns (shift, ff)
clk_scan insertion, shift, ss       3.387 ns, skew 0.530 ns     3.386 ns, skew 0.529 ns
Power (estimate)                    88.1 mW                     88.1 mW
Worst static drop (estimate)        5.59 mV (0.31%)             5.59 mV (0.31%)
==================================  ==========================  ==========================

Release 1.3
-----------

Release 1.3 is release 1.2.1's function laid out again for lower power (``doc/release_1v3.rst``). It
takes release 1.2.1's place in the chip unchanged: the die, core, every pin's layer, shape, edge and
order, the ports, registers, constraints, modes and bring-up are the same, and ``make views-1.3``
writes the same set of views into ``build/v1.3/views/`` (also ``make views``). Release 1.3's figures
below are R33's layout as sign-off and the project's clock report measured it in R35 and R36, and
release 1.2.1's are R30's and R31's; power and IR drop are estimates, since the SRAMs have
typical-only views.

* ID reads 0xEC01_013C, as in release 1.2.1. METAL_REV is the function revision of the 0xEC01 register
  map: a full-layer release starts at the value of the function that it carries, and a metal-only
  revision takes the next unused value. Release 1.3 carries release 1.2.1's function and reads 1; a
  metal-only revision of it will read 2. Software that reads 1 can rely on the slot pairing rule and
  BB_TX_BAD's overrun count, whichever layout it runs on.
* Every output and register read is release 1.2.1's, cycle for cycle. The register banks that load once
  a sample or less in clk_smp, and at most every other cycle in clk_bb, sit behind clock gates at their
  load condition, with scan_en as the test enable, so scan shift is unchanged.
* The block draws 80.8 mW on the sustained workload, 7.3 mW less than releases 1.2 and 1.2.1; of that,
  36 mW is the 4 mW counted for each SRAM. The average current from the 1.8 V supply is therefore about
  45 mA.
* The spare groups have a delay cell each (sky130_fd_sc_hd__dlygate4sd3_1) for a later metal-only hold
  fix, and ``fordyce_ec_spares.csv`` lists them with their places.

==================================  ==========================  ==========================
Figure                              Release 1.3 (R33)           Release 1.2.1 (R30)
==================================  ==========================  ==========================
ID                                  0xEC01_013C                 0xEC01_013C
Power (estimate)                    80.8 mW                     88.1 mW
Worst setup, ss                     +1.498 ns                   +1.251 ns
Worst hold or removal               +0.129 ns (func, ff)        +0.013 ns (shift, ff)
clk_smp insertion, func, ss         3.210 ns, skew 0.452 ns     3.155 ns, skew 0.458 ns
clk_bb insertion, func, ss          3.378 ns, skew 0.449 ns     3.194 ns, skew 0.337 ns
clk_aon insertion, func, ss         2.422 ns, skew 0.114 ns     2.072 ns, skew 0.030 ns
clk_scan insertion, shift, ss       3.276 ns, skew 0.452 ns     3.387 ns, skew 0.530 ns
Spare flops (smp, bb, aon)          192, 92, 20                 184, 108, 24
Static IR drop, VDD (estimate)      0.28% (5.07 mV)             0.31% (5.6 mV)
Die, pins, pin order                unchanged                   --
==================================  ==========================  ==========================

Compact derivative
------------------

The compact derivative is release 1.1 in a smaller outline (``doc/compact.rst``): the same ports,
registers, constraints, modes and bring-up, on a die of 2454.56 um by 1759.84 um (4,319,634 um2, 26% less
than the main block). The AFE pins stay on the west edge, the baseband pins on the east edge and the
register port, handshakes, resets and test pins on the south edge, but at other positions, and the
north edge again has no pins. Its buses keep release 1.1's order of bit names; only release 1.2 puts
them in the order of their bit numbers. ``make views-compact`` writes the same set of views into
``build/compact/views/``, and ``make compact-checks`` compares its timing views with flat timing by the
rules above (every arc within 10 ps at ss, tt and ff in R21). The figures below come from R21.

.. include:: compact_pins.rst

.. include:: compact_clocks.rst

The derivative's trees were built to the tighter bounds of its own clock report, 3.25 ns of insertion
delay and 0.55 ns of skew at ss in both modes, so they leave 77 ps or more of insertion delay and 90 ps
or more of skew for a later ECO.

Its sign-off run gives the power and static IR drop with the same assumptions as above, each net held
ideal at all 126 (VDD) and 128 (VSS) strap ends. Both are estimates.

==================================  =================================
Figure (R21, estimate)              Value
==================================  =================================
Power                               85.3 mW
Worst static drop, VDD              5.37 mV (0.30%)
Worst static drop, VSS              5.15 mV (0.29%)
Share of the 3% (54 mV) budget      9.9%
==================================  =================================

Known limits
------------

* The SRAMs have a typical view (TT, 1.8 V, 25 C) only, which stands for every corner. The constraints
  give SRAM cell delays a derate of 0.90 early and 1.10 late, twice that of the cells
  (``constraints/common.sdc``). Timing of paths into and out of the SRAMs, the block's power and its
  IR drop are estimates.
* Density rules and metal fill were not run. The flow places filler cells but has no metal fill step,
  and the density rules, which hold only after fill, are left out of the sign-off configuration. How the
  block's area is filled, since its abstract obstructs every metal, is open with the chip team.
* ``signoff/pending`` holds four rows: release 1.2.1's li1 'tool:' row, the bb spread item of
  releases 1.2 and 1.2.1, and release 1.3's clock report. The margins of the clock targets are small:
  0.574 ns of skew against 0.6 ns on clk_smp and on clk_scan in shift mode, and 3.487 ns of insertion
  delay against 3.5 ns on clk_scan in shift mode (R16).
* Release 1.0 takes the configuration fields at different pipeline stages (see Bring-up). Its layout
  differs from release 1.1's only inside the ECO's edit.
* The timing views cover func mode only. Shift-mode timing at the chip needs ``fordyce_ec_shift.sdc``
  on the routed netlist.
* Only scan shift has been simulated. No capture patterns or fault coverage exist.
