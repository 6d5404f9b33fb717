Run P19: the base laid out again with the two port mends, and the second stepping on it
=======================================================================================

Question: do the mended traceback (no CRC pass on the all-zero word) and the register
side's settings synchronizer, reset with the core, lay out and sign off, with the second
stepping's unchanged script on the new base?

Setup. A worktree at commit a2255d8 (the RTL mend) with an empty build folder ran
``make final`` on 12 threads from 06:38 to 10:14 (3 h 36 min). Its checkout then moved to
e79ea0b, which adds the bench's new cases, documents and the sign-off configuration's new
reset crossing and changes no flow input (rtl/, constraints/, flow/, scripts/, eco/ and the
Makefile are the same), and ``make signoff`` (without ``--record``) ran from 10:14 to 11:42
for both revisions. The lock was compared in the function checks of the main checkout.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - P19
   * - global placement
     - 34 min; chain heads 0, 2, 3 and 6 within 96 um of their pins
   * - clock tree (hook)
     - 34 min; 75 subtrees -0.17 to +0.32 ns from the target; SRAM pins up to +0.78 ns
       (slot buffer 0 port 1) and +0.69 ns (soft buffer port 1) from the mean
   * - global route
     - 21 min; overflow 0; setup -0.00 ns, hold -0.44 ns (estimate, before the ECO)
   * - detailed route and fill
     - 43 min
   * - closure ECO
     - 3 rounds, no fault; 32 cells added, 25 moved, 56 resized, 230 of 71,218 nets
       rerouted (0.32%); extracted hold left at -0.24 ns on ``scan_in`` into chain heads,
       "with too little setup slack for a delay cell"

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - second stepping
   * - verdict
     - 27 passed; slack and record fail
     - 28 passed; slack and record fail
   * - setup at ss
     - +0.224 ns
     - +0.224 ns
   * - hold
     - -0.311 ns at ss, -0.184 ns at ff, ``scan_in[0]`` into
       ``u_slot_buffer_2/port1_read_data[17]`` (SCD), 4 to 7 endpoints, all ``scan_in``
     - the same, -0.311 ns
   * - electrical
     - pass (P16: 20 clock pins over at ss)
     - pass
   * - power (estimate)
     - 83.3 mW (clock 12.2, macros 48.1)
     - 83.2 mW
   * - drc, lvs, equiv, crossings, gatesim, bench
     - pass
     - pass; frozen pass, 15 cells added and 0 moved by sign-off's count (25 with the
       10 antenna diodes, by the script's), 25 nets rerouted
   * - record
     - fails: the figures moved on purpose since release 1.0
     - the same

Own checks: the floorplan check passes on the placed and routed base; the scan shift
simulation of both final netlists passes, all eight chains; the four-state runs on the RTL
pass; the clock report fails ``sram_clock_pins`` on both revisions (routed, at ss:
result store port 1 -0.639 ns, soft buffer port 0 -0.503 ns and port 1 +0.818 ns from the
registers' mean, against 0.5 ns). Routed ``clk`` 4.96 to 6.27 ns at ss (spread 1.31),
1.96 to 2.35 ns at ff; 1,652 tree buffers and 78 gates. Register to register on ``clk``:
setup +2.084 ns, hold +0.072 ns.

The hold miss is new with the chain ends of the plan's Scan section, whose first full run
this is: the heads now stand under 100 um from their ``scan_in`` pins, so the short wire
that cured P16's setup miss (-0.107 ns, heads 411 to 968 um away) leaves hold short, and
the ECO's hold repair finds no setup room on the same port for a delay cell. It, the SRAM
pins and the record stand in signoff/pending. They belong to the clock and scan work of
release 1.1 and were not worked on in this run.

Excerpts: ``p19_excerpts/`` (sign-off verdicts of both revisions, worst path of each
group, clock report). Picture of the routed base: ``p19_routed.png``.

.. image:: p19_routed.png
