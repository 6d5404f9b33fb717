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
less than hoped: the heads stand 411 to 968 um from their edges (chain 0: 968 um, as in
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
     - -0.18 to +0.90 ns; four over 0.5 ns, all fed over lines of 640 to 1,000 um:
       result store port 1 +0.78, slot buffer 2 port 0 +0.79, slot buffer 2 port 1 +0.47,
       slot buffer 3 port 1 +0.57, soft buffer port 1 +0.90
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
