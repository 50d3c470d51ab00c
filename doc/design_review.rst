Design review
=============

The plan was reviewed before design work against the requirements alone,
by working concrete cases through it. A second pass on the plan added C1
to C6. Each row gives the failing case, its severity, the fix that the
specification now carries, and the testbench run or check that covers it.
Bench runs are named by their ``+test`` plusarg. The plan of the compact
derivative (doc/compact.rst) was reviewed the same way, against the
requirements alone, after R19. Its findings are D1 to D9, and the layout
runs that cover them are in runs/r18_compact.rst. The plan of release 1.2
(doc/release_1v2.rst) was reviewed before its layout, P1 to P4, and then by
one more reviewer against the requirements, P5 on. Their runs are in
runs/r23_release_1v2.rst. The plan of release 1.2.1 (doc/release_1v2_1.rst), a metal-only revision of
release 1.2, had M1 to M7 settled before it was written, and one fresh reviewer who had no part in it
then read it against the requirements, M8 on. Their runs are in runs/r30_release_1v2_1.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A stop of clk_smp waited for 32 idle cycles and a 28-word tap
       write-back: 25 to 29 clk_aon cycles against 16, about 45 during a
       swap.
     - serious
     - Tap bank, replica coefficients and the swap and CLEAR sequencers
       are reset by power-on only and hold while stopped. Idle means empty
       pipelines. Budget 10 cycles.
     - restart (stop right after the last ADC word, mid-swap and mid-CLEAR;
       budgets asserted)
   * - R2
     - After power-up the bank was loaded from uncleared T and CLEAR never
       reached the bank, so the first replica was -sum(tx).
     - serious
     - Bank resets to zero, no reload. CLEAR zeroes W, T and the bank. No
       adaptation or swap before CLEAR done.
     - regions (region boundary before CLEAR, CLEAR right after ready);
       gate simulation from random and all-ones starts
   * - R3
     - A window access to the active W at full bin rate had no free
       port-0 slot.
     - serious
     - Such an access is refused at once with reg_error. With adaptation
       off it uses slot B. Other accesses have a stated bound.
     - workload (window accesses in the measurement window,
       FIGURE bin_cycles); windows
   * - R4
     - "A symbol of other than 411 transfers is not adapted" needs 411 x 32
       bits of hold-back.
     - serious
     - Each tone adapts as its bin passes, at most once a symbol. Extra
       transfers pass unchanged. Short and long symbols are counted. A
       short transmit symbol leaves its slot not valid.
     - symbols (300, 410, 412 and 600 transfers, weights read back)
   * - R5
     - A bb stop lost the sample held in the bb_smp output register.
     - serious
     - The output register is the FIFO head. The read pointer moves only
       on a transfer and is reset by power-on only. A bb domain reset
       clears only the valid bit.
     - restart (ready dropped 0 to 3 cycles before the request, every
       sample seen once by index)
   * - R6
     - Resetting the gate-enable synchronizer while the clock ran could
       cut a clock pulse short.
     - serious
     - Gate-enable and stop synchronizers are reset by power-on only. Stop
       order is enable off, wait 2 cycles, reset with the clock stopped.
     - restart budgets; ``make check-gate-enable`` on the synthesized and
       placed netlists, seen to fail on a copy with the old connection
   * - R7
     - In shift mode clk_scan reached aon and bb port registers about
       2.1 ns apart.
     - serious
     - One common tree latency, roots placed at the centre of their sinks,
       clk_scan's feed balanced.
     - sign-off clocks and port skew in mode shift (R09: 0.084 ns against
       0.8 ns); ``make clock-report`` for clk_scan
   * - R8
     - T and the top W row flush with the core edge put used and tied pins
       against the boundary.
     - serious
     - Macros keep 60 um from any core edge their signal pins face. Port 1
       is tied by cells with a routable path.
     - floorplan check in CI; sign-off routing
   * - R9
     - The delayed-LMS delay of the stated pipeline was 4, and the number
       of updates varied with sweep phase.
     - minor
     - The sweep is aligned to the ADC strobe and taps are written at the
       last edge of the sweep. D = 4 is stated. ADC to taps is 5 cycles.
     - workload (bit-exact); the ADC-to-tap assertion in every run;
       ``make check-latency``
   * - R10
     - A write-back across a region change could land in the new
       region's macro.
     - minor
     - Every pipeline entry carries its region.
     - regions (tones 409 and 410 in both regions)
   * - R11
     - Swap length was overstated, and odd tap counts do not pack two to
       a word.
     - minor
     - 56 cycles at 48 taps. FIR_TAPS in steps of 6.
     - regions (T read back after swaps)
   * - R12
     - The restart budget left out the reload, and the bb gate may still
       be open 40 ns after its enable clears.
     - minor
     - No reload. A fixed 2-cycle wait before stopped.
     - restart budgets
   * - R13
     - Counters read through bit-wise synchronizers were incoherent.
     - minor
     - Counters and multi-bit status cross in the mailbox.
     - restart, reset crossing part (SMP_DROPS read while bb is stopped
       and samples are dropped)
   * - C1
     - The replica's update signs had no defined delay to the ADC word, so
       with a real AFE delay a tap can ramp to saturation.
     - serious
     - REP_DELAY (0 to 15 samples) selects the sign history that formed
       the replica seen in the ADC word.
     - workload with the bench's AFE delay equal to REP_DELAY (bit-exact
       and falling residue)
   * - C2
     - Restart on a clk_good level reopens the gate before the PLL stops;
       on an edge it never restarts when a stop is cancelled.
     - serious
     - Restart when stop_req is low and clk_good high, also after
       power-on. A peer that switches its clock off lowers clk_good before
       stop_req. stopped falls when the domain is ready.
     - restart (clock kept and clock switched off variants)
   * - C3
     - A bb stop duplicated a cancelled sample when bb_smp_ready stayed
       high, or hung when all readies fell.
     - serious
     - On a stop request bb lowers bb_smp_valid and its ready outputs
       before it reports idle. The baseband keeps bb_bin_out_ready high
       until stopped.
     - restart (ready high and ready dropped variants)
   * - C4
     - The transmit history could shift in mid-sweep, so taps 0 to 15 and
       16 to 47 saw different histories.
     - serious
     - The FIR history shifts only at a sweep boundary. Sweep j uses the
       transmit words sampled at or before ADC word j's edge.
     - restart with random strobe phases and resets with random gaps
       between pairs (bit-exact)
   * - C5
     - A stop of clk_smp or clk_bb during CLEAR or a tap swap could lose
       the word held in the SRAM access registers (CLEAR at W2 address 300
       with its sequencer at 301), or a write-back or returning read of a
       swap.
     - serious
     - None needed. The access registers, the swap read pipeline and the
       CLEAR and swap sequencers are reset by power-on only, so a stopped
       clock holds them and the sequence resumes where it stopped. The
       directed runs below pass on the design as it stood; with any of
       those registers moved to the domain reset in a scratch copy of the
       RTL they fail.
     - clear_smp_stops, clear_bb_stops and swap_stops (a stop on every
       cycle offset of the access pipeline at the start, middle and end
       of each sequence, then all of W and T read back against the model)
   * - C6
     - A receive symbol shorter than the tone pipeline, followed at once by
       a full symbol in the same region, could let bin 0 of the second
       symbol read W[0] before the first symbol's write-back.
     - serious
     - None needed. The write-back hazard stall holds the second symbol's
       bins (up to 8 clk_bb cycles) until the write-back has landed. The
       run passes on the design as it stood, and fails with the hazard
       terms removed in a scratch copy of the RTL.
     - short_symbols (symbols of 1 to 8 bins, each followed at full rate by
       411 bins; outputs bit-exact and weights read back)

