Run P16: clock drivers sized by slew, port registers behind gates, and the frozen outline
=========================================================================================

Question: do sizing the clock drivers by their net's slew at ss, cutting the builder's
heaviest nets, giving early port registers behind gates delay buffers and far free
registers leaves of their own clear the three checks that run P14 failed (electrical,
slack, clocks), on the frozen outline of release 1.0?

Setup. Main at the commit "Clock tree: drivers sized by their net's slew at ss ...", in the
main checkout's build folder, with the stamps rerunning every stage from synthesis (the
floorplan and scan hooks had changed). Synthesis to detailed placement ran on 9 threads,
the clock tree and every later stage on 12. The core is the frozen outline of
``FLOORPLAN_CORE_OUTLINE``: die 3,076.02 x 1,933.92 um, 45% utilization after detailed
placement.

Scan chain heads
----------------

The chain's first place now goes to the eligible flop nearest its pin edge. It helped
less than hoped: the heads stand 411 to 968 um from their edges (chain 0: 968 um; 956 um in
P14), since the SRAM read registers under the south macro row are not eligible and no
other flop stands nearer. At the tree stage the heads came out -0.09 to +0.20 ns from the
mean at ss, and the ends -0.20 to +0.38 ns.

The tree
--------

Figures from the hook's log and from ``scripts/clock_report.tcl`` on ``4_cts.odb`` with
placement parasitics (the clock report reads the routed parasitics only on the final
database).

.. list-table::
   :header-rows: 1

   * - step
     - P16
   * - drivers sized up on the builder's tree
     - 20, then 5 nets still over 0.45 ns at ``clkbuf_16`` cut in two (worst of them 0.68 ns
       before, 0.40 ns after)
   * - subtrees against the target, ss
     - 70 subtrees, -0.08 to +0.56 ns; three over +0.15 ns: the read-port-1 gates of the
       result store (32 registers, +0.56) and of the soft buffer (8, +0.53), and the third
       copy of the demapper's bank gate (97, +0.31)
   * - free registers over 150 um from their leaf driver
     - 12, each on a leaf of its own
   * - port registers on leaves of their own
     - 45, -0.08 to +0.30 ns from the mean
   * - drivers sized up once every feed hung on the tree
     - 5, none left over its limit
   * - ``clk`` insertion, ss / ff
     - 5.18 to 6.38 ns (spread 1.20) / 1.92 to 2.52 ns (spread 0.60)
   * - ``reg_clk`` spread, ss / ff
     - 0.13 / 0.07 ns
   * - SRAM clock pins against the mean, ss
     - -0.18 to +0.90 ns; four over 0.5 ns, each fed over a line of 640 to 1,000 um:
       result store port 1 +0.78, slot buffer 2 port 0 +0.79, slot buffer 3 port 1 +0.57,
       soft buffer port 1 +0.90
   * - clock buffers and gates
     - 1,745 buffers and 74 gates for 5,820 sinks
   * - after the hook's repair (placement parasitics)
     - setup -0.27 ns, hold -0.19 ns, 673 hold buffers
   * - stage time
     - 44 min 31 s

Trials of the SRAM pins and the reach lines
-------------------------------------------

