R13 and R14: clock distribution built by script
===============================================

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

R14, the release run
--------------------

R13 failed one sign-off check, ``constrained``: ``func.sdc`` made the scan paths from the lockup latches
false, and sign-off wants every crossing bounded. They now get ``set_max_delay -ignore_clock_latency``
with the hold check dropped, as the other crossings do (runs/exceptions.rst).

The first run from a clean checkout after that (commit 661f5c8) then failed sign-off's antenna check on
one net, which our own check had passed::

    fail nets: 1 nets break an antenna rule: net1779 on met4 at u_smp.u_taps.u_macro/din0[28]
        (ratio 783.07, at most 400.00)

The net runs from an inverter to a T data pin, and its route climbs to a 28 um met4 island that joins the
pin side of the net to the driver side. The layout tool's check credits the driver's diffusion to that
island and asks for a side-area ratio of 2956. The open router's check, which the sign-off runs, does not,
and asks for 400. A diode beside the pin did not change its verdict. The ECO stage now runs the open
router's check on its own DEF, routes every net that it lists again on met1 to met3 (met4 only at the
pin), and checks again. On the rebuilt layout it found this one net and none after the reroute. The
clock report was unchanged.

R14 is ``make signoff`` from a clean checkout with an empty build folder at commit f490790 (with
``SIGNOFF_FLAGS=--record``). It took 34 minutes on 15 cores: 5 to the GDS and views, 27 in the sign-off
command and 2 in the project's own checks::

    SIGNOFF PASS fordyce_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks that ``make signoff`` runs after it all passed: the clock report (same figures as
R13 above), the view check at three corners (464 arcs within 10 ps), the exception check in both modes,
the four-state, scan shift (placed and routed netlists), latency and root-gate checks, each with its bad
input failing as expected. Excerpts are in ``runs/signoff/r14_signoff_verdicts.txt`` and
``r14_clock_report.txt``.

Hold
----

The worst hold slack of each mode and corner in R14, from sign-off's reports:

=====  ============  =========  ==================================================================
Mode   Corner        Slack      Path
=====  ============  =========  ==================================================================
func   ss            +0.495 ns  bb_bin_in_re[9] to u_bb.bin_re[9]
func   tt            +0.211 ns  bb_bin_in_re[9] to u_bb.bin_re[9]
func   ff            +0.108 ns  bb_bin_in_re[9] to u_bb.bin_re[9]
shift  ss            +0.335 ns  rst_n to u_smp_por_sync.stages_q[1] (removal)
shift  tt            +0.114 ns  u_seq.g_domain[1].gate_enable_q to u_bb_gate_sync.stage1_q
shift  ff            +0.036 ns  u_seq.g_domain[1].gate_enable_q to u_bb_gate_sync.stage1_q
=====  ============  =========  ==================================================================

In functional mode the closest paths are the baseband inputs, whose minimum input delay of 0 ns is taken
from the mean bb arrival while their port registers sit on leaves later than the mean. In shift mode the
closest are the sequencer's gate enables into the gate-enable synchronizers of smp and bb. In functional
mode these cross from clk_aon and carry no hold check. In shift mode clk_scan times them, and the
synchronizers sit on the root-sink branch, which is padded with delay cells to the median latency of its
tree while the sequencer's registers are on the short aon tree, so the capture clock comes late. The
ECO's hold repair saw these paths with both corners loaded in one session and put them at +0.060 ns;
sign-off, one corner at a time, reads +0.036 ns. R12's worst, a register-port input at +0.047 ns, is now
+0.063 ns. We left the margin as it is. A fix at the cause would pad the root-sink branch less than the
median where only synchronizers hang on it, or repair hold with the fast corner loaded alone; neither is
in this run.
