R38: every configuration from one clean checkout
================================================

R38 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout at 722d5f9, the first
run of the target that builds the layouts one after another and then runs the sign-off runs side by side
with one chain of the project checks. It was launched at 23:39 and ended after 2 h 24 min, with four of
the six sign-off verdicts. Release 1.2.1's run was ended by the kernel when memory ran out, and release
1.2's run was stopped a few seconds later to save the others. Both were then run again in the same
checkout and build, two at a time (below).

Phases
------

The six layouts took 32.4 minutes at 8 threads, with other work on the machine. Their final DEFs are
byte-identical to those of a clean checkout at 5e4860f built the same evening, and the five older ones
to the hashes recorded for fcd81e9:

========================  ================================================================
Layout                    sha256 of the final DEF
========================  ================================================================
release 1.0               a126b8cdac13af27818eb0cc6a4ce124c7269748f927926b2ec798f7b2fd7f71
release 1.1               7141cbdde1b3be62bc4bad0de4554c0640f8795788ed862fb8be206b3634c8b4
compact derivative        be6f80ec28d2f894ad77cbe4bc5a664fa23c3dfd7210fbc40c75fd75d632268f
release 1.2               43f56089c6ececab1d0d03ca9a5ffc8f928d9fda7b0bb7fb972cafc994443dfc
release 1.2.1             349d87843dfd38e7ffca288b579d07436dd24603f2a06957c9ae443e34ed2851
release 1.3               fa41a14f888512e12f90be4aa5ad5617f812c5931c3caadc61767ff63ad06657
========================  ================================================================

The summary (``scripts/signoff_summary.py``) gives the times from the first sign-off run on:

==========================  ===============  =====  ===============================================
Run or check group          Minutes          Exit   Verdict
==========================  ===============  =====  ===============================================
sign-off, release 1.0       0.0 to 48.9      0      SIGNOFF PASS, 30 checks
sign-off, release 1.1       0.0 to 53.3      0      SIGNOFF PASS, 31 checks
sign-off, release 1.2.1     40.8 to 71.9     137    ended by the kernel (out of memory)
sign-off, release 1.3       48.9 to 112.0    0      SIGNOFF PASS, 31 checks, ``--release``
sign-off, release 1.2       53.3 to 72.0     143    stopped (memory)
sign-off, derivative        71.9 to 106.8    0      SIGNOFF PASS, 30 checks
checks, release 1.3         0.0 to 13.4      2      clock report: clk_bb 3.378 ns (pending row)
checks, release 1.0         13.4 to 17.4     0      pass
checks, release 1.1         17.4 to 21.5     0      pass
checks, derivative          21.5 to 24.4     0      pass
checks, release 1.2         24.4 to 29.1     0      pass
checks, release 1.2.1       29.1 to 40.8     0      pass
==========================  ===============  =====  ===============================================

Release 1.3's checks failed only on the clock report's 28 ps on clk_bb, the row ``v1.3-clock-report``
in ``signoff/pending``. Its final netlist is now proved against its RTL (297 gate copies of 53 gates
merged, the proof decided in seconds), and the bad case with a copy on another bank's enable stops at
the merge (``signoff/r38_v1.3_checks.txt``).

Memory
------

While the check chain ran, two sign-off runs and the chain used at most 34.0 GB, with at least 14.3 GB
free, and the load average reached 35 on 15 cores, since each run starts many short jobs at once (STA
per corner and mode, mutant builds, proofs). R38's make shared its job slots between the chain and the
runs, so when the chain ended at 40.8 minutes a third run started. With three runs the routing check of
one (7.4 GB) came on top of three sign-off processes of 7 to 9 GB each, and from 68 minutes on free memory
stayed under 1 GB: at 71.9 minutes the kernel ended release 1.2.1's run, and release 1.2's was stopped. The release 1.3
run alone had used 33 minutes, 9,981 s of processor time (five cores on average) and 10.6 GB.

Since commit 7bb1cb6 the runs go two at a time in a make of their own, whether the chain still runs or
not. A whole run of that make has not been made. From R38's phases it should take about 32 minutes of
layouts and, for the six runs two at a time at 40 to 53 minutes each under load, about 2 h 20 min in
all; a seventh run the size of release 1.3's adds about 25 minutes.

Completion
----------

The two lost runs were repeated in the same checkout and build, at the same commit, two at a time with
nothing else of R38 running:

===========================  ===============  =====  ==============================================
Run                          Minutes          Exit   Verdict
===========================  ===============  =====  ==============================================
sign-off, release 1.2.1      102.9 to 152.9   1      SIGNOFF FAIL, 31 passed, failed: frozen
sign-off, release 1.2        112.2 to 154.4   0      SIGNOFF PASS, 30 checks
===========================  ===============  =====  ==============================================

Release 1.2.1 fails with ``--release`` on the frozen check alone, the li1 'tool:' row in
``signoff/pending``. Its frozen group, run again on the same build without ``--release``, is OPEN on that
row and nothing else (83 L1M1_PR vias filed under li1). Every configuration therefore has a verdict from
this checkout: releases 1.0, 1.1, 1.2, 1.3 (with ``--release``) and the derivative PASS, and release
1.2.1 is open on its 'tool:' row alone. From the first sign-off run to the last verdict took 154.4
minutes, and 187 minutes from the launch, of which about 30 were lost to the stopped runs
(``signoff/r38_signoff_verdicts.txt``).

Between R38's launch and the end of the records, the bench changed after 722d5f9 (commits 406a421 to
7b4b4c1, review findings T1 to T8). At 13.333 ns those commits give every release's twelve runs the
same logs as the bench at 5e4860f, and the same mutant verdicts (``runs/bench_period.rst``), so R38's
bench, coverage and mutant verdicts hold for the bench at the last commit as well.
