P10: closure ECO on sign-off's extraction, and make signoff from a clean checkout
================================================================================

P10 has two parts. First, trials on the databases of run P9 found why P9's electrical and
antenna misses were left and what repairs them. Then ``make signoff`` ran in a fresh clone
with an empty build folder, both revisions from synthesis to GDS and the full ``signoff run``
with the own scripts on each.

Trials on P9's databases
------------------------

Extraction. The closure ECO of P9 read parasitics that ``flow/extract.tcl`` took with the
platform's one set of rules and no via resistance, and sign-off's slow corner takes the kit's
maximum rules and the via resistances of the kit's nominal technology LEF. On P9's fill-cell
database the two gave 56 and 88 slew misses. Extracted the second way, P9's routed database
gave 47 slew and 4 capacitance misses at ss, the count that sign-off reported, and
scan_in[0] to ``u_detector`` ``correlation_i[3][18]`` read +0.005 ns, sign-off's figure. The
ECO now extracts each corner so (``flow/rc_corner.tcl``), and its margins drop from 20% to 10%.

What repair_design leaves. On that extraction, ``repair_design`` found 68 of the 88 misses,
resized 42 cells and inserted 5 buffers, and 48 misses stayed. Its own wire model rates a net
by its Steiner length: ``u_slot_ring`` ``port1_read_data[119]`` was estimated at 0.08 pF of
wire and extracted at 0.175 pF, 0.112 pF of it coupling to a parallel bus neighbour, so an
sdfxtp_4 drove it at 0.89 ns. Over all 5,679 nets longer than 100 um the extracted wire
capacitance was only 1.14 times the estimate, so no single scale would have found such nets.
The ECO now gives each net still within the margin on the extracted wires a ``buf_8``.

.. list-table::
   :header-rows: 1

   * - trial round on P9's fill-cell database
     - extracted before the round
     - repairs
     - cells added, moved, resized
     - nets rerouted
   * - 1 (repair_design, hold, setup only)
     - 88 slew misses, setup -0.128 ns (ECO's reading)
     - 42 resized, 5 buffers; 48 misses left on extraction
     - 5, 23, 47
     - 149
   * - 2 (with the buf_8 pass)
     - 61 slew misses, some on repeaters that round 1 inserted (a clkbuf_8 over 912 um)
     - 20 nets given a buf_8
     - 20, 2, 6
     - 60
   * - 3 (with a halfway buf_8 on setup misses)
     - 10 slew misses
     - 4 halfway buffers, 4 nets given a buf_8
     - 9, 1, 3
     - 29
   * - after round 3, extracted
     - 1 slew miss, ``scan_out[3]`` at 0.77 ns (a buf_6 620 um from its port)
     -
     -
     -

Setup. The ECO's session read -0.112 ns on scan_in[0] to ``correlation_i[3][18]`` where
timing with the slow corner alone read +0.008 ns on the same database and parasitics: the
port budgets count from the register whose clock arrival lies nearest the mean, and with both
corners loaded the ECO picks another one. The halfway ``buf_8`` of round 3 made that path
-0.151 ns at the one-corner reading (the first half of the 956 um wire stays slow, and the
setup time at the register fell only from 0.70 to 0.56 ns), so it was taken out. Output port
buffers near their limit now take the largest size of their kind.

Second stepping. On P9's routed base, with a diode beside each new gate input on a net over
50 um, the held CRC bit's 769 um net still read a met3 side-area ratio of 5,197 against 2,774
at the and2's input. A ``buf_8`` beside the write gate receiving that net, with its larger
input gate, and a diode, cleared it: 0 antenna nets, 14 cells added, none moved, 17 nets
rerouted. Its source ``buf_4`` then drove the 780 um at 0.93 ns of slew, and the word index
nets read up to 0.77 ns with the new gates on them, so every base net that a new gate taps
more than 50 um from its driver now gets a buffer beside the driver (``buf_8`` over 400 um).
The third trial on P9's base added 21 cells, moved none and rerouted 23 nets; 0 antenna nets,
and on sign-off's extraction at ss no new net over the slew limit (the long net 0.57 ns at the
``buf_8``'s input, the word index inputs 0.16 ns).

The run
-------

A fresh clone of main at commit 4326069, with an empty build folder, built the base revision
from synthesis to the fill-cell database with ``make`` (15:14 to 17:44), on 8 threads. The
scripts that the trials above changed read nothing before the closure ECO, so the clone then
took main at 5a93cd8 (``git pull``) and ran ``make signoff SIGNOFF_FLAGS="--record --release"``
from 17:45: the closure ECO, the final stage and the GDS. Its sign-off stopped at once
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
own``), so at 19:03 that make was stopped, the second stepping's build with it, and ``make
signoff SIGNOFF_FLAGS=--record`` started in the same checkout. It built the final stage again
(its stamp had hashed the KLayout technology file before the first make wrote it; the
Makefile now stops on a missing input), the base revision's sign-off started at 19:19, and the
second stepping was built beside it. The flow's databases up to the fill cells are the same as
P9's: the closure ECO's first extraction read the same 88 slew misses and -0.128 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan
     - 3 min
     - 63,709 cells with 8 macros
   * - global placement with the stitch
     - 37 min
     - chains 828 x5, 827 x2, 374
   * - repair, legalization, clock tree
     - 10 min
     -
   * - global route with repairs
     - 18 min
     - overflow 0; antennas 841 to 0; 8 slew misses left at 30% margin; setup +0.057 ns, hold
       +0.09 ns (estimate)
   * - detailed route with the router's antenna rounds
     - 82 min
     - 0 violations
   * - closure ECO, three rounds
     - 67 min
     - see below
   * - fill, report, GDS
     - 8 min (twice, see above)
     -
   * - second stepping (synthesis for equivalence, script, final, GDS)
     - 33 min, beside the base's sign-off
     - see below

