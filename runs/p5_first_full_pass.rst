P5: first full pass to GDS and sign-off
=======================================

P5 took the design from synthesis to GDS with the scan chains stitched after the first,
pin-less global placement (commit 792cd23 with the functional SDC of d643a43). It routed
clean, and the first complete ``signoff run`` on it showed what the flow still missed.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - other
   * - clock tree and repair
     - -0.21 (``scan_out[4]``)
     - -0.33 (``scan_in`` into a first SCD pin)
     - clock-gate enables at 0.95 ns of slew
   * - global route and repair
     - -0.35
     - -0.48
     - no overflow, 242 diodes, 6 nets with antenna violations left
   * - detailed route
     - -0.14
     -
     - 0 DRC markers, 2,919,051 um of wire, 2 antenna nets left

Setup and hold above are the flow's, with ``scan_enable`` free.

The worst paths were all chain ends. The chains were stitched before the last global
placement, which then moved their first and last flops up to 2.8 mm away from the pins
that the pin placer had set beside them, and the read registers moved to their SRAM pins
after the stitch. With a 10 ns port budget at 82 MHz, a chain end has under 2 ns for the
wire to its pin:

.. code-block:: text

   Startpoint: u_result_output/u_result_store/port1_read_data[22]$_DFF_P_
   Endpoint: scan_out[4] (output port clocked by clk)
      0.871    5.195 ^ .../port1_read_data[22]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
      0.344    5.539 ^ wire15721/X (sky130_fd_sc_hd__buf_12)
      0.366    5.904 ^ wire15720/X (sky130_fd_sc_hd__buf_16)
                                    -0.112   slack (VIOLATED)

Sign-off on P5 (``signoff run signoff/limonite.toml -j 6``) passed lock, design, bench,
size, coverage, structure, equivalence, crossings, grid, gate-level simulation, parasitics,
corners, macros, power, RTL, exceptions, constraints, SDC, mutants, routing, IR drop and LVS.
It failed:

- slack: hold at every corner, 2 or 3 endpoints, worst -0.44 ns at ss, all from a
  ``scan_in`` port into a first flop's SCD pin;
- electrical: 775 pins over the 0.75 ns slew limit at ss, most of them antenna diodes that
  the global-route repair added after the last slew repair (worst 1.29 ns on
  ``reg_addr[3]``, which carries 11 diodes), then output ports and SRAM address pins;
- antenna: one net into an SRAM address pin (``u_slot_buffer_0/u_sram/addr0[2]``);
- clocks: port-register skew 0.62 ns against 0.5 (a chain end clocked 0.62 ns before the
  mean), and 9 register clock pins at 396 ps of slew at tt against 150 ps, on a flop that
  the tree hung 500 um from its leaf.

What followed: the chains are now stitched on the final global placement, with each port
placed beside its chain's end (commit d71a3e3), slew is repaired after the clock tree, and
an ECO stage on the routed design (``flow/eco.tcl``) repairs slew, capacitance and hold
against extracted wires, buffers the ``scan_in`` ports and repairs the last antennas. The
ECO was tried on the P5 database first. Its first version extracted parasitics in the
session that then routed, which broke the router's patches (``DRT-1010 Unsupported
non-orthogonal wire``), so extraction now runs in a session of its own.
