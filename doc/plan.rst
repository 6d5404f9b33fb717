Limonite specification
======================

Limonite is the random-access collision-resolution engine of an MF-TDMA gateway return-link
demodulator. The demodulator chip carries four copies, one for each group of random-access
carriers, so the block is hardened once and placed four times.

Each 1,024-cycle frame brings one slot of samples. A slot holds one burst, or two colliding
bursts of unequal power. We find the bursts' arrivals, decode the strong one, regenerate it,
subtract it from the stored samples and decode the weak one from the residual. Each slot's
result record leaves at a fixed offset from the slot's first sample, whatever the slot held,
because the gateway acknowledges slots on a fixed time plan.

This document is the reference for the RTL, the reference model (``model/``) and the
testbench. What is seen at the ports and registers is given in the interface specification
(doc/interface.rst). The sign-off limits are in ``signoff/limonite.limits.toml``.

Burst and slot format
---------------------

A burst carries 256 bits: a 32-bit header, 202 payload bits, a CRC-16 and 6 zero tail bits.
The CRC is CRC-16/XMODEM (polynomial 0x1021, initial value 0, no reflection, no final XOR)
over the 234 header and payload bits, sent most significant bit first. Bits are sent in
order, bit 0 first.

The bits are coded by the rate-1/2, constraint-length-7 convolutional encoder with generators
171 and 133 (octal). The encoder state ``s`` holds the last six input bits, the most recent in
bit 5. For input bit ``u`` we form the 7-bit vector ``v = u*64 + s`` and send the code bits
``c0 = parity(v & 0o171)`` and ``c1 = parity(v & 0o133)``. The next state is ``v >> 1``. The
encoder starts in state 0, and the tail returns it to state 0.

Each pair of code bits is one QPSK symbol ``I = 1 - 2*c0``, ``Q = 1 - 2*c1``, so a burst is
256 symbols. The shaping pulse is rectangular over two samples: symbol ``n`` of a burst that
arrives at offset ``o`` occupies samples ``2n + o`` and ``2n + o + 1`` of the slot. A sample
is 12-bit I and 12-bit Q, two's complement.

The header is the same for every burst on a carrier group, so the first 32 symbols depend
only on it. They form the unique word. The register file holds the unique word as 64 bits
``UW[63:0]``, where symbol ``n`` (0 to 31) has ``c0 = UW[63-2n]`` and ``c1 = UW[62-2n]``.
The reset value is 0xE26A_9567_D613_2E2F, the coded form of the header 0xB4B7_91B2. We
chose that header for its low autocorrelation sidelobes: at every shift of 2 to 16 samples
the unique word's aperiodic autocorrelation stays below 9/128 of its peak.

A slot has 512 sample positions. A burst arrives at an offset ``o`` from -8 to +8 samples.
Samples of a burst that fall outside the slot are lost, and symbols built from them are
decoded as erasures. Two bursts whose offsets differ by less than two samples are one
arrival to the detector.

Frames and slot schedule
------------------------

The core counts cycles in frames of 1,024. The first slot start accepted after a core reset
sets the frame grid, so that start's cycle is frame offset 0. A slot start is the sample on
which ``smp_valid`` and ``smp_start`` are both high. Starts are accepted only at frame
offset 0 once the grid exists, and only once the core has latched a settings set after its
reset (see Settings below). Frames without a start are empty and produce no record.

A slot's work spans five frames. Frame ``k`` is the frame in which slot ``k`` was captured.
Offsets are frame offsets in core cycles, counted from the cycle in which the start sample
is on the ports.

.. list-table::
   :header-rows: 1

   * - frame
     - offsets
     - work on slot k
   * - k
     - 0 to 1,023
     - capture into slot buffer ``k mod 4``; the detector correlates samples 0 to 71 as
       they arrive
   * - k
     - 960 to 1,000
     - detector search; arrivals ready for the strong context
   * - k+1
     - 0 to 8
     - capture's write pipeline drains through port 0; nothing else uses port 0
   * - k+1
     - 16 to about 290
     - strong demap, two samples a cycle on both ports, into the soft buffer
   * - k+1
     - 32 to 543
     - strong pass of the Viterbi decoder, one trellis step every two cycles
   * - k+1
     - 544 to about 810
     - strong traceback and CRC check; decoded words into the result store
   * - k+2
     - 0 to about 290
     - re-encode the strong bits and re-estimate the strong burst on both ports
   * - k+2
     - 320 to about 840
     - regenerate and subtract, reading port 1 and writing the residual on port 0
   * - k+3
     - 320 to about 370
     - weak gain: the unique word correlated on the residual
   * - k+3
     - about 370 to 640
     - weak demap into the soft buffer
   * - k+3, k+4
     - 544 to 1,055
     - weak pass of the Viterbi decoder (ends at offset 31 of frame k+4)
   * - k+4
     - 32 to about 300
     - weak traceback and CRC check
   * - k+4
     - 400 to 422
     - the 23-word record on ``res_*``

The record's first word is on the ports exactly 4,496 cycles after the start sample, and its
last word 4,518 cycles after it. That is the fixed latency, 82 cycles inside the limit of
4,600. The decoder runs two passes in every frame without a gap, so one slot every 1,024
cycles is the throughput. The weak pass of slot ``k-3`` and the strong pass of slot ``k-1``
share the decoder in frame ``k``.

Each buffer takes one role in each frame and the roles rotate: slot buffer ``f mod 4`` is in
capture role in frame ``f``, ``(f-1) mod 4`` in strong role, ``(f-2) mod 4`` in subtract role
and ``(f-3) mod 4`` in weak role.

Slot context
------------

Each slot carries a context from stage to stage in registers: its valid bit, tag, sample
count, flags, the settings set in use, the arrivals, the CRC results and the estimates.
None of it lives in a slot buffer, and no context register serves two slots. The scheduler
holds five stages (capture, strong, subtract, weak, output) and moves every stage on at each
frame boundary. A unit writes its results into the stage of the slot it works on.

Capture
-------

Capture registers the ``smp_*`` inputs and writes the slot's samples into the slot buffer in
capture role, sample ``i`` at address ``i`` (I in bits 23:12, Q in bits 11:0, bits 31:24
zero). It takes the tag from the start sample and counts the slot's samples.

.. list-table::
   :header-rows: 1

   * - input on the ports
     - what capture does
   * - start at frame offset 0 (grid set, settings latched)
     - opens slot ``k``; the sample is sample 0
   * - first start after reset and settings latched
     - sets the grid and opens the slot
   * - start at any other offset
     - drops the sample and counts it as an off-grid start; an open slot stays open and
       keeps its sample numbering
   * - start before the core has latched its settings after reset
     - ignored, and not counted
   * - valid sample in an open slot, fewer than 512 taken
     - written at the next address
   * - valid sample in an open slot after 512, or with no slot open
     - dropped and counted as an extra sample
   * - frame ends with fewer than 512 samples
     - the slot is short; its count is the number taken

A slot stays open to the end of its frame. The missing samples of a short slot are never
read: every later reader takes a sample at an address at or above the slot's count as zero.

Detector
--------

The detector correlates the unique word at the 17 offsets ``o = -8 .. +8`` while samples 0
to 71 arrive. Only samples that reach the ports before frame offset 960 count. For each
offset it accumulates

``C(o) = sum over n = 0..31 of (r[2n+o] + r[2n+o+1]) * conj(u_n)``

where ``r[i]`` is sample ``i`` (zero outside the slot or not received) and ``u_n`` is unique
word symbol ``n``. Multiplying by ``conj(u_n)`` only adds or subtracts the I and Q parts, so
the accumulators need no multiplier. ``C`` is held in 20 bits signed for each part.