Closure ECO
~~~~~~~~~~~

``scripts/eco_rounds.py`` on the three rounds' logs:

.. code-block:: text

   eco round 1: extracted setup -0.128 ns, hold 0.089 ns, 88 slew, 0 capacitance, 0 antenna; added 27, moved 27, resized 51, rerouted 194
   eco round 2: extracted setup -0.113 ns, hold 0.089 ns, 16 slew, 0 capacitance, 0 antenna; added 7, moved 3, resized 6, rerouted 32
   eco round 3: extracted setup -0.112 ns, hold 0.089 ns, 0 slew, 0 capacitance, 0 antenna; added 4, moved 0, resized 0, rerouted 14
   eco total: cells_added 38, cells_moved 30, cells_resized 57, nets rerouted 240 (0.35% of 69147)
   eco: the last of 3 rounds still repaired, and its result is not extracted here

Round 1 gave 23 nets a ``buf_8`` or a larger port buffer, round 2 seven and round 3 four,
each on a net within 10% of its limit. The setup figures are the ECO's two-corner reading of
the ``scan_in`` paths (see the trials). 240 nets were routed again, 0.35% of the design's,
against 859 (1.24%) in P9.

Second stepping
~~~~~~~~~~~~~~~

.. code-block:: text

   second stepping before: setup 0.020 ns, hold 0.094 ns, 0 slew and 0 capacitance misses
   second stepping edited: setup 0.020 ns, hold 0.094 ns, 0 slew and 0 capacitance misses
   [INFO ANT-0002] Found 0 net violations.
   second stepping: 0 nets over the antenna rule
   second stepping: cells_added 21, cells_moved 0, cells_resized 0, nets rerouted 23

The 21 cells are the five gates, seven buffers beside the drivers of the tapped base nets, the
``buf_8`` beside the write gate and eight diodes. The picture ``second_stepping_area.png``
shows them in black between the write gate at the regenerator (left) and the skip-flag logic
at the result output (right), 900 to 1,800 um east and 680 to 920 um north.