Clock distribution
------------------

The scripted clock distribution (doc/floorplan.rst, Clocking, and the clock
scripts in ``flow/``) was reviewed before its first whole sign-off run by a
reviewer who had no part in it, against the requirements, the plan and the
measured tree figures. The root gate's enable behind the padded synchronizer
hub, the stage count of every path kind, and the reach of clk_scan to every
register were worked through and found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The clk_scan feed to the bb mux was taken as 1,500 um straight
       north, but W4 lies across it. The way round through the W4/W5 gap
       is about 2,100 um, which makes bb the latest tree in shift mode.
     - serious
     - Feed lengths are measured around the macros in the document. The
       feeds are sized on extracted wires, where the detour is seen.
     - ``make clock-report`` (shift, ss and ff)
   * - K2
     - The shift balance lined up the latest registers only. With the smp
       tree 0.47 ns wide, smp 0.13 ns early against bb breaks the 0.6 ns
       skew, and one size step of the feed moved it by more.
     - serious
     - The ECO stage picks each feed size for the narrowest window of
       arrivals together with the slowest tree, within 0.1 ns of its
       latest register. The tree is balanced top-down, which narrowed the
       smp window.
     - ``make clock-report`` (shift skew)
   * - K3
     - The scripted clock cells are all held against repair, and nothing
       checked their edges. A small feed buffer on 1,490 um missed the
       slew target (RSZ-9430), and the ECO could pick clkbuf_2 on it.
     - serious
     - Feed sizes and balance sizes are taken back where the edge at the
       mux passes 0.6 ns, at a buffer input 0.4 ns, or at a register clock
       pin 0.2 ns at ss on estimates.
     - sign-off electrical and clocks (clock pin slew at tt)
   * - K4
     - The delay model's budget of 0.3 pF a stage did not add up to the
       stated 2.6 ns to 3.1 ns.
     - minor
     - The document gives 0.43 ns a stage (about 0.15 pF for a buffer,
       0.04 pF for a gate) and names the stages that exceed it.
     - doc/floorplan.rst, Clocking
   * - K5
     - Tap-bank leaves drove 33 registers against the stated 24, and the
       tap-bank gates were left where the placer put them.
     - minor
     - Each tap-bank gate sits at the centre of its registers and drives
       leaves of at most 20 registers.
     - ``make clock-report``, sign-off clocks
   * - K6
     - The history gate's output net was not a trunk net, so repair could
       buffer it and add a level to the latest path.
     - minor
     - It is held and gets the trunk rule.
     - ``make clock-report``
   * - K7
     - Leaf balance picked the history leaves by a name pattern and would
       miss them silently after a rename.
     - minor
     - Leaf, level and hub nets are recorded by domain when they are
       made, and an empty list stops the stage.
     - the clock tree stage
   * - K8
     - A padding loop that stopped at its cap reported nothing, and the
       feed branch of the ECO ran no placement check.
     - minor
     - The stage fails when a branch stays early, and the feed branch
       runs check_placement.
     - the clock tree and ECO stages
   * - K9
     - Figures in doc/floorplan.rst disagreed: core width, chain length,
       utilization after the tree, pin spans of the clock pins.
     - minor
     - Corrected, and the clock pins are listed as placed one by one.
     - doc/floorplan.rst