At offset 960 the detector searches the 17 offsets in order from -8 to +8. For each offset it
forms ``c = C(o) >>> 4`` (arithmetic shift, 16 bits each part) and the power
``P(o) = cI^2 + cQ^2`` (32 bits, unsigned).

- Arrival 1 is the first offset with the largest power. It is valid if
  ``P(o1) >= THRESHOLD_1 * 256``.
- Arrival 2 is the first offset with the largest power among those with ``|o - o1| >= 2``. It
  is valid if arrival 1 is valid and ``P(o2) >= THRESHOLD_2 * 256``.
- Each arrival's gain is ``g = sat16(C(o) >>> 3)`` for each part, that is 16 times the
  burst's complex amplitude in sample units. (For a burst ``r = G*s``, ``C = 128*G``.)
- The power ratio is ``min(255, floor(256 * P(o2) / P(o1)))`` when arrival 2 is valid, else 0
  (255 if ``P(o1)`` is 0, which only a threshold of 0 allows).

The unique word's own sidelobes stay below 9/128 of the peak, but with the payload that
follows it a single burst's sidelobe power reaches about 4% of its peak. A single burst
whose power exceeds about 24 times ``THRESHOLD_2 * 256`` can therefore report a false second
arrival. The weak pass then decodes the residual and its CRC fails, which the record shows.
That includes a residual of exactly zero (a real gain at offset 0 and no noise), whose weak
gain is 0 and whose pass decodes to the all-zero word.

Fields of an arrival that is not valid are zero, and an arrival 2 never stands without an
arrival 1. The search and the ratio's serial division finish by offset 1,000.

Demapper
--------

The demapper turns one arrival of one slot into 256 pairs of 4-bit LLRs. For a pass with
offset ``o``, gain ``g`` and LLR scale ``S`` it forms for each symbol ``n``:

- ``z = r[2n+o] + r[2n+o+1]`` (13 bits each part; masked samples count as zero)
- ``y = z * conj(g)``, that is ``yI = zI*gI + zQ*gQ`` and ``yQ = zQ*gI - zI*gQ``
- ``q = gI^2 + gQ^2`` once for the pass, and ``E`` its bit length (0 for ``q = 0``)
- ``t = y >>> max(E - 6, 0)`` for each part
- ``llr = clamp((t * S + 4) >>> 3, -7, +7)`` for each part

For a clean symbol ``y`` is about ``q/8`` times the symbol, so ``t`` lies from 4 to 8 before
scaling and the default scale of 6 maps it to about 3 to 6. A positive LLR favours code bit
0. The pass writes ``{llrI[3:0], llrQ[3:0]}`` for symbol ``n`` at soft-buffer address
``{region, n}``.

The strong pass uses arrival 1's offset and the detector's gain. The weak pass first
measures the weak burst again on the residual: it forms ``C(o2)`` with the formula of the
detector, on the slot buffer in weak role, and uses ``g = sat16(C >>> 3)``. The detector's
gain of a weak burst is measured under the strong one, whose symbols correlate with the
unique word at a few thirty-seconds of its own amplitude at an unrelated offset. With a
strong burst 12 dB up, that error reaches three quarters of the weak gain in the worst
draws and turns the phase by more than 45 degrees. In the model this happens when the weak
burst arrives 14 to 16 samples after the strong one, so that the strong burst's payload
enters the correlation window (about one draw in 40). After subtraction that error is gone. The refined gain goes into the weak context and the
record.

The soft buffer holds four passes of 256 symbols. In a frame of even number the strong pass
uses region 0 and the weak pass region 1; in an odd frame, regions 2 and 3. At most three
regions are live at once, because the weak pass of one frame is read into offset 31 of the
next.

Viterbi decoder
---------------

The decoder is a full-length Viterbi decoder over the 64-state trellis with 4-bit soft
inputs, ``NUM_ACS = 32`` add-compare-select units and one trellis step every two cycles.

Branch metrics use the cost ``cost(0, l) = 7 - l`` and ``cost(1, l) = 7 + l`` for each LLR, so
the branch metric of code pair ``(c0, c1)`` is ``cost(c0, llrI) + cost(c1, llrQ)``, from 0 to
28. A symbol with both LLRs zero (an erasure) costs 14 on every branch.

Path metrics are 10 bits and compared modulo 1,024. At step 0 state 0 starts at 0 and every
other state at 128. New state ``n`` (the input bit is ``n >> 5``) has the predecessors
``p_d = ((n & 31) << 1) | d`` for ``d`` in 0 and 1. The decoder takes ``d = 1`` if
``m1 < m0`` (the 10-bit difference ``m1 - m0`` is negative), where ``m_d`` is predecessor
``p_d``'s metric plus the branch metric; ties take ``d = 0``. The new metric is ``m_d``.

In the first cycle of a step the 32 units compute states 0 to 31 and in the second states 32
to 63, and each cycle writes those 32 decisions as one word of the survivor memory at
address ``2*step + half``. The strong pass writes survivor 0 and the weak pass survivor 1.

Traceback starts at state 0 after step 255 and reads one step each cycle. The decoded bit of
step ``t`` is bit 5 of the state after step ``t``, and the state before it is
``((n & 31) << 1) | decision``. Because bit 5 of the state two steps back is already known,
the address of each read does not wait for the decision just read. Traceback gives the bits
from 255 down to 0. It writes them as eight 32-bit words, word ``w`` holding bits ``32w`` to
``32w + 31`` with bit ``32w`` in bit 31, into the result store.

The CRC is checked on the same reversed stream: bits 249 down to 0 go through the
reciprocal polynomial ``x^16 + x^11 + x^4 + 1`` and must leave remainder zero, which is the
same as the forward CRC-16/XMODEM check. The CRC result is 1 only when the remainder is zero
and at least one of bits 249 to 0 is 1. CRC-16/XMODEM accepts the all-zero word, and a pass
whose LLRs are all zero decodes to exactly that word (an arrival with gain 0 at a threshold
of 0, an ``LLR_SCALE`` of 0, or a false second arrival on a residual of zero), so the
all-zero word is never reported as decoded. A burst whose header, payload and CRC are all
zero is therefore reported as failed. If the pass's arrival is not valid, the decoded words
are written as zero and the CRC result is 0.

Re-estimator
------------

In frame k+2 the re-estimator reads slot k's strong words from the result store, re-encodes
them with the burst encoder into symbols ``s_n`` and correlates them with the slot buffer in
subtract role at arrival 1's offset ``o1``:

- ``z_n = r[2n+o1] + r[2n+o1+1]`` (masked samples count as zero)
- ``A = sum over n = 0..127 of z_n * conj(s_n)`` and ``B = sum over n = 128..255``
  (24 bits each part)

For a clean burst ``A = 512 * G`` at the middle of the first half. The gain is modelled as a
straight line through the two half-slot estimates, which follows a small frequency offset.
The record carries ``sat16(A >>> 5)`` as the re-estimated gain and ``sat16((B - A) >>> 5)``
as its change across the slot.

Regenerator and subtractor
--------------------------

The regenerator walks the slot's 512 samples and writes back the residual. For symbol ``n`` the
regenerated amplitude, in units of 2^-17 of a sample, is

``Q(n) = 256*A - 127*(B - A) + 2*n*(B - A)``

held in a 32-bit accumulator for each part that starts at ``Q(0)`` and adds ``2*(B - A)`` at
each symbol. Sample ``i`` belongs to symbol ``n = (i - o1) >> 1`` (floor). Where ``0 <= n <=
255`` its regenerated value is

- ``vI = (QI*sI - QQ*sQ + 2^16) >>> 17``
- ``vQ = (QQ*sI + QI*sQ + 2^16) >>> 17``

