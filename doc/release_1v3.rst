Release 1.3
===========

Release 1.3 is a full-layer release with release 1.2.1's function, cycle for cycle at every port and
register read. It lays the block out again in release 1.2's outline with release 1.2's pins and pin
order, brings the sign-off power on the sustained workload from 88.1 mW to at most 82.0 mW, and repairs
the margins that release 1.2 left thin. Its sources are release 1.2.1's patched copy with the patches in
``release_1v3/`` on top, which touch only ``rtl/``, ``rtl/files.f`` and the RTL list of ``design.json``.
The testbench, the model and their patches are release 1.2.1's, and every bench run takes
``+metal_rev=1``.

ID and METAL_REV
----------------

ID reads 0xEC01_013C, as in release 1.2.1. METAL_REV is the function revision of the 0xEC01 register
map: a full-layer release starts at the value of the function that it carries, and a metal-only
revision takes the next unused value. Release 1.3 carries release 1.2.1's function, so it reads 1. At
0x00, firmware would take release 1.3 for release 1.2, which has no slot pairing rule and counts no
overrun in BB_TX_BAD. Bit 0's tie drives its net from the HI pin in the RTL, so the first layout already
has it there, and a later metal-only revision of release 1.3 takes METAL_REV 2.

Where the power goes
--------------------

We measured before changing anything. ``make power-breakdown-1.2`` groups sign-off's per-instance power
of release 1.2's final layout (R28, measured again in R32) by unit and by class
(``runs/power_breakdown_r28.rst``). The table sums to 52.09 mW, and sign-off adds 4 mW for each of the
nine SRAMs, so power_mw is 88.09 mW. The SRAM figures rest on their typical-only views and are
estimates, and so is every figure below.

=================================  =====  ==========  ============  =================
Class (R28)                        Flops  Total (mW)  uW per flop   Clock pin (M/s)
=================================  =====  ==========  ============  =================
smp clock buffers and inverters    --     9.755       --            --
bb clock buffers and inverters     --     2.789       --            --
smp registers, load on an enable   1,201  4.560       3.80          149.3
smp registers, gated (tap bank)    1,560  2.052       1.32          41.2
bb registers, load on an enable    996    2.687       2.70          99.5
MAC array registers                1,211  6.251       5.16          149.3
MAC array logic                    --     9.577       --            --
other combinational logic          --     8.256       --            --
spare flops                        316    0.931       2.95          124.7
SRAM macros (typical view)         --     2.488       --            --
=================================  =====  ==========  ============  =================

The clock trees draw a quarter of the table, and their leaves are the largest part: 206 smp and 81 bb
leaf buffers are clkbuf_16 and draw 4.60 mW and 1.37 mW. A smp register whose clock runs in every
cycle costs about 3.8 uW, and one behind a tap-bank gate 1.3 uW. The 79 spare clock gates draw nothing,
since every input is tied.

Measures
--------

Each estimate is sized from the figures above. The record (``runs/r33_release_1v3.rst``) sets each
against what the layout gave.

==================================================  =============  ===========================================
Measure                                             Estimate (mW)  Basis
==================================================  =============  ===========================================
smp banks gated at their load condition             2.4 to 2.9     1,153 flops from 3.80 to about 1.3 uW,
                                                                   with the gate copies in place of leaves
bb banks gated at their load condition              1.0 to 1.3     973 flops from 2.70 to about 1.4 uW
Hold multiplexers of 1,809 gated register bits out  0.3 to 0.6     their select and data nets stop toggling
Leaf buffers clkbuf_8 where the slew limit allows   1.0 to 1.5     a clkbuf_16 leaf draws about 13 uW of
                                                                   internal power at 75 MHz, a clkbuf_8
                                                                   about 7, less the leaves that the gate
                                                                   copies replace
Cells sized down above 0.9 ns of setup slack        0 to 0.5       most cells are at their smallest size
Total                                               4.7 to 6.8     goal 6.1 mW below release 1.2
==================================================  =============  ===========================================