The trials ran the hook on the tree builder's result on P16's placement (the builder run
again on 3 threads beside P16's routing, so its tree differs slightly from P16's), and read
the figures with placement parasitics, as above.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - what was seen
   * - T5
     - P16's steps, then each SRAM pin more than 0.1 ns off its aim is timed and fed again,
       twice, with its line counted at its own measured delay for each buffer, and with
       delay buffers where it is early
     - the lines measured 0.34 to 0.41 ns for each buffer, against the 0.25 ns that the
       scores counted; 10 pins were fed again in the first pass and 6 in the second; every
       SRAM pin within -0.24 to +0.18 ns of the mean at ss and -0.09 to +0.10 ns at ff
       (``scripts/clock_report.tcl``), against up to +0.90 ns in P16; subtrees -0.08 to
       +0.55 ns and port registers -0.10 to +0.28 ns, as in P16
   * - T6
     - T5, and the scores count each buffer of a reach line at the mean delay that the
       lines in front of the subtrees' roots gave in the pass before (0.25 ns in the first
       pass)
     - the lines measured 0.42 ns a buffer after the first pass and 0.39 ns in the last;
       subtrees -0.08 to +0.33 ns (T5: +0.55); 15 port registers on leaves of their own,
       -0.07 to +0.10 ns from the mean (T5: 42, up to +0.28); ``clk`` spread 1.06 ns at ss
       and 0.50 ns at ff (P16's tree: 1.20 and 0.60); SRAM pins -0.24 to +0.27 ns; chain
       ends within 0.35 ns; 662 hold buffers; after the hook's repair, setup -0.23 ns and
       hold -0.16 ns on placement parasitics

Global route and detailed routing (P16)
---------------------------------------

Global route: no overflow (17.6% of the routing resource used), setup -0.06 ns and hold
-0.16 ns on global-route parasitics after the stage's repairs, and one clock net over
0.75 ns at ss (0.78 ns): a reach line's net to the read-port-1 gate of slot buffer 1, which
carries 18 antenna diodes from the router's antenna repair. Four clock nets were over
0.6 ns, against 27 clock pins over 0.75 ns in P15 at the same stage. The stage took 15 min
38 s. Detailed routing and the fill cells took 49 min 54 s, with no violation left and 46
antenna diodes added.

The closure ECO's first round stopped on signal 11 in its hold step: it read a path end
after a timing query had freed it. The script now reads the ends out first (commit
"Closure ECO reads its hold endpoints out before it times their pins"), and the ECO ran
again from the fill-cell database. Its third round then stopped while the timer, on 12
threads, seeded the arrivals of the port budgets' reference pins (ORD-2018); the same
database timed cleanly on one thread, so the ECO now times and repairs on one thread and
routes on all (a later commit; P16 did not run it). P16 took the second round's database
as the ECO's result, by hand: the rounds' summary was made from the logs of rounds 1 and 2
and the final stage ran on it.

.. list-table::
   :header-rows: 1

   * - ECO round
     - extracted before the round
     - changes
   * - 1
     - setup -0.050 ns, hold -0.047 ns, 100 pins over their slew limit
     - 27 cells added, 32 moved, 56 resized; 231 nets rerouted
   * - 2
     - setup -0.055 ns, hold -0.052 ns, 32 pins over their slew limit
     - 5 added, 1 moved, 3 resized; 15 nets rerouted
   * - in all
     -
     - 32 added, 33 moved, 59 resized; 246 of 71,379 nets (0.34%)

The ECO's hold miss is ``scan_in[1]`` into the head of chain 1, which its own view times
against another reference register (u_reestimator/z_i[10], clocked at 5.37 ns at ss, against
6.12 ns at the capture register, with the clock's mean near 5.9 ns): the known difference between the ECO's
view with both corners loaded and sign-off's, one corner a session.

Sign-off (P16)
--------------

``make signoff`` without ``--record``, in the same checkout, on 7 threads for each
revision, from 22:51 to 00:28 (the second stepping was built beside the base's
sign-off). The clock tree steps in the working tree were those that P16 ran; the later tree
commits were kept out of it, so that no stage would rerun.

.. list-table::
   :header-rows: 1

   * - check
     - base
     - second stepping
   * - verdict
     - SIGNOFF FAIL: 27 passed; failed: slack, electrical, record
     - SIGNOFF FAIL: 28 passed; failed: slack, electrical, record
   * - slack
     - setup -0.107 ns at ss, ``scan_in[6]`` into the head of chain 6; 4 of 13,658
       endpoints miss, by 0.268 ns in all, all ``scan_in`` paths into chain heads
       (``scan_in[6]``, ``[3]``, ``[2]``); hold +0.001 ns (``scan_in[1]`` at tt)
     - setup -0.107 ns, the same paths
   * - electrical
     - 20 pins over 0.75 ns at ss (P14: 142), all on the net of a reach line to slot
       buffer 1's read-port-1 gate, which the router loaded with 18 antenna diodes
       (0.862 ns)
     - the same 20 pins
   * - clocks
     - pass: clock-pin slew at tt within 150 ps, every port register within its bound
     - pass
   * - power
     - 83.8 mW (goal at most 110; estimate, since the SRAMs' share rests on typical-only
       views); goals pass
     -
   * - record
     - fails as expected: power, wire length, endpoints and exceptions moved from 1.0's
       recorded figures
     -
   * - drc, lvs
     - pass (3,512 s and 2,267 s)
     - pass (3,563 s and 2,237 s)
   * - equiv, frozen
     - equiv pass
     - equiv and frozen pass; the unchanged ECO script added 19 cells, moved none, and
       rerouted 21 nets
   * - clock report (routed)
     - ``clk`` 5.05 to 6.12 ns at ss (spread 1.07, P14: 1.62), 1.87 to 2.39 ns at ff (0.52,
       P14: 0.66); ``reg_clk`` spread 0.16 ns at ss; SRAM pins -0.42 to +0.92 ns from the
       mean at ss; 1,745 buffers and 74 gates
     -
   * - own checks
     - floorplan check on the placed and routed base pass (spares 814 gates and 74 ties);
       clock report fails ``sram_clock_pins`` (``u_soft_buffer`` port 1 +0.92 ns at ss,
       fixed at the tree stage by T5); four-state runs on the RTL and scan shift
       simulation of the final netlist pass
     - clock report fails on the same SRAM pin; four-state runs on the patched RTL and the
       scan shift simulation of its final netlist pass; ``make signoff`` ended at 00:28
       with exit 1

.. image:: p16_clock_tree.png

P16's routed ``clk`` and ``reg_clk`` trees over the floorplan (``p16_clock_tree.png``,
drawn from the final database by ``scripts/clock_tree_picture.tcl`` and ``.py``): the
levels are coloured from the pin, the gates are diamonds and the SRAM clock pins open
squares. The long lines from the trunk are the feed lines and delay chains of the subtrees
and gates fed by arrival.

Excerpts of P16's base (``scripts/path_groups.tcl`` and ``scripts/power_parts.tcl``, run by
``make signoff``): the worst path of each group, in ns (setup at ss, hold at ff, functional
mode).