and elsewhere zero. For an early burst (``o1`` below zero) the accumulator and the encoder
still step through the symbols that fall before sample 0. The residual ``sat12(r[i] - v)``
for each part is written to address
``i`` for every ``i`` from 0 to 511 (``r[i]`` masked as above). The products by ``s`` are
additions and subtractions, so the unit has no multiplier. When arrival 1 is not valid, the
pass still runs on its zero estimate and writes the samples back unchanged. The second
stepping writes nothing back for a slot whose strong CRC failed (see Second stepping).

Result output
-------------

The result store keeps one 64-word region for each slot in flight, region ``k mod 4`` for
slot ``k``: decoded strong words at 4 to 11 and weak words at 12 to 19. Port 0 is written by
traceback; port 1 is read by the re-estimator (frame k+2, before offset 16) and by the
result output (frame k+4, from offset 390).

The record of a valid slot leaves in frame k+4 as 23 consecutive words on ``res_data`` with
``res_valid`` high, first word at offset 400. Its layout is in the interface specification.
An empty frame produces no record.

Settings
--------

The settings set is the unique word, threshold 1, threshold 2 and the LLR scale, with a
4-bit set number. Software writes them into shadow registers of the register file and
writes the commit register. The register file copies the shadow registers into its
committed set, gives it the next set number and sends it to the core through the
request-and-acknowledge crossing. The commit is acknowledged on the register port when the
core has latched the set, not when it uses it.

The core applies its latest latched set at the next slot start, and the set travels with the
slot, so a slot's strong and weak passes use the same one. The record carries the set
number.

The register file sends its committed set again whenever the core reports that it has no
set. The core reports that from its reset until it latches a set, as a level, so a reset of
any length is seen. The resend is taken from the committed copy, which shadow writes cannot
change, so a half-written unique word is never sent.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 12.195 ns (82 MHz) in functional mode
     - the core: every unit except the register port side of the register file
   * - ``reg_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - the register port side of the register file

In scan shift both clocks run at 50 ns (20 MHz). Resets are active low, asserted
asynchronously and released through a two-flop reset synchronizer in each domain. In
``scan_mode`` the synchronizers are bypassed.

- A core reset (``rst_n``) alone drops every slot in flight, clears the counters and the
  frame grid, and leaves the core with no settings set. A record being sent stops at once.
  The register file then sends its committed set again. Until the core has latched it, slot
  starts are ignored and register accesses that need the core are not acknowledged.
- A register-port reset (``reg_rst_n``) alone returns the shadow registers and the committed
  copy to their reset values, with set number 0. The core keeps its latched set and goes on
  with traffic. The next commit, or a later core reset, sends the reset values. A commit that
  the reset cuts off may still reach the core, because its payload registers have no reset.
  The core then holds that set while ``STATUS`` shows number 0, and the next commit settles
  both.

The crossing is a four-phase request and acknowledge with two-flop synchronizers each way.
The register side raises the request with the payload held in registers that have no reset
and load only while no transfer is open. The core answers every request it sees while its
acknowledge is low, so a request that was open across a core reset is answered after the
reset rather than waiting for a fall that never comes. After its own reset the register side
waits for the acknowledge to be low before it opens a transfer. A core reset between the
core's acknowledge and the request's fall can make the core answer one request twice. The
register side therefore ignores the acknowledge for three ``reg_clk`` cycles after its
request falls, so that the second answer is never taken for the next request's. This relies
on ``clk`` being at least twice as fast as ``reg_clk``, which holds in functional mode. A
repeated set is the same set, and a repeated counter answer is dropped.

A core access (a commit or a counter read) is acknowledged on the register port only if the
core still holds a set when its transfer closes. The register side sees that level through a
two-flop synchronizer that the core's reset clears at once, so it never sees the set from
before a reset. Otherwise the register file resends the committed set and runs the access
again, so a counter read that was open across a core reset returns a value counted after the
reset. The set number counts commits modulo 16.

Scan and clock gating
---------------------

Every flop is a scan flop in eight chains. Chains 0 to 6 hold the ``clk`` flops, with
``scan_in[6:0]`` and ``scan_out[6:0]`` on the south edge. Chain 7 holds the ``reg_clk`` flops,
with ``scan_in[7]`` and ``scan_out[7]`` on the north edge, so no chain changes clock. No chain
ends on a synchronizer's first stage. Until the chains are stitched the RTL drives
``scan_out`` low.

The flow replaces every flop by its scan twin before placement and stitches the chains on
the final global placement, after the SRAM read registers have moved to their pins. The
``clk`` flops are cut into seven strips of equal count from west to east. Each chain runs
north through the west half of its strip and back south through the east half, so both of
its ends lie near the south edge, and its two ports are placed on the edge beside them. In
the functional mode a scan port keeps the 10 ns budget of every other port, which leaves
under 2 ns at 82 MHz for the wire between the port and the chain's end. Each synchronizer's
second stage follows its first stage in the same chain. No synchronizer stage ends a chain.
The chain's first place goes to the flop nearest the chain's pin edge, and its last place to
the last eligible flop along the chain. Until run P16 no flop on an SRAM pin's net or within
150 um of an SRAM clock pin could end a chain either, since such a flop once shared its leaf
with the macro's clock pin, which arrived late (run P6). Each SRAM clock pin now has a leaf of
its own (see Clock trees), and the clock report holds that no chain end shares a leaf with a
macro, so that rule went: it kept every end off the south band, where the SRAM read registers
stand under the macros, and in P16 the ends stood 411 to 987 um from their pins, where
``scan_in[6]`` missed setup by 0.11 ns at ss. Without it, the heads of chains 0, 2, 3 and 6
can stand 75 to 94 um from the edge on P16's placement; chains 1, 4, 5 and 7 have no flop
nearer than about 410 to 660 um. Each
``scan_in`` port drives its chain through a buffer beside the pin, so that hold repair has a
net to delay. ``flow/scan_stitch.tcl`` writes
the order to ``scan_chains.txt`` beside the database, where the floorplan check and the scan
shift simulation read it.

Clock gates (``sky130_fd_sc_hd__sdlclkp`` behind the ``clock_gate`` wrapper, test enable from
``scan_enable``) stop register banks and SRAM ports while they hold. In scan shift
``scan_enable`` opens every gate, so each chain shifts on every edge. A gate's enable is a
register output or a small decode of register outputs, so it settles early in the cycle.

