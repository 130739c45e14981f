=========================
Cherrystone-ESC interface
=========================

The block has three functional interfaces. Four forwarded-clock lanes from
the modem die bring the error reports in on the west edge. The adaptation
engine port takes one 512-bit tone vector per cycle on the east edge. A
register port with a four-phase handshake, the superframe strobe and the
interrupt sit on the south edge with the clocks, resets and scan ports. How
the block works inside, and how the minimum reset lengths are derived, is in
the specification (Cherrystone-ESC specification).

Release 1.8 makes six repairs in both layouts, the tall one and the wide
one of release 1.7, and ``ID`` reads 0x45534304 (see Identification for what
each revision changes). The ports, their edges and their timing rules stay,
except that ``rst_core_n`` reaches ``vec_valid`` one edge later (see Engine
port). In the functional mode ``scan_out`` carries nothing and is not timed.

A cycle *c* of a clock is the period that starts at its rising edge *c*. A
signal "in cycle *c*" is launched after edge *c* and sampled at edge *c* + 1.
Every output comes straight from a flop.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 17 8 44

   * - Port
     - Width
     - Dir
     - Clock
     - Side
     - Meaning
   * - ``clk_core``
     - 1
     - in
     - 
     - south
     - core clock, 1.0625 GHz (941.176 ps), from the chip PLL
   * - ``rst_core_n``
     - 1
     - in
     - async
     - south
     - core reset, active low; minimum low time in the specification's
       section on resets
   * - ``rst_lane_n``
     - 1
     - in
     - async
     - south
     - lane reset, active low; minimum low time as above
   * - ``lclk0`` to ``lclk3``
     - 1 each
     - in
     - 
     - west
     - forwarded lane clocks, 500 MHz, asynchronous to the core and to each
       other; must run while ``rst_lane_n`` or ``rst_core_n`` is asserted
   * - ``lane``\ *i*\ ``_data``
     - 8
     - in
     - ``lclk``\ *i*, both edges
     - west
     - one byte per edge, bits [8\ *i*\ +7:8\ *i*] of the report word
   * - ``lane``\ *i*\ ``_frame``
     - 1
     - in
     - ``lclk``\ *i*, both edges
     - west
     - high on every byte of a report, low on idle bytes
   * - ``vec_data``
     - 512
     - out
     - ``clk_core``
     - east
     - tone vector, line *L* at [32\ *L*\ +31:32\ *L*] as {Q16, I16}
   * - ``vec_probe``
     - 32
     - out
     - ``clk_core``
     - east
     - probe element of line *L* at [2\ *L*\ +1:2\ *L*]
   * - ``vec_tag``
     - 24
     - out
     - ``clk_core``
     - east
     - {first, last, sync count[9:0], tone number[11:0]}
   * - ``vec_valid``
     - 1
     - out
     - ``clk_core``
     - east
     - a vector is transferred in this cycle
   * - ``vec_ready``
     - 1
     - in
     - ``clk_core``
     - east
     - the engine can take vectors (see the ready rule)
   * - ``cfg_clk``
     - 1
     - in
     - 
     - south
     - register port clock, 100 MHz, asynchronous
   * - ``rst_cfg_n``
     - 1
     - in
     - async
     - south
     - register port reset, active low; minimum low time as above
   * - ``cfg_req``
     - 1
     - in
     - ``cfg_clk``
     - south
     - request, four-phase
   * - ``cfg_write``
     - 1
     - in
     - ``cfg_clk``
     - south
     - 1 write, 0 read; stable while ``cfg_req`` is high
   * - ``cfg_addr``
     - 16
     - in
     - ``cfg_clk``
     - south
     - byte address; stable while ``cfg_req`` is high
   * - ``cfg_wdata``
     - 32
     - in
     - ``cfg_clk``
     - south
     - write data; stable while ``cfg_req`` is high
   * - ``cfg_rdata``
     - 32
     - out
     - ``cfg_clk``
     - south
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``cfg_ack``
     - 1
     - out
     - ``cfg_clk``
     - south
     - acknowledge, four-phase
   * - ``irq``
     - 1
     - out
     - ``cfg_clk``
     - south
     - interrupt, level, high while any enabled interrupt status bit is set
   * - ``sf_strobe``
     - 1
     - in
     - ``clk_core``
     - south
     - rises once per superframe, high for one cycle or more; advances the
       timeouts only
   * - ``scan_clk``
     - 1
     - in
     - 
     - south
     - scan clock, 100 MHz, shift mode only
   * - ``scan_en``
     - 1
     - in
     - static
     - south
     - 1 in shift mode; also opens every clock gate
   * - ``test_mode``
     - 1
     - in
     - static
     - south
     - 1 in shift mode; every clock root takes ``scan_clk``
   * - ``scan_in``
     - 16
     - in
     - ``scan_clk``
     - south
     - chain inputs
   * - ``scan_out``
     - 16
     - out
     - ``scan_clk``
     - south
     - chain outputs, defined in shift mode only; in functional mode each
       shows the last flop of its chain, which may be unknown after reset

