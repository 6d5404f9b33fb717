Runs
====

Every flow run that decided something, newest last. Timing is at the slow corner
(ss_100C_1v60, max RC estimate) for setup and the fast corner (ff_n40C_1v95) for hold, with
0.37 ns and 0.05 ns of uncertainty and the 5% derates. Figures that pass through the SRAMs
rest on their typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - P1
     - synthesis
     -
     -
     -
     -
     -
     - 63,580 cells, 0.425 mm2 of cells
     - p1_first_synthesis.rst
   * - P2
     - global placement, routability-driven
     - not judged
     -
     -
     - estimate 1.13 (target missed)
     -
     - core 5.84 mm2
     - p2_placement.rst
   * - P3
     - global placement, timing-driven
     - +0.34
     - 0
     - +0.08
     - 0 (trial global route)
     -
     - 44.6% placed
     - p2_placement.rst
   * - P4
     - global route, chains not stitched
     - -1.76 (clock-gate test enables, a check no mode makes)
     -
     - +0.10
     - 0
     -
     - 45.3% used
     - p4_clock_tree_and_global_route.rst
   * - P5
     - GDS and full sign-off
     - sign-off +0.003 (``scan_out[4]``)
     - 0
     - sign-off -0.44 (``scan_in`` into SCD)
     - 0
     - 0 (router), drc PASS
     - 5.41e5 um2 of cells, 127 mW
     - p5_first_full_pass.rst
   * - P6
     - GDS and full sign-off, chains stitched on the final placement
     - sign-off +0.239
     - 0
     - sign-off -0.553 (3 ``scan_in`` endpoints)
     - 0
     - 0 (router), drc PASS
     - 46.2% of the core used
     - p6_second_pass.rst
   * - P7
     - ECO trial on P6, sign-off without drc
     - sign-off -0.340
     - -0.59
     - sign-off -0.053
     - 0
     - 0 (router)
     - 14 antenna nets
     - p7_eco_trial.rst
   * - P8
     - detailed route and closure ECO trials (``build/flow``)
     - flow extraction -0.027, +0.008 after the ECO
     - 0
     - +0.074 (flow extraction)
     - 0
     - 0 (router)
     - 46% of the core used
     - p8_closure_flow.rst
   * - P9
     - ``make signoff`` from a clean checkout, both revisions
     - sign-off +0.005 (both revisions)
     - 0
     - sign-off +0.086 (ff)
     - 0
     - 0 (router)
     - 46% of the core used
     - p9_clean_signoff.rst

   * - P10
     - ``make signoff`` from a clean checkout, closure ECO on sign-off's extraction
     - sign-off +0.008 (base), +0.009 (second stepping)
     - 0
     - sign-off +0.084 (ff, both revisions)
     - 0
     - 0 (sign-off)
     - 46.1% of the core used
     - p10_clean_signoff.rst

   * - P11
     - global route, gated RTL under release 1.0's stock tree
     - -0.44
     - -0.75
     - -0.29
     - 0
     -
     - 46.4% used; ``clk`` spread 1.34 ns at ss
     - p11_gating_stock_tree.rst
   * - P12
     - global route, designed tree on the gated RTL, spare gates; stopped at the placement
       check after the late setup repair
     - +0.02 after the tree's repair, -0.050 at global route
     - 0
     - +0.03 (762 hold buffers)
     - 0
     -
     - ``clk`` spread 1.99 ns at ss
     - p12_designed_tree.rst
   * - P14
     - from an empty build folder to the GDS: gate copies, subtrees fed by arrival, reach
       lines; closure ECO; sign-off checks but drc and lvs
     - -0.426 (``scan_in[0]`` into a gated register)
     - -0.449
     - +0.001
     - 0
     - not run to its end
     - 46.3% used routed; 81.7 mW (goal 110); electrical fails on 142 clock pins over
       0.75 ns at ss; ``clk`` spread 1.62 ns at ss
     - p14_gate_copies.rst
   * - P15
     - P14's placement, the tree with line delays scored and at most eight feeds on a net,
       to global route
     - -0.12 at global route
     - -0.24
     - +0.03
     - 0
     -
     - 27 clock pins over 0.75 ns at ss after the tree
     - p14_gate_copies.rst
   * - P16
     - from synthesis to the GDS on the frozen outline: clock drivers sized by slew, port
       registers behind gates, far registers on their own leaves; closure ECO of two rounds
       (the third stopped in the timer); ``make signoff`` without ``--record``
     - -0.107 (``scan_in[6]`` into a chain head)
     - -0.268
     - +0.001
     - 0
     - clean
     - 46.2% used routed; 83.8 mW (goal 110); 20 clock pins over 0.75 ns at ss, on one
       net; ``clk`` spread 1.07 ns at ss
     - p16_clock_slew.rst
   * - P17
     - P16's placement, SRAM pins fed again by measured arrival and feed lines scored at
       their measured delay, to global route
     - -0.23 at global route (``scan_in`` into a chain head)
     - -0.30
     - -0.09
     - 0
     -
     - SRAM pins within -0.22 to +0.30 ns of the mean at the tree stage
     - p16_clock_slew.rst
   * - P18
     - chain ends allowed on the SRAM read registers, to global placement with the
       floorplan check
     -
     -
     -
     -
     -
     - chain heads of chains 0, 2, 3 and 6 within 96 um of the edge; floorplan check passes
     - p16_clock_slew.rst
   * - P19
     - GDS and full sign-off of both revisions (port mends)
     - sign-off +0.224
     - 0
     - -0.311 (``scan_in[0]`` into a chain head)
     - 0
     - 0
     - 46.1% routed
     - p19_port_defects.rst

Release 1.0's database was rebuilt at its release commit for release 1.1's power reading,
with the same closure ECO rounds and sign-off figures as P10 (setup +0.008 ns, hold
+0.084 ns, 126.2 mW); the plan's power section and the README's register-to-register figure
come from it.

``signoff.csv`` holds the main figures of both revisions from P10's full sign-off runs
(``make signoff SIGNOFF_FLAGS=--record``). Sign-off's record check holds later runs to it.
