Design review
=============

The plan was reviewed before design work by reading it against the requirements and working
concrete cases through it. A second reading of the plan added the cases S1 to S5. Each row
gives the failing case, its severity, what changed and the bench run or flow run that shows
it. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A slot's last sample at offset 1,023 reaches the slot buffer two cycles into the
       next frame, while the strong demap would already read both ports.
     - medium
     - Capture drains through port 0 until offset 8; the strong demap starts at offset 16.
     - ``late_samples`` (last sample of every slot at offset 1,023, back to back)
   * - R2
     - Tag and sample count kept in a slot buffer are overwritten by capture four frames
       later, before the record leaves.
     - medium
     - Each slot's context travels in registers, stage by stage, into the record.
     - ``short_slots`` (distinct tags, 400-sample slots, back to back)
   * - R3
     - One register for the strong CRC result is overwritten by the next slot's CRC while
       the subtraction of the slot before still writes.
     - high
     - The gate reads the subtract stage's copy of the CRC result, which loads only at the
       frame boundary where the subtract role starts. The decoder's register and the strong
       stage's copy take the next slot's result at offsets 804 and 805, while the writes run
       to 837, and never reach the gate. Both copies exist in the base context, so the ECO
       adds no flop.
     - ``eco_crc_alternate`` (ECO revision: 11 collided slots back to back whose strong CRC
       fails and passes on alternate slots, so a subtraction meets the next slot's opposite
       result 10 times); passes on the ECO revision and fails on the base RTL
   * - R4
     - Multi-word settings written across a frame boundary give slots a half-new unique
       word; an LLR scale change splits one slot's passes.
     - high
     - Shadow registers and a commit send one set; the set applies from the next start and
       travels with the slot; the record carries the set number.
     - ``settings``
   * - R5
     - A reset of either side during a transfer clears held data or acknowledges an access
       while the logic behind it is in reset.
     - high
     - Held crossing registers have no reset and load only with no transfer open; core
       accesses are not acknowledged during core reset. The register side's synchronizer
       of the core's has-a-set level is reset with the core, so an access whose answer came
       before a core reset is run again after the resend.
     - ``core_reset`` (a counter read and a commit with the core reset asserted in the
       reg_clk cycles between the core's answer and the acknowledge, for 805 ns and for 2
       clk cycles), ``reg_reset``
   * - R6
     - A core reset alone leaves the core on default settings while the register file
       keeps the programmed ones.
     - medium
     - The register file resends its committed set after a core reset, before any core
       access is acknowledged.
     - ``core_reset`` (non-default unique word, later slots decode)
   * - R7
     - Port-1 address registers in the outer bands would drive most address pins 320 to
       420 um back down the channel; blockages over the port-0 control pins would cut them
       off.
     - medium
     - Port-1 address registers at the macro's spine-side corner; no blockage over the
       west-edge port-0 pins.
     - Run P6 (runs/): global route with no overflow (met1 21.8% used) and detailed
       route with no DRC marker, so the channel mouths route. SRAM pin slew is still open:
       sign-off on P6 found data pins of the survivor memories up to 1.075 ns against
       0.75 ns, which the ECO stage repairs (signoff/pending).
   * - R8
     - The register-clock chain's scan ports timed against clk on the south edge cross
       domains in shift mode.
     - medium
     - Chain 7 holds the reg_clk flops, with its ports on the north edge timed against
       reg_clk.
     - Run P6: sign-off in shift mode meets setup on every port and finds no chain 7
       path among its hold misses, and the scan shift simulation of the final netlist
       passes all eight chains, chain 7 with 374 flops.
   * - S1
     - The weak burst is demapped with the detector's gain, measured under the strong burst.
       At 12 dB the strong burst's unique-word sidelobe is about three quarters of the weak
       gain, enough to turn the phase past 45 degrees.
     - high
     - The demapper measures the weak gain again on the residual at the weak arrival's
       offset before the weak demap; the record carries it.
     - ``collisions`` (weak burst 12 dB down)
   * - S2
     - A core reset shorter than a reg_clk period is missed by the register side; with a
       request open both sides wait for each other.
     - high
     - The core reports "no settings" as a level from reset until it latches a set, and
       answers every request it sees while its acknowledge is low.
     - ``core_reset`` (a one-cycle rst_n pulse, shorter than a reg_clk period, while a
       commit is open)
   * - S3
     - The latency figure is the largest of a run, so a latency that varies with the slot's
       content inside one run passes the spread goal.
     - medium
     - The bench checks every record's latency against the fixed value and prints the
       smallest and largest of each run.
     - every bench run
   * - S4
     - A slot that starts just after a core reset has no defined settings set.
     - medium
     - After a core reset the core ignores slot starts until it has latched the resent
       set; the first start after that sets the grid.
     - ``core_reset`` (start in the first cycle after rst_n rises)
   * - S5
     - The resend after a core reset could send shadow registers that were only half
       written.
     - medium
     - The resend is taken from the committed copy, which shadow writes cannot change; a
       register-port reset returns that copy to the reset values.
     - ``core_reset``, ``reg_reset``

