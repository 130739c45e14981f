Protocol models
===============

The slot tracker's ordering is the block's main protocol, so we check it in Murphi before the tracker and
reader RTL exist. There are two models in ``model/``. ``slot_tracker.m`` exchanges messages between the
report parser, the tracker, the write buffers and the reader. ``read_pipeline.m`` steps the write buffers,
bank ports, read schedule, staging, skid and output register one core cycle at a time. Both run with rumur
(Debian package ``rumur``) through ``model/run_models.sh``, outside CI. The script
compiles the generated C with ``gcc -O2 -mcx16``, uses four threads, stops any run after five minutes and
exits non-zero on any failure. It also builds a copy of each model with one rule put back to its first
(naive) form and requires that copy to fail with its own message, so every check below has been seen to fail.

Slot tracker model
------------------

Size and scaling
~~~~~~~~~~~~~~~~

Two slots, two lines, ``LINE_MASK`` covering both lines, timeout 2 strobes, and sync counts modulo 4. The
window rules are scaled to the count space: with d = (count - base) mod 4, d of 0 or 1 is in the window,
d = 2 is early and d = 3 is stale. In the real 16-bit space the early range is [2, 2^15); here it holds a
single value, so an early report can skip at most one empty position.

Messages
~~~~~~~~

A report is a header message (line, count), at most one payload word, and an end message with the CRC and
length result. The tracker answers the header at once (accept into a slot, reserve a slot, or drop as
stale, early, duplicate, late or "no free slot"). The payload word goes into a write buffer entry of its
slot and lands in the bank on a separate, nondeterministic drain event. The other messages are the
superframe strobe, the reader's drain start and drain done, and resync. A message that the receiving state
does not expect is an error: a report end or payload word for a free slot or a slot being read, and a
release out of order.

The sender comes in two forms, chosen by the start state:

* Any order: any line sends any count, with any CRC result, at any time; strobes and resync at any time.
  This form checks the safety properties.
* In order: the sender's own count advances by one at each strobe, every line that is not silent sends
  exactly one report for the current count before the next strobe, and zero or one line is silent for the
  whole run. A report may instead be corrupted (any count, CRC failure), but never two counts in a row
  with no good report. The tracker's reader and write buffers finish their work before the next report
  (a drain takes about 300 cycles, a superframe several milliseconds). This form checks that nothing is lost.

Checks
~~~~~~

* A slot is released only when its count is the base (oldest first). Every base move goes forward by one
  or two positions and happens only while the base is set. Together these give release in count order,
  with no count released twice.
* Live slots lie in the window, no two live slots hold the same count, and a live slot exists only while
  the base is set. With two slots, at most two are reserved by construction.
* Data: every slot line records the count of the last word that landed in it. At drain start a slot is
  marked contaminated if a completed line holds a word of another count or a word still in flight, and a
  word that lands in a slot being read also marks it. A contaminated slot must never be read or released.
* Nothing lost: in the in-order form every good report must be accepted, so every count with a good
  report is reserved, completed (by its lines or by timeout, with the silent line flagged) and released.
  Rumur's liveness check then shows that from every reachable state a drain can still be reached.
* Deadlock: rumur's stuttering deadlock check on both forms.

Decisions
~~~~~~~~~

The plan leaves these open, and the model fixes them as follows.

* A reservation (and a base) made by a report is tentative until that report ends. A tentative slot does
  not age, so a timeout never meets the report that reserved the slot. The age counts strobes from the
  end of the reserving report.
* The skip timer counts strobes from the time a position became the base, saturating at the timeout. It
  skips only at a strobe with no slot, tentative or not, for the base count. A tentative reservation that
  is undone leaves the timer running, so the position is skipped at the next strobe once the timeout has
  passed.
* An early skip is held as one pending step beside the committed base. A strobe that skips the committed
  base by timeout takes the pending step with it.
* After resync, complete slots still drain but are set aside: new reports never match them, they drain
  before any slot reserved after the resync (older one first), and their release does not move the base.
* A report that needs a slot while both slots hold complete slots from before a resync is dropped.
* The timeout must be exactly 2 for a silent, masked-in line to lose nothing (see the timeout cases
  below). With the reset value 4, a silent line makes the tracker drop reports of the counts that arrive
  while the oldest slot waits for its timeout, until software clears the line's ``LINE_MASK`` bit.
* In the full 16-bit space the base falls behind the sender by about (1 - 1/timeout) of a position per
  superframe while no report passes at all (all lines down). After about 2^15 superframes of silence new
  reports look stale. Software must resync after a long outage; the model does not reach this, because
  its in-order sender never loses two counts in a row.

