R23 to R27: release 1.2
=======================

Release 1.2 lays release 1.1's function out again in the main outline with spare cells, the revision
field, buses in bit order and clock margin (``doc/release_1v2.rst``). It is built in ``build/v1.2`` by
the layout stages of release 1.0 with the settings in ``flow/release_1v2/`` and signed off with
``signoff/fordyce_ec_1v2.toml``. Six trials on release 1.1's netlist came first, then four layouts.

Trials on release 1.1's netlist
-------------------------------

Each trial ran in a folder of its own (``build/trial12_*``) from the floorplan with 7 or 8 threads.
Global route's overflow counts the tracks over the adjusted capacity in its final summary. Every run
ended with every gcell edge holding free tracks, but in D, B, C and F only after the router had given
up the double spacing of the clk_scan feeds to smp and bb (GRT-0273), as release 1.0 did in R14; the
edge count is that of the router's last pass before it did so. Setup is the flow's at global route.

=====  ==============================================  ========  ============  ==============  ===========
Trial  Change                                          Overflow  Edges short   Feeds' spacing  Setup (GR)
=====  ==============================================  ========  ============  ==============  ===========
D      release 1.0's settings                          4,297     189           given up        --
A      1.2's pins and spares, history hubs to leaves   --        --            --              --
B      1.2's pins and spares, bank leaves at the gate  5,435     345           given up        +1.46 ns
C      B without spares                                5,602     479           given up        --
F      B with routability-driven placement             5,714     406           given up        --
E      B with placement density 0.45                   2,814     0             kept            +1.29 ns
=====  ==============================================  ========  ============  ==============  ===========

The congestion maps of D, B and E put the red gcells in the weight channel above W4, in the 60 um gap
between W3 and W4, and in the middle of the smp logic. At 0.55 the placer packed the smp logic into the
south-west and the access logic into the channel's middle, and left the south-east empty. At 0.45 the
gap is still over its adjusted capacity but every edge keeps free tracks.

A let the history gate's hubs drive its leaf buffers directly. On placement estimates the gate then
drove ten hubs over 0.46 pF and took 1.86 ns, and the history registers reached 4.94 ns, so A was not
routed. A first version of the spare script put an smp group at the AFE input buffers on the west edge,
which moved the smp root from 890 to 640 um and its farthest sink to 1,068 um; groups now sit at
registers, clock gates or SRAM clock pins.

Clock report of the routed trials at ss:

=====================  ====================  ====================  ====================
Latency, skew (ns)     R17 (release 1.1)     Trial B               Trial E
=====================  ====================  ====================  ====================
clk_smp                3.253, 0.574          3.183, 0.546          3.146, 0.420
clk_bb                 2.976, 0.294          2.916, 0.246          2.847, 0.263
clk_scan, shift        3.487, 0.574          3.430, 0.594          3.264, 0.420
=====================  ====================  ====================  ====================

In B the router took the clk_scan feed to the bb root over 2,650 um round the congested gap (2,390 um in
R14), and bb set the shift-mode latency. E's settings went into release 1.2.
