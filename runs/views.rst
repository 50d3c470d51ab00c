Hand-off views of the R12 layout
================================

We built the hand-off views from the R12 layout (commit 80700c0), the routed and extracted database of
the sign-off run, copied unchanged into ``build/`` so that no stage before the views ran again. The
figures below will be measured again on a later layout. ``make views`` took 22 s on 4 threads from an
empty ``build/views``, and 74 s when the GDS had to be streamed again as well. ``make check-views`` took
4 s and ``make check-views-bad`` 2 s.

What changed
------------

The R12 views had been written from the functional constraints with their drivers, and the constraints
were handed over as written, so that they sourced the port budget procedures of the sign-off
installation. We changed three things:

* The Liberty views are written from a copy of the constraints without ``set_driving_cell``, one corner
  per session. The three views came out byte for byte equal to those of R12, so the layout tool's timing
  model does not count the driver of the clock port here. The LEF abstract is equal to R12's too.
* The constraints of func and shift are written out resolved, in a session with all three corners
  loaded, and read again in a fresh session that refuses ``source``. Both sessions must find the same
  worst slacks at every corner.
* A scan chain description is traced from the routed database and compared with the stitch record.

The reload check found the same worst slacks as the writing session, to the 0.1 ps written:

=====  ======  ==========  =========  ========================================================
Mode   Corner  Setup (ns)  Hold (ns)  Worst paths
=====  ======  ==========  =========  ========================================================
func   ss      +1.2136     +0.5006    FIR adder tree, bb_bin_in_im[14] to its input register
func   tt      +3.6973     +0.2197    T read data to the replica (estimate, SRAM read path)
func   ff      +4.5306     +0.1033    afe_adc_strobe, bb_bin_in_im[14]
shift  ss      +4.1563     +0.4291    rst_n to a FIR history reset, bb idle flag
shift  tt      +8.3766     +0.1524    rst_n, reg_wdata[13] to its input register
shift  ff      +10.1502    +0.0476    rst_n, reg_wdata[13]
=====  ======  ==========  =========  ========================================================

These are the layout tool's slacks. Sign-off reported +1.415 ns setup and +0.469 ns hold for func at
ss on the same layout. We have not looked into the 0.2 ns between the two timers, since the reload check
compares the tool with itself.

The scan description found 8 chains of 706 to 707 flops with 17 lockup latches, equal to the stitch
record, and no chain inverted. Repair had put buffers, antenna buffers and inverter pairs into scan
paths (two buffers, an antenna buffer and an inverter pair behind ``scan_lockup_3_8``, for example), so
the trace passes through both kinds and keeps count of the inversions.

Liberty views against flat timing
---------------------------------

``scripts/port_timing.tcl`` times every port twice at each corner, once on the routed netlist with its
SPEF and once on the Liberty view wrapped in a top of the same ports. Both read a copy of the resolved
functional constraints with the drivers, the clock uncertainties and the inner reference pins taken
out and every port delay at 0, so that an input's setup time is the period less the slack, its hold
time the negative hold slack, and a clock-to-output time the arrival at the port. Inputs see a 0 ns
slew on both sides and outputs the loads of the constraints. ``scripts/compare_views.py`` fails where
a setup, hold or clock-to-output time differs by more than 10 ps. We set the tolerance after the tt
comparison and before the ss and ff ones.

Largest difference, view minus flat, in ns (the port count is per corner):

=========  =====  =====================  =======  =======  =======
Group      Ports  Arc                    ss       tt       ff
=========  =====  =====================  =======  =======  =======
afe in     24     setup                  +0.0001  +0.0001  -0.0001
                  hold                   +0.0000  +0.0000  -0.0001
afe out    11     clock-to-output, late  +0.0088  +0.0026  +0.0021
                  clock-to-output, early -0.0012  -0.0009  -0.0003
bb in      46     setup                  +0.0001  +0.0001  -0.0001
                  hold                   +0.0001  +0.0000  +0.0000
bb out     53     clock-to-output, late  +0.0088  +0.0046  +0.0018
                  clock-to-output, early -0.0064  -0.0032  -0.0019
aon in     46     setup                  +0.0001  -0.0001  -0.0001
                  hold                   +0.0001  +0.0000  -0.0001
aon out    36     clock-to-output, late  +0.0064  +0.0005  +0.0011
                  clock-to-output, early -0.0045  -0.0028  -0.0004
scan in    8      setup                  +0.0000  +0.0000  +0.0000
                  hold                   +0.0000  +0.0000  +0.0000
scan out   8      clock-to-output, late  +0.0061  +0.0004  +0.0010
                  clock-to-output, early -0.0040  -0.0014  -0.0004