Left out
~~~~~~~~

Widths, band and decimation checks, masked lines and the reserved-bit check (they drop a report at its
header exactly like the drops that are modelled), payloads longer than one word, the unpacker as a separate
stage (it is merged into the write buffer entry), ``lane_rst`` (the same as an end with a length error),
counters and interrupts, and the probe table swap.

Read pipeline model
-------------------

Size and scaling
~~~~~~~~~~~~~~~~

Two banks, two slots of two tone groups, four tones per group, write buffer depth 2 (``WBUF_DEPTH``). Both
banks are read in cycle A (lines 0 to 7 in the real block) and in cycle B (lines 8 to 15), so every bank
is busy in two of every four cycles as at full size, and one staging tag stands for the staging of every
bank. Each tag names the slot and group of the words that a staging half holds.

The write rate is that of the real block per bank. A report takes at least four words plus the two idle
bytes, which is 6 ns or 6.4 core cycles, and a long report spreads a line's groups over consecutive banks,
so a bank sees at most one write in six cycles. With fewer banks the same per-bank rate keeps the ratio of
writes to free cycles (one in six against two in four), so the model allows one write per bank every
``WRITE_GAP`` = 6 cycles, at any phase.

Pipeline
~~~~~~~~

Every cycle the model takes a new ``vec_ready`` pin value, a write arrival for each bank and a slot
hand-over from the tracker, all nondeterministic.

* ``ready_q`` is the pin flop. The stall flag is ``!ready_q`` one cycle later.
* The tone counter steps when the stall flag is low. Reads for the next group go out at tone 1 (cycle A)
  and tone 2 (cycle B), only when ``ready_q`` is high. At a read tone with ``ready_q`` low the counter
  holds, so no read is ever skipped.
* A read's data is captured the cycle after the read, whether or not the staging is stalled. Capturing
  the A half copies the old A half into the carry register, and tones 2 and 3 of the group take their
  A half from the carry.
* The next group is chosen at the start of each group: the next group of the slot, or group 0 of the next
  slot if the tracker has handed it over, else the reader goes idle after the group. Back-to-back slots
  therefore share no idle cycle.
* The staging feeds a vector register. The output register loads from the skid (oldest first) or the
  vector register when ``ready_q`` is high. Otherwise the vector goes into the two-entry skid, and an
  overflow is an error. ``vec_valid`` is an ungated flop loaded with ``ready_q`` and a vector available.
* A write waits in its bank's buffer and goes to the SRAM in a later cycle without a read, with no
  same-cycle bypass. An arrival at a full buffer is an error.

Checks
~~~~~~

* The engine takes every vector with ``vec_valid`` high. The vectors must come in order (slot, group,
  tone), each exactly once, with the slot tag carried from the staging, and with both staging halves from
  that slot and group.
* No vector while ``vec_ready`` was low two cycles earlier.
* No bank read data lost: a read's data must be captured in the cycle after the read.
* No write buffer overflow at the full write rate.
* Liveness: from every reachable state a vector can still be delivered and every write buffer can still
  become empty. The cycle rule is always enabled, so there is no deadlock.

Decisions
~~~~~~~~~

* The skid needs two entries because the stall flag lags ``ready_q`` by one cycle and the vector register
  adds one more. The model shows that two are enough for every ready pattern.
* The counter holds at a read tone while ``ready_q`` is low (one cycle ahead of the stall flag). This is
  how "reads only when the ready flop is high" and "a stall stops only new reads and the tone counter"
  fit together.
* The carry register is selected for the A half once the next group's A half has been captured, and the
  selection clears at the start of each group.
* Depth 1 would also meet the stated write rate: the model passes with one entry down to one write per bank
  every three cycles. Depth 2 passes down to one write every two cycles and overflows only at one write
  per cycle.

Left out
~~~~~~~~

Widths and line count beyond one tag per staging half, the un-rotation multiplexers (they move bits but
do not change timing), the probe fetch, SRAM write data (the slot being read receives no writes, which the
tracker model checks), and reset.

Results
-------

Last run of ``model/run_models.sh`` (four threads). The fixed models:

===================  ===========  ==========  ==========  ========
model                state bits   states      rules       time
===================  ===========  ==========  ==========  ========
``slot_tracker.m``   107          2,800,614   21,242,731  34.5 s
``read_pipeline.m``  107          21,400      85,768      0.2 s
===================  ===========  ==========  ==========  ========

