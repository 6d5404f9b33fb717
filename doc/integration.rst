Integration notes
=================

Limonite is hardened once and placed four times on the demodulator chip, one copy for each
group of random-access carriers. This page is for the chip team that places those copies.

Views
-----

``make handoff`` writes the hand-off views of the routed block under ``build/handoff``: GDS,
abstract LEF, Liberty timing models at the slow (ss 1.60 V 100 C), typical (tt 1.80 V 25 C) and
fast (ff 1.95 V -40 C) corners, the final netlist, the SPEF of the flow's extraction with the
kit's one set of extraction rules, and the SDC of each mode with the port budgets resolved
against the routed clock tree. Each Liberty model is written in a session with its corner
alone. The SRAMs have a typical view only, so every model's paths through them are estimates.
None of the views is kept in the repository, and ``make`` rebuilds them from a clean
checkout.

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
by abutment or with vias from above. The block takes the static IR-drop budget of 3% per rail
from the pin to any cell, so the chip grid's own drop adds to it. The drop estimate assumes
5 mW for each 512x32 and 256x32 memory and 3 mW for the 1024x8 memory.

Clocks and resets
-----------------

``clk`` and ``reg_clk`` are asynchronous. The two resets are independent and asynchronous,
each released through the block's own synchronizer. The register file resends its settings
after a core reset, so the chip's reset controller may reset the core alone. After power-up
``reg_clk`` must run for the core to receive its first settings set; until then the core
ignores slot starts.

Test
----

Full scan, eight chains. Chains 0 to 6 run on ``clk`` with their ports on the south edge and
chain 7 on ``reg_clk`` with its ports on the north edge. ``scan_mode`` bypasses both reset
synchronizers and is held high through the whole test. ``scan_enable`` is the shift enable
and the clock gates' test enable.
