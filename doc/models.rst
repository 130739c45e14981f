Protocol models
===============

The slot tracker's ordering is the block's main protocol, so we checked it in Murphi before the tracker
and reader RTL existed. There are two models in ``model/``. ``slot_tracker.m`` exchanges messages between
the report parser, the tracker, the write buffers and the reader. ``read_pipeline.m`` steps the write
buffers, bank ports, read schedule, staging and output stage one core cycle at a time, and now follows
the transpose reader as built. Both run with rumur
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
  below). With ``TIMEOUT`` 3 or more, a silent line makes the tracker drop reports of the counts that arrive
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

The model follows the transpose reader as built, one core cycle per rule, with its read schedule, staging,
carry register, tone select, vector register, skid register and output register, the probe read and the
write buffers in front of the banks. It has only the stalls and bypasses that the RTL has.

Size and scaling
~~~~~~~~~~~~~~~~

Two banks, two slots, write buffer depth 4 (``WBUF_DEPTH`` as set by the trial synthesis). A slot holds
4 to 8 tones, so it has one or two tone groups and its last group holds one to four tones. Both banks
are read in cycle A (lines 0 to 7 in the real block) and in cycle B (lines 8 to 15), as all eight banks
are at full size, so every bank is busy in two of every four cycles. One tag per staging half stands for
the staging of every bank. A tag names the slot and group of the words that the half holds. The probe
word is tagged with the slot it was read for.

The write rate is that of the real block per bank. A report takes at least four words plus the two idle
bytes, which is 6 ns or 6.4 core cycles, and a long report spreads a line's groups over consecutive banks,
so a bank sees at most one write in six cycles. The model allows one write per bank every
``WRITE_GAP`` = 6 cycles, at any phase.

Pipeline
~~~~~~~~

Every cycle the model takes a new ``vec_ready`` pin value, a write arrival for each bank and an offer of
the next slot from the tracker, all nondeterministic.

* ``ready_q`` is the pin flop. There is no other ready or stall flag.
* The reader takes an offered slot when it has no slot to read. The slot's first A read and its probe
  read go out in the take cycle, addressed from the offered fields. The B read of a group follows its
  A read, and the slot's reads end with the B read of its last group.
* A read is wanted when the staging has room for its data and is issued only while ``ready_q`` is high.
  An A read needs every tone of the group on the way out except tone 3 to have left by the next cycle,
  and no upper-half capture in its own cycle. A B read needs every tone to have left by the next cycle.
* Each staging half captures in the cycle after its read, always. Capturing the lower half moves the old
  lower half's tone 3 into the carry register, and tone 3 of the group on the way out then takes its
  lines 0 to 7 from the carry.
* When its upper half is captured, a group takes its own copy of the slot fields (sync count, probe
  word, last tone, first and last group) and its rotation. A tone number register is loaded at a
  slot's first group and steps with every tone.
* A tone leaves the staging into the vector register in every cycle in which the vector register and
  the skid register are not both full, judged from their own valid flags, whatever ``ready_q`` does.
* While ``ready_q`` is high the output register takes the skid's vector, or else the vector register's.
  The skid takes the vector register's vector when the output register cannot. ``vec_valid`` is an
  ungated flop loaded with ``ready_q`` and a vector available.
* A write goes straight to its bank's SRAM in a cycle without a read if the buffer is empty, and
  otherwise waits in the buffer, which drains one entry in every cycle without a read.
* Each bank's SRAM clock gate, and the probe SRAM's, has an enable register loaded as the RTL loads
  it: the next cycle's read wanted (read active and room, or a slot offered), words left in the write
  buffer and the next write for the bank; for the probe SRAM the next read of group 0's low half or
  an offered slot. ``ready_q``'s next value is not used, since it is the pin's new value.

Checks
~~~~~~

* The engine takes every vector with ``vec_valid`` high. Vectors must come in slot order and tone order,
  each exactly once. Each must carry its own slot's tag and tone number, the first and last flags of its
  index, the probe elements of its own slot, both data halves from its own slot and group, the right tone
  of the group and the rotation of that group.
* Ready rule: no vector in a cycle whose ``vec_ready`` two cycles earlier was low.
* Rate rule, an invariant: within a slot, from its first vector until its last, a vector is presented in
  every cycle whose ``vec_ready`` two cycles earlier was high.
* The four assertions of the RTL: no upper-half capture while a group is leaving (unless its last tone
  leaves in that cycle), no tone other than tone 3 leaving after the next lower half was captured, no
  tone into a full vector register while the output register cannot take, and no read data captured
  while the vector and skid registers are both full.
* No write buffer overflow at the full write rate.
* Clock gates, two invariants: a bank is read or written only with its clock gate open, and so is the
  probe SRAM.
