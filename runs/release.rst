Release 1.0
===========

Release 1.0 is the design at commit f490790. From a fresh clone of that commit with an empty build folder
we ran both commands that the release asks for, on 15 cores, one after the other on the same layout.

================================================  ===========================================  ========
Command                                           Verdict                                      Time
================================================  ===========================================  ========
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``  ``SIGNOFF PASS``, 29 passed (frozen,            34 min
                                                  rebuilt, levels, faults and record not
                                                  applicable); every project check passed
``signoff run signoff/fordyce_ec.toml --release``  ``SIGNOFF PASS``, 30 passed (frozen,            30 min
                                                  rebuilt, levels and faults not applicable)
================================================  ===========================================  ========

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
configuration fields that no single switch point explains. That item is open in ``signoff/pending``
(``config_windows``). It was found after the release runs and was not part of them.
