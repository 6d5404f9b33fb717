P6: second pass, chains stitched on the final placement
=======================================================

P6 rebuilt the design from global placement with the chains stitched on the final global
placement and each scan port placed beside its chain's end (commit d71a3e3), and with slew
repair after the clock tree. It was routed to GDS without the ECO stage, and sign-off ran
in full on that database (``signoff run signoff/limonite.toml -j 4 -D results=...``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - other
   * - clock tree and repair
     - +0.06
     - -0.48 (``scan_in`` into an SRAM read register's SCD)
     -
   * - global route and repair
     - +0.14
     - -0.58
     - no overflow (met1 21.8%, met4 10.4% used), 429 diodes
   * - detailed route
     - +0.26 (final report)
     -
     - 0 DRC markers, 2,606,708 um of wire (11% less than P5), 2 antenna nets left after
       five repair rounds

The shorter chains took 312 mm of wire out of the design, and every chain-end path that
failed setup in P5 now meets it. Hold repair could not mend the three chains whose first
flop is an SRAM read register. Those registers hang on the leaf that drives their SRAM's
clock pin and arrive up to 0.8 ns after the mean arrival that the port budget counts from,
and the stitched ``scan_in`` port drove the SCD pin with no buffer for the repair to work
behind:

.. code-block:: text

   Startpoint: scan_in[3] (input port clocked by clk)
   Endpoint: u_slot_ring/u_slot_buffer_3/port1_read_data[17]$_DFF_P_
      3.326    3.326   clock network delay (propagated)
      0.042    3.368 ^ scan_in[3] (in)
      4.030    4.030   clock network delay (propagated)
                                    -0.497   slack (VIOLATED)

Sign-off on P6 failed hold (3 endpoints, -0.553 ns at ss), slew (472 pins over 0.75 ns at ss,
most behind the antenna diodes, worst 1.075 ns on an SRAM data pin), port buffers (the seven
``scan_in`` ports), antennas (2 nets into SRAM data pins) and clock slew (one pin at 169 ps
at tt). Port-register skew, which failed in P5, passes. The ECO stage (P7) answers the first
four.

The run's failing checks and verdict (25 checks passed, DRC and LVS among them):

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 367 s
   FAIL  electrical   16 of 19 items passed, 405 s
   FAIL  slack        39 of 45 items passed, 407 s
   FAIL  clocks       14 of 16 items passed, 676 s
   SIGNOFF FAIL limonite (not signed off): 25 passed; failed: antenna, slack, clocks,
     electrical, record; not applicable: frozen, rebuilt, levels, faults

The record check failed because no run with ``--record`` had written ``runs/signoff.csv``.
