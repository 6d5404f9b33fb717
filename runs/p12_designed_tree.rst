P12: the designed clock tree on the gated design, with spare gates
=================================================================

P12 took P11's global placement of the gated RTL through the repair stage with the spare
gates, and then through the clock tree that the plan now designs (Clock trees): a trunk of
balanced cuts from the west pin, leaves of ``clkbuf_8`` sized by load, and every tap and gate
fed from the trunk net that brings its registers to the mean. The tree had been developed on
release 1.0's placement, where it has four gates. P12 is its first run with 49 gates.

Spare gates
-----------

``flow/spares.tcl`` placed 74 clusters (814 gates and 74 tie cells, 6,111 um2) after the
repair hook's sweep, and they kept their cells, places and ``dont_touch`` through the repair,
the legalization and the tree. On release 1.0's placement the same hook cost 295 um of
legalization displacement (140,882 against 140,587 um) and nothing measurable at the tree.

Two stops on the way
--------------------

.. code-block:: text

   [ERROR CTS-0056] Error when finding -clk_nets in DB.
   Error: cts.tcl, 90 invalid command name "NULL"

The tree builder looks its ``-clk_nets`` up as timing paths, where the escaped brackets of the
counters' generate blocks (``u_scheduler/g_counter\[0\].count_clk``) do not resolve; such gated
nets are now renamed before the build. The balancing step then named a counter gate's delay
buffers after the gate, and matched them again with the brackets acting as a pattern, so its
second pass created a name that was already taken. Delay buffers now take a plain-character
stem of the gate's name, and a taken name stops the hook with a message.

The tree
--------

.. code-block:: text

   Clock trunk clk: 1994 sinks in 8 taps of 249, 3 levels, 1093 um from the root to each tap
   Clock gates off the tree: 33
   Leaves over 70.0 fF, split in round 1: 57
   [INFO RSZ-0032] Inserted 762 hold buffers.
   tree clk        768 buffers, 47 clock gates,  5820 sinks, widest net drives 39
   insertion clk      slow   5806 registers, 4.493 to 6.484 ns, mean 5.680 ns, skew 1.991 ns
   insertion clk      fast   5806 registers, 1.781 to 2.539 ns, mean 2.239 ns, skew 0.758 ns

.. list-table::
   :header-rows: 1

   * - figure at the tree stage
     - release 1.0's tree on 1.0
     - designed tree on 1.0
     - P11, stock tree, gated
     - P12, designed tree, gated
   * - ``clk`` tree cells
     - 1,260
     - 606
     - 1,269
     - 768
   * - ``clk`` arrival at ss
     - 3.69 to 4.34 ns
     - 4.35 to 5.14 ns
     - 4.09 to 5.43 ns
     - 4.49 to 6.48 ns
   * - spread at ss, ff
     - 0.65, 0.27 ns
     - 0.80, 0.33 ns
     - 1.34, 0.52 ns
     - 1.99, 0.76 ns
   * - clock power at tt, no workload activity
     - 22.1 mW
     - 12.6 mW
     - not read
     - not read
   * - hold buffers in the tree's repair
     - 76
     - 71 to 106
     - not read
     - 762
   * - setup, hold after the repair
     - +0.06, +0.10 ns
     - +0.07, +0.05 ns
     - -0.22, -0.05 ns
     - +0.02, +0.03 ns

Release 1.0's columns come from its database rebuilt at the release commit. The designed tree
halves the tree's cells and its clock power on release 1.0's placement, at a spread a little
above the stock tree's. With 49 gates it does not hold the spread: only 1,994 of the 5,806
registers are left on the free tree, and the subtrees that the builder grows below the gates
spread over much of the core. The scheduler's stage-move gate alone clocks 807 registers in
every unit that reads a context, and the picture ``p12_clock_tree.png`` shows gates in the
spine feeding read registers beyond the macro rows. After balancing, the subtrees' mean
arrivals lay from -0.47 to +0.65 ns around the free registers' mean, and the spread inside the
larger subtrees adds to that. Three SRAM clock pins came out 0.50 to 0.64 ns off the mean,
and the repair needed ten times the hold buffers.

The cause to work on next is the gated subtrees, not the trunk: a gate whose registers lie
far apart needs copies near each group, or a trunk of its own, before it can be balanced as
a whole. A trial on P12's placement (P13) cut each gate's registers at the median until every
group fitted in 300 um and gave each further group a copy of the gate with the same enable
and test enable, placed at the group's centroid: 48 copies, 20 of them for the stage-move
gate's 807 registers and 13 for the slot-start gate's 114. Its tree built, but the balancing
step then stopped at the end of its first pass (``invalid command name "NULL"``, a database
object that was not found), so the trial is not kept and gave no figures. The trials of run
P14 found a fault in that step that fits the stop, though the stop itself was not traced to
it: the step for gates that the tree builder copies took every gate whose clock pin was still
off the tree for such a copy, and all gates are off the tree until they are fed, so each of
P13's copies was listed a second time under its sibling and moved twice in a pass. With the
fault mended, the step runs through (P14).

Global route
------------

P12's global route on this tree had no overflow (17.5% of the resources used) and read
-0.050 ns of setup after its slew repair. Its late setup repair then sized
``scan_in_buffer_3`` up to a ``buf_12`` in place, over a tap cell, and the stage stopped at
its placement check:

.. code-block:: text

   scan_in_buffer_3 (sky130_fd_sc_hd__buf_12) overlaps TAP_TAPCELL_ROW_2_378 (sky130_fd_sc_hd__tapvpwrvgnd_1)
   [ERROR DPL-0033] detailed placement checks failed.

The hook took a footprint match for a size match, but the kit's buffers share one footprint
across their widths. The hook now legalizes after that repair, inside the incremental route;
that fix has not run yet. The next run starts from the tree again.
