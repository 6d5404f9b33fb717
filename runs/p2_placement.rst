P2 and P3: first placements
===========================

P2 placed the synthesized design with the placer's routability mode on. Global placement
took 22 minutes, and its congestion estimate fell from 1.32 to 1.13 without reaching its
target. A trial global route of that placement on met1 to met4 with the stock adjustment
ended with no overflow and 11.9% usage (met1 15.9%, met4 5.4%). The routability passes were
therefore costing time for nothing, and P3 turned them off (``GPL_ROUTABILITY_DRIVEN = 0``).

P2 also showed the SRAM read-data pins over their 28 fF output limit by about 0.17 pF, since
the placer put the read registers among their loads. The plan puts every read-data register
at its pin, so P3 moves each one (299 registers and buffers) to its SRAM pin after global
placement. The partial blockage that was to keep 20% free area at the slot buffers' port-0
controls was dropped: the detailed placer treated it as a hard blockage and failed
(``DPL-0033``, taps off their rows). The floorplan check holds that area to 80% use instead.

P3, timing-driven only, took 14 minutes:

.. code-block:: text

   [INFO GPL-1013] Total timing-driven delta area: 39914.48 (+8.59%)
   Design area 2606391 um^2 45% utilization.
   Placed checks passed: constraints, macros and supplies
   global place report_worst_slack
   worst slack max 0.34
   clk period_min = 11.86 fmax = 84.33

Setup is met at the slow corner with 0.34 ns to spare, before scan flops (about 0.2 ns a
path) and the clock tree. The worst paths are ``scan_enable`` into the clock gates' test pins
(10 ns budget) and the detector's correlation read multiplexer (+2.99 ns). The ACS
recursion took 6.6 ns of the 12.195 ns period in an earlier placement. Hold at the fast
corner is +0.08 ns with ideal clocks.

Not yet checked at this stage: timing with scan flops, the clock tree, real global routing
congestion at the channel mouths, and the SRAM pin slew (worst 0.761 ns against the SDC's
0.75 ns at ``u_slot_ring/u_slot_buffer_3/u_sram/din0[8]``).

The placement picture ``limonite_placed.png`` is made by ``scripts/layout_picture.tcl`` and
``scripts/layout_picture.py`` from ``3_3_place_gp.odb``.