Release 1.1
-----------

Release 1.0 was read again at hand-off (rows C1 to H5), and the plan of release 1.1 was then
read against the repository for failures between its parts (rows V1 to V5). These rows carry
their own reviews' ids, so S1 here is the spare-cell finding and not the S1 above. A row whose
run is still to come says so.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The tree is the builder's stock result: 1,260 cells, 798 of them ``clkbuf_16``, with
       562 balancing loads; its cells' own internal power is 11.7 of the 21.6 mW of clock
       power.
     - medium
     - The tree is designed from the floorplan (plan, Clock trees): a trunk of balanced cuts
       over the spine, leaves sized by their load, a copy of each gate at each group of its
       registers, every subtree fed by arrival.
     - Run P14's routed base: clock power 21.6 to 10.6 mW, no ``clkbuf_16`` leaves and no
       balancing loads (estimate); its spread (1.62 ns at ss) and clock-net slew still fail
       the aims and the electrical check. Run P16's routed base, with drivers sized by slew:
       spread 1.07 ns at ss, 20 clock pins over the slew limit (P14: 142), all on one net,
       sign-off's clocks check passed, 83.8 mW in all (estimate). Clock report and power
       check of the release run, still to come.
   * - C2
     - Only four gates, while the workload leaves 3,856 idle-weighted flops outside them and
       the SRAM ports clocked on every edge.
     - medium
     - A gate for every bank that holds behind one enable, and for every SRAM port and its
       read registers (plan, Scan and clock gating).
     - ``scripts/register_activity.sh`` before and after (run P11's record); sign-off's power
       check on run P14's routed base: macros 71.6 to 48.1 mW, sequential 21.0 to 11.2 mW,
       126.2 to 81.7 mW in all (estimate), equivalence passed with the gate copies; the
       release run, still to come.
   * - S1
     - No spare cells, so a late logic fix needs new base layers.
     - medium
     - 74 clusters of spare gates after the sweep of unloaded buffers, denser at the slot
       buffers' port-0 controls and the result output, outside the second stepping's room.
     - Floorplan check (``spare_cells``, ``spare_room``) on the placed and the routed base.
   * - H1
     - ``scan_enable`` is held by case analysis in both modes, so its tree to every SCE pin
       and every clock gate's test enable is never timed.
     - high
     - Shift mode leaves ``scan_enable`` free with its port budget against both shift clocks,
       so the functional paths are also timed there as a 20 MHz capture, hold included.
     - ``signoff run --only timing`` on release 1.0's database: shift setup +31.956 ns and
       hold +0.541 ns from ``scan_enable``; again in the 1.1 release run.
   * - H2
     - The records show only the worst overall path, ``scan_in[0]`` into a scan flop, and no
       register-to-register path.
     - medium
     - ``scripts/path_groups.tcl`` reports the worst setup at ss and hold at ff of each group
       in each mode, one corner a session; the README gives the register-to-register figure.
     - Run on release 1.0's database (``clk`` register to register +2.634 ns setup, +0.147 ns
       hold); the release run's excerpts.
   * - H3
     - The README names a tag ``v1.0`` that the delivered repository lacks.
     - low
     - The README names each release by its commit in a release table, and the tag is made
       as well.
     - README, release table.
   * - H4
     - Run P10 built the base to its fill-cell database at one commit and finished at
       another.
     - medium
     - A release is one ``make signoff SIGNOFF_FLAGS=--record`` at one commit from an empty
       build folder, then ``--release`` in the same checkout; the release commit adds only
       records, figures, pictures and the README.
     - The 1.1 release run, still to come.
   * - H5
     - CI takes about 47 minutes, 37 of them in global placement.
     - low
     - The README says what CI runs and how long it took.
     - README.
   * - V1
     - Spares placed densely at the slot buffers would fill the second stepping's room, and
       the check read only the global placement.
     - high
     - Spares stay outside the room, and the floorplan check also runs on the routed base.
     - Floorplan check on run P14's routed base (pass, none in the room); the second
       stepping's script found every object it edits there, and sign-off's frozen check on
       its result passed (19 cells added, none moved). Full sign-off, still to come.
   * - V2
     - A ``dont_touch`` spare flop stops the tree builder, and a flop on no chain fails the
       chain trace.
     - high
     - No spare flops.
     - Floorplan check's chain trace and the scan shift simulation of the 1.1 netlist, still
       to come.
   * - V3
     - Spares inserted before the repair hook's sweep of unloaded buffers would be destroyed.
     - medium
     - Spares go in after the sweep, and the database records how many were placed.
     - Floorplan check's ``spare_cells`` (count against the record) at every stage of run P12.
   * - V4
     - The tree designed for four gates misses the gates that gating adds, and the SRAM pins
       follow a register whose bank may now be gated.
     - high
     - Gating landed first; every gate's output net is given to the tree builder and the
       gate is fed where its registers meet the mean; SRAM pins are read after gating.
     - Run P11 (the stock tree under 53 gates), runs P12 and P14; the clock report on P14's
       routed base fails five SRAM pins over 0.5 ns, still open.
   * - V5
     - A run without ``--record`` fails the record check once power, area and endpoints move.
     - medium
     - The release run records at one commit, then runs ``--release`` in the same checkout.
     - Release table and the release run's record, still to come.