.. list-table::
   :header-rows: 1

   * - group
     - setup
     - hold
   * - register to register on ``clk``
     - +1.625
     - +0.060
   * - register to register on ``reg_clk``
     - +33.054
     - +0.172
   * - SRAM reads / writes
     - +3.845 / +7.066
     - +6.045 / +0.078
   * - clock gate enables
     - +5.231
     - +0.159
   * - scan chain hops
     - +7.830
     - +0.054
   * - sample inputs / result outputs
     - +3.901 / +3.337
     - +0.236 / +0.485
   * - scan inputs / scan outputs
     - -0.107 / +0.062
     - +0.009 / +0.209

Clock power by part at tt on the workload (estimate), P14 then P16: buffers' internal
4.23 to 5.48 mW, wires 3.81 to 4.41, register clock pins 1.39 to 1.39, buffer pins 0.83 to
1.08, gates 0.20 to 0.27; in all 10.58 to 12.66 mW. The larger drivers, the cut nets and
the longer delay chains cost about 2 mW; the total of 83.8 mW stays inside the goal.

Why the ``scan_in`` paths miss
------------------------------

The failing heads are clocked up to 0.72 ns before the reference register that sign-off
picks for the port budget (the register nearest the mean at every corner). The mean
arrival of each subtree's registers was read at ss on the tree database (placement
parasitics) and on the final one (extracted), by a script of this run, for the 74 groups
below a gate or a subtree root: relative to the clock's mean, the routed offsets differ from
the tree stage's by -0.19 to +0.49 ns (standard deviation 0.11 ns; the +0.49 ns group is the
one behind the diode-loaded net above). The groups' offsets already spanned -0.59 to
+0.54 ns on the tree database, against -0.08 to +0.56 ns when the balance ended: the steps
after the balance (port leaves and SRAM pins hung on the tree's nets, and the second
sizing) moved the subtrees again. The next tree change therefore balances once more after
those steps. The chain heads also stood 411 to 987 um from their pins, which costs each
``scan_in`` path about 0.2 to 0.8 ns of wire and a slow edge at the SCD pin (0.69 ns of
setup time at 0.43 ns of slew); chain ends may now sit on the SRAM read registers (P18).

Run P17: the later tree steps to global route
---------------------------------------------

P16's placement, main at the commit "Clock tree: SRAM pins timed and fed again ...", in a
build folder of its own, on 4 threads beside P16's ECO and sign-off. The tree stage took
34 min 37 s and global route 29 min 14 s.

.. list-table::
   :header-rows: 1

   * - figure (tree stage, placement parasitics)
     - P16
     - P17
   * - subtrees against the target, ss
     - -0.08 to +0.56 ns
     - -0.08 to +0.34 ns
   * - port registers on leaves of their own
     - 45, -0.08 to +0.30 ns
     - 14, -0.05 to +0.05 ns
   * - ``clk`` spread, ss / ff
     - 1.20 / 0.60 ns
     - 1.06 / 0.50 ns
   * - SRAM clock pins against the mean, ss
     - -0.18 to +0.90 ns (clock report fails)
     - -0.22 to +0.30 ns (clock report passes)
   * - global route
     - no overflow; setup -0.06 ns, hold -0.16 ns
     - no overflow; setup -0.23 ns (``scan_in`` into the head of chain 2), hold -0.09 ns

Run P18: chain ends near their pins, to global placement
--------------------------------------------------------

Main at the commit "Scan chains may end on SRAM read registers again", in P17's checkout,
through global placement and the floorplan check, on 4 threads. The heads of chains 0, 2 and
3 stand 76.6 um from the south edge and chain 6's 95.6 um (P16: 561 to 966 um); chains 1,
4, 5 and 7 keep 411 to 658 um, since their strips hold no flop nearer. Every item of the
floorplan check passed (scan chains 830, 830, 830, 829, 829, 829, 829 and 374 flops), and
sign-off's early checks on the placed database passed (exceptions, constrained, sdc,
placement).
