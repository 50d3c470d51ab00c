Release 1.2
===========

Release 1.2 is release 1.1's function laid out again in the main block's frozen outline, built for
production and for the metal-only revisions that follow it. Release 1.1 cannot take a fix that costs only
metal masks: it has no spare cells, its ID is folded into the read logic, its buses leave the block in the
order of their bit names ([0], [10], [11], [1]), and its clock trees keep only 13 ps of insertion delay
and 26 ps of skew under the specification's bounds. Release 1.2 adds:

- METAL_REV, ID[15:8], from eight tie cells that a metal-only revision can rewire one connection a bit;
- spare cells in every domain, placed among the pipelines they would extend, in the scan chains and on
  the clock trees from the start;
- bus pins in the order of their bit numbers, on the same edges and spans as before;
- clock trees with room for a revision's rerouted wires (3.40 ns and 0.55 ns at ss, both modes);
- a placement that global route takes with no gcell edge short of real tracks and every clock trunk
  rule kept.

The next revision is metal-only on 1.2's final database. Its base layers are frozen, so everything it
may need is designed in here.

Sources and build
-----------------

Every RTL file but ``rtl/ec_regs.sv`` is release 1.1's. ``release_1v2/metal_rev.patch`` adds
``rtl/ec_metal_rev.sv``, changes the ID read in ``rtl/ec_regs.sv`` and lists the new file in
``rtl/files.f`` and ``design.json``. The build copies rtl/, tb/, model/ and design.json into
``build/v1.2/src``, applies release 1.1's patches from eco/ and then this one, and synthesizes the copy
(``make v1.2-synth``). ``make release-1.2`` runs the layout stages of release 1.0 in ``build/v1.2`` with
the netlist and the settings in ``flow/release_1v2/settings.tcl``, and ``make views-1.2`` writes the
hand-off views.

The shared scripts take the new behaviour from settings whose defaults are release 1.0's, so releases
1.0, 1.1 and the compact derivative build from the same checkout with byte-identical final DEFs.

Revision field
--------------

Each bit of METAL_REV comes from its own ``sky130_fd_sc_hd__conb_1`` (``u_regs.u_metal_rev.u_tie_0`` to
``u_tie_7``). The cell's LO output drives the bit and its HI output is open, so every full-layer release
reads 0x00. A metal-only revision moves a bit's net from the LO pin to the HI pin of the same cell, and
revision n sets the bits of n (1, 2, 3 and so on). doc/interface.rst gives the field.

The hazard is that a field folded back to a constant also reads 0x00 and passes every bench run and both
equivalence checks, while the revision then has no net to move. The LO nets must survive three steps:

- Synthesis sees the cells as instances with a ``keep`` attribute and does not fold them. The synthesized
  netlist has all eight cells, and each LO reaches the D input of its read register ``u_regs.rdata_q[8+n]``
  through two or three gates.
- The scan stage removes only ties whose outputs drive nothing, and LO is loaded.
- From global placement on, each cell and its LO net are held against repair (dont-touch). Each cell is
  placed two rows above its read register, and after legalization it is fixed (FIRM, DEF ``FIXED``), so
  that later stages and the revision find it there.

``scripts/check_metal_rev.py`` checks the routed netlist: each of the eight cells is a conb_1 whose LO net
reaches the D input of its read register through logic. A copy of the netlist with every load of the LO
nets tied low must fail it. The bench takes the expected field from ``+metal_rev`` (default 0), and a copy
of the routed netlist with bit 0 moved to HI must fail the bench at the default and pass at
``+metal_rev=1`` (``check-metal-rev-bench``).

Outline, macros and pins
------------------------

