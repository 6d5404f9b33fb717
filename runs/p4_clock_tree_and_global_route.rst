P4: clock tree and global routing before scan stitching
=======================================================

P4 took the P3 placement through legalization, the clock tree and global routing, with the
scan flops in place but the chains not yet stitched (commits f8db487, 2b0ee70 and cd4f30b).
Its logs were not kept, so the figures below are the ones read from the reports at the time.

Legal placement first showed the slew repair failing around the ACS array: the fence kept
the repair buffers of the array's outputs inside the region, away from their loads, and the
worst slew was 1.71 ns over the 0.75 ns limit. The fence only has to group the array during
global placement, so it is now released after it, and ``scan_mode`` gets a buffer at its
pin. The worst slew then came to 0.005 ns over the limit, with WNS +0.32 ns and hold
+0.08 ns.

The stock tree builder puts the eight SRAM clock pins on a macro tree of their own, which
clocks them well ahead of the registers that exchange data with them. We take each SRAM
clock pin off its net before the tree and hang it on the leaf net of a register on the same
port afterwards, with a buffer for each pin. The constraints are then read again with
``::clock_tree_built`` set, so the port budgets count from the mean arrival, and setup and
hold are repaired at both corners.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - hold (ns)
     - overflow
     - other
   * - legal placement, fence held
     - +0.32
     - +0.08
     -
     - worst slew 1.71 ns over the limit
   * - legal placement, fence released
     - +0.32
     - +0.08
     -
     - worst slew 0.005 ns over
   * - clock tree and repair
     - -1.60
     - +0.10
     -
     - only the four clock gates' test enables miss
   * - global route and repair
     - -1.76
     - +0.10
     - 0 (met1 20%, met4 9% used)
     - 12 nets with antenna violations left for detailed routing

The only setup misses are from ``scan_enable`` to the clock gates' test enables, whose
latches are clocked near the root, against the port's 10 ns budget at the core period. No
sign-off mode has that check: the functional mode holds ``scan_enable`` low and scan shift
runs at 20 MHz. The functional SDC now holds ``scan_enable`` at 0, and the flow reads it
through ``constraints/flow.sdc``, which leaves the pin free for hold repair on the chain
hops and removes only its setup check at the core period.

Not checked in P4: detailed routing, the stitched chains and sign-off.
