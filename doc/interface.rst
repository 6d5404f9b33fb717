Limonite interface
==================

Limonite takes slots of samples on its west edge, sends result records on its east edge and
is set up through a register port on its north edge. This page gives what is seen at the
ports and registers, enough to verify the block from. The processing behind it is in the
specification (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - edge
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - west
     - core clock, 82 MHz
   * - ``rst_n``
     - 1
     - in
     - async
     - west
     - core reset, active low
   * - ``smp_valid``
     - 1
     - in
     - ``clk``
     - west
     - a sample is on ``smp_data``
   * - ``smp_start``
     - 1
     - in
     - ``clk``
     - west
     - with ``smp_valid``, the sample is a slot's first
   * - ``smp_data``
     - 24
     - in
     - ``clk``
     - west
     - I in 23:12, Q in 11:0, two's complement
   * - ``smp_tag``
     - 8
     - in
     - ``clk``
     - west
     - slot tag, read with the start sample
   * - ``res_valid``
     - 1
     - out
     - ``clk``
     - east
     - a record word is on ``res_data``
   * - ``res_data``
     - 32
     - out
     - ``clk``
     - east
     - record word
   * - ``reg_clk``
     - 1
     - in
     -
     - north
     - register-port clock, 25 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - in
     - async
     - north
     - register-port reset, active low
   * - ``reg_req``
     - 1
     - in
     - ``reg_clk``
     - north
     - access request
   * - ``reg_write``
     - 1
     - in
     - ``reg_clk``
     - north
     - 1 for a write
   * - ``reg_addr``
     - 8
     - in
     - ``reg_clk``
     - north
     - register address
   * - ``reg_wdata``
     - 16
     - in
     - ``reg_clk``
     - north
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``reg_clk``
     - north
     - access done
   * - ``reg_rdata``
     - 16
     - out
     - ``reg_clk``
     - north
     - read data, valid while ``reg_ack`` is high
   * - ``scan_enable``
     - 1
     - in
     - ``clk`` and ``reg_clk``
     - south
     - scan shift; also the clock gates' test enable
   * - ``scan_mode``
     - 1
     - in
     - static
     - south
     - test mode; bypasses the reset synchronizers
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 7, 7
     - in, out
     - ``clk``
     - south
     - chains 0 to 6
   * - ``scan_in[7]``, ``scan_out[7]``
     - 1, 1
     - in, out
     - ``reg_clk``
     - north
     - chain 7, the register-port flops

In functional mode ``scan_enable`` and ``scan_mode`` are low. In the delivered netlist each
``scan_out[i]`` is driven through a buffer from the last flop of chain ``i``, with no gating,
so in functional mode it follows that flop and is unknown until the flop first loads. Only
the RTL, before the chains are stitched, ties ``scan_out`` low.

Sample stream
-------------

The stream has no back-pressure. At most one sample arrives in each cycle. A slot is the
start sample and the samples that follow it in the same frame, up to 512. Slot starts fall on
a 1,024-cycle grid that the first start accepted after a core reset sets. Only a core reset
moves the grid, so starts that lie off it are dropped until then. For example, a stray start
before the channelizer's first start after a core reset sets the grid, and the
channelizer's starts are then dropped as off the grid, one counted in ``OFF_GRID_STARTS``
each frame. Software recovers by resetting the core alone, after which the register file
resends its set. The tag is read from the start sample only.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - start on the grid
     - the slot opens; one record follows, 4,496 cycles after the start
   * - no start at a grid point
     - an empty frame; no record, nothing counted
   * - start off the grid
     - the sample is dropped and ``OFF_GRID_STARTS`` counts it (``EXTRA_SAMPLES`` does not
       count it, with or without a slot open); the open slot, the grid and the other slots'
       latency do not change; the record of the open slot has its off-grid flag set
   * - start while the core has no settings set (after a core reset)
     - ignored and not counted; the first start after the set is latched sets the grid
   * - fewer than 512 samples by the end of the frame
     - a short slot: the record has its short flag and the count; missing samples are
       taken as zero
   * - more than 512 samples, or samples with no slot open
     - the extra samples are dropped and ``EXTRA_SAMPLES`` counts them; the record of the
       slot whose frame they fell in has its extra flag set
   * - only samples that arrive before frame offset 960 take part in detection
     - a slot whose first 72 samples arrive later is still captured and decoded with the
       arrivals found from what came in time

Result record
-------------

Every valid slot gives one record of 23 words, sent on 23 consecutive cycles with
``res_valid`` high. The first word is on the ports 4,496 cycles after the slot's start
sample and the last 4,518 cycles after it, whether the slot held no burst, one or two.
Between records ``res_valid`` is low and ``res_data`` is zero.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:24
     - tag
   * - 0
     - 23:14
     - sample count, 0 to 512
   * - 0
     - 13:12
     - number of arrivals, 0 to 2
   * - 0
     - 11
     - strong CRC passed
   * - 0
     - 10
     - weak CRC passed
   * - 0
     - 9
     - short slot (count below 512)
   * - 0
     - 8
     - extra samples fell in the slot's frame
   * - 0
     - 7
     - an off-grid start fell in the slot's frame
   * - 0
     - 6
     - subtraction skipped: the strong CRC failed, and the weak pass ran on the original
       samples (second stepping only, 0 in the base revision)
   * - 0
     - 5:2
     - settings set number
   * - 0
     - 1:0
     - reserved, 0
   * - 1
     - 31:27
     - arrival 1 offset, -8 to +8 samples, two's complement
   * - 1
     - 26:22
     - arrival 2 offset
   * - 1
     - 21:14
     - power ratio, 256 times arrival 2's power over arrival 1's, at most 255
   * - 1
     - 13:0
     - reserved, 0
   * - 2
     - 31:16, 15:0
     - arrival 1 gain from the detector, I and Q (16 times the amplitude in sample units)
   * - 3
     - 31:16, 15:0
     - arrival 2 gain from the detector, I and Q
   * - 4
     - 31:16, 15:0
     - strong burst's re-estimated gain, I and Q
   * - 5
     - 31:16, 15:0
     - change of the strong gain across the slot, I and Q
   * - 6
     - 31:16, 15:0
     - weak burst's gain measured on the residual, I and Q
   * - 7 to 14
     - 31:0
     - strong burst's decoded bits, 32 to a word, bit 0 of the burst in word 7 bit 31
   * - 15 to 22
     - 31:0
     - weak burst's decoded bits, in the same order

Fields of an arrival that was not found are zero, and so are its decoded words and CRC bit.
The formulas behind each field are in the specification.

Revisions
---------

The block is delivered in two revisions, the base revision and the second stepping. They
differ only in whether the strong burst is subtracted when its CRC failed. In the base
revision the residual is always written back and word 0 bit 6 is 0 in every record, as a
reserved bit. In the second stepping the subtraction runs only for a slot whose strong CRC
passed, and bit 6 is the complement of bit 11 in every record. It is 1 when the strong CRC
failed and the subtraction was skipped, and 0 when the residual was written. A slot with no
arrival has bit 11 at 0 and so bit 6 at 1.

A record with bit 11 at 1 is the same word for word in both revisions. A record with bit 11
at 0 differs as follows.

.. list-table::
   :header-rows: 1

   * - record of a slot whose strong CRC failed
     - base revision
     - second stepping
   * - word 0 bit 6
     - 0
     - 1
   * - word 6, with two arrivals
     - weak gain measured on the residual left by subtracting the burst regenerated from the
       failed decode
     - weak gain measured on the original samples, with the strong burst still in them
   * - words 15 to 22 and word 0 bit 10, with two arrivals
     - weak burst decoded from that residual
     - weak burst decoded from the original samples
   * - words 6 and 15 to 22 and word 0 bit 10, with fewer than two arrivals
     - zero
     - zero

The other words of the record, and the other bits of word 0, are the same in both revisions.
For example, a collision whose strong burst fails its CRC under noise gives word 0 bits 11 and
6 as 0 and 1 in the second stepping. Its words 15 to 22 are the weak burst decoded with the
strong burst still present, and bit 10 shows whether that decode passed its CRC.

Everything else seen at the ports is the same in both revisions: the record's 23 words at
4,496 to 4,518 cycles after the start sample, one slot every 1,024 cycles, the register map,
the reset values and the counting rules. No counter counts skipped subtractions. Note that
``WEAK_CRC_OK`` can still read lower in the second stepping for the same traffic, because a
weak burst decoded from the original samples fails its CRC more often (the ``eco_failed_strong``
run reads 2 where the base revision would read 4). A record with bit 6 at 1 comes only from the
second stepping.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The host raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` rises.
``reg_rdata`` is valid while ``reg_ack`` is high. The host then drops ``reg_req`` and the
block drops ``reg_ack``. The host may raise the next request once ``reg_ack`` is low.

Accesses to registers of the register file take three ``reg_clk`` cycles from request to
acknowledge (four for an access raised in the first ``reg_clk`` cycle after ``reg_rst_n``
rises, while the port's reset synchronizer releases). Accesses that need the core (the commit and the counters) take the crossing
both ways and are acknowledged only once the core has answered. Writes to read-only
addresses (the counters among them), reads of write-only ones (``COMMIT``) and accesses to
unmapped addresses are acknowledged with the timing of a register-file access and do nothing
(reads return 0).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x4C4D
     - block identifier
   * - 0x01
     - ``STATUS``
     - RO
     - bits 7:4 0; bit 0 follows the core
     - bit 0: the core holds a settings set; bits 7:4: committed set number
   * - 0x04
     - ``UW_0``
     - RW
     - 0x2E2F
     - unique word bits 15:0
   * - 0x05
     - ``UW_1``
     - RW
     - 0xD613
     - unique word bits 31:16
   * - 0x06
     - ``UW_2``
     - RW
     - 0x9567
     - unique word bits 47:32
   * - 0x07
     - ``UW_3``
     - RW
     - 0xE26A
     - unique word bits 63:48
   * - 0x08
     - ``THRESHOLD_1``
     - RW
     - 0x0100
     - arrival 1 power threshold, in units of 256
   * - 0x09
     - ``THRESHOLD_2``
     - RW
     - 0x0800
     - arrival 2 power threshold, in units of 256
   * - 0x0A
     - ``LLR_SCALE``
     - RW
     - 0x0006
     - bits 3:0: LLR scale; bits 15:4 read 0
   * - 0x0F
     - ``COMMIT``
     - WO
     -
     - any write commits the shadow registers as the next set; acknowledged once the core
       has latched it
   * - 0x10
     - ``SLOTS``
     - RO, core
     - 0
     - slots opened; counts a start from the 3rd cycle after it (offset 3)
   * - 0x11
     - ``RECORDS``
     - RO, core
     - 0
     - records sent in full; counts a record from the 2nd cycle after its last word
       (4,520 cycles after the start sample)
   * - 0x12
     - ``SINGLES``
     - RO, core
     - 0
     - slots with one arrival; counts at the detector's result, from offset 995 of frame
       ``k``
   * - 0x13
     - ``COLLISIONS``
     - RO, core
     - 0
     - slots with two arrivals; counts at the detector's result, from offset 995 of frame
       ``k``
   * - 0x14
     - ``STRONG_CRC_OK``
     - RO, core
     - 0
     - strong passes whose CRC passed; counts at the strong CRC check, from offset 807 of
       frame ``k+1``
   * - 0x15
     - ``WEAK_CRC_OK``
     - RO, core
     - 0
     - weak passes whose CRC passed; counts at the weak CRC check, from offset 295 of frame
       ``k+4``
   * - 0x16
     - ``SHORT_SLOTS``
     - RO, core
     - 0
     - short slots; counts at the slot frame's last cycle (offset 1,023), from offset 2 of
       frame ``k+1``
   * - 0x17
     - ``EXTRA_SAMPLES``
     - RO, core
     - 0
     - samples dropped as extra; counts a sample from the 3rd cycle after it
   * - 0x18
     - ``OFF_GRID_STARTS``
     - RO, core
     - 0
     - starts dropped off the grid; counts a start from the 3rd cycle after it

Counters are 16 bits and wrap. A read takes a snapshot of one counter in the core. Each
counter steps a fixed number of cycles after its event, as the table gives with the frame
offsets of slot ``k``, and a read whose snapshot falls in the cycle of a step may return
either value. The
shadow registers read back what was written (``LLR_SCALE`` only its bits 3:0), not the set
in use.

Resets and requests that meet
-----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - commit while an earlier set has not yet been applied
     - the core keeps the later set; the earlier one is never applied
   * - commit while a slot is in flight
     - the slot keeps its set; the new set applies from the next start
   * - shadow write during a commit's crossing
     - not possible from the host, which waits for the commit's acknowledge; a resend in
       flight uses the committed copy and is not changed by the write
   * - counter read or commit while the core is in reset
     - not acknowledged until the core is out of reset and has latched the resent set; the
       access then runs again, so a counter read returns a value counted after the reset
   * - core reset alone, in traffic
     - slots in flight are dropped with no record; a record being sent stops; counters clear;
       the register file resends its committed set; starts are ignored until it is latched
   * - core reset during a register transfer
     - the transfer completes after the reset; no access hangs
   * - register-port reset alone
     - shadow and committed registers return to their reset values and set number 0; an
       access in progress ends without acknowledge; the core keeps its set and its traffic
   * - register-port reset during an open commit
     - the commit is not acknowledged; the core may or may not latch the set that was being
       sent, and keeps a whole set either way; the next commit settles it
   * - access in the first ``reg_clk`` cycle after ``reg_rst_n`` rises
     - served normally; a core access waits for a transfer still open in the core to close
   * - access in the first cycle after ``rst_n`` rises
     - register-file registers are served at once; core accesses wait for the resend
   * - slot start in the first cycle after ``rst_n`` rises
     - ignored: the core has no settings set yet
