Bench at any clk_smp period
===========================

The 90 MHz speed grade of release 1.3 runs clk_smp at 11.111 ns, with clk_bb and clk_aon at 20 and 40 ns
as before. Sign-off runs every bench run with ``+period_ns`` set to the first clock of ``design.json``, and
the bench drives clk_smp at that period (13.333 ns without it). Up to commit 5e4860f the bench aimed its
directed sweeps as if clk_smp ran at exactly three times clk_aon. On release 1.3's RTL with a
``design.json`` at 11.111 ns every sample was delivered, but three runs failed on the sweeps' own coverage::

    test=restart,seed=2  bench: stop requests reached only offsets 1111100111111111111111111 around the last ADC word
    test=restart,seed=7  bench: stop requests reached only offsets 1100100111111111111111001 around the last ADC word
    test=regions,seed=5  bench: the swept writes did not reach every offset
                         bench: no one delay after the request explains every swept write (SMP_CFG 11..10, BB_CFG 6..6)

The regions run reached 5 of its 9 phase pairs. Its second line comes from the delay check, which counted
from the request alone (below).

Cause and fix
-------------

Three aims counted clk_smp edges against clk_aon by the ratio three. The stops around the last ADC word
planned the request's first clk_smp edge as the count at a clk_aon edge plus 3 for each clk_aon cycle, so
at 11.111 ns each plan was 4 or 5 edges short. The bench corrects each plan by the error of the one
before, and with an error that alternates between two values some offsets were reached twice and others
never. The swept SMP_CFG writes shifted the AFE streams by one edge per step and relied on clk_aon keeping
the streams' phase between the writes of a step, which holds only at a whole ratio. The swept stops over
CLEAR and swap waited ceil(k/3) clk_aon cycles and slipped clk_smp by the rest of the three edges. At 3.6
edges per clk_aon cycle a wait of w cycles brings 3w edges and 0.6w more, so step k landed k to k + 2
edges on, which no check saw.

The bench now keeps the time of the last rising edge and the last period measured between two rising
edges with no slip or stop between them, for clk_smp and clk_bb. ``edges_by`` predicts from these the
count that a clk_aon edge at a given time will see, and every aim above is taken from it. The delay check
of the swept writes had a second tie to the ratio. SMP_CFG reaches smp through the mailbox from a clk_aon
edge some cycles after the one that samples the request, and only at a whole ratio does that edge keep its
place against clk_smp. The bench now records the clk_smp count at every clk_aon edge, and counts the
phases and the delay of each write from each of the 25 clk_aon edges from the request on. The first edge
at which one delay explains every write is taken, and the coverage is judged from it. That is the
request's own edge at 13.333 ns and at 10.0 ns, and the edge two cycles later at 11.111 ns and 12.0 ns. At
a whole ratio every clk_aon edge gives the same answer, so at 13.333 ns the check is the one it was. A
swept stop requested short of its aim is now a bench error, where before nothing checked the aim.

Aims found
----------

