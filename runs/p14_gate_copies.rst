Runs P14 and P15: clock gate copies, balancing by arrival, and the first routed 1.1 base
==========================================================================================

Question: can the designed tree serve the gated design once each gate's registers are split
into local groups, each with its own copy of the gate, and every subtree is fed by arrival
from anywhere in the free tree; and how do the routed 1.1 base's power and sign-off checks
come out?

Setup. P14: main at fe19278 with the tree steps of the trials below (the version of trial
T3), in a checkout and build folder of their own, from an empty build folder. Synthesis,
floorplan and global placement ran on 8 threads, every later stage on 12. P15: the same
placement with the tree steps of trial T4 and a limit of eight feeds on a net, to global
route, on 4 threads beside P14. Neither run used the frozen outline of
``FLOORPLAN_CORE_OUTLINE``: their die is 3,067.7 x 1,928.5 um, 0.6% smaller than release
1.0's, since the outline followed the gated netlist's estimate (see below).

Trials of the tree steps
------------------------

The trials ran the hook after the tree builder on one database (the builder's result on
P12's placement with the gate copies), on 4 threads, and read the subtrees' mean arrivals
against the target at ss from placement parasitics. The gate copies were the same in all:
31 copies of 10 gates, 12 of them for the stage-move gate's 807 registers, after groups of
fewer than 16 registers had joined their nearest group.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - subtrees' means from the target
     - what was seen
   * - T1
     - free subtrees fed from the trunk, then the gates from the trunk or from any free net
       that drives no register; up to 4, then 8 ``clkbuf_4`` delay buffers
     - -0.86 to +0.26 ns
     - the passes did not converge: the target was taken again in each pass and jumped with
       the subtree that set it, and one delay for each buffer (the mean over all chains)
       predicted twice the delay that short chains gave
   * - T2
     - the target taken once; a root with delay buffers mends their count by its own
       chain's delay per buffer; ``clkbuf_2`` delay buffers, up to 24; both phases twice
     - -0.08 to +0.33 ns
     - balanced, but the feeds hung long wires on the builder's nets: one of them drove an
       SRAM pin's gate 1.6 mm away with 1.25 ns of slew at ss; 788 hold buffers
   * - T3 (P14's tree)
     - reach lines (a ``clkbuf_8`` at most every 300 um for a feed over 80 um); the SRAM
       pins fed after the balancing, by arrival
     - -0.49 to +1.16 ns (in P14's flow)
     - the lines' delay was not in the scores, so gates fed over a line came out late; the
       builder's nets still carried many feeds (0.97 ns of slew at ss)
   * - T4
     - the lines' delay in the scores, at most four feeds on a net, a root's own pin left
       out of its distances, each net read once a pass
     - -0.08 to +0.17 ns, one gate of 8 registers at +1.21 ns
     - the port registers came out -0.41 to +0.40 ns from the mean and SRAM pins were fed
       from up to 1 mm away, since the near nets had their four feeds; 921 hold buffers
   * - P15's tree
     - T4 with at most eight feeds on a net, and every delay read before the pass's moves
     - -0.08 to +0.64 ns (in P15's flow)
     - port registers -0.18 to +0.35 ns; 851 hold buffers; 27 clock pins still over the
       0.75 ns slew limit at ss, at the inputs of reach lines and gates; the tree stage
       took 42 minutes on 4 threads; global route: overflow 0, setup -0.12 ns, hold
       +0.03 ns (estimate)

P14, from the empty build folder to the GDS
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan
     - 4 min
     - 63,652 cells; core 3,047.5 x 1,906.7 um from the estimate
   * - global placement with the stitch
     - 31 min
     - chains 830 x3, 829 x4, 374
   * - repair, legalization
     - 8 min
     -
   * - clock tree with its repair
     - 24 min
     - 714 hold buffers; setup +0.05 ns, hold -0.12 ns on placement parasitics
   * - global route with repairs
     - 20 min
     - overflow 0 (17.5% used); setup +0.04 ns, hold -0.09 ns (estimate); the placement
       check after the late setup repair passed (P12's DPL-0033 fix)
   * - detailed route with antenna rounds
     - 63 min
     - 0 violations
   * - closure ECO, three rounds
     - 48 min
     - see below
   * - fill, report, GDS
     - 8 min
     -

Closure ECO (``scripts/eco_rounds.py``):

.. code-block:: text

   eco round 1: extracted setup -0.142 ns, hold 0.001 ns, 208 slew, 0 capacitance, 0 antenna; added 20, moved 19, resized 36, rerouted 154
   eco round 2: extracted setup -0.139 ns, hold 0.001 ns, 148 slew, 0 capacitance, 0 antenna; added 5, moved 2, resized 3, rerouted 22
   eco round 3: extracted setup -0.127 ns, hold 0.001 ns, 143 slew, 0 capacitance, 0 antenna; added 1, moved 0, resized 1, rerouted 7
   eco total: cells_added 26, cells_moved 21, cells_resized 40, nets rerouted 183 (0.26% of 70974)

Most of the slew misses that the ECO left are on clock nets, which it does not repair
(``eco: clknet_1_0__leaf_clk_trunk_0_0_0_net is near its limit, and no cell drives it``).

Sign-off checks on P14's base
-----------------------------

``signoff run signoff/limonite.toml --only`` every check but the RTL's own (lock, design,
bench, coverage, mutants, which do not read the layout) and drc and lvs, in the P14
checkout. drc and lvs ran beside it in a run of their own: both passed (drc 3 of 3 items in
3,347 s, lvs 12 of 12 in 4,178 s).

.. code-block:: text

   PASS  size, structure, equiv, crossings, gatesim, rtl, placement, power, parasitics,
         corners, grid, antenna, macros, exceptions, sdc, ir
   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 142 pins over; worst clkbuf_leaf_23_clk_trunk_0_0_1_net/A 0.9452 ns (at most 0.75)
   FAIL  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.42645 ns (at least 0), scan_in[0] to u_detector/correlation_i[4][17]$_SDFF_PP0_/SCD; 2 of 13673 endpoints miss
   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 253.03 ps (at most 150), u_demapper/t_valid$_DFF_PN0_/CLK; 1 of 6180 pins over
   figures: power_mw=81.738 setup_slack_ns=-0.42645 hold_slack_ns=0.001418 clock_skew_ns=1.675

Equivalence passed with the 31 gate copies, and the gate-level simulation of the final
netlist passed. The goals check failed only for want of the bench's latency figures, which
this subset did not run; the power goal (at most 110 mW) is met at 81.7 mW, an estimate
since the SRAMs' share rests on their typical-only views. The worst setup path is the first
register of chain 0, a register behind a copy of the correlation gate, which the step for
registers at the ports does not reach, since a leaf of its own would cross the gate.

Power by part (``scripts/power_parts.tcl`` on the power check's activity; release 1.0 from
the plan's Power section):

.. list-table::
   :header-rows: 1

   * - part
     - 1.0 (mW)
     - P14 (mW)
   * - macros
     - 71.6
     - 48.1
   * - clock
     - 21.6
     - 10.6
   * - sequential
     - 21.0
     - 11.2
   * - combinational
     - 11.9
     - 11.8
   * - total
     - 126.2
     - 81.7
   * - clock: tree buffers' internal power
     - 9.8
     - 4.2
   * - clock: balancing loads' internal power
     - 1.9
     - 0
   * - clock: tree wires
     - 4.8
     - 3.8
   * - clock: register clock pins
     - 2.7
     - 1.4
   * - clock: tree cells' own input pins
     - 2.4
     - 0.9
   * - clock: gates' internal power
     - 0.04 (with SRAM pins)
     - 0.2

Clock figures from ``scripts/clock_report.tcl`` on the routed base, against release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - P14
   * - ``clk`` tree
     - 1,260 buffers
     - 1,435 buffers, 78 gates
   * - ``clk`` insertion at ss
     - 3.16 to 3.90 ns
     - 5.06 to 6.68 ns
   * - ``clk`` spread, ss and ff
     - 0.74 and 0.32 ns
     - 1.62 and 0.66 ns
   * - SRAM pins from the registers' mean, ss
     - -0.41 to +0.38 ns
     - -0.39 to +0.84 ns; the clock report fails five pins over 0.5 ns
   * - chain ends from the mean, ss
     - within 0.32 ns
     - -0.36 to +0.05 ns

The floorplan check passed on the placed and on the routed base: utilization 46.3% routed,
spare gates 814 with 74 ties (6,111 um2), none in the second stepping's room.

Second stepping on P14's base
-----------------------------

``make second-stepping`` in the P14 checkout ran the unchanged ECO script on P14's routed
base. It found every object that it edits and added 19 cells, moved none and routed 21 nets
again. The same subset of sign-off checks on its GDS (``signoff run
signoff/limonite_eco.toml --only size,equiv,frozen,structure,crossings,placement,power,slack,clocks,electrical,antenna,routing``)
passed equivalence with the patched RTL, the frozen check (its start on the new base, the
cells added and moved within the limit), antenna, structure, crossings and placement, and
failed electrical, slack and clocks as the base did (142 clock pins over at ss;
``scan_in[0]`` at -0.427 ns). It read 81.7 mW, and routing passed.

Outcome
-------

The worst clock pin over the slew limit (``clkbuf_leaf_23_clk_trunk_0_0_1_net/A``, 0.945 ns
at ss) sits on a net that the tree builder made itself: one ``clkbuf_8`` driving 13 leaf
drivers up to 355 um away, besides two registers' own leaves and one SRAM port's gate that
the hook hung there. The builder's own branch nets are therefore over the limit too, not only
the feeds. A trial on P14's tree database that cut every clock net over 120 fF in two, as the
leaf split step does for leaves, made it worse (2.65 ns at ss, setup -0.60 ns and hold
-2.75 ns on placement parasitics): it copied delay buffers (``clkbuf_2``) together with their
heavy nets, and it cut the spurs' nets, which the trunk's rule should have kept whole. It is
not kept. A heavy net needs a stronger driver before it is cut.

The gating and the designed tree take the base from 126.2 to 81.7 mW, and the gate copies
keep equivalence. The base is not signed off: three checks fail, all from the tree's feeds
and the port registers behind gates. Still to do, in this order: keep every clock net under
the slew limit, the builder's branch nets included, by sizing its driver up and then cutting
it (P15's limit of eight feeds on a net was not enough),
give a port register behind a gate a copy of its gate of its own so that it can be brought
to the mean, bring the SRAM pins within 0.5 ns, and rebuild with the frozen outline, which
P14 and P15 did not have.
