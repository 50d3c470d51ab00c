Release 1.4
===========

Release 1.4 is the 90 MHz speed grade of release 1.3. clk_smp runs at 11.111 ns, while clk_bb stays at
20 ns and clk_aon and clk_scan at 40 ns. The function is release 1.3's cycle for cycle at every port and
register read, with every latency as it is (the replica word in 6 cycles, ADC word to every tap in
release 1.3's count), in release 1.3's outline with its pins and pin order. ID reads 0xEC01_013C. No
pipeline stage is added, since a stage would change the delayed-LMS depth and the latencies that the
bench checks (the plan review, section Release 1.4 plan review, finding S3). The time comes from the
logic between the existing registers, from the floorplan, from sizing and from a little useful skew.

Every figure below is from R39 (``runs/r39_release_1v3_at_90mhz.rst``), release 1.3's final layout
timed at 11.111 ns at ss with OCV, unless it says otherwise. Gains are estimates until synthesis and a
layout measure them.

Where the time goes
-------------------

At 11.111 ns release 1.3 misses by 0.786 ns on the flow's extraction and by 0.724 ns on sign-off's own,
and 1,330 endpoints lie under the setup goal of +0.4 ns (finding S2). We plan against the flow's
figures, the worse of the two. All but three of those endpoints are in the FIR, the tap bank or the
replica, and the three are the drop counter's top bits. On average cells take 88 to 93% of a path,
wires 3 to 5% with their load, skew 1 to 2% and setup 3 to 6%. About half of each path's cell delay is
in full adders, because synthesis built every adder on these paths as a ripple-carry chain, whose
carries take 0.54 to 0.97 ns each at ss.

=========================================  ==========  =============  =============
Worst path, by register banks              Slack (ns)  Full adders    Need for +0.4
                                                       (ns)           (ns)
=========================================  ==========  =============  =============
FIR product to group sum                   -0.786      5.745          1.186
replica halves to total                    -0.782      9.399          1.182
FIR signs to tap                           -0.679      6.215          1.079
FIR step to tap                            -0.628      5.456          1.028
FIR history select to product              -0.599      4.733          0.999
replica products to halves                 -0.582      4.532          0.982
replica step signs to coefficient          -0.553      6.502          0.953
replica history to product                 -0.546      4.378          0.946
FIR accumulator                            -0.514      4.714          0.914
FIR group sums to total                    -0.311      6.232          0.711
FIR estimate select to error               -0.284      --             0.684
drop counter                               +0.115      --             0.285
AFE transmit strobe to history gate copy   +0.471      --             0 (0.010 on sign-off's)
=========================================  ==========  =============  =============

The bb and aon paths, the FIFO writes (+7.076 ns), the MAC operand selects (+1.923 ns), the AFE port
registers (+0.974 ns in, +1.795 ns out) and every crossing bound keep their room at 11.111 ns. The SRAM
paths keep +0.955 ns (estimate, typical-only views).

Fixes
-----

1. Carry-save adder trees with one carry-propagate adder. The FIR group sums and total, the replica
   halves and total and the FIR accumulator are written as rows of 3:2 counters into a single
   parallel-prefix adder for each register. A 16 to 31 bit prefix adder has 4 or 5 levels of and-or
   cells, which take 0.12 to 0.26 ns each on the same paths, against the 4.5 to 9.4 ns that the full
   adders take now. We count half of each path's full-adder delay as the gain, which leaves room for
   the counter rows and for the larger loads of the prefix cells.
2. Prefix adders in the sign-controlled updates. The 60 tap adders and the 8 replica coefficient
   adders, with their saturation, take a 16-bit prefix adder in place of the ripple chain. Counted as
   in fix 1.
3. Multipliers with Booth digits decoded a stage early. The FIR history select register holds the
   radix-4 Booth digits of the history word (5 digits of 3 bits in place of 10 bits), decoded in the
   select stage, which has +1.923 ns. The multiplier then sums half as many partial products into a
   prefix adder. The replica's multipliers take the prefix adder only, since their history has no
   select stage. Counted as in fix 1, with nothing for the Booth digits.
4. The estimate select decoded a stage early. A 16-bit register holds the estimate that the next ADC
   word will read. It loads when the queue entry it mirrors is written or when the read index moves,
   so the error register takes the same value on the same edge as now, and the 3:1 select of the queue
   leaves the error path. The select takes 1.774 ns of that path. We count 1.5 ns.
5. Copies of the sign registers. Each sign register drives the 16 add-or-subtract bits of its tap
   directly, and its output takes 1.23 to 1.27 ns, where a step register with its buffer takes about
   1.11 ns. Two copies of each sign register halve the load. We count 0.3 ns on the 285 sign paths.
6. The drop and sample counters take a lookahead carry. The 32-bit drop counter spends 8.8 ns in a
   ripple incrementer. We count 1.0 ns.
7. The gates on the AFE strobes at the mean arrival. The transmit, ADC and replica history gates and
   their copies are clocked 0.38 to 0.51 ns ahead of the mean, and the transmit strobe reaches the
   history gate's copies with +0.390 ns on sign-off's extraction. The tree pads them like early leaves
   into the 222 ps port window, which gains at least 0.507 - 0.222 = 0.285 ns. We count 0.285 ns.
8. The floorplan (below). The step registers drive 1,179 um of wire on their worst path, with about
   0.79 ns of wire load. We count 0.3 ns there and nothing elsewhere.
9. Useful skew, at most 0.1 ns (finding S5). The tap bank's clock may come up to 0.1 ns later, since
   its registers launch into the select stage with +1.923 ns. We count 0.1 ns on the tap paths and no
   skew anywhere else.

Sizing and buffering in the repair rounds at the new period come on top and are not counted. The fa_1
cells on the worst paths take 0.91 to 0.97 ns for a carry, where fa_2 takes 0.74 to 0.81 ns.

If a counted adder falls short, the replica total has a fallback inside its own stages. Its
saturation stage (total to replica word) keeps +8.19 ns, so the register boundary between the two can
move into the adder: the total stage adds the low bits and keeps the upper operands with their carry,
and the saturation stage adds the upper bits. The replica word and its strobe leave on the same edges.

Gains against the need
----------------------

=========================================  =====  ===================  ===========  ===========
Worst path                                 Need   Fixes counted        Gain (ns)    Slack after
                                           (ns)                                     (ns)
=========================================  =====  ===================  ===========  ===========
FIR product to group sum                   1.186  1                    2.87         +2.09
replica halves to total                    1.182  1                    4.70         +3.92
FIR signs to tap                           1.079  2, 5, 9              3.11 + 0.30  +2.83
                                                                       + 0.10
FIR step to tap                            1.028  2, 8, 9              2.73 + 0.30  +2.50
                                                                       + 0.10
FIR history select to product              0.999  3                    2.37         +1.77
replica products to halves                 0.982  1                    2.27         +1.68
replica step signs to coefficient          0.953  2                    3.25         +2.70
replica history to product                 0.946  3                    2.19         +1.64
FIR accumulator                            0.914  1                    2.36         +1.84
FIR group sums to total                    0.711  1                    3.12         +2.81
FIR estimate select to error               0.684  4                    1.50         +1.22
drop counter                               0.285  6                    1.00         +1.12
AFE transmit strobe to history gate copy   0.010  7                    0.285        +0.675
=========================================  =====  ===================  ===========  ===========

The strobe's row is on sign-off's extraction, the worse for it, and every other row on the flow's.
Every arithmetic path gains at least 1.5 ns against a need of at most 1.19 ns, so the gains on the
worst paths cover the 0.72 ns that R36's figure asks (0.79 ns on the flow's extraction) and the 0.4 ns
goal. The other endpoints under +0.4 ns sit behind these in the same adders and take the same fixes.
No gain is counted from useful skew beyond 0.1 ns, from synthesis at the new period or from sizing.

Floorplan
---------

Release 1.3's die, core, pins and pin order stay, frozen against release 1.3's final DEF. Macros, logic
and the clock trunks may move. Release 1.3 packs the logic into the south-west and leaves the
south-east empty, and its worst paths span 57 to 462 um between their two registers.

- The MAC array (operand selects, multipliers and adder trees) is placed between the tap bank and the
  history, so that the selects read both from short wires.
- The error fan-out stays compact: the error register and the four step copies sit at the middle of
  the tap bank, each copy at the middle of its quarter, and each sign register beside its tap.
- The AFE port registers stay beside their pins. In R39 all 37 lie within 0.154 ns of the mean
  arrival, inside the 222 ps window of finding S1, and the own clock report holds them to it.

Spare reach in smp
------------------

A metal-only fix through a spare adds two wires as long as the reach. R39's fits of routed two-pin
nets at ss give 1.86 ps/um behind the weakest drivers (buf_1, 420 nets; 1.92 ps/um on sign-off's
extraction) and 0.59 to 0.70 ps/um behind stronger buffers. With the weakest driver on both wires, a
detour of reach L costs 2 x 1.86 ps/um x L:

- at 0.8 ns of margin, L = 0.8 / (2 x 0.00186) = 215 um, release 1.3's 200 um (the plan review,
  section Release 1.3 plan review, finding V2);