The outline is the frozen one of release 1.0: a core of 2829.00 um by 2020.96 um and a die of 2849.24 um by
2042.72 um (5,820,200 um2, under the specification's 5,820,500 um2), with the main arrangement of the nine
SRAMs (doc/floorplan.rst). Utilization is counted as before, at global placement, with taps and scan flops
and without the spare cells.

The pins keep their edges and spans. Each group of pins is placed in one ordered run, and a bus pattern
is expanded to its ports in bit order (``pin_bit_order number``), so every bus leaves the block with
bit 0 first and its bits in sequence. The pins of a bus move within their span against release 1.1,
which doc/integration.rst tells the chip team.

clk_scan moves from the gap between the transmit SRAMs to just west of X0 (x = 1,249 um against
1,764 um), for the shift-mode latency (Clock trees below). It then lies within the south pins' span, so
those pins keep 20 um of edge free on each side of it, as clk_smp and clk_bb keep at least 400 um on
their edges (``clock_pin_clearance``). In release 1.1 the nearest signal pin was 504 um from clk_scan.
clk_aon stays inside the south group's ordered run, as before.

Placement density
-----------------

Release 1.0's placement density of 0.55 packed the smp logic into the south-west and the tone canceller's
access logic into the middle of the weight channel, while the south-east stayed empty. Its global route
reached every gcell edge with free tracks only after the router had given up the double spacing of the
clk_scan feeds to smp and bb, with about 60 edges short of tracks before that. Release 1.1's netlist,
placed afresh with the same settings, is worse. We placed it under 1.2's settings and read each
congestion map at global route (trials in folders of their own):

=====  ========================================  ===================  ==============  =============  =============
Trial  Change                                    Overflow (tracks)    Edges short     Feed spacing   Setup at GR
=====  ========================================  ===================  ==============  =============  =============
D      release 1.0's settings, 1.1's netlist     4,297                189             given up       --
B      1.2's pins, spares, bank leaves at gate   5,435                345             given up       +1.46 ns
C      B without spares                          5,602                479             given up       --
F      B with routability-driven placement       5,714                406             given up       --
E      B with density 0.45                       2,814                0               kept           +1.29 ns
=====  ========================================  ===================  ==============  =============  =============

Overflow is counted against the router's adjusted capacity in its final summary, and the short edges at
its last pass before it gave up the feeds' spacing. The red gcells of every map lay in the weight channel
above W4, in the 60 um gap between W3 and W4, which carries the tone canceller's data between the
channel and the band below the weight rows, and in the middle of the smp logic. B and C differ by about
130 edges with no change in between that touches those areas, so single counts move that much from run
to run. Spreading the logic at 0.45 cleared every short edge with the feeds' spacing kept, and cost
0.17 ns of setup at global route. Release 1.2 places at 0.45, and its layouts whose route logs were read
(R24, R26, R27 and R28) ended global route with every edge holding free tracks and every trunk rule
kept.

The logic still leaves the south-east empty at 0.45. The placer pulls each cell towards the pins that it
connects. The smp logic serves T and the AFE pins on the west edge, and the tone canceller serves the
weight SRAMs, whose data pins face the weight channel and the band under the lower row, the tone SRAMs and
the baseband pins on the east edge. The south-east, under the transmit pair, holds only the transmit
SRAMs' own pins, so no cell is drawn there. A region that pushed the tone canceller into it would lengthen
its paths to W, and the outline is frozen, so release 1.2 leaves the area to its halos and fill.

Spare cells
-----------

The largest fix on record is release 1.1's ECO: 37 registers, 20 in the bb tone pipeline (TONE_MU, a
4-bit field through five stages), 12 in the FIR sweep and 5 at the replica port. A metal-only revision of
that size must find its flops beside the pipelines that it extends, so the spares are placed in two
steps:

- The pipelines of that fix get groups of their own first, at their own registers: five groups (20
  flops) among ``u_bb.u_tone``, three (12) among ``u_smp.u_fir`` and two (8) among ``u_smp.u_replica``
  (``spare_anchors``), spread over each pipeline by the farthest-point rule below.
- Then every logic cell of a domain gets a group of its domain within the reach, with at least 24
  spare flops in smp and in bb and 8 in aon in all.

Every group holds four flops and the cells that a fix of that kind uses beside them:

==============================  =====  ==================================================
Cell                            Count  Use
==============================  =====  ==================================================
``sdfrtp_1``                    4      pipeline register, with reset and scan
``mux2_2``                      4      a hold mux for each flop, since the design's enabled
                                       registers hold through a mux on the ungated clock
``nand2_2``, ``nor2_2``         2, 2   enables and decodes
``and2_2``, ``or2_2``           1, 1   the same without an inversion
``xor2_2``                      1      compares and parity
``inv_2``                       2      polarity, and the mux selects' complements
``buf_4``                       1      drive for a wire beyond the reach
``sdlclkp_2``                   1      a clock gate for a new enable group
``diode_2``                     4      antenna repair, which a metal-only revision cannot insert
``conb_1``                      2      ties for the flops and for the gates
==============================  =====  ==================================================

A group takes 278 um2. It has no delay cell, so a hold repair in a metal-only revision has only the
``buf_4`` and the muxes to pad a path with; a later full-layer release should add some. The spare flops sit on their domain's clock before the tree (the root gate's
output for smp and bb, the root mux output for aon) and on scan enable, with D tied low and the reset
tied high. Every gate input is tied low, every output is open, and the diodes' pins stay open for the
net a revision gives them.

A revision that uses a group rewires D, Q and, for a register with a reset, RESET_B to the domain's
reset net. It moves no clock net and no chain. The clock gate is the exception: its inputs are tied,
so using it joins its CLK to the domain's clock, moves the flops' CLK to its output and its SCE to
scan enable, which is why each group has a hold mux for every flop and a fix of release 1.1's kind
needs no clock gate.