Surviving mutants
-----------------

The mutant run leaves five survivors: two of the 30 general mutants and three of the 20 in
control logic. Each was applied by hand to a copy of the RTL and run through all ten bench
runs with probes on every value that one unit hands to the next. None of those values
changed, although the mutated signals did. We found no legal input sequence that shows any of
them at a port, so we take them as equivalent. This rests on simulation and on reading the
logic, not on a proof.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no port can show it
   * - ``weak_found`` held at 1 in the record header (result output)
     - The weak gain register is loaded with zero for every slot with fewer than two
       arrivals, so word 6 reads zero either way.
   * - bit 7 of the weak-gain correlation's last symbol held at 1 (demapper)
     - The correlation reads 16 more symbols of the weak slot buffer, which no other unit
       uses in that frame. The gain register has already taken the sum of the 32 unique-word
       symbols, and the extra terms never reach the LLR stage.
   * - survivor memory 1 read at every offset (Viterbi)
     - The added reads have the write enable low and fall after the weak traceback has taken
       its last word, so no decision changes.
   * - load condition of the detector's power-ratio flag inverted
     - The flag is read only at search step 29. Both powers are constant from step 20 on, so
       a load at step 28 gives the same bit as one at step 20.
   * - weak bank window opened 39 cycles early (demapper)
     - No token is in the pipeline from offset 281 to 319, and the registers that hold state
       across that gap load only on conditions that are false there.