The gates were chosen from the activity of the sustained workload (``scripts/register_activity.sh``
on the RTL, which reports for each register bank the share of cycles in which it changes
and for each SRAM port the share in which it is selected). Release 1.0 had the first four of
the table below. Release 1.1 adds a gate for every bank that holds its value for most of the
frame behind one enable, and one for every SRAM port. The ACS metrics are left on the free
clock: they change on every trellis step while the decoder runs, and a gate there would sit
on the recursion that sets the clock.

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - clocks
     - flops
     - open (workload)
   * - ``u_demapper.u_bank_gate``
     - the strong and weak demap windows
     - the demapper's datapath
     - 403
     - 59.5%
   * - ``u_reestimator.u_bank_gate``
     - the re-estimation window
     - the correlation accumulators
     - 152
     - 25.4%
   * - ``u_reestimator.u_bits_gate``
     - the eight word reads
     - the strong burst's 256 decoded bits
     - 256
     - 0.8%
   * - ``u_regenerator.u_bank_gate``
     - the regeneration window
     - the regenerator's datapath
     - 176
     - 49.9%
   * - ``u_detector.u_correlation_gate``
     - the clear, or a sample in some offset's window
     - the 17 correlation accumulators
     - 680
     - 5.8%
   * - ``u_detector.u_search_gate``
     - ``searching``
     - the squarers, the running maxima, the divider, the gains and the result
     - 485
     - 2.8%
   * - ``u_scheduler.u_move_gate``
     - ``frame_last``
     - the strong, subtract, weak and output stages
     - 807
     - 0.1%
   * - ``u_scheduler.u_open_gate``
     - ``slot_start``
     - the capture stage's buffer, tag and settings
     - 114
     - 0.1%
   * - ``u_scheduler.u_arrivals_gate``
     - the move, or the detector's write
     - the capture stage's arrivals
     - 84
     - 0.2%
   * - ``u_scheduler.u_estimate_gate``
     - the move, or the re-estimator's write
     - the subtract stage's gain and gain change
     - 64
     - 0.2%
   * - ``u_scheduler.u_weak_gain_gate``
     - the move, or the weak gain's write
     - the weak stage's gain
     - 32
     - 0.2%
   * - ``u_scheduler.g_counter[i].u_count_gate``
     - the counter's event
     - one 16-bit event counter each (nine gates)
     - 144
     - 0.0 to 0.1%
   * - ``u_register_file.u_answer_gate``
     - an answered request
     - the latched set and the counter snapshot
     - 120
     - 0.0%
   * - ``u_port0_gate``, ``u_port1_gate`` in each SRAM wrapper
     - the port's enable, which also drives ``csb``
     - the macro's clock pin of that port
     - 0
     - see Memories
   * - ``u_read0_gate``, ``u_read1_gate`` in each SRAM wrapper
     - the port's enable one cycle late
     - the port's 32 (or 8) read-data registers
     - 360
     - as the port, one cycle later

The gates hold 3,877 of the 5,866 ``clk`` flops. Counted as flops times the share of cycles
in which they keep their value, the idle flops outside any gate fall from 3,856 to 1,081.
Where a bank has several enables, each has its own gate, and registers loaded on a second
condition inside a gated bank keep their enable (the search bank's maxima load only on
``power_valid``, for example). A gated bank that reloaded on every edge in release 1.0 (the
accumulators, the search pipeline and the SRAM read registers) now keeps its old value in
the cycles that its gate stops. In each such case every reader takes the value only in cycles
when the gate was open one edge before, so no output changes.

Clock trees
-----------

The ``clk`` tree is designed from the floorplan, and the tree builder only grows the small
trees at its ends. It clocks about 5,800 registers, about 3,900 of them behind 53 clock
gates, and the 14 SRAM clock pins that are used (the survivors' port 1 has no clock). Nearly
all of the registers sit in the spine, a band about 2.3 mm long and 0.8 mm high between the
two macro rows. A few dozen read registers stand beyond the rows, along the macros' far
edges. The ``clk`` pin is on the west edge at the height of the spine. The tree has five
parts: a trunk from the pin, a balanced tree of cuts that reaches eight taps spread over the
spine, a spur to each group of free registers beyond the rows, a copy of each clock gate at
each group of its registers, and below each tap, spur and gate a small tree with leaves
sized by their load. Each of those subtrees is then fed from the point of the tree whose
arrival brings its registers to one target.

``reg_clk`` drives the 374 registers of the register file in the north band. The tree
builder grows its tree from the port, and a ``clkbuf_16`` beside the pin drives it.

Trunk and taps
~~~~~~~~~~~~~~

The trunk serves the free registers, those behind no gate: about 2,000 in the spine once
the gated ones have gone to their gates. They are cut in two at the median of the longer
side of their bounding box, and each half again, until a group holds at most 400, so each
of the eight taps holds the same number of sinks (about 250). The first cuts therefore split
the spine from west to east, and later ones split it north from south where a group has
become square. Each tap stands at the centroid of its sinks. Going back up, the buffer that
drives two branches stands on the path between them at the point where the wire from it
down to the taps is equally long on both sides. Every path from the pin to a tap then has
the same length of wire and crosses the same number of buffers, which is the property that
an H-tree gives a uniform array. We chose this over a fishbone for the spine's outline. A
fishbone fed from the west pin would reach its eastern ribs through 2.3 mm more trunk than
its western ones, and fed from its middle it turns into the first level of an H-tree
anyway. Cutting by count, rather than by a fixed grid, also gives every tap the same load,
so the trees below the taps come out alike.

The trunk starts at a ``clkbuf_16`` beside the pin. Every buffer of the trunk is a
``clkbuf_16``, and a branch longer than 700 um gets repeaters. A 700 um branch of met3 is
about 150 fF with its load, which a ``clkbuf_16`` drives with about 0.26 ns of slew at ss.
The repeater count is set for each level of the tree from its longest branch, so that all
paths keep the same number of stages. Clock wires route on met3 (east-west) and met4
(north-south), and the trunk's nets get a non-default rule with twice the spacing on both
layers, against crosstalk and for less coupling capacitance. The leaf nets keep the default
rule, because they are many and short.

A tap is first a ``clkbuf_4`` that holds the tap's sinks together while the tree builder
runs. The builder puts its own root beside it, and the tap buffer is then taken out, so the
builder's root hangs directly on the trunk.

Registers beyond the macro rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tap of the spine that also held read registers at a macro's far edge would stretch the
builder's tree around the macro, 400 um and more, and slow every register of the tap (by
up to 0.6 ns in the first trial). The free registers beyond the rows are therefore grouped by
the nearest macro, and each group gets a spur: a ``clkbuf_16`` beside the nearest tap of the
spine, repeaters at most 700 um apart, and a tap at the group's centroid, below which the
builder grows the group's tree. A register alone at its macro joins the nearest group of its
row. The read registers behind gates go with their gates (below).

Clock gates
~~~~~~~~~~~

Global placement puts a gate between its enable's logic and its registers, and a gated bank
can spread over much of the core: the stage-move gate clocks 807 registers in every unit
that reads a context, and the slot-start gate 114 across the spine. The builder's tree below
such a gate spans the core and cannot be balanced as one against the taps (run P12: 1.99 ns
of spread). Each gate's registers are therefore cut at the median of the longer side until
every group fits in 300 um, a group of fewer than 16 registers joins the group whose
centroid is nearest, and each group after the first gets a copy of the gate: the same cell
with the same enable and test enable, placed at the group's centroid, where the original
gate goes too. The registers behind a copy are clocked on the same cycles as before, since
each copy samples the same enable on the same clock. A gate that stands alone at an SRAM
clock pin is left whole (see below). In run P14, 31 copies were made, 12 of them for the
stage-move gate.

Leaves
~~~~~~

Below each tap, spur and gate the tree builder clusters the registers into leaves of up to
20 sinks within 80 um and joins them with a small H-tree of ``clkbuf_4`` and ``clkbuf_8``. A
leaf is sized by its capacitance, and its driver is a ``clkbuf_8``. Sign-off allows 0.15 ns
of clock slew at tt, which a ``clkbuf_8`` gives at about 80 fF, so a leaf may carry 70 fF:
twenty clock pins of about 1.9 fF and the wire among them. The builder counts sinks and
diameter only, and some of its leaves come to more than 70 fF (54 on release 1.0's
placement, up to 87 fF), so each such leaf is cut in two at the median of its longer side
once the tree stands, and the half farther from the driver gets a copy of the driver at its
centroid. A ``clkbuf_16`` drives the same slew at 130 fF but takes twice the internal energy
for each cycle, and the internal energy of release 1.0's 800 ``clkbuf_16`` leaves and
branches was most of its clock power. A ``clkbuf_4`` with ten sinks costs about the same for
each sink as a ``clkbuf_8`` with twenty, but needs twice as many leaves and more tree above
them. The builder characterizes its wire segments up to the Liberty limits by default
(1.5 ns), which let one ``clkbuf_8`` drive 370 fF of branches in the first trial, so its
segments are held to the trunk's 0.3 ns and 0.15 pF. It adds no dummy loads.