In functional mode ``test_mode`` and ``scan_en`` are 0. Outside its resets, a
lane clock may stop between reports, and ``cfg_clk`` while no request is in
progress.


Lanes
=====

Each lane pin carries one bit per ``lclk``\ *i* edge. The data and frame pins
are centre-aligned to their clock: at the pin every bit is valid from 150 ps
before to 150 ps after the edge that carries it, and the sender and package
take the rest of the 1,000 ps bit. The budgets assume a 50% clock duty cycle,
with the sender's duty-cycle error inside its share of the bit. Within a clock
period the rising-edge byte comes first. One report word crosses on one edge
of all four lanes.

The sender starts a report on all four lanes together. At the pins the first
byte of a report on the latest lane comes at most 4 ns after the first byte
on the earliest lane. The gaps that the sender keeps between reports, and
the report format, are in the specification.

While ``rst_lane_n`` or ``rst_core_n`` is asserted, lane bytes are ignored.
After either reset ends, and after an alignment error, the block discards
bytes until all four lanes have shown at least eight consecutive idle bytes
at the same time. Idle bytes that a lane showed before an alignment error
count, and those before a reset do not. The first report it takes is the
first that starts after that, which in practice is the first report after the
next 16-byte gap. The specification, section Deskew, gives the gaps at the
pins after which the block surely takes a report and those after which it
never does.


Engine port
===========

Rules
-----

* **Transfer.** A vector is transferred in every cycle in which
  ``vec_valid`` is high. The engine must take it. ``vec_ready`` does not
  qualify the transfer.
* **Ready.** ``vec_valid`` can be high in cycle *c* only if ``vec_ready`` was
  high in cycle *c* - 2. So if ``vec_ready`` is first low in cycle *t*, the
  block may present vectors in *t* and *t* + 1 and presents none from *t* + 2
  until two cycles after ``vec_ready`` is high again.
* **Valid is never gated.** ``vec_valid`` is loaded every cycle. A vector is
  presented once, and a stall never makes the block present it again.
* **Order.** Each slot's vectors leave in tone index order, 0 to
  ``tone_count`` - 1, and slots leave in sync-count order. Every vector leaves
  exactly once. A stall changes only when vectors leave, never what they hold
  or their order.
* **Rate.** Within a slot, while ``vec_ready`` is high, vectors come in
  consecutive cycles.
* **Idle.** When ``vec_valid`` is low, ``vec_data``, ``vec_probe`` and
  ``vec_tag`` have no meaning.