The whole script, with the 16 variants, takes about two minutes.

Every variant below failed with its expected message in the same run. The counterexamples, each a
testbench case:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - bench case
     - naive rule (variant)
     - counterexample
   * - ``window_backward_after_release``
     - any passing report resets the window while no slot is reserved (``window_reset``)
     - Count 0 is released (base 1), then a report for count 0 arrives and moves the base back to 0, so
       count 0 would be released twice. Fixed: the base only moves forward once set, and the report is
       stale.
   * - ``first_report_bad_count``
     - reservation and base kept after a CRC failure (``no_undo``)
     - The first report after reset carries count 2 and fails its CRC. The base stays at 2 and the good
       report for count 1 is dropped as stale. Fixed: both are undone.
   * - ``silent_line_timeout_from_oldest``
     - timeout counted from the time a slot became oldest (``age_from_oldest``)
     - Line 1 is silent. Count 0 times out at strobe 2, count 1 only at strobe 4, so the report for count 3
       is dropped as early.
   * - ``silent_line_lost_count``
     - no early skip (``no_early_skip``)
     - Line 0 is silent and line 1's report for count 1 is corrupted. Position 1 stays empty as base, and
       the report for count 3 is dropped as early. Over time the base falls further behind the sender.
       Fixed: the empty oldest position is skipped.
   * - ``early_skip_bad_count``
     - early skip committed at once (``skip_at_once``)
     - With base 2, a report whose count is corrupted to 0 (d = 2) skips position 2 and then fails its CRC.
       The good report for count 2 is then stale. Fixed: the skip is tentative until the report passes.
   * - ``late_report_into_timed_out_slot``
     - reports still accepted into a timed-out slot (``late_accepted``)
     - Count 2 times out with line 0 missing, line 0's report arrives and is accepted, the slot goes to the
       reader, and the report's end arrives for a slot being read. Fixed: the slot is closed and the report
       is dropped as late.
   * - ``timeout_during_open_report``
     - the open report is not aborted at a timeout (``no_abort``)
     - Line 1's report for count 3 is open when count 3 times out. The slot is handed to the reader and the
       report's end then arrives for a slot being read. Fixed: ``report_abort``.
   * - ``handover_with_word_in_buffer``
     - hand-over without waiting for the write buffers (``no_drain_wait``)
     - The last line completes count 0 while its word is still in a write buffer. The slot is handed over
       and read with that line's old data. Fixed: hand-over only after the buffers hold no word of the slot.
   * - ``resync_with_complete_slot``
     - release of a slot from before a resync moves the base (``orphan_moves_base``)
     - Count 2 is complete, resync, a new report sets the base to 0, then count 2 drains and its release
       moves the base to 3, backward from 0. With no new report the release would set the base while it
       is unset. Fixed: such a release leaves the base alone.
   * - ``timeout_one_skips_next``
     - timeout 1 (``timeout_1``)
     - Count 0 is released before strobe 1, position 1 becomes the base, and strobe 1 skips it before any
       report for count 1 can arrive. The reports for count 1 are stale.
   * - ``timeout_three_silent_line``
     - timeout 3 (``timeout_3``)
     - Line 0 is silent. Count 0 waits for its timeout at strobe 3, so the report for count 2 (strobe 2) is
       dropped as early. The reset value 4 loses more counts the same way.
   * - ``valid_held_in_stall``
     - ``vec_valid`` gated with the output register (``valid_gated``)
     - Ready falls, the held vector is presented again with valid high two cycles after ready fell (design
       review R1).
   * - ``read_returns_in_stall``
     - reads issued by the unstalled counter whatever ``ready_q``, staging captures only when not stalled
       (``read_on_stall``)
     - Ready falls while the first group of a slot is fetched. The A read goes out in the last unstalled
       cycle, and its data returns in the first stalled cycle and is lost (design review R2).
   * - ``back_to_back_slot_tag``
     - one slot tag register for all slots (``shared_tag``)
     - Slot 1 starts while slot 0's last vector waits in the output register, so that vector leaves with
       slot 1's tag (design review R6).
   * - ``carry_for_late_tones``
     - no carry register (``no_carry``)
     - The next group's A half is captured during tone 2, and tone 3 leaves with the next group's lines
       0 to 7.
   * - ``write_every_cycle``
     - one write per bank every cycle (``write_every_cycle``)
     - Writes arrive in three consecutive cycles that include cycles A and B, and the buffer overflows. This case only
       shows that the overflow check works; the block never writes at that rate.
