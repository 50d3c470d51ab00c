Releases
========

Release 1.1
-----------

Release 1.1 is release 1.0 with the functional ECO of ``runs/r15_eco_1v1.rst``: every word and bin
keeps the configuration it started with. Its design is commit c97e19f. From a fresh clone of 9f2f8e7
with an empty build folder, ``make signoff`` (R17) rebuilt release 1.0, built the ECO on its final
database and signed off both; the later commits up to c97e19f change documents, the picture rules of
the Makefile and ``tools/README.rst`` only. The release run then ran in the same clone, brought up to
c97e19f, on the same layout.

=====================================================  =====================================================  ======
Command                                                Verdict                                                Time
=====================================================  =====================================================  ======
``make signoff``                                       ``SIGNOFF PASS`` on both configurations: release 1.0,  55 min
                                                       30 passed (frozen, rebuilt, levels and faults not
                                                       applicable); release 1.1, 31 passed (rebuilt, levels
                                                       and faults not applicable); every project check of
                                                       both releases passed
``signoff run signoff/fordyce_ec_1v1.toml --release``  ``SIGNOFF PASS``, 31 passed (rebuilt, levels and       22 min
                                                       faults not applicable)
=====================================================  =====================================================  ======

``runs/signoff.csv`` had the rows of release 1.1 from R16 (committed in 9f2f8e7), so both runs
compared against it (17 of 17 figures within 2%), and ``signoff/pending`` was empty, so the release
bars applied to every check. The figures of the release run::

    setup_slack_ns=1.2483 hold_slack_ns=0.13009 synth_cells=33737 power_mw=84.963
    timed_endpoints=31935 exceptions=24 excepted_endpoints=1166 die_area_um2=5.8202e+06

The verdict lines are in ``runs/signoff/r17_signoff_verdicts.txt`` and ``r17_release_verdicts.txt``, the clock reports in
``r17_clock_report.txt`` and release 1.1's own checks in ``r17_eco_checks.txt``.

Release 1.0 keeps the defect that release 1.1 removes: a write that changes several SMP_CFG or BB_CFG
fields can reach a word or bin in part (``make -f tools/sim.mk check-config-windows`` fails on it).
Not part of the release checks, in either release: scan capture (no patterns or fault coverage exist),
density rules and metal fill (not run), and the four-state start-state runs on the RTL
(``make check-x-rtl-starts``, a listed miss).

Release 1.0
-----------

Release 1.0 is the design at commit f490790. From a fresh clone of that commit with an empty build folder
we ran both commands that the release asks for, on 15 cores, one after the other on the same layout.

=================================================  =====================================================  ======
Command                                            Verdict                                                Time
=================================================  =====================================================  ======
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``  ``SIGNOFF PASS``, 29 passed (frozen, rebuilt, levels,  34 min
                                                   faults and record not applicable); every project
                                                   check passed
``signoff run signoff/fordyce_ec.toml --release``  ``SIGNOFF PASS``, 30 passed (frozen, rebuilt, levels   30 min
                                                   and faults not applicable)
=================================================  =====================================================  ======

The first command wrote ``runs/signoff.csv``, which was committed (03b1833) and taken into the clone,
together with the empty ``signoff/pending``, before the release run, whose record check then compared
against it (17 of 17 figures within 2%). No item was open, so the release bars applied to every check.
The verdict lines are in ``runs/signoff/r14_signoff_verdicts.txt`` and ``r14_release_verdicts.txt``,
the clock report in ``r14_clock_report.txt``, and the run in ``r13_clock_distribution.rst``.

The figures of the release run::

    setup_slack_ns=1.2408 hold_slack_ns=0.036007 synth_cells=33956 power_mw=84.234
    timed_endpoints=31721 exceptions=24 excepted_endpoints=1166 die_area_um2=5.8202e+06

Not part of the release checks: scan capture (no patterns or fault coverage exist), density rules and
metal fill (not run), and the four-state start-state runs on the RTL (``make check-x-rtl-starts``, a
listed miss). The bench gained later commits that do not touch the layout; they were not part of this run.

After the release, the change-window comparisons of the bench (commit 915ecd0) found writes of several
configuration fields that no single switch point explains. It was found after the release runs and was
not part of them. Release 1.1 removes it.