Those limits do not hold at ss: in run P14, 142 clock pins were over sign-off's 0.75 ns of
slew at ss, the worst on a branch net where one ``clkbuf_8`` drove 13 leaf drivers up to
355 um away (0.95 ns). Every clock buffer and gate is therefore sized by its net's slew at ss
on placement parasitics, twice: on the builder's tree before the subtrees are fed, and again
once every feed hangs on the tree. A driver whose net passes 0.45 ns (0.25 ns on a net with
register clock pins, whose limit is 150 ps at tt) takes the next size of its kind, up to
``clkbuf_16`` or a gate's ``_4``. A clock buffer's input is about the same at every size, so
the net above barely changes. A net of the builder's that is still over at ``clkbuf_16`` is
cut in two at the median of its loads, and the far half gets a copy of its driver at its
centroid. The trunk, the subtrees' roots, the feed lines and the delay buffers keep their
cells. On P12's placement the first sizing took 18 drivers up and cut six branch nets whose
``clkbuf_8`` had given 0.81 ns at ss before it.

Balance of the subtrees
~~~~~~~~~~~~~~~~~~~~~~~

The builder balances neither the gated trees nor the trees below the taps and spurs against
each other. Once the tree stands, each subtree's root (the builder's root below a tap, the
first buffer of a spur, a clock gate or copy) is fed from the net of its clock's tree whose
arrival, plus the delay from the root's clock pin to the mean of its registers, meets the
clock's target at ss. The free subtrees go first, fed from the trunk only, so that a move
shifts no other subtree. Their target is the later of the free registers' mean and of the
earliest arrival that each subtree of 32 registers or more can reach, both taken once, so a
subtree that comes out late even on the earliest trunk net near it sets the target and the
others are delayed to it. The gates follow, fed from the trunk or from any net inside the
free subtrees that drives no register: those nets offer every arrival between the tap and
the leaves near each gate. A root that comes out early even on the latest net near it gets
a chain of ``clkbuf_2`` in front of it (about 0.13 ns each at ss, up to 24). Each micron to a
net counts as 1 ps against it. A pass moves every root more than 0.05 ns off the target, and
a root that already has delay buffers first keeps its feed and mends their count by its own
chain's delay for each buffer. Each phase has three passes, and both phases run a second
time with the same target, since the gates' feeds load the nets inside the free subtrees.
The gates are found by their cell, so the step serves any number of them.

Feeds
~~~~~

A feed far from the cell that it clocks loads its net with a long wire: in a trial, an SRAM
pin's gate hung 1.6 mm from its feed net gave that net 1.25 ns of slew at ss. A feed more
than 80 um from its cell (a subtree's root, a port register's leaf, an SRAM pin's copy or
gate) therefore reaches it through a line of ``clkbuf_8`` at most 300 um apart, the first
beside the feed net's nearest pin. The scores count 0.25 ns for each buffer of such a
line at first, and from the second pass of the balance on, the mean delay for each buffer
that the lines in front of the subtrees' roots gave in the pass before: at the tree stage of
run P16 the lines were slower than 0.25 ns a buffer, and the gates and SRAM pins fed over
the longest of them came out up to 0.9 ns late. A net of the tree takes at most eight such
feeds.

SRAM clock pins
~~~~~~~~~~~~~~~

The tree builder would give the macros a tree of their own, ahead of the registers that
they exchange data with. Each SRAM clock pin therefore leaves the tree before the build. Once
the subtrees are balanced, it gets a leaf of its own: a copy of the leaf driver of the
nearest register on its port, placed beside the pin, so that the macro is clocked with its
own registers and no register leaf carries the long wire to a macro pin. The copy is fed
from the net of the register's own tree (below any gate) whose arrival is nearest that of
the leaf driver's own feed, each micron away counting as a picosecond, since the register
nearest a port-1 pin can stand 1.6 mm from it. The register is taken from the net that fed
the pin, so that the pin keeps its clock enable. A pin that is alone behind a clock gate of
its own keeps that gate, which then stands beside the pin in place of the copied leaf driver
and is fed the same way. Where the register itself is more than 0.25 ns off the mean of its
clock's registers, the pin is aimed at that bound instead, between its register and the
mean: in run P14 five pins came out more than 0.5 ns from the mean at ss with their
registers. Each pin is then timed, and one more than 0.1 ns off its aim is fed again, in two
passes, with the line in front of it counted at its own measured delay for each buffer, and
with delay buffers where it is early.

Registers at the ports
~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean arrival of the clock's registers, so a register on a
port path that its leaf clocks early or late loses setup or hold at that port. In one trial
the first register of scan chain 1, 0.15 ns early, cost its ``scan_in`` path 0.2 ns of setup
at global routing, and the first register of chain 6, 0.33 ns late at ff, kept a hold miss
that repair could not mend without breaking setup. Each register within four buffers of a
data port (control ports such as ``scan_enable`` and the resets reach most of the design and
are left out) that is more than 0.1 ns off the mean therefore gets a leaf of its own: a
``clkbuf_4`` beside it, fed from the net of its own clock's tree whose arrival brings it to
the mean. A leaf never crosses a clock gate, so a gated register keeps its enable. Where even
the latest net of its own tree leaves it early, the leaf gets ``clkbuf_2`` delay buffers in
front, as a subtree's root does. In run P14 the first register of chain 0 sat behind a copy of
the correlation gate, 0.33 ns before the mean at ss on the routed database, and
``scan_in[0]`` missed setup by 0.43 ns.

A register of a free tree that stands more than 150 um from its leaf driver gets a leaf of
its own in the same way, however near the mean it is: in run P14 the builder left
``u_demapper/t_valid`` alone on a leaf 1 mm from its driver, with 253 ps of clock slew at tt.
Behind a gate such a register stays on its leaf, whose driver the sizing above takes care
of: in a trial on P12's placement 20 registers behind one copy of the stage-move gate stood
1 mm from the rest of its tree, and leaves of their own, fed from that tree over feed lines,
came out up to 0.6 ns after the mean.

Aims
~~~~

The figures below are measured on every register clock pin. Release 1.0's tree is given
for comparison, and the last columns give the routed bases of runs P14 (gate copies and
reach lines, before the limit of feeds on a net) and P16 (with the sizing by slew, before
the SRAM pins were fed again by arrival), from the clock report and the power check; the
aims are not met there.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - aim
     - reason
     - P14, routed
     - P16, routed
   * - ``clk`` insertion delay, ss
     - 3.16 to 3.90 ns
     - about 3.5 ns
     - about ten stages of 0.35 ns from pin to leaf; the port budgets count from the mean
       arrival, so the delay itself costs no slack
     - 5.06 to 6.68 ns
     - 5.05 to 6.12 ns
   * - ``clk`` spread of arrivals, ss and ff
     - 0.74 ns and 0.32 ns
     - under 0.5 ns and 0.25 ns
     - equal trunk paths and alike tap trees leave the trees below the taps and the gates'
       feeds; less spread means fewer hold buffers and less setup lost across taps
     - 1.62 ns and 0.66 ns
     - 1.07 ns and 0.52 ns
   * - ``reg_clk`` spread of arrivals, ss
     - 0.13 ns
     - under 0.3 ns
     - one small tree in the north band
     - 0.15 ns
     - 0.16 ns
   * - SRAM clock pin against the registers' mean
     - -0.41 to +0.38 ns
     - within 0.5 ns
     - the allowance that sign-off gives registers at ports beside macros
     - -0.39 to +0.84 ns (five pins over 0.5 ns)
     - -0.42 to +0.92 ns (one pin over 0.5 ns)
   * - chain ends against the mean
     - within 0.32 ns
     - within 0.5 ns
     - the scan ports' budgets count from the mean arrival
     - -0.36 to +0.05 ns
     - -0.35 to +0.48 ns
   * - ``clk`` tree cells
     - 1,260 buffers (798 ``clkbuf_16``)
     - about 600, two thirds of them ``clkbuf_8`` leaves
     - one leaf for every 15 to 20 sinks, about a tenth as many buffers above them
     - 1,435 buffers and 78 gates
     - 1,745 buffers and 74 gates
   * - ``clk`` tree cell area
     - about 25,000 um2
     - about 10,000 um2
     - smaller cells and fewer of them
     - not measured
     - not measured
   * - clock network power at tt
     - 21.6 mW, 19.9 mW of it in ``clkbuf_16``
     - under 10 mW
     - the clock pins and wires stay (about 6 mW), the buffers' internal power falls by
       about three quarters
     - 10.6 mW (estimate)
     - not read by part; 83.8 mW in all (estimate)

