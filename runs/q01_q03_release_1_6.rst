Runs q01 to q03: release 1.6, a new base with the spare clocks gated
====================================================================

Run q01 is the making of release 1.6's layout in the working checkout, three layouts at 8 threads,
and the whole sign-off of the last one under ``esc_1250`` and ``esc`` with ``--record``, after
``make gds views`` and ``make views-commit``. Runs q02 and q03 are ``make signoff`` in a fresh
clone beside the lock, with an empty build folder, and ``make release-1.5`` and ``make
release-1.4`` in the same clone: q02 of 8075aaa, q03 of 014bfa1, the release. The base is release
1.5 (runs n01 and n02), whose function the sources now carry.

Layouts
-------

Each layout ran the flow from the first stage that its change touched, and was judged on the
sign-off under ``esc_1250`` and our own checks.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Layout
     - Change
     - Result
   * - 1
     - release 1.5's function with ``ID`` 0x45534303 (netlist a9d43a33..., start 52.023%); six
       spare clock gates; far taps driven from their source end; the spare gates' enables held
       at 1 by case analysis in ``func``
     - sign-off slack, clocks, power (51.482 mW at 800 ps) and gatesim passed. Failed: 17 scan
       enable pins at 0.341 ns of slew against 0.32 (electrical); ``scan_out[15]`` unconstrained
       in ``shift``; three spare flops' next states undecided (equiv); bank 4 and the probe SRAM
       led by 55.7 and 59.1 ps on the routed layout
   * - 2
     - the shift constraints hold the spare enables at 1 too; the equivalence compares with them
       held at 1; the SRAM lead step after routing; a 10% slew margin in the global route
       stage's repair
     - leads 46.5 to 52.7 ps; equiv and constrained passed; still 15 scan enable pins at 0.333
       ns, and one hold end at -0.19 ps in ``shift`` at FF (``scan_in[14]``)
   * - 3
     - the scan enable's case analysis lifted while the global route stage repairs the design
       rules; the ECO round repeats while its own extraction reads an end under the hold margin
     - every check passed, the release layout (final DEF 258d49a1...)

Causes and fixes
----------------

The tree builder moves the core clock multiplexer from the south edge to the tree's root in the
middle of the core, 108 um from the first scan clock buffer. That buffer then drove the wire to
the multiplexer's scan input, with 90 to 98 ps of slew there in ``shift``, as in release 1.4. A
buffer beside it and a repeater half way now drive that wire. Lane 0's remote FIFO buffers read 71
ps at their inputs on estimates (the reset synchronizer sits 80 um south) and now take their wire
from a buffer beside the FIFO buffer.

The scan enable is held constant by case analysis in both modes, and the layout tool's timer then
read its pins' slew as if the drivers' inputs were ideal: 113 ps at an SE pin behind a BUFx2 with
29 loads, where the sign-off read 333 ps. A 10% margin alone fixed nothing. With the case
analysis lifted during the global route stage's design rule repair, the tool read 340 ps there
too, and repaired it.

The sign-off's timer judged the spare gates by their tied-low functional enable and took their
outputs for constants in ``shift``, although the test enable opens them there. The spare flops
were then unclocked to it, and chain 15, which ends on a spare flop, left ``scan_out[15]``
unconstrained. The shift constraints now hold the enables at 1 as the functional ones do. With
the tied-low enable the sign-off's equivalence left three spare flops' next states undecided
within its proof limits. It now compares with the enables held at 1, where every spare flop
loads its tied-low D; our own proof compares the gates as built.

The tree stage picks SRAM taps on estimated wires, which read the far branches up to 8 ps slower
than the extraction does. The lead step after routing (``flow/sram_leads.tcl``) found four leads
outside 47 to 53 ps and swapped three pin buffers to LVT and the probe SRAM's source buffer to
BUFx8; the ECO stage routed them again.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (SS unless stated)
     - release 1.5 (n01)
     - layout 1
     - release 1.6 (q01)
   * - power at 800 ps, TT workload
     - 51.66 mW
     - 51.482 mW
     - 51.477 mW
   * - power at 941.176 ps
     - 44.79 mW
     - not run
     - 44.63 mW
   * - worst clock-tree pin slew (``func`` / ``shift``)
     - 111.6 / 111.7 ps
     - 58.8 ps / not read
     - 58.7 / 58.7 ps
   * - SRAM leads
     - 35.8 to 53.9 ps
     - 48.3 to 59.1 ps
     - 46.5 to 52.7 ps
   * - core skew with the spares, SS / FF
     - 72.4 / 52.4 ps
     - 70.9 ps / not read
     - 69.9 / 46.2 ps
   * - spare flops' latest arrival, latest core register
     - free-running
     - 294.8, 308.5 ps
     - 294.0, 308.8 ps
   * - hold cells
     - 413
     - 390
     - 393
   * - setup / hold at 800 ps
     - +11.1 / +2.1 ps
     - +8.3 / -0.2 ps
     - +7.4 / +2.0 ps