- at the 0.4 ns goal, L = 0.4 / (2 x 0.00186) = 108 um, so the smp reach is 100 um, whose detour costs
  0.372 ns (0.384 ns on sign-off's extraction).

bb and aon keep 200 um. The smp groups are placed for 100 um on the legalized cells. The area that a
group covers goes with the square of the reach, so about four times release 1.3's 48 smp groups are
needed, each with fewer cells, and the smp spare flops stay at least 24. The floorplan check's reach
item judges it on the final layout.

Constraints and margins
-----------------------

- clk_smp 11.111 ns with 0.4 ns setup and 0.05 ns hold uncertainty. Every set_max_delay with clk_smp on
  either side is at most 11.111 ns, split by clock as R39 applied them (nine commands at 11.111 ns,
  seven unchanged). The period and the bound come from release 1.4's design.json for every reader of
  the SDC (finding S4).
- The AFE budgets stay 7.3 ns in and 6.7 ns out from the mean arrival, so 3.81 and 4.41 ns remain
  inside.
- Setup at ss with OCV at least +0.4 ns, hold and removal at least +50 ps at ss and ff in both modes.

Measured next
-------------

- The FIR, the replica and the smp counters synthesized alone at 11.111 ns, to measure what the
  restructured adders take against the half that the table counts, before the first layout.
- The proofs of release 1.4's RTL against release 1.3's: register by register for fixes 1, 2 and 6,
  and a sequential proof of the unit's outputs, with a bad case, for fixes 3, 4 and 5 and the fallback.
- The first layout timed as in R39 with release 1.4's own period, on the flow's and sign-off's
  extractions, with hold at ff, which R39 did not time.
- The port window and the strobe gates in the own clock report, with the bad case at +250 ps.
- The smp spare reach on the final layout, the setup margin left in each domain, and power at 90 MHz
  with the smp share that the faster clock adds.