- Bank gating. The gates are instances of ``ec_clock_gate`` in the unit that holds the bank, with
  ``scan_en`` as the test enable, so the banks shift in scan mode. There are 57: 34 in the smp domain
  (the FIR's sample, sweep and estimate banks, the replica's history, coefficients, sample and replica
  word, the transmit and ADC port registers, the configuration, the two counters, the swap, CLEAR, T
  access and response banks, the FIFO's write pointer and each of its 16 entries, and the mailbox's
  response bank) and 23 in the bb domain (ten stages of the tone canceller from the read stage to the
  write-back, the output queue, the four counters, the configuration, CLEAR, tone, transmit, bin,
  receive and response banks, and the mailbox's response bank). clk_aon has no bank gate, and the
  mailbox request banks are on its root clock. Each gate's enable is the existing
  load condition of its registers, or the OR of the conditions of the registers that share it, and
  every register keeps its next-state function with the gate taken as an enable. A register whose
  gate's enable is exactly its own load loads on every edge of the gated clock, so its hold
  multiplexer goes, and its hold branch is not left unreachable for the coverage goal. A register that
  shares a gate with a wider enable keeps its hold. Registers that load in every cycle, banks under
  eight flops and the FIR accumulator, which loads in every cycle at the full sample rate, stay on the
  root clock. The root gates, the root clock muxes, the stop
  and restart sequence and the synchronizers do not change. The MAC array loads useful operands in every
  cycle and is left alone, and the tap bank and the history are gated already.
- Clock trees for the gates. A bank gate is copied once for each group of up to 10 of its registers
  within 85 um, and each copy stands in for the group's leaf buffer beside its registers; early leaves
  and copies are padded at their inputs up to the balance window. The tap-bank gates keep release 1.2's
  clkbuf_16 leaves beside them, and the FIR history gate, with 595 registers, keeps its subtree at the
  root, with clkbuf_16 leaves. A gate one level above its own leaf buffers, as release 1.2 builds the
  tap bank, made the gated registers the latest in both trees, and larger copies were slower than a
  leaf or broke the clock slew limit at tt (``runs/r33_release_1v3.rst``).
- Leaf sizes. The leaves start at clkbuf_8 and are made smaller where they arrive early, as before.
  Hubs, tree buffers and the root buffers stay clkbuf_16, because they set the insertion delay that the
  clock bounds below hold.
- Sizing down. Repair may size cells down only on paths with more than 0.9 ns of setup slack at ss with
  OCV, 0.1 ns above the goal of 0.8 ns (review V2), so that a metal-only revision's detours to the spares
  still fit.
- Spare flops off the functional clock, evaluated and dropped. Behind the group's clock gate with its
  enable tied low, the 316 flops would save at most their 0.93 mW less the 79 gates' own clock pins
  (about 0.2 mW). But in functional mode they then have no clock at all, and sign-off finds the scan
  inputs that they drive unconstrained (74 endpoints in the early run of trial A). They stay on the
  functional clock, as in release 1.2.
- Not measures: SRAM selects, which every wrapper already drives only on an access, and operand holding
  in the FIR, whose select registers load useful operands in every cycle (review V1, V3).

The estimates reach the goal only at their upper end. Smaller hubs and tree buffers would save
about 1 mW more (1.19 mW of smp hubs and 0.83 mW of smp level buffers in R28), but they make the
trees later, and release 1.2's trees already came within 14 ps of 3.40 ns (review V6), so they are
not a measure. If the layouts fall short, the next measure is the clock gating of the remaining
every-cycle registers whose data hold a value over several cycles, found from the layout's own
per-instance figures.

Margins
-------

- Setup slack at ss with OCV at least 0.8 ns (review V2), as a goal in the sign-off configuration.
- Hold and removal at least +50 ps at ss and ff in both modes. Release 1.2 kept +13 ps of removal on
  rst_n to the smp power-on synchronizer in shift mode at ff, because its repair stage ran no round when
  the first measurement had no miss, and the route stage repairs hold in functional mode only. The repair
  stage now runs a round whenever hold or removal in either mode is under 80 ps, and repairs hold in
  shift mode first, with a margin of 100 ps.
- The project's clock report within 3.35 ns of insertion delay and 0.50 ns of skew at ss in both modes,
  50 ps inside 3.40 ns and 0.55 ns.
- Spares as in release 1.2: at least 24, 24 and 8 flops in the smp, bb and aon groups, with a 200 um
  reach from every logic cell, measured on the final legalized layout, and one delay cell
  (sky130_fd_sc_hd__dlygate4sd3_1) in each group for a later metal-only hold fix. Release 1.2 placed its
  groups against global placement, from which legalization moved a bb gate 122 um, so that it ended
  241 um from its nearest group. The groups are now placed against legalized cells.
- Die, outline, pins and pin order are release 1.2's and 1.2.1's ([frozen] against release 1.2.1's
  final DEF). Every other target is the main block's.

Checks
------

- The bench, coverage and mutants on release 1.3's RTL, and the bench on its synthesized and final
  netlists, in ``signoff/fordyce_ec_1v3.toml``, with goals power_mw at most 82.0, setup_slack_ns at
  least 0.8 and hold_slack_ns at least 0.05.
- A proof of release 1.3's RTL against release 1.2.1's in which every register corresponds by name and
  each clock gate is taken as an enable (review V3), with scan_en held low, since a register without
  its hold takes its scan input at every edge that scan_en lets through, and with a bad case whose gate
  misses a load.
- The proofs of the synthesized and final netlists against release 1.3's RTL. The clock tree copies
  bank gates, so the final netlist has 297 gates that the RTL lacks, and the proof merges each copy
  back into its original first. The merge checks that the copy has the original's clock gate function
  and that its clock, enable and test enable come from the original's nets through buffers and an even
  number of inverters. It then moves the copy's registers to the original's output, and it stops the
  proof on any copy that differs. A copy and its original take the same latch input whenever their
  clock is low, so they can disagree only in the first high phase of the clock after power-up, which
  leaves the registers in a state that a power-up could also give. In the bad case
  (``make v1.3-equiv-final-bad``) one copy takes its enable from another bank's gate, and the proof
  must stop at that copy alone.
- ``make v1.3-checks``: the clock report at ss and ff in both modes against 3.35 ns and 0.50 ns, the
  four-state check at +metal_rev=1 with the new gates, latency, the root-gate check, scan shift through
  the eight routed chains, exceptions, views against flat timing, the METAL_REV trace with bit 0 on HI,
  and the floorplan and scan check on the placement and on the final layout with the spare counts, the
  delay cells and the reach.

Names
-----

Configuration ``signoff/fordyce_ec_1v3.toml``, which includes the locked
``signoff/fordyce_ec.limits.toml``; build folder ``build/v1.3/``; settings
``flow/release_1v3/settings.tcl``; ``make release-1.3``, ``make views-1.3`` and ``make v1.3-checks``;
``make views`` writes release 1.3's views, and ``make signoff`` covers all six configurations.