Every place of ``tb/fordyce_ec_tb.sv`` that counts or plans clk_smp edges against clk_aon or clk_bb was
read, and so were the bench parts of the two patches of releases 1.1 and 1.2.1, which have none. These
were changed:

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Place
     - Before
     - Now
   * - Stops around the last ADC word (``stop_at_last_word``)
     - request edge planned as the count at the last clk_aon edge plus 3 * (LAST_WORD_LEAD + 1) + 1
     - count predicted by ``edges_by`` at the clk_aon edge that samples the request, plus 1; the
       correction from the offset measured stays
   * - Swept SMP_CFG writes (``swept_smp_write``, ``sweep_smp_writes``)
     - one shift of the streams per step moves the phase of every write by one
     - each write is also aimed (``aim_smp_write``): the first of the next 12 clk_aon edges whose request
       and launch edges are clear of clk_smp edges and give a phase not yet met, or a shift of the streams
       where the clocks hold the phase; the shift per step stays
   * - SMP_CFG phases, offsets and delay (``adc_phases_seen``, ``tx_phases_seen``, ``smp_delay_low``,
       ``smp_delay_high``, ``report_swept_writes``)
     - counted from the first clk_smp edge after the request
     - kept for each of the 25 clk_aon edges from the request on (``smp_at_aon``), and judged from the
       first at which one delay explains every write (``smp_launch``)
   * - Swept stops over CLEAR and swap (``swept_stop``)
     - ``ratio = (domain == 0) ? 3 : 2``, a wait of ceil(k / ratio) clk_aon cycles and a slip of the rest
     - the fewest clk_aon cycles predicted to give k more domain edges than step 0 from the command's
       request to the stop's, and a slip of the edges measured beyond k; a stop requested short of its
       aim is a bench error
   * - Edge guard of the writes (``clear_of_smp_edge``)
     - period from the last two rising edges, which a slip or a stop would lengthen
     - the measured period, which leaves out a slip or a stop (the same decisions at 13.333 ns)
   * - Start offset of clk_smp
     - ``$urandom_range(1333) / 100.0``
     - drawn within the period given (``int'(smp_period * 100.0)``, 1333 at 13.333 ns)

These were read and kept, since none ties clk_smp to another clock:

- the three-cycle grid of the AFE pairs: ``pair_may_start``, the ADC strobe phase ``(offset +
  LAST_WORD_SPAN) % 3``, the ``% 3`` of the ADC and transmit word phases, the 9 bits of
  ``adc_phases_seen`` and ``offsets_reached(..., 3, ...)``, and the pair length in ``FIGURE
  sample_cycles``;
- ``expect_region_at(3 * length, ...)``, region boundary 3 of the mains timer, which counts clk_aon cycles;
- the bin phase of the swept BB_CFG writes (``% 2`` and one clk_bb slip per round) and the release offset of
  the short symbols across regions, which count clk_bb edges against clk_aon at their fixed 20 and 40 ns;
- the idle cycle every 19 pairs around the swaps in traffic (``smp_stretch``), which varies the stimulus
  and has no goal (its comment now says that the swap phase is fixed only at a whole ratio);
- case selectors such as ``corner % 3`` and ``round % 3``, and the bounds in clk_aon cycles (4, 16, 24, 32
  and 7), which the bench checks unchanged at every period.

Comparison at 13.333 ns
-----------------------

The reference was taken before the change with ``signoff run signoff/CONFIG.toml --only
design,bench,mutants --out build/signoff/ref-CONFIG`` for each configuration, after ``make eco-sources
v1.2-sources v1.2.1-sources v1.3-sources``, and the same runs were made with the new bench (``final-CONFIG``,
at commit 1c1fbeb, whose bench is that of 7980189). ``scripts/compare_bench_runs.py`` compares the run
logs line by line, leaving out only the simulator's wall clock and CPU time lines, and each mutant's change
and verdict.

=========  ===========================  ====  ========  ======  ==============================
Release    Configuration                Runs  Lines     Differ  Line that differs in each run
=========  ===========================  ====  ========  ======  ==============================
1.0        ``fordyce_ec``               12    223       12      ``$finish`` at line 4110, now 4234
1.1        ``fordyce_ec_1v1``           12    225       12      4112, now 4236
compact    ``fordyce_ec_compact``       12    225       12      4112, now 4236
1.2        ``fordyce_ec_1v2``           12    225       12      4112, now 4236
1.2.1      ``fordyce_ec_1v2_1``         12    239       12      4551, now 4675
1.3        ``fordyce_ec_1v3``           12    239       12      4551, now 4675
=========  ===========================  ====  ========  ======  ==============================

The one line that differs is the simulator's note of where ``$finish`` was called, which gives the
bench's source line and moves with the 124 lines that the change adds. Every other line is the same,
every ``CHECKED``, ``RESULT`` and ``FIGURE`` line and the end time of each run among them. In the
four-state simulator, ``make -f tools/sim.mk check-config-windows`` (release 1.0's regions run with
``+multi_field_writes``, a listed failure) gives the same log with the old and the new bench.

Mutant verdicts in sign-off's draw, before and after (53 drawn in each release, none changed):

=========  =====================================  =====================================
Release    All (before = after)                   Control logic (before = after)
=========  =====================================  =====================================
1.0        26 of 30 caught, 1 equivalent, 1 set   19 of 20 caught, 1 equivalent
           aside
1.1        26 of 30, 1 equivalent, 1 set aside    19 of 20, 1 equivalent
compact    26 of 30, 1 equivalent, 1 set aside    19 of 20, 1 equivalent
1.2        26 of 30, 1 equivalent, 1 set aside    19 of 20, 1 equivalent
1.2.1      26 of 30, 1 equivalent, 1 set aside    19 of 20, 1 equivalent
1.3        27 of 30, 1 equivalent, 1 set aside    19 of 20, 1 equivalent
=========  =====================================  =====================================

For some caught mutants sign-off named another run as the one that caught them: 32 in release 1.0
(workload, now windows) and one each in releases 1.1 and 1.3 and the derivative (resets and symbols). An
earlier run of the same bench, with one comment worded otherwise, named them the other way for 32
mutants of the derivative and 33 of release 1.3 (windows, now workload). The run named thus changes from
one sign-off run to the next, and the workload and windows runs hold none of the changed aims.

The patches ``eco/2_multi_field_writes.patch`` and ``eco/release_1v2_1/2_slot_pairing_bench.patch`` were
rebased on the new bench (commit f942ef0). Only their hunk positions changed, both apply in the
Makefile's chain with no offset, and the patched benches are byte for byte those of the runs above.

Other clk_smp periods
---------------------

Release 1.3's RTL, with ``make bench-period RELEASE=1.3 PERIOD_NS=P`` (``build/period/1.3-P``), and at
13.333 ns in the sign-off runs above:

========  ========  =======  ===================  ====================================  ================
Period    Measured  Runs     Stops around the     Swept writes (phase pairs, SMP_CFG    Swept stops
(ns)      (ns)               last ADC word        delay)                                short of aim
========  ========  =======  ===================  ====================================  ================
13.333    13.334    12 pass  25 of 25 offsets     9 of 9, 9 edges from the request      none of 29
11.111    11.112    12 pass  25 of 25             9 of 9, 3 edges from clk_aon edge +2  none of 29
12.0      12.000    12 pass  25 of 25             9 of 9, 3 edges from clk_aon edge +2  none of 29
10.0      10.000    12 pass  25 of 25             9 of 9, 11 edges from the request     none of 29
========  ========  =======  ===================  ====================================  ================

The measured period is the rounding of each half period to 1 ps. Every run ends with ``BENCH PASS`` and no
aim missed at any of the four periods. CI runs ``make bench-period RELEASE=1.3 PERIOD_NS=11.111`` after
release 1.3's own sign-off runs, in about 90 s.

Bad cases
---------

- Release 1.3's patched bench of 5e4860f put back in ``build/v1.3/src`` and run through the target
  (``make bench-period RELEASE=1.3 PERIOD_NS=11.111 PERIOD_DIR=build/period/1.3-11.111-old-bench``):
  ``SIGNOFF FAIL``, bench 15 of 18 items, make exit status 2, with the three failures quoted at the top.
- A copy of the new bench whose swept stops never wait, in the four-state simulator at 13.333 ns (run
  clear_smp_stops, seed 9): ``bench: stop of sweep step 1 requested 45 clk_smp edges after the command,
  aimed at 46``, and the same for steps 2 to 8. The bench as committed passes this run there.
- The run of ``make -f tools/sim.mk check-config-windows`` with ``+max_errors=100000`` added, where
  release 1.0 takes each field at its own switch point: ``bench: no one delay after the request or after
  any of its next 24 clk_aon edges explains every swept write (SMP_CFG 72..-3 from the request, BB_CFG
  6..1)``.
- ``scripts/compare_bench_runs.py`` on the references of releases 1.0 and 1.1 fails, with 25 lines and 52
  mutants differing.

Open points
-----------

- A swept stop is aimed by the counts at the clk_aon edges that sample the command and the stop. Both reach
  the domain from later clk_aon edges, which at a ratio that is not whole can hold one clk_smp edge more or
  less, so there a step can land one or two edges from k at the domain. The sweeps have no coverage goal
  of their own, and none measures this.
- At a whole ratio with every clk_aon edge within 0.3 ns of a clk_smp edge, the edge guard of the swept
  writes waits 2,000 clk_aon cycles a write and the regions run would reach its watchdog. At 10.0 ns this
  happens for about one draw of the clock start offsets in 17; seed 5 is clear of it.
- ``smp_stop_cycle`` with ``right_after_adc`` says that the request is sampled by the first clk_aon edge after
  the last ADC word. The request is raised at the next falling edge of clk_aon, and where that edge comes
  more than half a clk_aon cycle after the word, a rising edge of clk_aon comes between them. This is the
  same at every period and was left as it is.
- Only release 1.3 was run at 11.111, 12.0 and 10.0 ns. Coverage and gate-level runs were not made at these
  periods, and no netlist or layout was built.

Review fixes
------------

An independent review of the change above found that three of its aims did not reach what the bench
reported at 11.111 ns, and that the bench did not run at every period. The fixes below replace the
account above of how SMP_CFG's launch edge is taken, its open point on the swept stops and its claim of
any period.

Launch edge of the swept writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench took SMP_CFG's launch edge from the data, as the first of 25 clk_aon edges at which one delay
explained every write. A write narrows the delay only to a window about three clk_smp edges wide, so the
request's own edge stayed consistent at 11.111 ns although the design sends SMP_CFG two clk_aon edges
later. The delay check passed if any of the 25 edges worked, and its message printed the values of the
request's edge. A copy of the bench with a probe on the mailbox's request toggle (not committed, because
sign-off's bench may not reach inside the design) saw the toggle at the second clk_aon edge after the
request on all 36 swept writes of seed 5, at 11.111 and at 13.333 ns. Judged from that edge, the old
bench had not reached every phase pair:

=====  ======================================  ===========================  ==========================
Seed   Old bench as committed                  Old bench judged from the    Bench now
                                                launch edge
=====  ======================================  ===========================  ==========================
5      request's edge, 9 of 9, pass            8 of 9                       9 of 9, pass
3      request's edge, 9 of 9, pass            7 of 9                       9 of 9, pass
7      edge +2, 8 of 9, fail                   8 of 9                       9 of 9, pass
=====  ======================================  ===========================  ==========================

These runs are release 1.3's regions run at 11.111 ns in the four-state simulator. The launch edge is
now the design's own: with its mailbox idle, a configuration write or a CLEAR leaves aon at the second
clk_aon edge after the edge that samples reg_req, and a forced region at the fourth (specification,
section Crossings). Each swept write is aimed at its launch edge, its request and launch edges must lie
0.3 ns or more from every clk_smp edge, and a write that reaches another ADC phase than the one aimed at
is an error, as is an aim that four attempts do not meet. Phases and delay are judged from the first
clk_smp edge after the launch edge, and the delay message prints that range. Where every write had the
same number of clk_smp edges from its request to its launch edge, as at 13.333 ns (six), the delay is
printed from the request as before, so the 13.333 ns logs keep their text. The delay is 3 edges after
the first edge past the launch edge at every period run, from 7.5 to 30 ns.

Stops swept over CLEAR and swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The aim made the count of domain edges between the clk_aon edges that sample the command and the stop
equal to the base plus the step, and checked only that count. Both cross into the domain at later clk_aon
edges, and at a ratio that is not whole the fixed stretches of clk_aon between them hold one clk_smp edge
more or less from step to step. The bench now counts each step from the clk_aon edge that launches the
sweep's command (the swap's region load, also for the CLEAR behind a swap) to the edge that clears the
root gate enable, three clk_aon edges before pwr_*_stopped rises (specification, section Stop and
restart). The aim predicts the count at that gate edge, from the gate's distance to the stop request
measured at step 0, and the clock slips the edges beyond the aim. The count reached is measured, its
error corrects the next aim, and each later step aims at the first offset not yet reached. A sweep may
take up to twice its steps, and the run fails unless every offset was reached. A step whose launch or gate
edge has a domain edge in the same time step is not counted.

The probe copy counted the edges of the gated root clock from the command's arrival in the domain to the
last gated edge. Before, in release 1.3's runs at 11.111 ns:

=======================  ==============================  =======  =====================
Sweep                    Gated edges, old bench          Missed   Gated edges, now
=======================  ==============================  =======  =====================
swap, delay 4            20, 23, 23, 24, 24, 26          21, 22,  20 to 25
                                                         25
swap, delay 10           42, 44, 43, 45, 47, 47          46       43 to 48
swap, delay 20           78, 80, 81, 80, 82, 84, 84,     79, 83   78 to 86
                         85, 86
T CLEAR behind a swap    82, 83, 84, 85, 86, 87, 87,     88, 90   82 to 90
                         89, 89
W CLEAR (clk_bb)         11 to 14                        none     11 to 14
=======================  ==============================  =======  =====================

At 13.333 ns the sweeps now give 17 to 22, 35 to 40, 65 to 73, 68 to 76 and 11 to 14, one edge a step as
before. At both periods the bench's own count was the gated count plus one at every step, which
confirms the launch and gate edges that it takes from the specification. No run at any period needed a
step beyond its count.

Range of periods
~~~~~~~~~~~~~~~~

At 25 ns the restart run failed, because the lead of 6 clk_aon cycles from the plan to the request held
too few clk_smp edges for the offsets before the last ADC word. The regions run failed there on the
coverage of its swept writes, which the launch edge above mends. The lead is now the smallest number of
clk_aon cycles that holds 19 clk_smp edges of the measured period, and at least 6, so it stays 6 up to
about 13.7 ns. In the four-state simulator the windows run failed at 8 and 9 ns (the old bench at 8 ns
too), because its 70 % of cycles with bb_smp_ready high takes samples more slowly than smp makes them.
That share is now raised where needed so that bb takes samples at least 10 % faster, which changes
nothing from 10.5 ns up. At 7 ns the workload's measurement window, a count of sample pairs, ends before
enough receive symbols, and at 35 ns the restart runs' stops take 17 clk_aon cycles against their budget
of 16. The bench accepts clk_smp periods from 8 to 30 ns and fails at once outside them.

Release 1.3's twelve runs in the four-state simulator, with a copy of the bench whose range check was
widened for the points outside it:

==========================================================  ==========================================
Period (ns)                                                 Result
==========================================================  ==========================================
8, 9, 10, 11.111, 12, 13.333, 15, 20, 22.5, 25, 27.5, 30    12 pass, with 9 of 9 phase pairs in the
                                                            regions run and every sweep complete
17.5                                                        11 pass, regions fails (known miss below)
7.5 (outside the range)                                     12 pass
==========================================================  ==========================================

The specification's note on the ``adc_valid`` mutant says that only a clk_smp of about 33 MHz or less
could show it. With that mutant put into release 1.3's ``ec_fir``, both restart runs pass at 13.333, 25,
30 and 33.333 ns in the four-state simulator, and the note now says that the bench accepts clk_smp down
to 33 MHz.

Predictions and sampling edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``edges_by`` and ``clear_at`` extrapolate from the last domain edge and period. Both are now a bench error
when the clock is off, a slip is pending or no edge has come since the last slip or restart. The stops
around the last ADC word had no guard at the sampling edge. A guard would change the 13.333 ns stimulus,
where clk_smp drifts 2 ps a clk_aon cycle and keeps its phase for hundreds of cycles, so the measured
offset is made robust instead: a stop whose sampling edge has a clk_smp edge in the same time step, where
the simulator's order of events decides the offset, is not counted and leaves the correction as it is.
None of the runs above had one. The documents now say that the bench rounds each half period to 1 ps
(11.112 ns for 11.111 ns) and which aims it checks, and no longer give the launch edge as chosen from the
data.

The six configurations at 13.333 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``make eco-sources v1.2-sources v1.2.1-sources v1.3-sources``, each configuration ran as
``signoff run signoff/CONFIG.toml --only design,bench,mutants --out build/signoff/fix-CONFIG``, one at a
time, and ``scripts/compare_bench_runs.py`` compared it with the reference of 5e4860f. The script now
leaves out the simulator's note of the bench line that called ``$finish`` and the checkout's path in
each mutant's place, which differ between worktrees. On the references of releases 1.0 and 1.1 it still
fails, with 13 lines and 12 mutants differing.

=========  ===========================  ====  =====  ======  ===============================  ============
Release    Configuration                Runs  Lines  Differ  Mutants (53 drawn, none          Bench and
                                                             changed)                         mutants (s)
=========  ===========================  ====  =====  ======  ===============================  ============
1.0        ``fordyce_ec``               12    211    0       26 of 30, control 19 of 20       81, 288
1.1        ``fordyce_ec_1v1``           12    213    0       26 of 30, control 19 of 20       82, 311
compact    ``fordyce_ec_compact``       12    213    0       26 of 30, control 19 of 20       74, 295
1.2        ``fordyce_ec_1v2``           12    213    0       26 of 30, control 19 of 20       75, 292
1.2.1      ``fordyce_ec_1v2_1``         12    227    0       26 of 30, control 19 of 20       356, 584
1.3        ``fordyce_ec_1v3``           12    227    0       27 of 30, control 19 of 20       118, 338
=========  ===========================  ====  =====  ======  ===============================  ============

Each release also has one equivalent mutant and one set aside, as before. Sign-off named another run as
the catcher of 32 mutants in release 1.0 (workload, now windows) and of one each in releases 1.1, 1.2 and
1.3, as in the comparison above. The two bench patches were rebased and apply in the Makefile's chain with
no offset, and the patched benches are byte for byte those applied with offsets before the rebase.

Other periods in sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench-period RELEASE=1.3 PERIOD_NS=P``:

========  ========  ==========  ============================================================
Period    Measured  Runs        SMP_CFG delay in the regions run
(ns)      (ns)
========  ========  ==========  ============================================================
11.111    11.112    12 pass     3..3 clk_smp edges after the first edge past its launch
12.0      12.000    12 pass     10..10 after the first edge past the request (7 to the launch)
10.0      10.000    12 pass     11..11 after the first edge past the request (8 to the launch)
7.5       7.500     12 fail     ``bench: clk_smp period 7.500 ns outside the 8.0 to 30.0 ns
                                that the bench accepts``, make exit status 2
31        31.000    12 fail     the same for 31.000 ns
========  ========  ==========  ============================================================

Release 1.3's regions and swap_stops runs at seeds 1 to 8 and 11.111 ns, in the four-state simulator
(each run as ``tools/sim.mk`` runs it, with ``+test=T +seed=S +metal_rev=1 +period_ns=11.111
+verbose``, on the file list that it writes from ``build/v1.3/src/design.json``), all pass. Every regions run reaches 9 of 9 phase pairs with SMP_CFG in
effect 3..3 edges after the first edge past its launch, and every swap sweep reaches all its offsets (6,
6 and 9).

Bad cases of the fixes
~~~~~~~~~~~~~~~~~~~~~~

Each is a copy of release 1.3's patched bench, in the four-state simulator:

- Writes aimed from the request's edge (regions, seed 5, 11.111 ns): ``bench: swept SMP_CFG write of
  group 0 aimed at ADC phases 001 from its launch edge, reached phase 2``, and more.
- SMP_CFG's delay judged from the request's edge (same run): ``bench: no one delay explains every swept
  write (SMP_CFG 11..10 clk_smp edges after the first edge past its launch edge, BB_CFG 6..6 ...)``.
- Swept stops aimed by a ratio of three from the sampling edge (swap_stops, seed 10, 11.111 ns):
  ``bench: stops of the swap sweep at delay 4 reached only domain offsets ...100101 from its base of 21
  edges``.
- Swept stops that never wait (swap_stops, 13.333 ns): ``bench: stop of sweep step 1 requested 18
  clk_smp edges before its gate edge, aimed at 19``, and the same for later steps.
- ``edges_by`` called after clk_smp is switched off (swap_stops, 13.333 ns): ``bench: domain edges
  predicted while clk_smp is off, slipping or not yet steady``.
- Every sampling edge of the stops around the last ADC word read as a tie (restart, seed 2, 13.333 ns):
  ``bench: stop requests reached only offsets 0000000000000000000000000 around the last ADC word``.
- clk_smp started so that its edges meet every clk_aon edge at 10.0 ns (regions, seed 5): ``bench: no
  clk_aon edge in 4 attempts launches a swept SMP_CFG write of group 0 at ADC phases 111 clear of clk_smp
  edges`` and ``... requested or launched within 0.3 ns of a clk_smp edge (0.000 and 0.000 ns)``.
- ``make -f tools/sim.mk check-config-windows`` still fails, as listed.

Known misses
~~~~~~~~~~~~

- Release 1.3's regions run at seed 5 fails at 17.5 and 18.0 ns: ``bench: 0 sample and 2 baseband models
  of the changes still differ``. The two models take the last swept BB_CFG write before bin 18978 or
  18979, and no output tells them apart within the settle. This is a weakness of the change models, not
  of the aims (the run reaches every offset), and it was left as it is. Seeds 1 to 4 and 6 to 8 pass at
  17.5 ns, and seed 5 passes at 16, 17 and 19 ns.
- Where clk_smp is a whole multiple of clk_aon and every clk_aon edge lies within 0.3 ns of a clk_smp
  edge, the swept writes cannot be aimed. The run now fails with the error above instead of waiting
  toward its watchdog. The record above puts this at one draw of the clock start offsets in about 17
  at 10.0 ns.
- The launch and gate edges are the design's, taken from the specification. The one-delay check fails
  if the launch edge is wrong at a ratio that is not whole, but nothing in the bench checks the gate
  edge. Only the probe copy confirmed it, at 11.111 and 13.333 ns.
- The open point on ``right_after_adc`` above stands. Only release 1.3 was run at other periods, the
  period grid only in the four-state simulator, and coverage and gate-level runs were not made at them.
