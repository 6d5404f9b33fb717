P8: closure flow, fixes at the cause
====================================

P8 is the build in ``build/flow`` on which the fixes for P6's misses were tried, class by
class, and judged at placement, the clock tree and global routing before detailed routing.
It was routed once to GDS stage 5 with the first tree, and its routed database served to try
the closure ECO and the second stepping's ECO script. The signed-off run is P9, the same
scripts from a clean checkout.

What changed, and where
-----------------------

.. list-table::
   :header-rows: 1

   * - miss in P6
     - cause
     - fix
   * - hold from ``scan_in``, -0.553 ns at ss
     - chains began on SRAM read registers, whose leaf also carried the SRAM clock pin and
       arrived up to 0.8 ns after the mean; the port drove SCD with no buffer
     - no chain ends within 150 um of an SRAM clock pin or on an SRAM pin's register; a
       buffer behind every ``scan_in`` port (``flow/scan_stitch.tcl``); each SRAM clock pin
       on a leaf of its own (``flow/cts_repair.tcl``)
   * - slew, 472 pins over 0.75 ns on extracted wires
     - antenna diodes came after the last slew repair, which ran without margin; the
       survivor memories' din nets ran across the spine from the ACS array
     - antennas first in the global-route hook, then slew and capacitance repair with 30% and
       20% margins (``flow/route_repair.tcl``); a buffer in front of every SRAM input whose
       driver stands over 60 um away (``flow/resize.tcl``)
   * - antenna, 2 nets into SRAM din on met4
     - 1.5 mm of met4 ending on the SRAM's gate area
     - the same SRAM input buffers: the wire into the macro is a few microns, and the long net
       ends on a cell gate that the repair knows
   * - clock slew, one pin at 169 ps at tt; SRAM clock pin 0.505 ns late
     - registers hung on branch nets of the tree, and SRAM pins on register leaves
     - registers on branch nets and SRAM clock pins get leaves of their own beside them
   * - port buffers, 7 ``scan_in`` ports
     - the chains are stitched after the stock port buffering
     - the stitcher's port buffers

Lines from the tool
-------------------

The stitcher now prints where each chain starts and ends, and how far it moved the end:

.. code-block:: text

   scan_stitch: chain 1 starts on u_slot_ring/port0_write\[2\]$_DFF_PN0_ (position 2 before) ...
   scan_stitch: chain 6 starts on .../g_unit\[11\].u_unit/metric_high\[6\]$_SDFFE_PP0P_ (position 22 before) ...
   SRAM inputs buffered at their pins: 259, farthest driver 943 um away

The first two global-route runs stopped in the hook after the diodes:

.. code-block:: text

   [INFO GRT-0012] Found 0 antenna violations.
   [ERROR EST-0104] inconsistent parasitics state

Re-estimating the global-route parasitics did not clear it, and estimating from placement
and then from global routing let the repair run but left its new buffers without pin
geometry for the incremental router (``GRT-0029``, tried in a separate session). The repair
after the diodes therefore runs on placement parasitics inside an incremental route, which
then routes every net that it touched. The third run passed:

.. code-block:: text

   [INFO GRT-0012] Found 840 antenna violations.     (first of 5 passes, 30% ratio margin)
   [INFO GRT-0012] Found 3 antenna violations.       (last pass)
   [INFO RSZ-0034] Found 581 slew violations.        (30% margin, after the diodes)
   [INFO RSZ-0039] Resized 538 instances.
   [INFO RSZ-0038] Inserted 57 buffers in 44 nets.
   [INFO GRT-0012] Found 0 antenna violations.
   Setup slack after slew repair: 0.069 ns

The stitch had left 350 buffers driving nothing (the tie net's buffer tree and the stock
``scan_in`` buffers). They are removed before repair now.

Clock tree
----------

From ``scripts/clock_report.tcl`` on the database after the tree, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - P6 (routed)
     - P8 (after the tree)
   * - ``clk`` arrivals at ss
     - 3.00 to 4.00 ns
     - 3.45 to 4.26 ns, mean 3.89 ns (5% to 95%: 3.75 to 4.13 ns)
   * - ``clk`` arrivals at ff
     - 1.22 to 1.64 ns
     - 1.40 to 1.72 ns
   * - ``reg_clk`` arrivals at ss
     - spread 0.18 ns
     - 1.50 to 1.74 ns
   * - SRAM clock pins against the mean, ss
     - up to +0.505 ns
     - -0.16 to +0.32 ns
   * - chain ends against the mean, ss
     - first flops up to +0.8 ns
     - -0.44 to +0.14 ns

The earliest ``clk`` register (3.45 ns) and the register with 0.26 ns of clock slew at tt
(``u_register_file`` data_in[10], on a 650 um branch) were two of three registers that the
tree builder had hung on branch nets. The hook gives them leaves of their own since this run
(P9 carries it). The gated branches sit inside the ungated spread (3.73 to 3.92 ns).

Detailed routing and the estimate's gap
---------------------------------------

Detailed routing took 75 minutes on 8 threads with the antenna loops (32,428 violations
after the first pass, 2,659 after the fourth, none at the end; 40, then 3, then no antenna
net). The flow's own extraction of the routed design then read against the global-route
estimate:

.. list-table::
   :header-rows: 1

   * - figure
     - global route (estimate)
     - routed (flow extraction)
   * - setup, ss
     - +0.069 ns
     - -0.027 ns
   * - hold, ff
     - +0.09 ns
     - +0.074 ns
   * - slew misses
     - 14 pins (0.78 ns)
     - 40 pins

The 30% slew margin left 40 misses, so the margins stay, and the closure ECO on extracted
wires repairs what is left with 20% margins, the gap seen here.

Closure ECO trial
-----------------

The first trial locked every old cell around legalization, resized ones too, and
``check_placement`` then found 99 overlaps. Only cells that keep their master are locked now.