* **Reset.** ``vec_valid`` is low from at most two ``clk_core`` edges after
  ``rst_core_n`` is asserted (three if it falls within the first edge's setup
  window) until the first slot completed after the reset
  is delivered. ``vec_ready`` is ignored while the core is in reset.

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Bits
     - Meaning
   * - ``vec_data[32L+15:32L]``
     - line *L*, I, aligned to the top of 16 bits (I << (16 - width))
   * - ``vec_data[32L+31:32L+16]``
     - line *L*, Q, aligned the same way
   * - ``vec_probe[2L+1:2L]``
     - line *L*'s probe element: 00 zero, 01 plus one, 11 minus one, 10 line
       missing. A missing line also has zero samples.
   * - ``vec_tag[23]``
     - first, set on tone index 0 of the slot
   * - ``vec_tag[22]``
     - last, set on tone index ``tone_count`` - 1
   * - ``vec_tag[21:12]``
     - sync count [9:0] of the slot
   * - ``vec_tag[11:0]``
     - tone number, band start + index x 2\ :sup:`decimation` mod 4096, from
       the slot's own copies

A line is missing in a slot when no report for it completed there, whether or
not the line is set in ``LINE_MASK``.

A ready stall
-------------

In this example vectors v0 onward are ready to go and ``vec_ready`` is low in
cycles 3 to 5.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 8 8 8 8 8 8 8 8 8

   * - Cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - ``vec_ready``
     - 1
     - 1
     - 1
     - 0
     - 0
     - 0
     - 1
     - 1
     - 1
     - 1
     - 1
   * - ``vec_valid``
     - 1
     - 1
     - 1
     - 1
     - 1
     - 0
     - 0
     - 0
     - 1
     - 1
     - 1
   * - vector
     - v0
     - v1
     - v2
     - v3
     - v4
     - 
     - 
     - 
     - v5
     - v6
     - v7

Ready falls in cycle 3, so the engine still receives v3 and v4 in cycles 3
and 4 and nothing from cycle 5. Ready returns in cycle 6 and v5 follows in
cycle 8. Under half-duty ready (1, 0, 1, 0, ...) ``vec_valid`` follows the
same pattern two cycles later, and the drain runs at half a vector per
cycle.

The read schedule reads a tone group in four phases: A (lines 0 to 7), B
(lines 8 to 15) and two cycles free for writes. A ready fall can meet any of
them, and the outcome at the port is the same in each.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - First cycle without reads
     - What waits
   * - phase A
     - the A and B reads of the group, until ready returns
   * - phase B
     - the B read, while the A data already read is kept
   * - either free phase
     - the next group's reads and the tones not yet sent

In every phase the vectors already in flight wait in the skid, no vector is
lost or repeated, and the sequence resumes with the next vector.


Register port
=============

Handshake
---------

The register port is a four-phase handshake on ``cfg_clk``.

1. The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
   ``cfg_wdata`` stable. They stay stable while ``cfg_req`` is high.
2. The block raises ``cfg_ack``. After a read, ``cfg_rdata`` is valid and
   stable for as long as ``cfg_ack`` is high.
3. The requester drops ``cfg_req``.
4. The block drops ``cfg_ack``. The requester may raise ``cfg_req`` again
   once it has seen ``cfg_ack`` low.