``scripts/clock_report.tcl`` reports the timing figures on the routed design.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
     - ports
   * - ``u_slot_ring.u_slot_buffer_0`` to ``_3``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - one slot of samples, 24 of 32 bits used
     - 0 read and write, 1 read
   * - ``u_viterbi.u_survivor_0`` and ``_1``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 256 steps of 64 decisions
     - 0 (decoder write, then traceback read)
   * - ``u_soft_buffer``
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - four passes of 256 LLR pairs
     - 0 write, 1 read
   * - ``u_result_output.u_result_store``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - decoded words of the slots in flight
     - 0 write, 1 read

Each macro sits behind a wrapper (``sram_512x32``, ``sram_1024x8``, ``sram_256x32``) that
registers every read-data bit at the macro's pins with no logic in front. The macros give
read data after the falling edge, so half a cycle is left for that first register. The kit
gives typical Liberty only, so the macro paths carry a 10% derate and every figure that
rests on macro timing is an estimate.

The macros' Liberty charges the same energy for every clock edge of a port, whether the port
is selected or not (13.8 pJ an edge for the 512x32 macros, 9.6 and 9.4 pJ for the 256x32 and
the 1024x8). Run free at 82 MHz the 16 ports draw 33.6 mW. Each wrapper therefore clocks a
port only in the cycles in which its enable selects it (``u_port0_gate``, ``u_port1_gate``),
and the read-data registers only in the cycle after (``u_read0_gate``, ``u_read1_gate``). The
survivor memories' port 1 is never used and gets no clock. In the workload the ports are
selected in these shares of the cycles:

.. list-table::
   :header-rows: 1

   * - macro
     - port 0
     - port 1
   * - ``u_slot_buffer_0`` to ``_3``
     - 29 to 34%
     - 19 to 24%
   * - ``u_survivor_0``, ``_1``
     - 74%, 75%
     - never
   * - ``u_soft_buffer``
     - 50%
     - 51%
   * - ``u_result_store``
     - 1.3%
     - 1.9%

A port's gate takes the same enable as its ``csb``, from the interface register at the macro,
so the gate adds no logic to the address and data paths. Its delay comes before the macro's
clock pin, and the tree balances the gate's output against the registers (see Clock trees).

Port use of a slot buffer by role, in frame offsets:

.. list-table::
   :header-rows: 1

   * - role
     - port 0
     - port 1
   * - capture
     - writes samples, 0 to 1,023 and drain to offset 8 of the next frame
     - idle
   * - strong
     - drain of capture to 8; demap reads 16 to about 290
     - demap reads 16 to about 290
   * - subtract
     - re-estimate reads 16 to about 290; residual writes 320 to about 840
     - re-estimate reads 16 to about 290; subtract reads 320 to about 840
   * - weak
     - weak gain and demap reads, 320 to about 640
     - weak gain and demap reads, 320 to about 640

A port never reads and writes in the same cycle, and no address is written on port 0 while
port 1 reads it in the same cycle.

Floorplan
---------

The data flows west to east, so the floorplan follows it. Samples enter on the west edge
beside capture and the detector, the slot buffers and their interface registers fill the
western half, the demapper, re-estimator and regenerator sit between the slot buffers and
the decoder, and the result store and the ``res_*`` pins are at the east end.

The eight macros stand in two rows of four columns, which leaves a north band, a wide spine
and a south band for logic:

.. list-table::
   :header-rows: 1

   * - column
     - north row (R0, port 0 towards the spine)
     - south row (MX, port 0 towards the spine)
   * - A
     - ``u_slot_buffer_0``
     - ``u_slot_buffer_2``
   * - B
     - ``u_slot_buffer_1``
     - ``u_slot_buffer_3``
   * - C
     - ``u_survivor_0``
     - ``u_survivor_1``
   * - D
     - ``u_soft_buffer``
     - ``u_result_store``

The add-compare-select array sits in a placement region in the spine of column C, between the
two survivor memories, so each decision bus runs about 300 um to its memory. The register
file sits in the north band under the ``reg_*`` pins and the scan pins are on the south edge.

The planned count of about 38,000 cells is corrected to about 64,000. The first synthesis
(run P1) gave 63,580 cells with the eight macros, 1.7 times the plan, while the cell area of
0.425 mm2 came out as planned. The delay-oriented mapping that the ACS recursion needs at
82 MHz builds the logic from many small cells (2,633 ``xor2_1`` alone), so the count grew and
the area did not. ``NUM_ACS`` stays at 32, because 16 units would double the slot period
beyond the throughput target, and no unit was cut or padded. Every size and margin below
follows the cell area, not the count.

The core is sized from the synthesized cell area. The macros take 2.10 mm2. Scan, the clock
tree and repair add about a quarter to the synthesized area, and the target is 46%
utilization ((standard cells, taps and macros) over the core area) on the routed design, at
about 1.6:1. The floorplan script computes the figures from the netlist it reads; the first
run's numbers are in the run record (runs/).

Macros keep a halo of at least 10 um and channels of at least 60 um. No standard-cell row
narrower than 14 um is left beside a macro, since such rows get no taps. Placement blockages
over the channel mouths are added only where global routing shows overflow there, and never
over the port-0 control pins on the macros' west edges. The slot buffers' port-0
write-enable logic keeps about 20% free area around it for the functional ECO.

Spare gates are left on the base layers for a logic fix that changes metal only. They are
placed in clusters by ``flow/spares.tcl`` after the repair hook's sweep of buffers that drive
nothing, which would otherwise remove the spare buffers, and before slew repair. Each cluster
is 11 gates and a tie cell in about 11.5 x 8.2 um: a ``mux2_2``, a ``nand3_2``, an
``a21oi_2``, an ``o21ai_2``, two ``nand2_2``, two ``nor2_2``, a ``buf_4`` and two ``inv_2``,
enough for a gate or two in front of an enable or a select, a polarity change and a buffer
for a net that now runs far. Every input is tied low to the cluster's ``conb_1``, outputs are
open, and every spare is ``dont_touch``. The database records how many of each kind were
placed, and the floorplan check holds the placed and the routed base to that count.

.. list-table::
   :header-rows: 1

   * - where
     - clusters
   * - around each slot buffer's ECO room (spine side, west of the port-0 pins, macro edge),
       outside it by 10 um
     - 12
   * - at the result output, by the ``res_*`` pins and by their registers
     - 2
   * - one in each tile of about 300 um over the core
     - 60

The 74 clusters hold 814 gates and 74 ties, 6,111 um2 (1.1% of the cell area), and leak
about 2.6 nW at tt. There are no spare flops: a ``dont_touch`` flop stops the tree builder,
and a flop on no scan chain fails the chain trace. A fix that uses a spare clears its
``dont_touch``, renames it out of ``spare_*`` and lowers the recorded count.