async in   2      max delay              -3.6967  -1.9935  -1.3110
=========  =====  =====================  =======  =======  =======

.. code-block:: text

   VIEW CHECK PASS ss: 464 arcs within 0.010 ns of flat timing
   VIEW CHECK PASS tt: 464 arcs within 0.010 ns of flat timing
   VIEW CHECK PASS ff: 464 arcs within 0.010 ns of flat timing

Input setup and hold agree to 0.1 ps. The views give clock-to-output times up to 8.8 ps late and
6.4 ps early, both on the safe side. test_mode, scan_en and clk_scan carry no arc in func mode on
either side, and neither do the asynchronous inputs for hold.

With one setup arc of afe_adc_word[3] raised by 50 ps in a copy of the tt view, the check failed on
that arc alone:

.. code-block:: text

   VIEW FAIL tt afe_adc_word[3] setup: flat -0.3788 ns, view -0.3288 ns (+0.0500 ns, tolerance 0.010 ns)

Derates
~~~~~~~

The setup and hold arcs of the views carry the block's OCV derates, but the clock-to-output arcs do
not: in the comparison above the chip-side session applies the constraints' cell derates (0.95 early,
1.05 late) to the view as a cell. Without them the clock-to-output times at ss move by 5%:

=======================================  ====================  ====================
Chip-side session                        Late, largest (ns)    Early, largest (ns)
=======================================  ====================  ====================
no derate on the view                    -0.3743 (optimistic)  +0.3758 (optimistic)
cell derate 1.05 late, 0.95 early        +0.0088               -0.0064
=======================================  ====================  ====================

Asynchronous inputs
~~~~~~~~~~~~~~~~~~~

rst_n and mains_zc are bounded at 13.333 ns from the port with ``-ignore_clock_latency``. The views
turn that bound into setup arcs against the capture clocks and subtract the clock insertion delay, so
they are optimistic by about that delay: 3.70 ns for rst_n and 3.08 ns for mains_zc at ss. The check
reports these two and does not judge them. The flat figures, time taken of the bound with setup
included, are 3.10 ns (rst_n) and 1.14 ns (mains_zc) at ss.

Clock tree in the views
~~~~~~~~~~~~~~~~~~~~~~~

The views' ``min_clock_tree_path`` and ``max_clock_tree_path`` at a 0 ns input slew read 0.08 ns to
0.25 ns below the flat register latencies at ss (clk_smp 3.185 to 3.437 ns against 3.435 to 3.674 ns;
clk_bb 3.637 to 3.783 against 3.811 to 3.944; clk_aon 3.150 to 3.271 against 3.320 to 3.349). We have
not found the cause, and the check does not compare these attributes.

Margin for the integrator
-------------------------

* Apply a cell derate of 1.05 late and 0.95 early to the fordyce_ec instance in the chip's timing
  session, or add 5% to every clock-to-output arc (0.40 ns on the slowest output at ss).
* Add 10 ps to every setup, hold and clock-to-output arc of the views, the check's tolerance, which
  covers the 8.8 ps seen.
* Take rst_n and mains_zc as asynchronous. A bound checked on the views must add the capture clock's
  insertion delay, 3.7 ns at ss.
* Balance the chip's clock tree against the flat latencies of ``doc/clocks.rst``, not against the
  views' clock tree attributes.

Unchecked
---------

* Inputs were compared at a 0 ns slew and outputs at the loads of the constraints only.
* The views cover func mode. No shift-mode view was written, so the scan ports in shift mode can be
  timed at the chip only with ``fordyce_ec_shift.sdc`` on the netlist.
* The views and the resolved constraints were read back in the layout tool only, not in another timer.
* The LEF abstract was compared with R12's and found equal, but not checked against the GDS.
* The rebuilt GDS differs from R12's in the date fields of its library and cell records alone
  (1 and 719 records).

The views of R14
----------------

``make signoff`` at the release commit built the views of R14 from its own layout and ran the checks.
All 464 synchronous arcs agree with flat timing within 10 ps at every corner; the largest difference is
+9.3 ps (clock-to-output of bb_smp_data[13] at ss)::

    VIEW CHECK PASS ss: 464 arcs within 0.010 ns of flat timing
    VIEW CHECK PASS tt: 464 arcs within 0.010 ns of flat timing
    VIEW CHECK PASS ff: 464 arcs within 0.010 ns of flat timing

Since the timing exceptions were narrowed (``runs/exceptions.rst``), rst_n and mains_zc are bounded
only to their synchronizers' first stages. Flat timing has these bounds, and a view cannot carry them,
so the check reports them and does not judge them (``VIEW NOTE ... the view carries no arc``). Before
that change the check had failed on them in R13.