Configuration switch points (release 1.1)
-----------------------------------------

The functional ECO of release 1.1 (eco/, doc/interface.rst, Configuration)
was reviewed against the requirements, the patch and the specification
change. The review worked multi-field writes through the patched RTL at
every landing edge from e-1 to e+10 of an ADC word and around transmit words
and bins, with irregular strobe spacing, domain resets and stops in flight,
and found no functional fault. Moving either switch point by one edge made
its unit runs fail, so the stated edges are exact. It found three faults in
the documents around the patch.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - After the ECO the specification's verification notes, the README,
       signoff/pending and the comment on check-config-windows still
       described the partial writes as open, although the regions run on
       the patched sources passes with them (0 errors against 7,213 on
       release 1.0).
     - minor
     - The notes state what release 1.0 does and what 1.1 does; the
       config_windows row leaves signoff/pending once the 1.1 sign-off
       passes; check-config-windows stays as the record of 1.0's defect.
     - regions in the 1.1 sign-off configuration, which makes the writes
       without a plusarg
   * - E2
     - The Configuration section said that behaviour depends on the
       release, but ID reads the same in both, so firmware cannot tell
       whether a multi-field write is taken whole.
     - minor
     - doc/interface.rst states the switch points of the design as built
       and names no release; doc/release_history.rst (Release 1.0) and
       runs/release.rst keep what 1.0 does. ID is not changed, to keep
       the ECO to the configuration path, and an integrator tells the
       releases apart by the netlist delivered.
     - windows (ID check, unchanged)
   * - E3
     - The section opened with the mains region among the fields, but the
       region delivered to smp starts a swap during which words see a
       bank that is partly old and partly new, so it has no switch point.
     - minor
     - One sentence says so and points to the swap.
     - regions (every estimate compared during swaps)
   * - D1
     - Compact derivative: the 99 baseband pins need 133 um at every second
       met3 track, and clk_bb stood in the middle of their 205 um span. The
       group fitted only by straddling it, with two pins one track from
       clk_bb, and the 80 um channel trial stopped on the same split.
     - serious
     - clk_smp and clk_bb enter at the top of their bands, 10 um above the
       AFE and baseband groups. The floorplan check fails on a signal pin
       within two tracks of a clock pin.
     - compact-check-floorplan (R21) and its bad case (scan_en moved beside
       clk_scan)
   * - D2
     - The plan said the lower weight row's access logic lies in the band,
       but the drivers of W3's inputs sat in the channel, 1,228 um from
       its pins on average, and 292 nets crossed the lower row (R19).
     - serious
     - The plan now states where the drivers lie and why: their inputs come
       from the address and data logic that the six SRAMs share. Regions
       over the band stopped global route (R20), and strips under the pins
       raised the crossings from 245 to 265, so they stay off. The 245 nets
       use under a third of the openings' tracks.
     - compact-channel-demand and global route of R21 (no edge short)
   * - D3
     - Utilization at global placement, where the requirements count it,
       was 65.70%, 0.3 points under the 66% bound, since timing-driven
       placement adds 32,000 um2, and the outline was not frozen.
     - minor
     - Core frozen at 2434.32 x 1738.08 um (64.97% at global placement,
       die 4,319,634 um2). The floorplan check counts utilization from the
       global placement.
     - compact-check-floorplan (R21); sign-off's die-area goal
   * - D4
     - T's port 0 controls faced the west core edge in MX, 1.0 to 1.2 mm
       from the logic that drives them.
     - minor
     - T is turned by 180 degrees: data pins north, controls east, supply
       pins still vertical under the met5 straps.
     - compact-check-floorplan (T controls against the orientation)
   * - D5
     - The remaining global-route overflow lies around the two roots and
       the tap bank, where no cut of the plan looked.
     - minor
     - The plan and the run record name the area. It routes with no
       violation. No change.
     - R21 global route and sign-off's routing check
   * - D6
     - The plan's clock figures came from a trial built from the wrong
       netlist, which also missed the shift-mode skew bound by 1 ps, and
       the bb trunk (1,590 um) is longer than the main block's.
     - minor
     - Figures, trunk and feed lengths now come from R21, and the plan says
       that the bb trunk grew, as the root follows the W clock pins west.
     - compact-clock-report (R21)
   * - D7
     - The plan argued that the IR drop falls on the smaller die, but the
       current per strap grows as the strap shortens.
     - minor
     - The plan gives the reasoning corrected and the sign-off figure.
     - sign-off's ir check (R21)
   * - D8
     - Text errors: widths, strap counts, the side of the tied pins, a
       missing run record, a make target and a Makefile reference.
     - minor
     - Corrected.
     - -
   * - D9
     - Buses are placed in the order of their bit names ([0], [10], [11],
       [1]), inherited from the main block.
     - minor
     - Kept, as in the main block, where doc/integration.rst states the
       order for the chip's wiring. Changing it would move release 1.0's
       pins.
     - compact pin table in doc/integration.rst
   * - P1
     - Release 1.2: the revision field can fold away unseen. The tie
       cell's LO is a constant in its Liberty, so synthesis may fold
       ID[15:8] back to 0, and the scan stage then deletes the unloaded
       tie. ID still reads 0x00, so the bench, the four-state check and
       both equivalence proofs pass, and a revision has no net to move.
     - serious
     - The ties are kept instances. From global placement on, the cells and
       their LO nets are held against repair and fixed beside their read
       registers. A check on the routed netlist traces each LO to the D
       input of its read register, and fails on a copy with the field
       folded.
     - check-metal-rev and its bad case (R24)
   * - P2
     - Release 1.2: the compact derivative's 3.25 ns bound does not close in
       this outline in shift mode. R17 gave clk_scan 3.487 ns (3.253 ns of
       smp tree and 0.234 ns of extra feed over 1,410 um) with 0.574 ns of
       skew, and the best routed tree so far 3.32 ns and 0.57 ns.
     - serious
     - Release 1.2's bound is 3.40 ns and 0.55 ns at ss in both modes, from
       what a metal-only revision and a later fix of release 1.1's size
       need. The stage budget is derived on placement estimates.
     - v1.2-clock-report at ss and ff (R24)
   * - P3
     - Release 1.2: the bench rejects any METAL_REV but 0. The first
       revision reads ID 0xEC01_013C, and the bench's and the four-state
       check's identity reads then fail.
     - serious
     - The bench and the four-state check take the expected field from
       ``+metal_rev``, default 0.
     - the 1.2 bench runs at 0, and check-metal-rev-bench on a routed
       netlist with bit 0 moved to HI, which fails at the default and
       passes at 1 (R24)
   * - P4
     - Release 1.2: too few spare flops for the fixes on record. Release
       1.1's ECO added 37 registers, 20 in the bb tone pipeline and 17 in
       smp, and 1% to 2% of the cells as single spare flops spread by logic
       gives bb 7 to 14 flops.
     - serious
     - At least 24 spare flops in smp and in bb and 8 in aon, in groups of
       four among the pipelines, each with the gates of a typical fix.
     - the floorplan check's spares and spread items and its 1.2 bad case
       (R24)

   * - P5
     - Release 1.2: the bb spares were spread, not grouped. A repeat of
       release 1.1's TONE_MU fix needs 20 flops in the tone pipeline, but
       only 4 spare flops lay within the 600 um reach of its registers,
       the 20th nearest 966 um away, and the floorplan check passed.
     - serious
     - The pipelines of the fix on record get groups of their own first, at
       their own registers: 20 flops in the tone pipeline, 12 in the FIR
       sweep and 8 at the replica port. The check counts the spare flops
       within reach of each pipeline.
     - floorplan check, anchors items (R27)
   * - P6
     - Release 1.2: one hold mux per four spare flops. Every register of
       that fix holds through a mux on the ungated clock, a group could make
       hold muxes for at most three of its flops, and the clock-gate route
       instead edits two clock nets and scan enable in each group.
     - serious
     - Each group has a ``mux2_2`` for every flop. The plan states what a
       revision rewires (D, Q, RESET_B) and what using the clock gate
       costs.
     - floorplan check, spares mix item (R27)
   * - P7
     - Release 1.2: the reach exceeded what the cells drive. At the 1.0 ns
       slew limit a ``sdfrtp_1`` or a ``_1`` driver covers about 300 to
       360 um (200 um at repair's 0.7 ns), the bb reach was 600 um and the
       aon reach 1,200 um, the wire cost was 3.9 ps per um rather than 2.4,
       and bb's budget of 1.5 ns exceeded the tone pipeline's slack of
       0.99 ns.
     - serious
     - Reach of 200 um in every domain from the slew limit with the repair
       margin, costing about 0.78 ns over two wires at ss, under the
       pipelines' slack. Cells with no site of their domain within reach
       may lie up to twice the reach from a group, which its ``buf_4``
       drives.
     - floorplan check, spread items (R27)
   * - P8
     - Release 1.2: a held spare flop ended scan chain 4 and drove
       scan_out[4] over 868 um with a 2.27 ns edge and 0.18 pF, which
       repair could not mend and sign-off's electrical check fails.
     - serious
     - Spare flops never start or end a chain or a segment before a lockup
       latch, and they are no longer held against repair, so that repair
       can buffer a long chain hop.
     - sign-off's electrical check and the stitch record (R27)
   * - P9
     - Release 1.2: the trial clock figures did not carry over (3.420 and
       3.407 ns in shift mode), and the build that passed moved clk_scan to
       0.92 um from scan_out[7], where release 1.1 kept 504 um.
     - minor
     - The plan gives release 1.2's own figures. The south pins keep 20 um
       free each side of clk_scan, and the floorplan check measures the
       clearance in um.
     - floorplan check, clearance items, and the clock report (R27)
   * - P10
     - Release 1.2: the build guard rebuilt a folder silently when only the
       content of its inputs changed, missed settings files that other
       settings files source, and its bad case could start release 1.0's
       synthesis before the guard ran.
     - minor
     - A changed content is still a rebuild, now announced. A settings file
       that sources a file not among the stage inputs stops the call, and the
       names are checked before any prerequisite is built.
     - check-build-guard (R27)
   * - M1
     - Release 1.2.1: two-bit symbol counters cannot tell a slot's pair
       from the symbol four later. With the transmit side steadily five
       ahead, a valid flag per slot is cleared by the receive symbol that
       reads the slot while it already holds the next transmit symbol, and a
       SYM_DELAY write from 0 to 3 between symbols fires no transmit event.
     - serious
     - A lead count L of transmit starts less receive ends, held at either
       end until a bb domain reset. A bin passes at L + SYM_DELAY >= 5, a
       receive symbol at L + SYM_DELAY <= 0 at its first bin.
     - slot_pairing run, phases S held at 5 and 8, S at 0 and below,
       SYM_DELAY over a standing lead
   * - M2
     - Release 1.2.1: a rule built on slots read in full acts on legal
       traffic. A short receive symbol, TONE_EN clear, CLEAR, an invalid
       slot or a lowered SYM_DELAY leaves a slot part read, and the next
       transmit symbol counts as an overrun.
     - serious
     - The rule depends only on symbol starts and ends. The model counts how
       often it acts, and every other run fails if it acts.
     - every existing run on 1.2.1's RTL and netlists, with the count line
   * - M3
     - Release 1.2.1: a patch that judges the start one slot early, at the
       tone transfer, passes runs held at four and five ahead, since only a
       start in the slot pair of a receive symbol's last bin tells the two
       apart.
     - serious
     - The directed run steps a start across 4/5 and 1/0 at -2, 0 and +2
       edges from the last bin's issue for each SYM_DELAY, and three faults
       must fail the bench.
     - sign-off's faults check (rule removed, early start, no hold)
   * - M4
     - Release 1.2.1: an ECO round reroutes neighbours and clock trunks
       whatever FIXED or dont_touch say, and stops at old guides when the
       top layer is lowered, so via3, met4 and the thin clock and removal
       margins are not kept.
     - serious
     - Every unchanged net is held as special wiring, only the changed nets
       are routed, up to met3, and spliced into R28's DEF. Only nets free of
       via3 and met4 are cut or tapped.
     - [frozen] layers, goals, check-changed-nets, check-clock-nets, mask
       comparison (R30)
   * - M5
     - Release 1.2.1: keeping the failing directed run as a listed miss of
       release 1.2 would leave release 1.2 open for good.
     - serious
     - No pending row for release 1.2. The run on its routed netlist is a
       bad case that must fail, and release 1.2's known limits state the
       collision.
     - check-slot-pairing-bad
   * - M6
     - Release 1.2.1: the four-state bench expects METAL_REV 0 by default,
       and the LO trace fails on bit 0, which is on HI.
     - minor
     - The four-state check runs at +metal_rev=1, and the trace takes each
       bit's expected pin, with a bad case of bit 0 on the other pin.
     - check-x and check-metal-rev in v1.2.1-checks
   * - M7
     - Release 1.2.1: a sticky status bit cannot be cleared and is lost at
       every clk_bb stop, and a one-tone transmit symbol that also overruns
       would count twice.
     - minor
     - BB_TX_BAD counts each transmit symbol that has other than 411 tones
       or starts at S >= 4, once where both hold.
     - slot_pairing run, BB_TX_BAD reads after each phase
   * - M8
     - Release 1.2.1: with the low end at -3, legal traffic at SYM_DELAY 3
       locks the count. Receive symbols 0 to 2 end before transmit symbol 0
       starts (L = -3, held), and receive symbol 3, whose pair is complete,
       and every symbol after it pass until a clk_bb stop. The tightest legal
       timing, a receive end before the next start at S = 1, does the same.
     - serious
     - The count runs from -4 to 11, as L + 4 with bit 2 inverted. Legal
       traffic reaches -3 at most.
     - slot_pairing run, legal start and steady run at SYM_DELAY 3; fault
       low_end
   * - M9
     - Release 1.2.1: the overrun took the written SYM_DELAY on every bin,
       while the interface switches SYM_DELAY per receive symbol at its
       first bin. A write from 3 to 0 in mid-symbol at S = 5 lets the rest
       of the symbol adapt W on a clobbered slot.
     - serious
     - Every test takes the SYM_DELAY that the symbol's slot was taken
       with, receive_symbol - issue_slot, which needs no new register.
     - slot_pairing run, writes inside a symbol; fault live_delay
   * - M10
     - Release 1.2.1: the [frozen] li1 target cannot hold. Every pin that
       the revision connects or disconnects adds or removes an L1M1_PR via,
       which sign-off files under li1, although its li1 pad lies inside the
       cell's li1 pin and the li1 mask does not change.
     - serious
     - li1 stays in the [frozen] layers as specified. The item is open in
       signoff/pending with a 'tool:' reason, and the GDS comparison, which
       holds li1 with via3, met4, via4 and met5, stands in.
     - sign-off's frozen check (fails on li1 only), mask comparison (R30)
   * - M11
     - Release 1.2.1: the specification and the interface kept the
       overrun undefined and BB_TX_BAD as a length count, and the plan
       claimed release 1.2's outputs for S from 1 to 4, which a lagging
       symbol whose S later rises breaks.
     - minor
     - The specification, the interface and the integration notes state the
       rule, and the bit-for-bit claim holds for runs in which the rule never
       acts.
     - doc/specification.rst, doc/interface.rst, doc/integration.rst
   * - M12
     - Release 1.2.1: taking each cell from the nearest group with a free
       one ignores the drivers. The cut net _00792_ comes from an o22ai_1,
       and a spare gate beyond its reach breaks the slew limit; the timing
       claim ignored the side inputs' path through several groups.
     - minor
     - The assignment charges every net against its driver's reach at the
       slew limit, taps of weak drivers included, and the record gives the
       slack of the cut nets' paths before and after.
     - sign-off's electrical and slack checks (R30)
   * - M13
     - Release 1.2.1: a goal of nets_rerouted = 70 did not follow from the
       plan's allocation, and a count cannot show that the rerouted set is
       the changed set.
     - minor
     - The goal takes the count of the final allocation (90), and a check
       compares the set of differing nets with the layout record.
     - check-changed-nets
   * - M14
     - Release 1.2.1: the exhaustive comparison of the cells with the RTL
       left out the cases where a start and an end meet, which the phase flop
       rules out but a proof from free states does not.
     - minor
     - The comparison covers every case, those included.
     - check-patch-logic (524,288 cases)

Release 1.3 power recovery
--------------------------

The plan of release 1.3 (:doc:`release_1v3`) was reviewed twice. The first review worked the power goal,
the spare reach and the proof against the plan; its three findings (V1 to V3) were fixed before the
power figures were measured. The second, by a reviewer with no part in the plan, read the requirements,
the plan and the measured breakdown, and recomputed the power and clock budgets from the cells' Liberty
figures (V4 to V8).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A goal of 8.1 mW below release 1.2 rested on measures that save nothing in the sign-off figure:
       the SRAM selects are driven only on an access already, the FIR select registers load useful
       operands in every cycle, and the spare clock gates draw nothing, so gating the spare flops adds
       79 gate clock pins. The remaining measures come to about 5 to 6 mW.
     - serious
     - SRAM selects and operand holding are off the list, each measure is sized from release 1.2's
       per-instance power before any RTL change, and the goal is 82.0 mW.
     - ``runs/power_breakdown_r28.rst``; sign-off's power_mw goal in ``signoff/fordyce_ec_1v3.toml``
   * - V2
     - Sizing down to a small setup slack removes what the 200 um spare reach assumes: two wires to a
       group cost about 0.78 ns at ss, and a metal-only fix of release 1.1's size would miss by 0.48 ns
       on a path left at +0.3 ns.
     - serious
     - A goal of 0.8 ns of setup slack at ss with OCV, and cells sized down only above 0.9 ns.
     - sign-off's setup_slack_ns goal
   * - V3
     - Holding the FIR operands outside their stages frees registers that a register-by-register proof
       against release 1.2.1 needs, so the proof fails or proves nothing on the FIR path.
     - serious
     - Operand holding is dropped, and every gated register keeps its next-state function with the gate
       taken as an enable.
     - ``make equiv-1.3-rtl`` and its bad case
   * - V4
     - The settings as first written built the gates as release 1.2 builds its tap-bank gates, one level
       above their own leaf buffers, which puts the gated registers 3.5 ns and 3.9 ns late on placement
       estimates, and four new gates above 100 registers would get subtrees of their own.
     - serious
     - Every gate but the FIR history's is copied for each leaf group and each copy stands in for the
       group's leaf buffer; only the history keeps a subtree.
     - the project's clock report on the final layout (``make v1.3-checks``)
   * - V5
     - A gate copy that drives a full leaf of 20 registers (74 fF) gives them about 0.58 ns of delay and
       a 0.36 ns edge at ss, against 0.40 ns for a clkbuf_8 leaf, which breaks the 150 ps clock slew at tt
       and the skew bound.
     - serious
     - A copy drives 10 registers within 85 um at most (about 35 fF), and the tap-bank gates keep
       release 1.2's clkbuf_16 leaves beside them.
     - sign-off's clocks check; the project's clock report
   * - V6
     - The tightened clock bounds already fail on release 1.2's tree (3.386 ns and 0.529 ns), and the
       fallback power measure, smaller hubs and tree buffers, makes the tree later.
     - serious
     - The fallback is dropped. Early leaves and gate copies are padded up to the balance window, and
       the history subtree keeps clkbuf_16 leaves. clk_bb's insertion delay still takes 28 ps of the
       50 ps room, and stands in ``signoff/pending``.
     - the project's clock report (R33)
   * - V7
     - The patch kept the hold of every gated register, so all 2,238 registers behind the new gates kept
       their hold multiplexers, and the hold branches were unreachable with scan_en low.
     - moderate
     - A register whose gate's enable is exactly its own load loads on every gated edge; the hold stays
       only behind a wider enable.
     - sign-off's coverage check (branches 95.65%); ``make equiv-1.3-rtl``
   * - V8
     - The estimate counted 1,201 and 996 flops where the patch gates 1,153 and 973, and left out the
       gates' own power, about 4.5 uW each.
     - moderate
     - The estimate uses the gated counts and subtracts the gates and their copies; the record sets each
       measure against the layout's figure.
     - ``runs/r33_release_1v3.rst``

Bench at any clk_smp period
---------------------------

The bench was changed to take clk_smp's period from ``+period_ns`` and to aim its sweeps from measured
clock edges, for the 90 MHz speed grade (``runs/bench_period.rst``). One reviewer with no part in the
change read the bench diff, the specification and the interface notes, and ran the bench at 13.333,
11.111, 25, 20 and 8 ns with a probe copy that watched the gated clocks and the mailbox toggles. At
13.333 ns it found every run unchanged. Its findings at other periods are T1 to T8, each fixed in the
bench and the documents. Two misses stay listed in the record: the regions run fails at 17.5 and 18.0 ns
on two baseband change models that no output tells apart, and no bench check sees the gate edge of a
swept stop, which only the probe copy confirmed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The swept SMP_CFG writes were judged from the first clk_aon edge at which one delay explained
       every write. SMP_CFG leaves through the mailbox two clk_aon edges after the request, and at
       11.111 ns the earlier edge could still explain every write, so seeds 5 and 3 reported 9 of 9
       phase pairs where 8 and 7 were reached, and seed 7 failed.
     - serious
     - Each write is aimed, guarded and judged at its launch edge, which the specification now gives
       (Crossings). A write that reaches another phase, or that four attempts cannot aim, fails the
       run.
     - regions runs at 11.111, 12.0 and 10.0 ns (``make bench-period``); seeds 1 to 8 at 11.111 ns;
       a bench copy aimed from the request edge fails
   * - T2
     - The one-delay check passed if any of 25 reference edges worked, so its meaning depended on the
       period, and its message printed another edge's values.
     - moderate
     - One reference edge, the launch edge, and the message prints what was judged. At 13.333 ns the
       delay is still printed from the request, since every write has six edges between the two.
     - regions run; a bench copy with a wrong delay fails with the message
   * - T3
     - The swept stops over a swap and over T CLEAR counted clk_smp edges between two clk_aon sampling
       edges. At 11.111 ns the domain offsets skipped and repeated (20, 23, 23, 24, 24, 26 at delay 4),
       and no check saw it.
     - serious
     - Each step is counted in domain edges from the command's launch edge to the gate-enable edge,
       the next aim is corrected by the measured error, and the run fails unless every offset is
       reached.
     - swap_stops (seed 10 and seeds 1 to 8 at 11.111 ns), clear_smp_stops, clear_bb_stops; a bench
       copy aimed by a ratio of three fails
   * - T4
     - The specification named the wrong reference edge at 11.111 ns and said that the bench checks
       every aim, which it did not for the swept writes and stops.
     - moderate
     - The specification and interface notes describe the launch and gate edges and what each aim
       checks.
     - reading against T1 and T3
   * - T5
     - "Any period" was not true: at 25 ns the restart and regions runs failed, since the seven-cycle
       lead of the last-word stops holds too few clk_smp edges.
     - moderate
     - The bench accepts 8 to 30 ns and stops with an error outside. The lead of the last-word stops
       and the windows run's back-pressure follow the period.
     - twelve runs at 8 to 30 ns in the four-state simulator, except regions at 17.5 and 18.0 ns (a
       listed miss); ``make bench-period`` at 7.5 and 31 ns fails
   * - T6
     - 11.111 ns runs as 11.112 ns, since each half period is rounded to 1 ps.
     - minor
     - The specification and interface notes say so. The clock generator is unchanged, so that the
       13.333 ns logs stay as they were.
     - reading
   * - T7
     - The edge prediction extrapolated with the clock off or a slip pending.
     - minor
     - Such a call is a bench error.
     - a bench copy that predicts with clk_smp off fails
   * - T8
     - The last-word stop's sampling edge had no guard, so an exact coincidence of clk_smp and clk_aon
       made the prediction a race.
     - minor
     - A stop whose sampling edge shares a time step with a clk_smp edge is not counted and leaves the
       correction alone. A guard in time would have changed the 13.333 ns stimulus.
     - restart runs; a bench copy that drops every stop fails
