Runs g01 to g05: release 1.2, the 1.25 GHz grade
=================================================

Release 1.2 is one new layout, closed at 800 ps and signed off under both configurations:
``esc`` at the statement's 941.176 ps and ``esc_1250`` at 800 ps. It starts from release 1.1's
netlist, which synthesis gives again from the frozen RTL with release 1.1's constraints
(``make synth-check``: md5 a9d1f8cf...), so the outline, the 52% start and the floorplan, pins,
power grid and clock structure are release 1.1's. The constraints changed in three ways, all
from the plan's Speed grade 1.25 GHz section and the design review's rows G1 and G3: the core
period comes from ``constraints/grade_1062.sdc`` or ``grade_1250.sdc`` ahead of the shared
``func.sdc``, the engine port has a fixed 612 ps each way at both grades, and the SRAMs' setup
and hold checks carry the same 10% as their delays.

The runs
--------

g01
  Release 1.1's layout (final DEF md5 04d0389a..., rebuilt by ``make release-1.1``) timed by
  the sign-off under ``esc_1250``, slack alone. This is the starting point at 800 ps.
g02
  Release 1.1's flow, unchanged, on the same netlist with the 800 ps constraints, up to the
  routed layout, which the sign-off timed (slack alone).
g03
  The layout of release 1.2: ``make final`` with the ready flop's clock and the ECO stage on the
  sign-off's parasitics (below), then ``signoff run`` under ``esc`` and ``esc_1250`` with
  ``--record`` in the working checkout at commit b51abac, which wrote ``runs/signoff.csv``.
  The flow rebuilt in an empty folder gave the same final DEF (md5 4457a40e...).
g04
  Trial: g03's flow with the SRAM clock lead at 30 ps in place of 50 ps (``SRAM_LEAD_PS=30``),
  up to the routed layout and the sign-off's slack.
g05
  Release 1.2: ``make signoff`` in a fresh clone with an empty build folder (section Release
  run).

Cause and fix by class
----------------------

Timing at 800 ps by path class, from ``flow/report_classes.tcl``: setup at SS and hold at FF in
the flow's own timer, on the sign-off's SPEF where the stage is routed. Columns count the ends
under 0 and 59 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Class (setup at SS)
     - g01 routed
     - g03 placed (ideal clocks)
     - g03 tree, before repair
     - g03 routed, before ECO
     - g03 final
     - g03 ends under 59 ps
   * - ``vec_ready`` to the ready flop
     - -77.8
     - +106.1
     - +14.4
     - +18.6
     - +18.6
     - 1
   * - output flops to ``vec_`` pins
     - -30.5 (3 under 0)
     - +29.9
     - -51.6 (7 under 0)
     - +12.7
     - +12.6
     - 563
   * - SRAM inputs
     - -17.4 (2 under 0)
     - +49.8
     - -36.0 (5 under 0)
     - +43.3
     - +43.3
     - 3
   * - slot tracker
     - -4.7 (3 under 0)
     - +12.4
     - -30.0 (3 under 0)
     - +52.5
     - +52.5
     - 3
   * - register file (counters)
     - 0.0
     - +33.3
     - +21.9
     - +85.6
     - +85.6
     - 0
   * - other core paths
     - +39.2
     - +98.0
     - -14.6 (9 under 0)
     - +83.3
     - +83.3
     - 0
   * - scan inputs and other ports
     - +25.7
     - over 109
     - -43.2 (2 under 0)
     - +71.8
     - +6.6
     - 1

``vec_ready``. In g01 and g02 the ready flop sat on an ordinary leaf of the core tree, later
than the port's reference register at FF (by 34 ps in g02). Hold at FF then took three hold
cells (138 ps at SS) on its D path in g01 and four (112 ps) in g02, and setup failed at
sign-off: -79.6 ps in g01 and -31.5 ps in g02. The tree stage now hangs the flop on a clock buffer of its own (``flow/cts.tcl``,
section Ready flop clock). The port buffer goes in first and the flop and its reset gate go to
SLVT, then every free-running tree net within 100 um whose arrival lies up to 120 ps ahead of
the earliest one allowed is tried with four buffer sizes, and the stage keeps the one with the
best of setup at SS and hold at FF. The earliest arrival allowed is 72 ps before the latest
register, so that the core skew target holds. The D path then carries no delay cell. At the
tree stage g03 reads setup +17.8 ps and hold +19.3 ps, and the clock at 228.6 ps against an
earliest 221.8 ps. The sign-off lists the flop under ``[[timing.offset]]``.

Two earlier searches did not stand. The first allowed any tree net and no bound on the
arrival, and its tap gave setup +16.8 ps and hold +17.8 ps at the tree stage but a core skew of
81.2 ps at SS (limit 80). The second bounded the arrival but still allowed nets below a clock
gate, and its best tap was the root of a gated branch, which would clock the flop only while
that gate's enable is high. Only free-running nets are tried now, for the SRAM clocks too.
Within 60 um no free-running leaf gave hold above -34.9 ps, which is why the search now reaches
100 um, the upper levels of the tree and more buffer sizes.

