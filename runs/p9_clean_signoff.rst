P9: make signoff from a clean checkout, both revisions
======================================================

P9 is ``make signoff`` in a fresh clone with an empty build folder: the base revision from
synthesis to GDS with the closure ECO, the second stepping on its routed database, and the
full ``signoff run`` and the own scripts on both. It started at 08:48 at commit 21f2010.
Three fixes were taken into its checkout while it ran, each before the stage that reads it
and each to a script that no earlier stage reads:

.. list-table::
   :header-rows: 1

   * - taken before
     - commit
     - change
   * - the first placement repair (3_4)
     - cdf9b29
     - global-route hook order after the diodes, removal of the 350 unloaded buffers
   * - the clock tree (restarted there at 09:46)
     - c246aee
     - registers on branch nets get leaves of their own
   * - the closure ECO
     - 764dbfd
     - only cells with their old master are locked around legalization
   * - the second stepping
     - 95755cc
     - the ECO scripts count every changed net as rerouted

So every stage ran with the scripts of 95755cc, except the closure ECO, which ran with
764dbfd's ``flow/eco.tcl`` (its printed count of rerouted nets is 0; the count below comes
from comparing the databases before and after it). ``make signoff`` ended at 13:50, 5 hours after the start, on 8 threads beside the P8 build on
another 8, with the second stepping's sign-off complete and the base's stopped by the machine
(see Sign-off).

Base revision
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan
     - 3 min
     - 63,709 cells with 8 macros
   * - global placement with the stitch
     - 40 min
     - chains 828 x5, 827 x2, 374; ends -0.32 to +0.09 ns from the mean when routed
   * - repair, legalization, clock tree
     - 12 min
     - 259 SRAM inputs buffered; 3 registers moved off branch nets
   * - global route with repairs
     - 18 min
     - overflow 0; antennas 840 to 0; 583 slew misses (30% margin) to 8; setup +0.057 ns, hold
       +0.09 ns (estimate)
   * - detailed route
     - 69 min
     - 32,332 violations after the first pass, 0 at the end
   * - closure ECO
     - 36 min
     - extracted: setup -0.033 to +0.005 ns, 56 to 23 slew misses; 12 cells added, 99 moved, 175
       resized; 859 of 69,122 nets rerouted (1.24%)
   * - fill, report, GDS
     - 8 min
     -

The closure ECO went over its goal of 1% of the nets. The 175 resized cells and the 99 that
legalization moved bring their nets with them.

Second stepping
---------------

.. code-block:: text

   second stepping before: setup -0.023 ns, hold 0.094 ns, 8 slew and 1 capacitance misses
   second stepping edited: setup -0.023 ns, hold 0.094 ns, 12 slew and 2 capacitance misses
   [INFO ANT-0002] Found 2 net violations.
   second stepping: cells_added 5, cells_moved 0, cells_resized 0, nets rerouted 15

Five gates were added, no base cell moved and 15 nets were routed again, in 14 minutes. The
two antenna nets and the new slew misses are the held CRC bit's 769 um net from the
scheduler to the write gate, and the ``word_index[0]`` net that now reaches the skip-flag
gates.

Sign-off
--------

The two sign-off runs went side by side, as ``make signoff`` starts them, while a trial of
the second stepping's script ran on P8's database. At 13:00 the machine ran out of memory and
the kernel stopped the base revision's run (``Out of memory: Killed process 644 (python3)``,
11.6 GB). By then it had judged every check but drc, lvs, routing, ir, goals and record, and
those six ran again on their own (``signoff run signoff/limonite.toml --only
drc,lvs,routing,ir,goals,record``, out folder ``build/signoff/full_rest``). The second
stepping's run was not affected. ``make signoff`` now runs the two one after the other.

.. list-table::
   :header-rows: 1

   * - figure
     - base revision
     - second stepping
   * - setup, ss, worst
     - +0.005 ns
     - +0.005 ns
   * - hold, worst (ff)
     - +0.086 ns
     - +0.086 ns
   * - IR drop, VDD and VSS
     - 0.05% and 0.04% (estimate)
     - 0.05% and 0.04% (estimate)

See the README for the table of targets against results. The checks that failed:

.. code-block:: text

   base  FAIL  electrical  slew/func/ss_100C_1v60: 47 pins over; worst u_slot_ring/wire14487/A 3.046 ns (at most 0.75)
   base  FAIL  electrical  capacitance/func/ss_100C_1v60: 4 pins over; worst u_slot_ring/wire14916/X 164.7 fF (at most 81.49)
   eco   FAIL  antenna     ctx_subtract[97] on met2 at eco_write_gate/B (ratio 446.53, at most 400.00),
                           u_result_output/word_index[0] on met3 at eco_word_zero_low/A (ratio 429.48, at most 400.00)
   eco   FAIL  electrical  capacitance: u_scheduler/ctx_subtract[97]$_DFFE_PP_/Q 213.7 fF (at most 107.1), and the base's misses
   eco   FAIL  frozen      frozen.except names that match no change: FILLER_*

The base revision's hold, antenna, port-buffer and clock-slew misses of P6 are gone (their
pending rows failed as stale, and are removed). Its last six checks, run again alone, passed:
drc (54 minutes), lvs, routing and ir; goals could not be judged there without the bench's
figures, and passed in the recording run below.

Causes and what follows
-----------------------

The base's worst slew comes from the closure ECO itself. ``repair_design`` ran on the
parasitics read from the extraction, which only the old nets have. It put a ``clkbuf_1``
(``wire14916``) beside the SRAM read register and let it drive 450 um to the existing
``buf_12`` repeater, and it put another (``load_slew14915``) 450 um from its load, both rated
on nets whose new wires it could not see. A second repair pass on placement parasitics after
the first would see those nets. That change has not been run yet.

After this run ``eco/second_stepping.tcl`` gives a new input whose driver stands more than
150 um away a buffer beside the driver, which takes the held bit's 769 um net off the
scheduler's flop. On the P8 database that version added the buffer and left no new slew or
capacitance miss in its own estimate, but it has not run on P9's database. The antenna nets
stay open: a diode beside each new gate, placed with the base cells locked and routed again,
took them from 2 to 1 and no further in three rounds of detailed routing (63 minutes), so
that loop was taken out again and the script reports such nets.

Figures on record
-----------------

After the run, ``signoff run ... --record`` ran on each revision's P9 database with every
check but drc, lvs and mutants, and wrote ``runs/signoff.csv``. In the second stepping's
recording run, frozen passed (6 of 6 items) with the fill-cell exception taken out of its
configuration, and only antenna and electrical stayed open, both on the pending list.
