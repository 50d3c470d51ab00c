R03: latency padding with cloned root muxes
===========================================

The first balancing run padded each tree behind its root mux, yet shift-mode hold got worse and
electrical checks failed.

.. code-block:: text

   fail hold/shift/ss_100C_1v60: -1.3551 ns ... 115 of 11714 endpoints miss
   fail slew/shift/ss_100C_1v60: 12 pins over; worst rebuffer3655/A 1.378 ns (at most 1)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: afe_tx_strobe

The clock report showed 117 of the 331 aon registers at 2.1 ns while the rest were at 4.2 ns. The tree
builder had copied the aon mux (``clone_1_u_aon_clock_mux_u_cell``), and the padding sat behind the
original alone. Setup repair had also removed the input buffer of ``afe_tx_strobe``.

We now build the trees with gate clones turned off, so that each tree keeps one root mux, and run every
timing repair without buffer removal. The next run met all 45 slack items.