* Idle fields (staging halves, carry, group copies, tone number, read-side copies) are undefined once no
  later vector can use them. A read of an undefined field stops the model with an error, so no vector
  is ever built from stale data.
* Liveness: from every reachable state a vector can still be delivered and every write buffer can still
  become empty. The cycle rule is always enabled, so there is no deadlock. No copy of the model has been
  seen to fail these two checks.

Decisions
~~~~~~~~~

* The tracker may offer the next slot in any cycle after the previous take. The tracker as built waits
  for the previous slot's release, several cycles later, so the model covers it and also the reader's
  own limit: a new slot can be taken in the cycle in which the previous slot's last upper half is
  captured.
* Each slot keeps its tone count for a whole run, and the model has a start state for each of the 25
  pairs of tone counts. Every pair of consecutive slots is covered, and the engine side knows each slot's last index.
* The vector and skid registers are enough without a stall flag. A read is issued only with
  ``ready_q`` high, and in the next cycle the two registers cannot both be full, so the tone that the
  read's data would overwrite always leaves in time.
* The B read's room check never holds a read back. The A read's check and the tone that is sure to leave
  in the cycle after the A read already give the B read its room. A copy of the model with the B check
  removed passed every check, so the check is margin in the RTL and could go.
* At the full write rate at most one write buffer entry is ever in use. We checked this once in a copy of
  the model with an added invariant (occupancy below 2), which passed. Depth 4 is margin.

Left out
~~~~~~~~

Widths and the line count beyond one tag per staging half, the missing-line forcing (a copy of the slot
fields like the sync count), the un-rotation multiplexers (only the rotation that selects them is
checked), SRAM write data (the slot being read receives no writes, which the tracker model checks), the
probe table's collision with the register port (the register port waits, never the reader),
``drain_done`` and reset.

Results
-------

Last run of ``model/run_models.sh`` (four threads). The fixed models:

===================  ===========  ==========  ==========  ========
model                state bits   states      rules       time
===================  ===========  ==========  ==========  ========
``slot_tracker.m``   107          2,800,614   21,242,731  34.1 s
``read_pipeline.m``  157          380,240     1,564,392   8 s
===================  ===========  ==========  ==========  ========

The whole script, with its 23 copies, takes about two and a half minutes.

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
       dropped as early. A larger ``TIMEOUT`` loses more counts the same way.
   * - ``valid_held_in_stall``
     - ``vec_valid`` gated with the output register (``valid_gated``)
     - Ready falls, the held vector is presented again with valid high two cycles after ready fell (design
       review R1).
   * - ``read_returns_in_stall``
     - reads issued whatever ``ready_q`` (``read_without_ready``)
     - Ready stays low from reset. Slot 0 (four tones) is read, and tones 0 and 1 fill the vector and skid
       registers. Slot 1 is taken and its A read goes out, and its data is captured while both registers
       are full. Tones 2 and 3 of slot 0 have not left, and the lower half that they need is overwritten
       (design review R2).
   * - ``back_to_back_slot_tag``
     - vectors tagged from the fields copied at take instead of each group's copy (``shared_tag``)
     - Slot 0 has four tones. Slot 1 is taken in the cycle in which slot 0's upper half is captured, and
       slot 0's first vector leaves with slot 1's sync count (design review R6).
   * - ``carry_for_late_tones``
     - no carry register (``no_carry``)
     - The next group's lower half is captured while tone 2 leaves, and tone 3 leaves with the next
       group's lines 0 to 7.
   * - ``gap_after_first_tone_stalled``
     - a tone leaves the staging only while a stall flag, ``!ready_q`` one cycle late, is low
       (``stall_flag``)
     - Slot 0 has four tones and is taken in cycle 0 with its A read, and its B read follows in cycle 1.
       ``vec_ready`` is low in cycle 2 only. In cycle 3 the ready flop is low but the stall flag is not,
       so tone 0 leaves. In cycle 4 the stall flag holds the staging while the output register takes
       tone 0. Tone 0 is presented in cycle 5, and tone 1 leaves only then, so no vector is presented in
       cycle 6 although ``vec_ready`` was high in cycle 4 (design review R8). With the built rule tone 1
       leaves in cycle 4 and the vectors follow in cycles 5, 6 and 7.
   * - ``write_every_cycle``
     - one write per bank every cycle (``write_every_cycle``)
     - Writes arrive in every cycle. The buffer gains an entry in every cycle with a read and overflows
       at the fifth read. This case only shows that the overflow check works; the block never writes at that rate.
   * - ``stalls`` with half-duty ready
     - SRAM clock gate enable that waits for the ready flop (``gate_waits_for_ready``)
     - A slot is offered while ``ready_q`` is low, and ready rises. The enable register, loaded one
       cycle ahead, kept the gate shut, and the group's A read is issued in the first cycle with ready
       high to a bank whose gate is shut (design review P2). Fixed: the enable leaves ready out.

