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
- a placement that global route takes with no gcell edge short of real tracks.

The next revision is metal-only on 1.2's final database. Its base layers are frozen, so everything it
may need is designed in here.

Sources and build
-----------------

Every RTL file but one is release 1.1's. ``release_1v2/metal_rev.patch`` adds ``rtl/ec_metal_rev.sv``,
changes the ID read in ``rtl/ec_regs.sv`` and lists the new file in ``rtl/files.f`` and ``design.json``.
The build copies rtl/, tb/, model/ and design.json into ``build/v1.2/src``, applies release 1.1's patches
from eco/ and then this one, and synthesizes the copy (``make v1.2-synth``). ``make release-1.2`` runs the
layout stages of release 1.0 in ``build/v1.2`` with the netlist and the settings in
``flow/release_1v2/settings.tcl``, and ``make views-1.2`` writes the hand-off views.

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

The pins keep their edges, spans and clock-pin clearances. Each group of pins is placed in one ordered
run, and a bus pattern is expanded to its ports in bit order (``pin_bit_order number``), so every bus
leaves the block with bit 0 first and its bits in sequence. The pins of a bus move within their span
against release 1.1, which doc/integration.rst tells the chip team.

Placement density
-----------------

Release 1.0's placement density of 0.55 packed the smp logic into the south-west and the tone canceller's
access logic into the middle of the weight channel, while the south-east stayed empty. Global route then
left about 60 gcell edges short of real tracks in the south-west. Release 1.1's netlist, placed afresh
with the same settings, is worse. We placed it under 1.2's settings at placement and global route, and
read each congestion map:

=====  ========================================  ===================  ==================  =============
Trial  Change                                    Overflow (tracks)    Edges short         Setup at GR
=====  ========================================  ===================  ==================  =============
D      release 1.0's settings, 1.1's netlist     4,244                189                 --
B      1.2's pins, spares, bank leaves at gate   5,413                345                 +1.46 ns
C      B without spares                          5,528                479                 --
F      B with routability-driven placement       5,590                406                 --
E      B with density 0.45                       2,814                0                   +1.29 ns
=====  ========================================  ===================  ==================  =============

The red gcells of every map lay in the weight channel above W4, in the 60 um gap between W3 and W4, which
carries the tone canceller's data between the channel and the band below the weight rows, and in the middle
of the smp logic. B and C differ by about 130 edges with no change in between that touches those areas, so
single counts move that much from run to run. Spreading the logic at 0.45 cleared every short edge, cost
0.17 ns of setup at global route, and, with the congestion gone, shortened the clk_scan feed to the bb root,
which the router had detoured around the gap (2,650 um in B). Release 1.2 places at 0.45.

Spare cells
-----------

The largest fix on record is release 1.1's ECO: 37 registers, 20 in the bb tone pipeline (a 4-bit field
through five stages) and 17 in smp. A metal-only revision of that size must find its flops in the domain
that needs them, so each domain gets at least 24 spare flops in smp and bb and 8 in aon, in groups of four.

Every group holds the cells that such a fix uses beside its flops:

==============================  =====  ==================================================
Cell                            Count  Use
==============================  =====  ==================================================
``sdfrtp_1``                    4      pipeline register, with reset and scan
``nand2_2``, ``nor2_2``         2, 2   enables and decodes
``and2_2``, ``or2_2``           1, 1   the same without an inversion
``xor2_2``                      1      compares and parity
``mux2_2``                      1      select or hold
``inv_2``                       2      polarity
``buf_4``                       1      drive for a long new wire
``sdlclkp_2``                   1      a clock gate for a new enable group
``diode_2``                     4      antenna repair, which a metal-only revision cannot insert
``conb_1``                      2      ties for the flops and for the gates
==============================  =====  ==================================================

A group takes 244 um2. The spare flops sit on their domain's clock before the tree (the root gate's
output for smp and bb, the root mux output for aon) and on scan enable, with D tied low and the reset tied
high. Every gate input is tied low, every output is open, and the diodes' pins stay open for the net a
revision gives them. The clock gate's inputs are tied as well, so using it moves a clock net, which is
the one edit of this kind that a revision may not avoid.