With both sides out of reset, ``cfg_ack`` rises at most 8 ``cfg_clk`` cycles
after ``cfg_req`` rises and falls at most 8 cycles after ``cfg_req`` falls.
The request crosses into the core through a two-flop synchronizer, the core
answers within six ``clk_core`` cycles (a probe access that meets the
reader's fetch included), and the acknowledge crosses back through two flops.
A write takes effect in the core before ``cfg_ack`` rises.

Requests are served one at a time.

Resets
------

``cfg_ack`` stays low while the core is in reset. A request that is pending
when ``rst_core_n`` is asserted, or that arrives while the core is in reset,
gets no acknowledge until the core leaves reset and is then served. An
acknowledge that was already crossing into ``cfg_clk`` when ``rst_core_n``
was asserted can still appear in the next three ``cfg_clk`` cycles. It
belongs to an access that the core completed before the reset.

If the core reset catches a request after the core served it but before the
acknowledge reached the requester, the request is served a second time after
the reset. Every register write is safe to repeat except a probe high-word
write, which after the reset takes the holding register's reset value (zero)
for its low half. Software rewrites the probe word that it was writing when
the core was reset.

While ``rst_cfg_n`` is asserted, and until two ``cfg_clk`` edges after it
rises, the port ignores ``cfg_req``, and ``cfg_ack`` and ``irq`` are low. A
write that already reached the core takes effect, and the data of an
interrupted read is lost. A request held high across the release is served
normally.

Interrupt and strobe
--------------------

``irq`` is high while any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``. It is brought to ``cfg_clk`` through a two-flop synchronizer,
so it follows the core within three ``cfg_clk`` cycles. After a write to ``IRQ_STATUS`` or ``IRQ_ENABLE``,
``irq`` shows the new value no later than two ``cfg_clk`` cycles after that
write's ``cfg_ack`` rises.

``sf_strobe`` is synchronous to ``clk_core`` and sampled on it. A strobe is
a rising edge of the sampled level, so a high level of any length counts
once, and a second strobe needs at least one low sample in between. For
example, high for three cycles, low for one and high for one is two
strobes. Strobes only advance the slot timeouts and skip timers, whether or
not the block is enabled. Up to release 1.4 every high cycle counted as a
strobe.

The sampled level is held low while the core is in reset, so a level that
rises during the reset is not seen until it ends. Held high across the end
of the reset, it counts once, in the first cycle after the reset, when the
tracker has no slot or base for it to advance. It counts again only after
a low sample.


Registers
=========

Addresses are byte addresses of 32-bit registers, and ``cfg_addr[1:0]`` is
ignored. Unlisted addresses read 0 and ignore writes, and are acknowledged
like any other. Unused bits read 0. Writes to read-only registers are
ignored, except that any write to a counter clears it.

.. list-table::
   :header-rows: 1
   :widths: 15 17 10 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x45534304
     - [31:8] 0x455343 ("ESC"). [7:0] revision, 0x04 in this release (both layouts).
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0x00000000
     - [0] enable: reports are ignored, and not counted, while 0. [1]
       resync: writing 1 starts a resync; reads 0.
   * - 0x0008
     - ``LINE_MASK``
     - RW
     - 0x0000FFFF
     - [15:0] lines expected in every slot. A slot that a write makes
       complete still waits while a report into it is open, and that
       report's good end completes its line.
   * - 0x000C
     - ``BAND_START``
     - RW
     - 0x00000000
     - [11:0] tone index of the first reported tone
   * - 0x0010
     - ``DECIMATION``
     - RW
     - 0x00000000
     - [2:0] log2 of the decimation factor, 0 to 4
   * - 0x0014
     - ``TONE_COUNT``
     - RW
     - 0x00000100
     - [8:0] tones per line, 4 to 256
   * - 0x0018
     - ``PROBE_LENGTH``
     - RW
     - 0x00000002
     - [2:0] log2 of the probe length, 2 to 7
   * - 0x001C
     - ``TIMEOUT``
     - RW
     - 0x00000002
     - [7:0] superframe strobes; 0 disables slot timeout and position skip
   * - 0x0020
     - ``SWAP``
     - RW
     - 0x00000000
     - [15:0] switch count. [16] arm: writing 1 arms, writing 0 leaves the
       arm as it is; reads 1 until the swap happens, or until a later swap if
       it was written in the cycle of the swap. [17] RO, active table (0 A,
       1 B).
   * - 0x0024
     - ``LINE_WIDTH_LO``
     - RW
     - 0xFFFFFFFF
     - lines 0 to 7: [4\ *L*\ +3:4\ *L*] = width - 1 (3 to 15)
   * - 0x0028
     - ``LINE_WIDTH_HI``
     - RW
     - 0xFFFFFFFF
     - lines 8 to 15, same layout
   * - 0x0030
     - ``STATUS``
     - RO
     - 0x00000000
     - [1:0] slot *s* in use (reserved, complete or being read). [3:2] slot
       *s* complete. [4] base set. [5] a slot is being read, from the
       reader's take to the slot's release. While a report is open,
       ``STATUS`` shows the slot that it reserved, and ``BASE`` the base
       that it set as the first report of a window. A skip that it makes
       shows in ``BASE`` once its good end commits it.
   * - 0x0034
     - ``BASE``
     - RO
     - 0x00000000
     - [15:0] window base count; keeps its last value while the base is
       unset. If an open report that set the base fails, ``BASE`` keeps that
       count.
   * - 0x0040 + 4\ *k*
     - counter *k*
     - RO, write clears
     - 0x00000000
     - [15:0] saturating count, *k* = 0 to 13 (table below)
   * - 0x0080
     - ``IRQ_STATUS``
     - W1C
     - 0x00000000
     - bits in the table below; writing 1 clears a bit
   * - 0x0084
     - ``IRQ_ENABLE``
     - RW
     - 0x00000000
     - same bits as ``IRQ_STATUS``
   * - 0x1000 + 8\ *w*
     - probe word *w* low
     - RW
     - holding 0
     - *w* = 0 to 127. Write: holding[31:0] = data. Read: reads SRAM word
       *w*, returns its bits [31:0] and keeps its bits [63:32] in
       holding[63:32].
   * - 0x1004 + 8\ *w*
     - probe word *w* high
     - RW
     - holding 0
     - Write: writes {data, holding[31:0]} to SRAM word *w*. Read: returns
       holding[63:32].

A write to ``DECIMATION``, ``TONE_COUNT`` or ``PROBE_LENGTH`` with a value
outside its range leaves the register unchanged. Bits above the field are
ignored, and the field is checked against its range. A ``LINE_WIDTH`` field
below 3 is stored as written, and that line's reports then always fail the width
check. ``SWAP[17]`` is 0 after reset, so table A (SRAM words 0 to 63) is
active and table B (words 64 to 127) is pending. The probe SRAM is not
cleared by any reset. Its contents are unknown after power-up until software
writes them.

The holding register has two independent halves and no address. A low-word
write sets only holding[31:0], and a low-word read sets only holding[63:32].
To write a probe word, software writes the low word and then the high word
of the same *w*. To read one, it reads the low word and then the high word.

Identification
--------------

``ID[31:8]`` identifies the block and never changes. ``ID[7:0]`` is the
revision of the block's function as software sees it. From release 1.4 on it
is set by tie cells that a change of the metal layers alone can rewire, so a
metal-only release reads a new value. Both layouts of a release read the same
value, since software sees the same block in both. The chip tells the two
layouts apart by its own identification.

A later change takes the next free value in the table below, whichever layout
it is made on. A metal-only change on the tall layout and another on the wide
one therefore read two different values, and no value names two different
fixes. A fix made on both layouts in the same way takes one value.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - ``ID[7:0]``
     - Releases
     - What changes for software
   * - 0x01
     - 1.0 to 1.4
     - Every high cycle of the sampled ``sf_strobe`` counts as a strobe, so
       the source must send one-cycle pulses.
   * - 0x02
     - 1.5
     - A strobe is a rising edge of the sampled level, so the source may
       hold the level for several cycles. A metal-only change on release
       1.4's layout.
   * - 0x03
     - 1.6 and 1.7
     - The same function as 0x02, on a new base layout (a new mask set) in
       the statement's outline (release 1.6) and in the wide outline
       (release 1.7). Software treats it as 0x02.
   * - 0x04
     - 1.8
     - Six repairs on both layouts. Every report is taken whatever the skew
       of the report before it, and slot latency stays within 20 cycles
       when the last tone group is partial. A ``SWAP`` arm written in the
       cycle of the swap before it stays set. A report's end and its slot's
       timeout count once. Both timeouts of one strobe take effect in one
       cycle. The probe SRAM keeps its words through a core reset.
   * - 0x05 on
     - later
     - The next free value goes to the next change of function on either
       layout.

Counters
--------

.. list-table::
   :header-rows: 1
   :widths: 8 12 30 50

   * - *k*
     - Address
     - Counter
     - One count per
   * - 0
     - 0x0040
     - masked line
     - report whose line is not set in ``LINE_MASK``
   * - 1
     - 0x0044
     - width mismatch
     - report whose width is outside 4 to 16 or differs from its line's
       field
   * - 2
     - 0x0048
     - band or decimation mismatch
     - report whose band start or decimation differ from its slot's copy, or
       from the registers when no slot holds its count
   * - 3
     - 0x004C
     - stale
     - report behind the window
   * - 4
     - 0x0050
     - early
     - report beyond the window that the window cannot skip to, or in the
       window with no free slot for it
   * - 5
     - 0x0054
     - duplicate
     - report for a line already complete in its slot
   * - 6
     - 0x0058
     - late
     - report for a slot closed by a timeout or complete without its line,
       and an open report aborted by a timeout before the cycle of its end
   * - 7
     - 0x005C
     - CRC error
     - report whose CRC is wrong
   * - 8
     - 0x0060
     - length error
     - report of the wrong length, one that ends within its header, or one
       closed by ``rst_lane_n``. A report that ends at word 0 or 1 is counted
       here, and its header is not judged.
   * - 9
     - 0x0064
     - alignment error
     - lanes out of step: a lane still in a report after the report ended
       on another lane, or a lane without a report's first byte 8 core
       cycles after another lane showed its own
   * - 10
     - 0x0068
     - header reserved bits
     - report with a reserved bit of word 1 set
   * - 11
     - 0x006C
     - slot timeout
     - slot completed by timeout. Two slots that time out at one strobe
       count together, 2 in one step.
   * - 12
     - 0x0070
     - position skipped
     - sync count that the base passed without delivering a slot, by
       timeout or by an early report
   * - 13
     - 0x0074
     - slots delivered
     - slot released after its last bank read (its last vectors may still
       be in the output stage)

A dropped report counts under one reason only, the first in this order:
header reserved bits, masked line, width, band or decimation, stale, early,
late, duplicate. At the report's end a length error takes precedence over a
CRC error. A report that a timeout aborts counts as late and is not checked
at its end, and one that a resync aborts is not counted at all. Counters stop
at 0xFFFF.

Interrupt status
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Bit
     - Name
     - Set by
   * - 0
     - slot timeout
     - an event of counter 11
   * - 1
     - position skipped
     - an event of counter 12
   * - 2
     - CRC error
     - an event of counter 7
   * - 3
     - length error
     - an event of counter 8
   * - 4
     - alignment error
     - an event of counter 9
   * - 5
     - any drop
     - an event of counters 0 to 8 or 10
   * - 6
     - swap done
     - the swap taking effect
   * - 7
     - a counter saturated
     - any counter event that leaves its counter at 0xFFFF


Requests that meet
==================

These are the cases in which two requests can meet on one address, register
or resource, with the outcome in each.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - register write to a counter in the cycle it increments
     - The clearing write wins. The counter reads 0 and that event is lost.
   * - W1C write to ``IRQ_STATUS`` in the cycle of a new event of a bit
       that it clears
     - The event wins and the bit stays 1. Other bits written 1 clear.
   * - register access to the probe SRAM in the cycle of the reader's fetch
     - The fetch goes first. The register access waits one cycle, so its
       acknowledge comes one cycle later. The vectors are not affected.
   * - write to the holding register while a probe access is pending
     - This cannot happen. The port serves one request at a time, and a
       probe access is acknowledged only after the SRAM access is done.
   * - report header in the cycle its slot is released
     - The header is judged before the release. A report for the released
       count is a duplicate (or late if its line is not complete), and one
       for the released count + 2 is early. The release follows.
   * - report header in the cycle its slot times out
     - The header is judged before the timeout and may be accepted. The
       timeout then closes the slot, aborts the report, discards its
       remaining writes and counts it as late. The line is not completed.
   * - report header in the cycle its window position is skipped by timeout
     - The header is judged in the window before the skip. An early skip
       that the header makes is absorbed by the timeout skip.
   * - open report when its slot times out
     - It is aborted as above. The slot goes to the reader after the abort,
       once no word of it is in the unpacker or a write buffer.
   * - end of a report judged in the cycle its slot times out
     - The end is taken first. A good report completes its line, the
       timeout is still counted, and the slot goes to the reader with that
       line present. A report that fails its CRC or length check counts
       that error alone. Neither is counted as late, but the slot is closed
       as by any timeout, so a later report for its count is late. A timeout
       in an earlier cycle aborts the report, which counts as late alone.
       The specification's Same-cycle order gives the cycle in which the end
       is judged.
   * - end of a report judged in the cycle of a resync
     - The end is taken first, so a CRC or length error counts. The resync
       then frees the report's slot, unless that slot was complete before
       this cycle, and a good report's line is not added to it. A resync in
       an earlier cycle aborts the report without counting it.
   * - resync while slots are reserved
     - Incomplete slots are freed and their samples never delivered.
       Complete slots drain oldest first, and their release leaves the base
       unset. An open report is aborted and not counted. A header being
       judged when the resync is written is judged first, and aborted if it
       was accepted.
   * - swap arm while slots are reserved
     - The arm applies to every slot offered to the reader after the write,
       slots already reserved included. A slot already offered, or being
       read, keeps its table.
   * - ``SWAP`` write in the cycle in which a slot is handed to the reader
     - The slot takes the arm and switch count as they were before the
       write. An arm that the write sets stays set, whether or not the slot
       took the previous one, until a later slot at or after the new switch
       count takes it. The same holds for a write in the next cycle.
   * - swap switch count equal to a slot's count
     - That slot is the first with the new table. If that count is skipped,
       the first delivered slot after it takes the new table.
   * - write to ``BAND_START``, ``DECIMATION`` or ``TONE_COUNT`` while slots
       are in flight
     - The write applies to slots reserved in later cycles. Reserved slots
       keep their copies for checks, read length and tags.
   * - write to ``LINE_MASK`` while slots are in flight
     - The mask is read at every header for the masked-line check, and every
       cycle when completion is judged. A slot that is not yet complete
       completes in the next cycle if its lines then cover the new mask. A
       complete slot stays complete.
   * - write to ``LINE_WIDTH_LO`` or ``LINE_WIDTH_HI`` while reports flow
     - The widths are read at each report's header, so reports past their
       header are not affected.
   * - write to ``TIMEOUT`` while slots are in flight
     - The new value is compared at each strobe with every slot's and
       position's strobe count, which keeps counting while ``TIMEOUT`` is 0.
       A slot or position whose strobe count is at or above ``TIMEOUT`` at a
       strobe times out.
   * - ``sf_strobe`` rise meeting a write to ``TIMEOUT``
     - A strobe is compared with ``TIMEOUT`` once, in one cycle, for both
       slots and the skip. A write that lands in that cycle applies from the
       next strobe, so the strobe sees the old value. The rest of a held
       level is not compared with the new one.
   * - resync, ``STATUS`` read or clear of counter 11 meeting the timeouts of
       one strobe
     - Both slots that a strobe expires time out in the same cycle. A resync
       that takes effect in that cycle goes first, so neither slot times out
       and neither is delivered. A resync in a later cycle finds both
       complete, and both drain, oldest first. A ``STATUS`` read shows both
       slots timed out or neither. Counter 11 adds both in one step, so a
       clearing write loses both counts or neither.
   * - write to ``PROBE_LENGTH`` while slots are in flight
     - The length is used when each slot is offered to the reader, like the
       swap.
   * - ``CONTROL.enable`` cleared during a report
     - That report finishes normally, and later reports are ignored.
   * - ``sf_strobe`` rise in the cycle of a reservation, or while the
       reserving report is open
     - The strobe does not count for that slot, however long its level stays
       high after the report's end.
   * - ``sf_strobe`` held high across the end of a core reset
     - One strobe, in the first cycle after the reset.
   * - ``vec_ready`` fall in each phase of the read schedule
     - See the table in the section on the engine port. The vectors and their
       order are the same in every phase.
   * - two counters' events in one cycle
     - Both count.