Sign-off of the base revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/limonite.toml -j 8 --record --out build/signoff/full``, 19:19 to 20:33:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 538 s
   PASS  slack        45 of 45 items passed, 541 s
   PASS  antenna      1 of 1 items passed, 431 s
   PASS  lvs          12 of 12 items passed, 2301 s
   PASS  drc          3 of 3 items passed, 3810 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS limonite: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

lock is not applicable because the clone has no locked limits beside it; ``signoff run
--only lock`` passed on both configurations in the working checkout before the run. record
is not applicable in a run that writes the record.

.. list-table::
   :header-rows: 1

   * - figure
     - P9
     - P10
   * - setup, ss, worst (scan_in[0] to ``correlation_i[3][18]``)
     - +0.005 ns
     - +0.008 ns
   * - hold, worst (ff)
     - +0.086 ns
     - +0.084 ns
   * - pins over the slew limit at ss
     - 47 (worst 3.05 ns)
     - 0 (worst 0.36 ns, an SRAM address pin)
   * - pins over the capacitance limit at ss
     - 4
     - 0
   * - antenna nets
     - 0
     - 0
   * - nets rerouted by the closure ECO
     - 859 (1.24%)
     - 240 (0.35%)
   * - IR drop, worst rail
     - 0.05% (estimate)
     - 0.048% (estimate)
   * - power, sustained workload at tt
     - 126 mW (estimate)
     - 126.2 mW (estimate)

Excerpts beside this record: ``p10_excerpts/timing.txt`` (worst setup at ss and worst hold
at ff), ``p10_excerpts/electrical_antenna.txt`` and ``p10_excerpts/clock_report.txt``. The
own scripts passed on the base revision: check_floorplan, clock_report, four_state_sim
(single, core_reset, reg_reset, on the RTL) and scan_shift_sim (all eight chains of the final
netlist).

Hand-off views
~~~~~~~~~~~~~~

The commands of ``make handoff`` ran by hand in the P10 checkout at 19:41, once both GDS were
written, and not through make, so as not to start a second make in the tree of the running
one. They wrote for each revision the GDS, the abstract LEF, the SPEF and the Liberty model at
ss, tt and ff, the netlist, the SDC of both modes and the routed database, under
``build/handoff/base`` and ``build/handoff/second_stepping``. Between the two revisions' slow
models, the area and the timing of the paths through the new gates differ, as expected.

Sign-off of the second stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/limonite_eco.toml -j 8 --record --out build/signoff/eco``, 20:33 to
21:34, after the base revision's run and its own scripts, as ``make signoff`` orders them:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 270 s
   PASS  antenna      1 of 1 items passed, 407 s
   PASS  electrical   19 of 19 items passed, 583 s
   PASS  slack        45 of 45 items passed, 588 s
   PASS  frozen       6 of 6 items passed, 849 s
   PASS  lvs          12 of 12 items passed, 2390 s
   PASS  drc          3 of 3 items passed, 3735 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS limonite_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Setup +0.009 ns at ss and hold +0.084 ns at ff; 0 pins over the slew or capacitance limit;
0 antenna nets; ports, pins, pin order, outline, clock tree and placement unchanged from the
base's routed database; sign-off's ``eco_cells_changed`` is 13 (cells added, none moved; it
does not count the 8 antenna diodes that the script's figure of 21 includes), against the
specification's 300. Equivalence proved all 50 outputs, 6,168 registers and 445 macro inputs
against the patched RTL's netlist. The own scripts passed on the second stepping too:
clock_report, four_state_sim (on the patched RTL) and scan_shift_sim (all eight chains of
the final netlist). ``make signoff`` ended
with exit 0 at 21:35, 6 h 21 min after the empty build folder's first step.

Release runs
~~~~~~~~~~~~

``signoff run --release`` cannot be combined with ``--record``, so it follows the recording run.
On the base revision it ran in the P10 checkout from 20:38 to 21:34, beside the second
stepping's recording run: ``SIGNOFF PASS limonite: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults``, the record check included. On the second stepping it ran from
21:37, after its recording run: ``SIGNOFF PASS limonite_eco`` with the record check included
(``build/signoff/eco_release``). Release 1.0 is the annotated tag ``v1.0``.