The power grid is met1 followpins, met4 vertical straps between the macros and met5
horizontal straps across the whole block. met5 is shared with the chip's grid and carries the
block's supply pins. Each macro's met4 ring joins met5 through a macro grid. Signals use met1
to met4 only.

Power
-----

Sign-off's power check runs the workload bench on the final netlist, takes the activity of
every pin from it, and computes the power at tt with extracted wires. The SRAMs' Liberty
gives only the energy of their clock edges, so the check adds to each macro the power that
the limits assume for it (5 mW for each 512x32 and 256x32 macro and 3 mW for the 1024x8,
38.0 mW in all). The goal is 110 mW in total. The assumed 38.0 mW stays whatever the design
does, so the goal asks for 16 mW of the 88.2 mW that the design itself draws.

Release 1.0 draws 126.2 mW. We read it by part on release 1.0's database, rebuilt at its
release commit with the same results as run P10 (``signoff run --only power``, then
``scripts/power_parts.tcl``):

.. list-table::
   :header-rows: 1

   * - part
     - mW
     - where
   * - macros
     - 71.6
     - 33.6 from the SRAMs' clock edges (27.3 in the six 512x32 macros), 38.0 assumed
   * - clock
     - 21.6
     - 1,260 tree cells, 798 of them ``clkbuf_16`` (19.9 mW), 562 balancing loads
   * - sequential
     - 21.0
     - 2,921 ``sdfxtp_1`` 9.3 mW, 1,655 enable flops (``sedfxtp_1``) 6.0 mW, the rest in
       the reset and larger flops
   * - combinational
     - 11.9
     -
   * - leakage (inside the above)
     - 0.13
     -

The clock part splits as follows. A driver's switching power charges its net's wire and the
input pins on it, and is shared between them by their extracted capacitance.

.. list-table::
   :header-rows: 1

   * - clock part
     - mW
   * - tree buffers' internal power
     - 9.8
   * - balancing loads' internal power (buffers and inverters that drive nothing)
     - 1.9
   * - tree wires
     - 4.8
   * - register clock pins
     - 2.7
   * - tree buffers' own input pins
     - 2.4
   * - clock gates and SRAM clock pins
     - 0.04

So most of the clock power is spent inside the tree's own large buffers, not in the wires
and the registers that it has to drive. Release 1.1 takes power from three parts:

.. list-table::
   :header-rows: 1

   * - change
     - part it takes from
     - expected
   * - SRAM ports clocked only when selected (see Memories)
     - macros
     - about 23 of the 33.6 mW, from the ports' selected shares in the workload
   * - register banks gated while they hold (see Scan and clock gating)
     - sequential (clock pins of held flops), and the clock leaves below the gates
     - about 2,900 more flops behind a gate, most of them stopped in over 90% of cycles
   * - the tree designed for its load (see Clock trees)
     - clock
     - no ``clkbuf_16`` leaves and no balancing loads

The run record of each change gives the part before and after. The first 1.1 layout that
reached sign-off's power check (run P14: the gated RTL with the designed tree and its gate
copies, routed, closure ECO, not yet signed off for other checks) reads 81.7 mW by the
same check, an estimate since the SRAM share rests on their typical-only views:

.. list-table::
   :header-rows: 1

   * - part
     - 1.0 (mW)
     - P14 (mW)
     - change
   * - macros
     - 71.6
     - 48.1
     - SRAM clock edges 33.6 to 10.1 mW, the ports clocked only when selected
   * - clock
     - 21.6
     - 10.6
     - 1,435 tree buffers (no ``clkbuf_16`` leaves) with 78 gates; buffers' internal
       power 9.8 to 4.2 mW, wires 4.8 to 3.8 mW, register clock pins 2.7 to 1.4 mW
   * - sequential
     - 21.0
     - 11.2
     - about 3,900 of the 5,866 ``clk`` flops behind gates
   * - combinational
     - 11.9
     - 11.8
     -
   * - total
     - 126.2
     - 81.7
     - goal at most 110

Timing closure
--------------

Slew, capacitance and timing are repaired on estimated wires at each stage up to global
routing, with margins for the gap to extracted wires. What the extracted wires still ask for
is repaired on the routed design by the closure ECO (``flow/eco.tcl``), in rounds:

1. Both timing corners are extracted, each in a session of its own, with the kit's RC rules of
   its process corner (maximum for ss, minimum for ff) and the via resistances of the kit's
   nominal technology LEF (``flow/rc_corner.tcl``). That is how sign-off extracts, so the
   ECO and sign-off read the same parasitics, and the ECO's margins (10% on slew and
   capacitance, 0.05 ns on hold) only cover the changes of legalization and routing.
2. ``repair_design``, hold and setup repair run on those parasitics. ``repair_design`` sizes
   and buffers a net by its own wire model, which misses nets with a parallel neighbour's
   coupling on them, so every net still within the margin of its limit then gets a ``buf_8``:
   beside its driver where a weaker cell drives it, and in front of its farther half of loads
   where a strong buffer already does. An output port's buffer takes the largest size of
   its kind.
3. The new nets have no extracted wires yet, so ``repair_design`` runs once more on placement
   parasitics. Only new and resized cells move in legalization, and only the nets whose pins
   changed are routed again, with the DRT-1231 retry on the nets that the router names.
4. The next round extracts the result again. Rounds go on until one finds nothing to repair,
   at most three (``ECO_ROUNDS``), and ``scripts/eco_rounds.py`` sums them: cells added, moved
   and resized, and nets routed again, which are to stay under 1% of the design's nets.

The ECO reads setup on the ``scan_in`` paths about 0.12 ns worse than sign-off does. Their
budgets count from the register whose clock arrival lies nearest the mean, and with both
corners loaded the ECO's session picks another register than sign-off's session, which loads
one corner at a time. On the same database, timing with the slow corner alone read +0.008 ns
on ``scan_in[0]`` to ``u_detector`` ``correlation_i[3][18]`` where the ECO read -0.112 ns.
Setup repair therefore runs in every round, and sign-off's figure is the one that counts. A
``buf_8`` halfway along that 956 um net, tried in the same trial, made it 0.16 ns slower at
sign-off's reading (the first half of the wire stays as slow as the whole), and was taken out.

Verification
------------

The reference model (``model/``) computes every record word from the slot's samples with
the arithmetic of this document. It also writes the bench's stimulus and expected records
(``tests/cases/``, generated by ``model/make_cases.py``). The self-checking testbench
(``tb/``) drives those files into the RTL or a netlist, checks every record word and its
exact latency, and adds the directed checks of the register port and the resets. Each run
prints the smallest and largest latency it saw, and the workload run prints the slot period
at which every record was correct.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - 16 back-to-back slots, single and collided; slot period and latency
   * - ``single``
     - single bursts at offsets from -8 to +8; clean bursts of real gain at offset 0 whose
       false second arrival leaves a residual of zero (weak CRC bit and ``WEAK_CRC_OK`` at 0)
   * - ``collisions``
     - offsets at the extremes, near-equal power, a weak burst 12 dB down, a failed strong
       CRC, a full-scale single burst with its false second arrival
   * - ``empty``
     - slots with no burst, an empty frame, a slot with only its start sample
   * - ``short_slots``
     - short slots with distinct tags back to back, extra samples
   * - ``late_samples``
     - the last sample of every slot at offset 1,023; samples after the detection window
   * - ``off_grid``
     - starts off the grid
   * - ``settings``
     - four commits in traffic (a new unique word and LLR scale, then zero thresholds with
       an all-zero slot and a faint burst, then an LLR scale of 0 with a single burst and a
       collision, none of whose CRCs may pass), read-back of every shadow register, counter
       reads
   * - ``core_reset``
     - core reset alone in traffic and during an open commit, a start in the first cycle
       after it, later slots on the resent set; a counter read and a commit with the core
       reset asserted after the core's answer and before the acknowledge (no acknowledge
       until the resend is latched, and a count from after the reset)
   * - ``reg_reset``
     - register-port reset alone in traffic and during an open commit, an access in the
       first cycle after it

