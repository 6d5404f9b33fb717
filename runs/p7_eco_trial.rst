P7: ECO trial on the routed design
==================================

P7 ran the ECO stage (``flow/eco.tcl``, now ``make eco``) on the routed P6 database. It reads
parasitics extracted in a session of its own, buffers the ``scan_in`` ports, repairs slew and
capacitance with a 20% margin and hold with a 0.1 ns margin, puts a delay cell after
``scan_in`` where a chain starts on a late SRAM read register, repairs antennas once and
routes the changed nets again.

.. code-block:: text

   eco before: setup 0.279 ns, hold -0.502 ns, 306 slew and 0 capacitance misses
   eco: delay cell on scan_in[0] before .../port1_read_data\[16\]$_DFF_P_/SCD, hold slack -0.348 ns, setup slack 1.004 ns
   eco: delay cell on scan_in[2] before .../port1_read_data\[4\]$_DFF_P_/SCD, hold slack -0.298 ns, setup slack 0.943 ns
   eco: delay cell on scan_in[3] before .../port1_read_data\[17\]$_DFF_P_/SCD, hold slack -0.353 ns, setup slack 1.000 ns
   eco repaired: setup 0.160 ns, hold -0.112 ns, 8 slew and 0 capacitance misses
   eco: 1604 nets changed, 8290 cells on them, 35671 nets to route again

The first tries showed two router traps. Extraction in the routing session broke the
router's patches (``DRT-1010``), and with only the changed nets unrouted the router stopped
on a pin that a neighbour's wires blocked (``DRT-1231``). Routing again every net of every
cell within 3 um of a cell on a changed net got past both, and detailed routing ended with
no DRC marker, but it rerouted half the design.

Sign-off on P7, run without drc and mutants (``--only``, listed in the run's log), against
the full run on P6:

.. list-table::
   :header-rows: 1

   * - check
     - P6
     - P7
   * - setup, ss
     - +0.239 ns
     - -0.340 ns, 3 ``scan_in`` paths into the survivor memories' read registers
   * - hold, ss
     - -0.553 ns, 3 endpoints
     - -0.053 ns, 2 endpoints
   * - slew over 0.75 ns, ss
     - 472 pins, worst 1.075 ns
     - 159 pins, worst 3.205 ns on an SRAM address pin
   * - capacitance
     - met
     - 11 pins over at ss
   * - port buffers
     - 7 ``scan_in`` ports
     - met
   * - antenna nets
     - 2
     - 14

The repairs worked where they acted, but the reroute of 35,671 nets undid more than they
gained: new long wires behind the slew buffers and new antenna violations. The final stage
therefore still takes the P6 database, and ``make eco`` writes ``5_4_eco.odb`` beside it.
The next attempt should keep the neighbours' wires and instead give the router access by
moving the new cells off blocked pins, and should repair antennas after detailed routing.