Five more copies of the read pipeline model seed a fault that no earlier form of the design had. They
only show that the remaining checks can fail, and each failed with its own message in the same run:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - copy
     - seeded fault
     - check that fails
   * - ``b_without_ready``
     - B reads issued whatever ``ready_q``
     - upper half captured while its group is leaving
   * - ``no_room_low``
     - A reads issued without their room check
     - lower half captured before tone 2 left
   * - ``advance_when_full``
     - a tone leaves whatever the vector and skid registers hold
     - vector register overwritten
   * - ``shared_probe``
     - probe elements taken from the word read at take, not from the group's copy
     - probe elements from another slot
   * - ``last_from_size``
     - last flag set on group 1, whatever the slot's tone count
     - first or last flag wrong

Mutants that no port shows
--------------------------

The sign-off's mutants check runs the bench against 50 single-bit mutants of the RTL, and four of them
survive. For each we looked for a case at the ports. Each of the four either repeats work whose result is
already in place, or moves an event by about a cycle where the specification fixes no cycle, so the
block's outputs stay within what the specification allows. The cases below were run in the bench or a
copy of it, against the mutant and against the design. Since release 1.2.1 the mutants check also runs
every test at 800 ps under ``esc_1250``, with the lanes at 500 MHz, and the same four survive there; the
parser's survivor then meets the lane reset sweep at all four phases of the 4:5 ratio and passes it.
The other cases were run at 941.176 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - mutant
     - case tried
     - why the ports show nothing
   * - ``cell_clock_mux.v`` line 24, lane 3's clock inverted at pin A1 of its multiplexer
     - ``+test=lanes`` at seeds 1 to 4 (each lane leading and trailing by up to 4 ns, reports on both
       edges, 2-byte gaps), ``+test=workload`` and ``+test=reset_min +seed=2``
     - The lane clocks run at 50% duty, so the inverted clock is ``lclk3`` one edge (1 ns) later, and
       every byte is still centred on an edge. Lane 3 then pairs a falling-edge byte with the next
       rising-edge byte, but the bytes keep their order. The mutant on any stimulus behaves as the design
       does with ``lclk3`` shifted by half a period, which is also a legal stimulus, because the lane
       clocks have no fixed phase.
   * - ``probe_table.v`` line 60, the busy flag is never set
     - a probe word written (low, then high) or read while a held slot is released, with the release
       stepped over 20 core cycles from the request, for a pending-table word, an active-table word and a
       read. Each word was read back and the vectors compared.
     - The register file holds its probe request until the cycle after the acknowledge. Without the flag
       the table serves the request again in those cycles when the reader leaves the SRAM free, so the
       same word is written again with the same data, or read again into the same read register with
       another acknowledge. The register file has dropped the request by then and ignores that
       acknowledge, and its next probe request comes more than 20 core cycles later, after the
       ``cfg_clk`` handshake. The reader's fetch still wins every collision.
   * - ``sample_unpacker.v`` line 249, ``wr_valid`` loses its reset
     - ``rst_core_n`` asserted in 0.47 ns steps at 40 points from 2 ns before to 16 ns after a report's
       last byte at the pins, which covers the cycle in which its last group leaves the unpacker. After
       each reset a full slot was sent and its vectors compared.
     - A group that completes in the cycle before the reset is written in the first reset cycle, to its
       own address and with its own data. After a core reset every slot is free, and a line is read only
       after a later report completed it. That report rewrites every group that the reader fetches, so the
       extra word is never read.
   * - ``report_parser.v`` line 165, the parser stays in its payload state after a report's last word
     - ``rst_lane_n`` asserted in 0.235 ns steps at 72 points from 3 ns before to 14 ns after a report's
       last byte, for reports of 4, 5 and 7 words, with the length error counter and the slot read after
       each step
     - In the payload state the parser closes the finished report a second time at the next start flag
       or ``lane_rst_core``. The next start flag comes at least three cycles after the last word, no
       earlier than the cycle in which the end is judged. A lane reset one cycle after the last word
       overwrites the end before it is judged only in a 4-word report (one payload word, width 4 at 4
       tones), whose end waits a cycle for the header's answer. The sweep then gave a length error at five more steps (about 1.2 ns) before
       the report was kept, and the 5- and 7-word sweeps were unchanged. The specification gives no cycle
       at which a lane reset stops cutting a report that has just ended, so both outcomes are allowed.

A fifth survivor, ``report_parser.v`` line 333 (the stage's end mark taken as a payload word), is caught
by the boundary lengths of ``+test=errors``. An accepted report without payload passes its end mark to the
unpacker as a payload word without the last flag, and the unpacker then writes the line's next good report
one word out of place.