Second stepping
---------------

The second stepping is a functional ECO, and both revisions are delivered. It changes one
rule. The subtractor writes the residual back only when the strong burst's CRC passed. A
failed strong decode would regenerate a wrong burst, and subtracting it adds interference to
the weak burst rather than removing the strong one. When the strong CRC fails, slot buffer
``k mod 4`` therefore keeps the captured samples, and in frame k+3 the weak gain measurement
and the weak demap (offsets 320 to about 640, both ports) read the original samples with the
strong burst still in them. The record marks such a slot with the skip flag, word 0 bit 6,
described in the interface specification.

The rule applies to every valid slot. A slot with no arrival has a strong CRC result of 0 and
is skipped as well. Only a slot with two arrivals has a weak pass, so for any other slot the
skip changes nothing in the record but the flag. The re-estimator reads the slot before the
first residual write, so the strong gain and its change are the same in both revisions. The
frame schedule does not change, and so the slot period stays 1,024 cycles and the fixed
latency 4,518 cycles (first record word at 4,496).

The base RTL and scripts stay frozen. The RTL change is a patch applied to a copy, and the ECO
is a script on the routed base database, with its own sign-off configuration and the same
limits.

Held CRC result
~~~~~~~~~~~~~~~

Slot k's strong CRC ends in frame k+1, and its residual is written in frame k+2. Slot k+1's
strong CRC ends at the same offset of frame k+2, while slot k's writes are still going on. The
gate must therefore read a register that changes only at a frame boundary. The slot context
already holds the result that way in the base revision, because the record carries it, so the
second stepping reads the copy in the subtract stage of the scheduler.

.. list-table::
   :header-rows: 1

   * - frame
     - offsets
     - event
     - register that holds slot k's strong CRC result
   * - k+1
     - 804
     - the traceback's CRC check ends, ``strong_crc_write`` is high
     - ``u_viterbi.u_traceback.crc_ok``
   * - k+1
     - 805 to 1,023
     - copied into the strong stage
     - ``strong_crc_held`` (``ctx_strong[97]`` in the netlist)
   * - k+2
     - 0 to 1,023
     - moved at the frame boundary, then slot k's residual writes reach port 0 at 326 to 837
     - ``subtract_stage.strong_crc_ok`` (``ctx_subtract[97]``)
   * - k+3
     - 0 to 1,023
     - weak gain and weak demap of slot k
     - ``weak_stage.strong_crc_ok`` (``ctx_weak[97]``)
   * - k+4
     - 0 to 1,023
     - record, word 0 bits 11 and 6
     - ``output_stage.strong_crc_ok`` (``ctx_output[97]``)

In frame k+2 the traceback's ``crc_ok`` takes the weak result of slot k-2 at offset 292 and
slot k+1's strong result at 804, and the strong stage takes slot k+1's result at 805. A gate
on either of them would apply slot k+1's result to slot k's last writes (from about address
480 to 511). The gate therefore reads ``ctx_subtract.strong_crc_ok`` only. It holds slot k's
result for the whole of frame k+2 and changes at the frame boundary, 186 cycles after the last
write.

Write gate
~~~~~~~~~~

In the base revision the subtractor's write request is the regenerator's ``write0`` register
(``regen_write0`` at the top), high at offsets 325 to 836 of frame k+2. The slot ring decodes
it with the buffer index into ``regen_select0`` and ORs that with capture's ``cap_select``
into the interface registers at the macros, ``port0_enable`` and ``port0_write``. These drive
``csb0`` and ``web0`` of port 0 of ``sky130_sram_2kbyte_1rw1r_32x512_8`` through the
``sram_512x32`` wrapper, in cycles 326 to 837. The wrapper ties ``wmask0`` to ``4'b1111``.

The second stepping gates the request at its source:

``write0 <= delay_valid[SLOT_READ_LATENCY - 1] && ctx_subtract.strong_crc_ok``

With the bit at 0, neither ``port0_enable`` nor ``port0_write`` of the buffer in subtract role
rises during the subtraction, so its port 0 makes no access in frame k+2. Port 1 still reads
the slot, which does no harm. ``wmask0`` stays tied, and capture's write path is not touched.
We gate the request rather than the four ``port0_write`` registers at the macros because it
is one gate instead of four, and the interface registers and their wiring in the channels
stay as they are. The room kept free at the slot buffers' port-0 logic (see Floorplan) is
then left for repair.

The new path from ``ctx_subtract.strong_crc_ok`` to ``write0`` is an ordinary single-cycle
path and needs no timing exception.

The skip flag is the complement of the output stage's copy of the same bit, so flag and gate
always agree. Word 0 bit 6 of the record header in ``result_output``, a constant 0 in the base
revision, becomes ``!ctx_output.strong_crc_ok``.

Cost and clocking
~~~~~~~~~~~~~~~~~

The change reuses registers that exist in the base netlist and adds no flop:

.. list-table::
   :header-rows: 1

   * - change
     - flops
     - gates (estimate)
   * - AND of ``ctx_subtract[97]`` into the D input of ``u_regenerator`` ``write0``
     - 0
     - 1
   * - skip flag into the D input of ``u_result_output`` ``res_data[6]``, from the decode of
       word index 0 and the inverted ``ctx_output[97]``
     - 0
     - 2 to 3
   * - a buffer beside the driver of each base net that a new gate taps more than 50 um
       away (``buf_8`` for the 770 um from ``ctx_subtract[97]``, ``buf_4`` for the word
       index and ``sending`` registers), so the base net's own loads keep their wire
     - 0
     - about 7
   * - a ``buf_8`` beside the write gate that receives the 770 um net, whose large input
       gate keeps that net's met3 within the antenna rule
     - 0
     - 1
   * - an antenna diode beside each new input whose net spans more than 50 um
     - 0
     - about 9

That is about 22 added cells. With the neighbours that legalization moves to make room,
the change stays far under the limit of 300 cells added or moved, provided that the ECO script
places the new cells on free sites beside their loads.

The change adds no flop, so the clock tree, the scan chains and their order file do not
change. ``write0`` and ``res_data[6]`` are clocked by ``clk`` with no clock gate, and
``ctx_subtract[97]`` and ``ctx_output[97]`` by the scheduler's stage-move gate, so both held
bits still change only at the frame boundary. Should timing repair call for a local copy of
the held bit at the regenerator, that flop joins the ungated ``clk`` leaf of ``write0`` and
the scan chain that holds it.

Verification of the second stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model applies the rule when it writes the second stepping's expected records,
and the ECO revision's bench runs every run listed under Verification against them. It adds
two runs:

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``eco_crc_alternate``
     - collided slots back to back whose strong CRC fails and passes on alternate slots, so
       that every subtraction meets the opposite result of the next slot's strong CRC; slot
       period and latency
   * - ``eco_failed_strong``
     - collisions whose strong burst fails its CRC (a wrong CRC, or 14 symbols inverted in the
       channel), so the weak pass decodes the original samples, between collisions and single
       bursts that pass; counter reads at the end

Its cases are chosen so that taking the gate from the next slot for the writes after offset
804 changes the weak words of the record in the model, so a gate on the wrong register fails
the run.
