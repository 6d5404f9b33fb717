Integration notes
=================

Limonite is hardened once and placed four times on the demodulator chip, one copy for each
group of random-access carriers. This page is for the chip team that places those copies.

Views
-----

Both revisions are delivered, the base revision and the second stepping (see Second
stepping below). ``make handoff`` writes the hand-off views of each routed revision under
``build/handoff/base`` and ``build/handoff/second_stepping``: GDS, abstract LEF, Liberty timing
models at the slow (ss 1.60 V 100 C), typical (tt 1.80 V 25 C) and fast (ff 1.95 V -40 C)
corners, the SPEF of each of those corners, the final netlist, the SDC of each mode with the
port budgets resolved against the routed clock tree, and the routed database. Each corner's
SPEF is extracted with the kit's RC rules of its process corner (maximum at ss, nominal at tt,
minimum at ff) and the via resistances of the kit's nominal technology LEF, as the closure ECO
extracts, and its Liberty model is written from it in a session with that corner alone. The SRAMs have a typical view only, so every model's paths through them, the
SRAM share of power and the IR-drop figures are estimates. None of the views is kept in the
repository, and ``make`` rebuilds them from a clean checkout.

Placement and neighbours
------------------------

The outline is a rectangle of about 1.6:1, long east-west. Pins sit on the edges that face
their partners:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - partner
   * - west
     - ``clk``, ``rst_n``, ``smp_*``
     - the channelizer, which abuts the block
   * - east
     - ``res_*``
     - the framer, across a routing channel
   * - north
     - ``reg_*``, ``scan_in[7]``, ``scan_out[7]``
     - the control bus and the register-clock scan chain
   * - south
     - ``scan_enable``, ``scan_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - the test controller

The input budget of ``smp_*`` is 4.9 ns and the output budget of ``res_*`` 5.5 ns against
``clk``, both counted from the mean clock arrival at the block's registers. The register port
has 18 ns of the 40 ns ``reg_clk`` period each way. In scan shift every port has 10 ns. The
chip's clock tree must deliver ``clk`` and ``reg_clk`` to the pins with the insertion delay
that the block's Liberty view states.

Power
-----

Signals use met1 to met4 only. met5 carries power only: the block's supply pins are its met5
straps, which run east-west over the whole block so that the chip's met5 grid can join them
by abutment or with vias from above. The static IR-drop limit of 3% per rail is shared between
the levels, because the drops add: the block keeps 1% from its met5 pins to any cell, and the
chip grid has the other 2% from the pads to the block's pins. The block's own drop is far
inside its share (see the README for the figure of the signed-off run). The drop estimate
assumes 5 mW for each 512x32 and 256x32 memory and 3 mW for the 1024x8 memory.

Clocks and resets
-----------------

``clk`` and ``reg_clk`` are asynchronous. The two resets are independent and asynchronous,
each released through the block's own synchronizer. The register file resends its settings
after a core reset, so the chip's reset controller may reset the core alone. After power-up
``reg_clk`` must run for the core to receive its first settings set; until then the core
ignores slot starts.

The first start accepted after a core reset sets the slot grid, and only a core reset moves
it. A stray start that comes before the channelizer's first start therefore leaves every
later slot start off the grid: the channelizer's starts are dropped, one counted in
``OFF_GRID_STARTS`` each frame, until the core is reset again. Software recovers by resetting
the core alone, after which the register file resends its set.

Test
----

Full scan, eight chains. Chains 0 to 6 run on ``clk`` with their ports on the south edge and
chain 7 on ``reg_clk`` with its ports on the north edge. ``scan_mode`` bypasses both reset
synchronizers and is held high through the whole test. ``scan_enable`` is the shift enable
and the clock gates' test enable, so it opens every gate, the SRAM ports' among them, while
it is high. It switches between shift and capture cycles, and in the shift mode's
constraints it has the 10 ns budget of the other test ports against both shift clocks, hold
included, since it reaches the ``reg_clk`` chain as well.

Second stepping
---------------

The second stepping is a functional ECO on the routed base revision. It subtracts the strong
burst only when its CRC passed, and word 0 bit 6 of every record is the skip flag (interface
specification, section Revisions). At the ports the two revisions differ only in the records' words that
the interface specification lists. Pins, outline, supplies, clocks, port budgets and the
scan chains are the same, so a chip floorplan and its constraints take either revision
unchanged.

The logic is an AND gate beside the subtractor's write request, fed from the scheduler's
held CRC bit about 750 um away, and two NOR gates, an AND gate with one inverted input and an
OR gate beside the record register's bit 6, with buffers that carry the inputs from distant
drivers. In the layout of run P19 the second stepping adds 15 cells by sign-off's count (25 with
its 10 antenna diodes), and routes 25 nets again. No base cell moves, no flop is added and the clock tree is untouched. The Liberty views of the two
revisions can differ by a few picoseconds on the ``res_data[6]`` arc.

Rebuilding
----------

``make final`` builds the base revision from the RTL to GDS in ``build/flow``.
``make second-stepping`` applies the patches of ``eco/`` to a copy of the sources
(``build/eco/source``), synthesizes that copy for the equivalence check, and runs the ECO
script ``eco/second_stepping.tcl`` on the base revision's routed database, with the final
stage in ``build/eco/flow``. ``make signoff`` does both and signs off each revision.