The spares go in after global placement and before the scan stitch and the clock tree. Their flops are
then chain members and clock sinks from the start, and a revision that uses them changes no chain and no
clock net. Ties, gates and flops are held against repair (dont-touch). The hold is lifted only while the
stitch and the tree builder connect the flops.

Reach
~~~~~

A spare brought into a path adds two wires, from the logic to the group and back, each as long as the
distance to the group. At ss a ``_2`` gate drives about 5.8 ns per pF (``nand2_2``; ``mux2_2`` 7.9,
``buf_4`` 3.7), and a routed wire adds about 0.2 fF per um, so each um of that distance costs about
2.4 ps over the two wires. Wire resistance adds under 35 ps at these lengths. We give a fix 7.5% of its
clock period for these wires, which in smp is 1.0 ns of release 1.1's worst setup slack of +1.248 ns at
ss (R17):

======  ==========  ==============  ==================  ============
Domain  Period      Wire budget     Reach (rounded)     Least flops
======  ==========  ==============  ==================  ============
smp     13.333 ns   1.0 ns          400 um              24
bb      20.0 ns     1.5 ns          600 um              24
aon     40.0 ns     3.0 ns          1,200 um            8
======  ==========  ==============  ==================  ============

Every logic cell of a domain must lie within its reach, Manhattan, of a group of the same domain. The logic
cells are the gates that synthesis made, which a fix would change, and not the buffers and inverters that
placement and repair put on long wires. A cell belongs to the domain of the registers and SRAMs that it
feeds. A register belongs to the root clock mux that its clock traces back to.

Groups sit at registers, clock gates or SRAM clock pins of their domain, so that their flops never widen
the spread of the domain's clock sinks. A first trial that let groups sit at any logic cell put an smp
group at the west edge, among the AFE input buffers, and moved the smp root 250 um west with the farthest
sink 1,068 um away. The script starts at the register nearest the domain's centre and adds the register
nearest the logic cell farthest from every group, until every cell is within the reach less 25 um (room
for legalization) and the domain has its least number of groups. It then drops any group that the later
ones made unneeded. The number of groups is therefore the larger of the least number and what the spread
asks for.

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
and a leaf (0.32 ns). In shift mode clk_scan adds 0.47 ps for every um by which its feed is longer than the
functional pin's trunk, about 0.23 ns for smp and 0.40 ns for bb.

- The two leaf buffers of each tap-bank gate sit beside the gate, as in the compact derivative, so that
  the gate drives a short wire only. Trial B's tap bank came within the other smp registers.
- Trial A let the hubs of the history gate drive its leaf buffers directly, without the first level,
  which on paper saves a stage. The gate then drove ten hubs over 0.46 pF of wire and the history
  registers reached 4.9 ns on placement estimates, so it was dropped.
- The placement at 0.45 takes the detours out of the trunks and feeds. In trial B (0.55) the bb feed was
  routed over 2,650 um and clk_scan reached 3.430 ns at ss; in trial E (0.45) the clock report passed
  with margin.

=====================  ====================  ====================  ====================
Routed, ss (ns)        R17 (release 1.1)     Trial B               Trial E
=====================  ====================  ====================  ====================
clk_smp latency, skew  3.253, 0.574          3.183, 0.546          3.146, 0.420
clk_bb latency, skew   2.976, 0.294          2.916, 0.246          2.847, 0.263
clk_scan shift         3.487, 0.574          3.430, 0.594          3.264, 0.420
=====================  ====================  ====================  ====================

Trials A to F used release 1.1's netlist, without the revision cells, in folders of their own.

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
- the floorplan and scan check with utilization without spares, aspect, pin sides and bit order,
  keep-outs, macro orientation, chain balance, layers, the spares' count, mix, ties and spread per domain,
  and the revision cells fixed beside their read registers, and a bad case for release 1.2;
- the revision field on the routed netlist and in the bench, each with its bad case;
- the equivalence of the synthesized and the final netlist with release 1.1's RTL, since METAL_REV reads
  as the reserved byte did.

``signoff/fordyce_ec_1v2.toml`` runs the bench on 1.2's RTL and netlists with coverage and mutants.