Release 1.5's slews and leads are those that the new ``make clock-targets`` read on its layout
(111.6 ps at the input of a delay buffer beside an SRAM gate, bank 4's lead 35.8 ps).

Power
-----

The power at 800 ps fell by 0.18 mW. By instance on the sign-off's workload run (``power/
instances.tsv``, cells only, without the macros' stated power):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - release 1.5 (mW)
     - release 1.6 (mW)
   * - ``clk_core`` spare flops (138; 134 in release 1.5)
     - 0.216
     - 0.006
   * - other clock buffers (the trees, without the branches below)
     - 2.885
     - 2.716
   * - spare gates and their subtrees
     - 0
     - 0.005
   * - spare gates' tap buffers (source and repeater)
     - 0
     - 0.086
   * - SRAM gates' tap buffers
     - 0.004
     - 0.111
   * - every other cell
     - 9.106
     - 9.103

The gated flops and the tree branches that no longer reach them save 0.38 mW. The buffers that
drive the long clock wires to the spare and SRAM gates take back 0.19 mW, since they toggle on
every edge. The spare gates and their subtrees take 0.005 mW, the spare flops' own leakage 0.006 mW.

Figures
-------

From the sign-off under ``esc_1250`` (``report.json``)::

    SIGNOFF PASS esc_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=6392.5 wire_length_um=3.8157e+05 power_mw=51.477 period_ns=0.8
    setup_slack_ns=0.007387 hold_slack_ns=0.001978 timed_endpoints=49365 exceptions=23

From ``make clock-targets`` (slow corner, ``func``)::

    core skew (late, slow)                  69.9      80.0  pass
    clock tree pin slew, func (worst)       58.7      60.0  pass
        at sram_clock_0/Y (buffer and inverter output)
      g_bank[4].u_sram.u_ram        247.3     49.4     43.6  pass
      u_probe_table.u_ram           250.2     46.5     37.2  pass
      spare_clock_gate_0      42    155.0    287.2    291.3    294.0  pass

Release runs
------------

Run q02, in a fresh clone of 8075aaa, rebuilt the final DEF of q01 (258d49a1...), and ``make
release-1.5`` and ``make release-1.4`` rebuilt both older releases to their checksums. Under
``esc`` the sign-off passed 30 checks and could not run two faults::

    ERROR faults       6 of 8 items passed, 108 s
        error clock_lane_bit_undelayed: the command fails without the fault:
        make[1]: *** [Makefile:427: build/views/esc_tt.spef] Error 1
        note: the project is over 3 GB, so its copies lack 156 built files of over 1 MB

``make clock-targets`` now reads the typical corner's SPEF, which the faults' copies lacked. The
faults hold and copy it too from 014bfa1. Under ``esc_1250`` q02 gave ``SIGNOFF PASS`` with the
release bars (29 passed).

Run q03, in a fresh clone of 014bfa1 with an empty build folder, is the release run::

    SIGNOFF PASS esc: 31 passed; not applicable: frozen, antenna, levels
    PASS  rebuilt      4 of 4 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       18 of 18 items passed
    figures: ... power_mw=44.629 period_ns=0.94118 setup_slack_ns=0.0804 hold_slack_ns=0.001978
    SIGNOFF PASS esc_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed and each bad input failed (``make signoff``, 49 minutes). The final DEF
is q01's (md5 258d49a158672a77917ab4bb23419288). ``make release-1.5`` and ``make release-1.4`` in
the same clone took 16 minutes together::

    build/releases/1.5/src/build/flow/final/esc.def: OK
    build/releases/1.5/src/build/flow/patch_final/esc.def: OK
    release 1.5: the rebuilt patch record equals eco/strobe_rise.txt
    build/releases/1.4/src/build/flow/final/esc.def: OK


What failed or went unchecked
-----------------------------

* The worst clock-tree pin, bank 0's SRAM pin buffer output (``sram_clock_0/Y``, an LVT BUFx6f
  into the 25 fF macro pin), is at 58.7 ps at SS, 1.3 ps under the limit.
* The spare reach is 24.89 um against 25.
* The sign-off's equivalence compares the spare gates open; with them closed, as built, only our
  own proof compares them.
* Power at 800 ps meets its target by 0.05 mW.
* No simulation opens a spare gate.