The spares go in after global placement and before the scan stitch and the clock tree. Their flops are
then chain members and clock sinks from the start. A spare flop never starts or ends a chain or a
segment before a lockup latch, since its wire to a port or latch could be long (in an early build a
spare flop ended chain 4 and drove scan_out[4] over 868 um with a 2.27 ns edge). Ties and gates are
held against repair (dont-touch), and so are the tie nets. The flops are not, so that repair can size
them and buffer a long hop of their chain, which it cannot do behind a held cell.

Reach
~~~~~

A spare brought into a path adds two wires, from the logic to the group and back, each as long as the
distance to the group. The incoming wire has the existing cell as its driver, which synthesis mostly
made a ``_1`` cell, and the spare flop drives the return wire. At ss these take about 9 to 11 ps per fF
(``a22o_1`` 10.5, ``nand2_1`` 9.8 to 11.6, the spare ``sdfrtp_1`` 9.0), and a routed wire adds about
0.2 fF per um, so each um of distance costs about 3.9 ps over the two wires.

The slew limit binds first. The constraints set 1.0 ns, and repair works to 0.7 ns (its 30% margin). At
0.7 ns a ``sdfrtp_1`` or a ``_1`` gate drives 200 to 245 um of wire, so the reach is 200 um in every
domain. Two wires of 200 um then cost about 0.78 ns at ss, under the worst setup slack of the pipelines
that a fix would extend (about 1.0 ns on the tone canceller's step and write-back paths and 1.1 ns on
the FIR's, in release 1.2's own layouts). A cell that lies farther than the reach from every register,
clock gate and SRAM clock pin of its domain (the tone canceller's port logic at the east edge and the
drivers at W0's pins, for example) cannot have a group nearer than that site, and may lie up to twice
the reach from a group, a wire that the group's ``buf_4`` drives within the limit (1,100 um at 1.0 ns).

Every logic cell of a domain must lie within the reach, Manhattan, of a group of the same domain, or
within twice the reach where no site is nearer. The logic cells are the gates that synthesis made, which
a fix would change, and not the buffers and inverters that placement and repair put on long wires. A
cell belongs to the domain of the registers and SRAMs that it feeds. A register belongs to the root
clock mux that its clock traces back to.

Groups sit at registers, clock gates or SRAM clock pins of their domain, so that their flops never widen
the spread of the domain's clock sinks. A first trial that let groups sit at any logic cell put an smp
group at the west edge, among the AFE input buffers, and moved the smp root 250 um west with the farthest
sink 1,068 um away. After the pipeline groups, the script adds the register nearest the logic cell
farthest from every group, until every cell is within the reach less 50 um and the domain has its least
number of groups. The 50 um leave room for legalization, which moved spare flops in the weight channel by
up to 58 um, and for repair, which moves some logic. It then drops any group that the later ones made
unneeded. The number of groups is what the spread asks for, well above the least number: in R26 to R28, 46
groups in smp, 27 in bb and 6 in aon (316 flops, 1,975 cells, 22,000 um2, 0.4% of the core).

Clock trees
-----------

The own clock report bounds insertion delay at 3.40 ns and skew at 0.55 ns at ss in both modes, 100 ps and
50 ps under the specification, and reports ff. A metal-only revision adds no clock cell, so the room is for
its rerouted wires and for a later full-layer fix as large as release 1.1's ECO (8 ps). The compact
derivative's 3.25 ns does not carry over: in this outline clk_scan's feed to the smp root is about 1.4 mm,
and R17 gave clk_scan in shift mode 3.487 ns (3.253 ns of functional smp tree and 0.234 ns of extra feed)
with 0.574 ns of skew.

Stage budget
~~~~~~~~~~~~

R17's latest smp registers were the FIR history (3.253 ns) and the tap bank (3.240 ns), the earliest the
clock pin of T (2.679 ns). The history path is the common root (pin buffer, mux, root gate, 1.27 ns), the
history gate with nine hubs on it (0.64 ns), a hub with 0.20 pF (0.57 ns), a first-level buffer (0.45 ns)
and a leaf (0.32 ns). In shift mode clk_scan's feed to a root mux costs about 0.47 ps for every um by
which it is longer than the functional pin's trunk, about 0.23 ns for smp and 0.40 ns for bb. The budget
for each tree at ss is then 3.40 ns less its feed's excess, 3.17 ns for smp and 3.0 ns for bb, where
R17 had 3.253 and 2.976 ns. The changes, each taken from the paths of the run before:

- The two leaf buffers of each tap-bank gate sit beside the gate, as in the compact derivative, so that
  the gate drives a short wire only. The tap bank came within the other smp registers (trial B).
- The placement at 0.45 takes the detours out of the trunks and feeds (2,650 um of bb feed in trial B,
  against 2,009 um in R26).
- The history gate, three times as slow per pF as a buffer, drove eight hubs of two taps each (0.63 ns
  in R23). Hubs of up to four taps over 1,800 um of wire took 0.14 ns off the gate and gave 0.06 ns of
  it back in the hubs (R24).
- clk_scan moves from the gap between the transmit SRAMs to just west of X0, which shortens its feed to
  the smp root from 1,408 um to 863 um (R25).
- The synchronizers on the ungated smp root were padded to the median of their tree, and the last trim
  buffer took them 0.14 ns past it, which made them the latest smp registers in both modes (R25). The
  last padding cell now comes out again where it overshoots by more than it made up.
- The bb root is searched over the whole core, as in the compact derivative, instead of the weight
  channel. It moves from 1,433 um to 1,041 um above the south edge, between the tone canceller's
  logic and the weight SRAMs' clock pins, and clk_scan's feed to it shortens (R27).
- With the bb root that low, clk_scan reaches the bb registers 0.12 ns before the smp registers' earliest,
  and no feed size makes up for it within the mux's 0.6 ns slew limit. The repair round, which sizes the
  feeds on extracted wires, may now also put trim buffers at an early tree's mux (R28).

Trial A let the hubs of the history gate drive its leaf buffers directly, which on paper saves a stage.
The gate then drove ten hubs over 0.46 pF and the history registers reached 4.9 ns on placement
estimates, so it was dropped.

Each layout's own clock report at ss, against 3.40 ns and 0.55 ns:

====  ========================  ===============  ===============  ===============  ======
Run   Change                    clk_smp          clk_bb           clk_scan, shift  Result
====  ========================  ===============  ===============  ===============  ======
R17   release 1.1               3.253, 0.574     2.976, 0.294     3.487, 0.574     --
R23   first 1.2 layout          3.184, 0.508     2.870, 0.259     3.420, 0.508     fail
R24   history hubs              3.158, 0.486     2.860, 0.252     3.407, 0.486     fail
R25   clk_scan west of X0       3.095, 0.427     2.851, 0.263     3.389, 0.427     pass
R26   review fixes (spares)     3.148, 0.449     2.959, 0.271     3.445, 0.449     fail
R27   bb root over the core     3.155, 0.457     3.190, 0.341     3.314, 0.578     fail
R28   feed trim on extracted    3.155, 0.458     3.194, 0.349     3.386, 0.529     pass
====  ========================  ===============  ===============  ===============  ======

R26 added the review's spare groups (316 flops against 84) and the clearance round clk_scan, and the
history registers became the latest again. R27 met the insertion bound with 86 ps to spare but missed
the skew bound, with the bb registers early in shift mode. R28, with one trim buffer in front of the bb
mux, passed with 14 ps of insertion delay and 21 ps of skew to spare in shift mode, 245 ps and 92 ps in
func mode, and at ff every tree lies under 1.23 ns. The shift-mode margins are thin and stand as a
known limit of the release.

Build guard
-----------

A layout folder is built by one make call after another, and a call that names another netlist or other
settings would rebuild or mix its stages. The derivative lost its trial clock figures that way. Each
folder now records, at the floorplan stage, the netlist and the settings files that it is built from, by
name and content (``built_from.txt``), and every stage checks the call against that record
(``scripts/build_guard.py``). A call that names another netlist or other settings stops before any
stage runs, as does a call that reads settings that are not among the stage inputs.

Checks
------

On the final layout of release 1.2 the project's own checks run as for release 1.1, with 1.2's targets:

- the clock report at ss and ff in both modes against 3.40 ns and 0.55 ns;
- the exception check, the four-state check at the default field, latency, the root-gate check, and scan
  shift through all eight routed chains with the spare flops in them;
- the timing views against flat timing;
- the floorplan and scan check with utilization without spares, aspect, pin sides and bit order, the
  clock pins' free edge in um, keep-outs, macro orientation, chain balance, layers, the spares' count,
  mix, ties and spread per domain, the spare flops near each pipeline of the fix on record, and the
  revision cells fixed beside their read registers, and a bad case for release 1.2;
- the revision field on the routed netlist and in the bench, each with its bad case;
- the equivalence of the synthesized and the final netlist with release 1.1's RTL, since METAL_REV reads
  as the reserved byte did.

``signoff/fordyce_ec_1v2.toml`` runs the bench on 1.2's RTL and netlists with coverage and mutants.
CI runs release 1.2's flow through global placement with its floorplan check and bad case, the early
sign-off on its placement, its bench, coverage and mutants, and the proof of its placed netlist against
release 1.1's RTL.
