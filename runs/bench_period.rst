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