Output flops. After the tree the outputs missed by up to 51.6 ps on estimates, and repair at
800 ps (sizing and SLVT, with 10 ps of setup margin as before) brought them to +12.7 ps in the
flow's timer and +35.8 ps at sign-off. The two read the port's reference register differently,
since the flow times both corners in one session. The output flops stay where placement put
them, within a few um of their pins.

SRAM inputs. With the 10% on the SRAMs' checks the address and write data are tight after the
tree (-36.0 ps), and repair closes them to +43.3 ps. The SRAM clock lead stays at 50 ps. Trial
g04 at 30 ps gave less setup on the SRAM inputs (+31.6 ps routed), because the hold cells that
the later clock needs (1,013 on SRAM inputs against 582) slow the same paths, and 2,105 hold
cells in all against 1,919.

Slot tracker, counters and the rest. Repair at 800 ps closes them. No RTL change was needed, so
the RTL is still release 1.1's (frozen since 5ef762a), and the latency is unchanged.

The thinnest setup path is not a functional one. In ``func`` mode ``scan_in[11]`` reaches
``u_reg_port.wdata_q[31]`` at its SI pin, a core-clock input at 45% of the period that crosses
into ``cfg_clk`` under the 800 ps bound. Hold in shift mode there needed five delay cells
(the register port's flops sit behind its request clock gate, later than the reference), which
leave +6.4 ps of setup at 800 ps and +83.3 ps at 941 ps.

Flow against sign-off
---------------------

``make timing-compare`` times the final layout in the flow, one corner a session, on its own
extraction (which leaves out the vias' resistance), beside the sign-off's figures of g03 under
``esc_1250``:

.. code-block:: text

   check  mode   corner  flow (ps)  sign-off (ps)  difference
   setup  func   SS            5.5            6.4        -0.9
   hold   func   SS           21.1           25.0        -3.9
   setup  shift  SS          268.9          257.0       +11.9
   hold   shift  SS           20.9           26.0        -5.1
   setup  func   FF           70.9           69.2        +1.7
   hold   func   FF           10.2            9.9        +0.3
   setup  shift  FF          337.5          336.1        +1.4
   hold   shift  FF           10.2            9.1        +1.1

Release 1.1's flow read hold at FF 3 to 5 ps better than the sign-off. The parasitics stage now
has the sign-off extract and time the routed layout, and the ECO stage repairs on that SPEF
with the same margins as before (hold 10 ps). The final layout's hold at FF is then within
1.1 ps of the sign-off's in the flow's own timer.

Before and after
----------------

Sign-off figures, the worst over the corners named. Hold cells and the SLVT share come from
``flow/report_cells.tcl`` and ``make vt-share`` on the final layouts.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Release 1.1 at 941 ps (e01)
     - g03 at 941 ps (``esc``)
     - g03 at 800 ps (``esc_1250``)
   * - setup WNS, func: SS / TT / FF
     - +61.8 / +99.2 / +108.0 ps
     - +83.3 / +96.9 / +106.8 ps
     - +6.4 / +52.2 / +69.2 ps
   * - hold WNS, func: SS / TT / FF
     - +25.3 / +15.3 / +8.5 ps
     - +25.0 / +15.7 / +9.9 ps
     - +25.0 / +15.7 / +9.9 ps
   * - hold WNS, shift: SS / TT / FF
     - +22.9 / +15.3 / +5.2 ps
     - +26.0 / +15.7 / +9.1 ps
     - +26.0 / +15.7 / +9.1 ps
   * - ``vec_ready`` setup at SS
     - +61.8 ps
     - +159.5 ps
     - +18.3 ps
   * - placed cells (hold cells)
     - 32,183 (951)
     - 33,256 (1,919)
     - 33,256 (1,919)
   * - cell area
     - 6,270.4 um2
     - 6,334.0 um2
     - 6,334.0 um2
   * - SLVT share
     - 5.8% (1,852)
     - 10.8% (3,593 of 33,256)
     - 10.8%
   * - power at TT, workload run
     - 68.65 mW
     - 68.43 mW
     - 79.74 mW (70.91 mW in the SRAMs)
   * - static drop VDD / VSS
     - 1.33% / 0.93%
     - 1.33% / 0.93%
     - 1.56% / 1.09%
   * - wire length
     - 382,818 um
     - 395,340 um
     - 395,340 um
   * - core insertion / skew at SS
     - 283.9 / 75.1 ps
     - 288.2 / 75.5 ps
     - 288.2 / 75.5 ps
   * - slot latency (bench workload)
     - 17 cycles
     - 17 cycles
     - 17 cycles

The hold cells doubled. Of the 1,919, 599 are on the ``vec_`` outputs (97 in release 1.1),
where repair at 800 ps made the clock-to-pin paths fast enough that the zero minimum output
delay needs a delay cell per pin. 490 are on scan hops (94), padded to the 10 ps margin on the
sign-off's own parasitics in the ECO stage, 248 between registers (141) and 582 on SRAM inputs
(619). The power at 800 ps is 11.3 mW above that at 941 ps on the same workload run, 10.5 mW of
it in the SRAMs, whose figures the grade's limits scale by 1.25/1.0625.

From the reports
----------------

From g03 under ``esc`` and ``esc_1250``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 241 s          (esc)
   PASS  clocks       25 of 25 items passed, 663 s
   PASS  ir           2 of 2 items passed, 796 s
   SIGNOFF FAIL esc (not signed off): 29 passed; failed: faults; ...   (the chain check, below)
   PASS  slack        42 of 42 items passed, 216 s          (esc_1250)
   PASS  clocks       25 of 25 items passed, 540 s
   SIGNOFF PASS esc_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   drop/VDD  1.5581 % (at most 2), 10.9 mV at u_probe_table.u_ram (142.064, 12.96)     (esc_1250, ir)
   port_skew/func/SS/clk_core  0.015697 ns (at most 0.04); 0 of 597 port registers over
   core skew (late, slow)      75.5   80.0  pass           (make clock-targets)
   vt share: 3593 SLVT of 33256 logic cells, 10.8% (limit 28.0%)

Release run
-----------

Run g05 is ``make signoff`` in a fresh clone of commit 6e5fd1a beside the lock, with an empty
build folder, on the 15 cores: 43 minutes. It rebuilt synthesis (md5 a9d1f8cf..., release 1.1's
netlist) and every layout stage, and the final DEF was g03's (md5 4457a40e...). The line
``SIGNOFF FAIL esc_1250 ... failed: slack`` early in its log is the parasitics stage, which has
the sign-off time the routed layout before the ECO stage repairs it. Then:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  slack        42 of 42 items passed, 225 s
   PASS  faults       8 of 8 items passed, 132 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS esc: 31 passed; not applicable: frozen, antenna, levels
   PASS  slack        42 of 42 items passed, 232 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS esc_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   xprop: PASS                     (RTL, and the routed netlist)
   scan shift: PASS, 16 chains
   Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 9   (routed layout)
   clock targets: slow exit 0, fast exit 0
   vt share: 3593 SLVT of 33256 logic cells, 10.8% (limit 28.0%)
   0 failed                        (check-layout on the final layout)
   view check: exit 0, FF model against SS timing exit 1 (must be 1)

Every bad input of the project's own checks failed as it must (the seeded reset fault, the two
scan cases, the changed gate, the two clock cases, the SLVT case, the unmirrored bank, the cut
chain and the unmatched constraint). ``make release-1.1`` is not part of it; it ran once, at
commit 049955a, and rebuilt both older releases' final DEFs and the ECO record unchanged.

What failed or went unchecked
-----------------------------

- The first ``esc`` sign-off of g03 failed drc and lvs, because a make target run beside it
  rebuilt the layout stages under it (a script edit had changed a stamp) and the GDS was missing
  for a while. The layout came out byte for byte the same, and the runs recorded here ran with
  nothing else touching the build folder.
- Both ``esc`` runs of g03 failed the faults check on ``check_layout_bank_not_mirrored``, whose
  command failed on the clean layout already: the chain check of ``tests/check_layout.py``
  followed buffers but not inverters, and repair at 800 ps had put inverter pairs on the
  ``scan_in`` paths (the functional-mode crossing into the lanes), so it lost 11 chains at their
  start. The scan shift simulation, which drives the chains, passed. The check now follows
  inverters too, and a new bad input (``tests/cases/scan_in_0_open.sed``, chain 0 cut at its
  scan input) must fail it. Its layer-share line also counted fillers and decaps, which hid the
  SLVT share (7.2% of 108,516 cells against 10.8% of 33,256 logic cells); it now leaves them out
  as ``make vt-share`` does.
- E1's sweep at the grade's clock ratio is open (design review row G2): the run that holds
  ``lane_reset_header`` runs at 941.176 ps in both configurations, and so does the ``resets``
  test that shares the run. Run by hand at 0.8 ns both pass, with the lanes at 588 MHz, which
  covers nothing. The bench needs the lane half period from the lane clock, a report every
  4 ns, and reset steps of a quarter core period.
- The bench prints a slot latency of 17 cycles at 800 ps, where the plan expected 18; it lies
  in the plan's range of 16.5 to 17.8 cycles.
- SRAM timing, power and drop rest on typical-only views and the specification's macro powers.
