R13: clock distribution built by script
=======================================

R12 missed the 3.5 ns insertion delay at ss on clk_smp, clk_bb and clk_scan in shift mode, and
runs/r11_insertion_delay.rst traced the cause to 8 or 9 stages of about 0.45 ns, 1.4 ns to 1.7 ns of pin
buffer, root mux and gate before the trees started, a bb root that the tree builder moved between builds,
and 1.5 ns to 1.9 ns of clk_scan feed. R13 replaces the trees with a distribution that the clock script
builds from the pins to the leaf buffers (doc/floorplan.rst, Clocking).

What changed
------------

- Clock pins: clk_smp at the middle of the smp region on the west edge, clk_bb at the weight channel's
  mouth on the east edge, clk_scan in the gap between X0 and X1.
- Roots (mux, gate, root buffers, hubs) at the free point nearest to all sinks, SRAM clock pins included,
  fixed and held. The bb root is held to the weight channel.
- Seven stages from pin to register in both gated trees: pin buffer, ``mux2_8`` root mux, root gate, root
  buffer, hub, first-level buffer, leaf buffer. The history gate takes a root buffer's place, the tap-bank
  gates a first-level buffer's and the SRAM gates a leaf's. The tree builder builds only the aon tree.
- Trunk nets on met3 and met4 with twice the spacing. clk_aon is no longer padded in functional mode.
- clk_scan has its own feed buffer to each mux, balanced on estimates at the tree stage and sized again
  on extracted wires in the ECO stage.
- Top-down balance of hubs, first-level buffers and leaves, with an edge limit at the register clock pins.

Attempts on the way
-------------------

These were judged at the tree stage on placement estimates (with the 5% late derate) or on the routed
layout with ``make clock-report``. None of them is the committed flow.

=====================================================  ==========  ==========  ==========  =========
Attempt                                                clk_smp     clk_bb      clk_scan    Skew
                                                       (ns)        (ns)        shift (ns)  (ns)
=====================================================  ==========  ==========  ==========  =========
tree builder below 4 to 16 hand-built taps, estimate   3.94        4.21        --          --
levels of fanout 4 below hubs, estimate                3.84        3.52        --          --
hubs at the root, one level, root buffers, routed      3.26        3.11        4.83        0.83
feeds without the placement's buffers, routed          3.19        3.17        3.68        0.55
twice width and spacing on the trunk, routed           3.23        3.12        3.53        0.63
twice the spacing only, routed                         3.07        2.91        3.39        0.65
feeds sized on extracted wires                         3.07        2.91        3.32        0.57
=====================================================  ==========  ==========  ==========  =========

The tree builder put 3 to 5 levels below each tap, which is why it builds only the aon tree. The first
routed attempt showed that the placement's repair had buffered the clk_scan port net with an input
buffer and inverter pairs, which cost 1 ns in every feed. The clock port nets are now held against repair
from global placement on. Twice the width on the trunk added capacitance that the drivers pay for
(+0.21 ns on clk_bb, +0.14 ns on clk_scan in shift mode), so only the spacing is doubled.

The next runs, after the narrowed timing exceptions had changed the netlist, showed the tap-bank leaves at
33 registers with a 0.52 ns edge at ss where the leaf balance had made them smaller, and sign-off's clock
check failed on 599 clock pins over 150 ps at tt. The tap-bank gates now drive two leaves of at most 20
registers, and the balance takes back any size that slows a register clock pin's edge past 0.2 ns at ss
on estimates. A fresh review of the plan and the script found three serious and six minor faults, which
are in doc/design_review.rst with their fixes.

Result
------

``make clock-report`` on the final layout (R13, commit 922ccd9):

::

    PASS slow   func clk_smp           sinks  4309  latency 2.686 to 3.254 ns  skew 0.568 ns
    PASS slow   func clk_bb            sinks  1038  latency 2.657 to 2.963 ns  skew 0.306 ns
    PASS slow   func clk_aon           sinks   331  latency 1.916 to 1.942 ns  skew 0.027 ns
    PASS slow   shift clk_scan         sinks  5678  latency 2.906 to 3.475 ns  skew 0.568 ns
    PASS fast   func clk_smp           sinks  4309  latency 0.937 to 1.161 ns  skew 0.224 ns
    PASS fast   func clk_bb            sinks  1038  latency 0.957 to 1.086 ns  skew 0.129 ns
    PASS fast   func clk_aon           sinks   331  latency 0.710 to 0.719 ns  skew 0.008 ns
    PASS fast   shift clk_scan         sinks  5678  latency 1.019 to 1.243 ns  skew 0.224 ns

=============  =========================  =========================  =======================
Tree           Stages, pin to register    Latency ss / ff (ns)       Skew ss / ff (ns)
               R12 / R13                  R12 / R13                  R12 / R13
=============  =========================  =========================  =======================
clk_smp        8 to 9 / 7                 3.674 / 3.254,             0.239 / 0.568,
                                          1.296 / 1.161              0.102 / 0.224
clk_bb         8 to 9 / 7                 3.944 / 2.963,             0.133 / 0.306,
                                          1.420 / 1.086              0.060 / 0.129
clk_aon        8 / 5                      3.349 / 1.942,             0.030 / 0.027,
                                          1.210 / 0.719              0.012 / 0.008
clk_scan       feed, then the tree        4.800 / 3.475,             0.289 / 0.568,
(shift)                                   1.669 / 1.243              0.107 / 0.224
=============  =========================  =========================  =======================

The margins are thin: 32 ps of skew in clk_smp and in shift mode, and 25 ps of insertion delay in shift
mode. The history gate, the slowest driver at its level, sets the latest clk_smp registers, and the smp
tree, with its feed at full size, sets the latest clk_scan registers.

Before the whole sign-off run, ``signoff run --only slack,electrical,clocks,exceptions`` on this layout
passed: setup +1.210 ns, hold +0.050 ns, clocks 16 of 16, 1,143 excepted endpoints under 23 commands.
