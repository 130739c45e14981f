# Cherrystone-ESC: error-sample collector

`esc` is the error-sample collection and transpose unit of a G.fast vectoring engine for a
16-port distribution point (212 MHz profile, 4,096 tones). Four source-synchronous DDR lanes
from the modem die carry the clipped, decimated error reports of each downstream sync symbol,
one line at a time. The block checks and unpacks them, collects a sync symbol in eight SRAM
banks, and drains it transposed to the adaptation engine: one 512-bit vector of all 16 lines
per core cycle, tagged with the tone number, the sync count and each line's probe element.
It is laid out flat in ASAP7 with nine SRAM macros, and one layout is signed off at two core
clocks: the statement's 1.0625 GHz (941.176 ps) and a 1.25 GHz grade (800 ps) for chips whose
PLL runs faster.

![Layout](doc/layout.png)

The routed layout of release 1.5 (run n01: banks in four mirrored pairs, lanes on the west edge,
engine port on the east, the 72 spare clusters outlined, and the three spare cells that the
metal change uses boxed near the bottom edge, two of them side by side in one box), drawn by `make picture ECO=1` and copied to
`doc/layout.png`.

This is release 1.5, a metal-only change on release 1.4's layout. `sf_strobe` now counts once
per rising edge of its sampled level instead of once per high cycle, so the chip may hold the
level for several core cycles, and `ID` reads 0x45534302 (revision 0x02). The cells, their
places, the fill, the supply grid, M1 and V0 are release 1.4's: one spare flop, one NAND2 and one
inverter form the rise, the revision ties of bits 0 and 1 swap their nets, two nets are added and
seven rerouted, and no cell is added, removed or moved (`eco/strobe_rise.txt`). Only M2 to M6 and
vias V1 to V5 differ from release 1.4's GDS (`make masks`). The change was made as an ECO:
release 1.4's RTL, testbench, model and layout scripts stay as they were, so make rebuilds its
layout exactly, and the changes are patches in `eco/` that make applies to a copy (`eco/README.rst`;
design review rows T1 to T5). The patched copy is signed off under its own configurations,
`esc_eco` (941.176 ps) and `esc_eco_1250` (800 ps), with the same limits as `esc` and `esc_1250`
and a `[frozen]` comparison against release 1.4's final DEF.

`make signoff` in a fresh clone of commit 954c794, beside the lock and with an empty build
folder, rebuilt release 1.4's layout and checked it against its checksums, applied the patch, and
gave `SIGNOFF PASS` with the release bars under `esc_eco` (32 passed: every fault planted on the
patched layout and caught, the views rebuilt, `[frozen]` 11 of 11, the figures within the
record) and under `esc_eco_1250` (30 passed), and every own check passed on the patched sources
and layout with each bad input failing, `make masks` and `make eco-record` among them (run n02,
53 minutes). Release 1.5's final DEF rebuilt to the one of run n01 (md5
626bdb5f1ae179a5c7e28ababd6a535c). Release 1.5 is that commit; the commits after it change
documents only. CI (`.ci/run` with an empty HOME in a fresh clone of 2e67e60, whose later commits
change runs and documents only) passed 9 of 9 steps in 22 minutes, beside a sign-off run.

Release 1.4 stays signed off from the same tree: `make signoff-1.4` runs the sign-off under `esc`
and `esc_1250` and release 1.4's own checks on its layout, whose final DEF the flow checks against
its checksum (e6f4a89b62c413e1bc0dfd13be41f186) before the patch starts. In the clone of run n02
it gave `SIGNOFF PASS` with the release bars under `esc` (31 passed, faults 8 of 8, record 18 of
18) and `esc_1250` (29 passed), and release 1.4's own checks passed (42 minutes). Its two power
rows stay in `signoff/pending` as they were.

Release 1.4 added the spare cells and the revision field (`runs/m01_m02_spares.rst`). Release 1.3
gated each SRAM's clock and put the hold cells at their cause, for 35% less power
(`runs/l04_l05_release.rst`). Release 1.2 added the 1.25 GHz grade: one layout closed at 800 ps
and the ECO stage on the sign-off's extraction (`runs/g01_speed_grade.rst`). Releases 1.3, 1.2.1,
1.1 and 1.0 rebuild from their commits with `make release-1.3`, `make release-1.2` and `make
release-1.1`, each checking its final DEF against the release's checksum; none of them is part of
`make signoff`.

The placed design has 32,914 cells (936 of them spares, 3 now in use) against the statement's
estimate of about 50,000, because the complete RTL at its largest write buffer depth is smaller
than the plan estimated (`doc/plan.rst`, Trial synthesis and As built); no logic was added to reach
a size. SRAM timing, power and IR drop rest on typical-only views and the specification's macro
powers, so they are estimates.

## Targets and results

Figures of release 1.5 are run n01's sign-off under `esc_eco` and `esc_eco_1250` and its own
checks, which the release run n02 repeated on the same final DEF; release 1.4's (run m02, under
`esc` and `esc_1250`) stand beside them in parentheses. A figure that does not depend on the clock is given once.

| target (statement of work; grade limits; release 1.5) | limit | 941.176 ps, `esc_eco` (release 1.4) | 800 ps, `esc_eco_1250` (release 1.4) | source |
|---|---|---|---|---|
| base layers against release 1.4: cells, places, fill, supply grid, M1, M8, M9 | unchanged | unchanged: `[frozen]` 11 of 11, 0 cells added, removed, resized or moved | same | sign-off, frozen; `make eco-record` |
| GDS layers that differ from release 1.4 | M2 to M7, V1 to V7 only | M2, M3, M4, M5, M6, V1 to V5 | same | `make masks` |
| spare cells used, nets added and rerouted | | 3 (`spare_17_flop0`, `spare_05_nand2_0`, `spare_05_inv`), 2, 7 | same | `make eco-record` |
| power at TT, workload run | at most 44.84 / 51.71 mW (0.1% above release 1.4) | 44.79 mW (44.79) | 51.66 mW (51.66) | sign-off, power |
| `ID` on the final netlist | 0x45534302, revision 0x02 | 0x45534302, traced to the ties (0x45534301) | same | `make revision` |
| strobe counted by its rising edge | a level of any length once | `+test=timeout,strobe` passes on RTL and gates | same | sign-off, bench, gatesim |
| spare reach from every functional cell, each type left | 25 um | 24.9 um (24.9) | same | `make spares` |
| hold cells | at most 1,200 | 413 (413) | same | `make cells` |
| placed cells, standard-cell area | about 50,000 | 32,914, 6,378.2 um2 (same) | same | sign-off, size |
| setup at SS, TT and FF, both modes, 5% OCV, 10% on the SRAMs' delays and checks | 0 ps | WNS +80.9 ps (+80.9; lane input `lane2_data[3]`, func, SS) | WNS +11.1 ps (+12.3; `vec_ready`, func, SS) | sign-off, slack |
| hold at SS, TT and FF, both modes | 0 ps | WNS +2.1 ps (+2.1; func and shift, FF, an SRAM address) | WNS +2.1 ps (+2.1) | sign-off, slack |
| hold of the patch's new register path at FF, setup through the rise at SS and 800 ps | 0 ps | | +61.7 ps, +270.7 ps (our own extraction) | patch stage |
| engine port delay, each way | 612 ps | 612 ps | 612 ps | sign-off, sdc |
| core clock skew at SS / FF, spares included | 80 ps | 72.4 / 52.4 ps (same) | same | `make clock-targets` |
| SRAM clock lead on the median register at SS / FF, pin slew at SS | about 50 ps, 60 ps | 48.6 to 53.9 / 30.0 to 37.6 ps (bank 4: 35.7 / 17.6 ps), 37.0 to 38.7 ps | same | `make clock-targets` |
| clock pin slew at SS, func and shift | 60 ps | 57.3 ps (same) | same | `make clock-targets` |
| core insertion delay at SS | 350 ps | 310.5 ps (same) | same | `make clock-targets` |
| lane clock insertion at SS / FF | 120 ps | 77.3 to 83.4 / 43.3 to 45.6 ps (same) | same | `make clock-targets` |
| lane spread over the capture flops at SS / FF | 15 ps | 4.0 / 3.2 ps at most (same) | same | `make clock-targets` |
| lane data-to-clock mismatch, every bit, SS / FF | 60 ps | 17.9 / 9.3 ps at most (same) | same | `make clock-targets` |
| last report word at the pins to the slot's first vector | 20 cycles | 17 cycles (18 at worst over seeds 1 to 12) | 17 cycles (18 at worst) | bench workload; `make seed-sweep` |
| drain rate with ready high | 1 vector per cycle | 1.000 | 1.000 | bench workload |
| words dropped at full-rate ingress under half-duty ready | 0 | 0 | 0 | bench workload |
| SLVT share of cells | 28% | 9.5% (same) | same | `make vt-share` |
| starting utilization, aspect | 52%, 1.5:1 taller than wide | 52.0% (52.003%; 52.37% with the spares), 1.500 (149.4 x 224.1 um) | same | floorplan log; `make check-layout` |
| die area (outline goal of both limits) | 34,300 um2 | 34,283.8 um2 (151.5 x 226.3 um) | same | sign-off, goals |
| signal routing layers | M1 to M7 | M2 to M7 | same | sign-off, routing |
| static IR drop per rail, with the grade's SRAM powers | 2% | VDD 0.55%, VSS 0.52% (same) | VDD 0.65%, VSS 0.61% (same) | sign-off, ir |
| DRC, LVS | clean | pass | pass | sign-off, decks |
| full scan | 16 chains | 16 chains of 713 or 714 flops, the same order | same | `make scan-shift` |
| mutants, coverage (lines, branches) | 26 of 30, 14 of 20; 90% | 27 of 30, 19 of 20 (28, 19); 98.75%, 97.75% | | sign-off, mutants, coverage |

## Open items

These are known and not closed.

- Release 1.4's power misses its own target by 0.13 mW at 800 ps (51.66 mW against 51.53) and
  0.11 mW at 941.176 ps (44.79 mW against 44.68), two pending rows (`signoff/pending`; the
  sign-off's own power check passes against the limits). Release 1.5 has the same base and meets
  its target of 0.1% over release 1.4. The spare flops' clock pins take 0.22 mW and the tree
  branches to 67 core pairs spread over the core about 0.4 mW. Of three attempts, hanging the
  pairs on existing leaves after the tree met the power (51.44 mW) but spread the core skew to
  102 ps or more against 80; the release layout keeps the tree built to every spare (run m01).
- Bank 4's SRAM clock leads the median register by 35.7 ps at SS (17.6 ps at FF) against about
  50 ps for the others: on this layout's tree no net within 130 um was early enough (bank 7,
  release 1.3's short one, now leads by 50.8 ps). Its inputs take a few more hold cells; the
  SRAM input class (118) stays under its budget of 582.
- The spare reach is 24.9 um at worst against 25 um (a lane 3 data delay cell to the nearest
  tie-low), and the core skew 72.4 ps against 80 and the worst clock pin slew 57.3 ps against 60
  at SS. All pass, with little room for a base change that moves them.
- The inputs of the SRAM clock gates, driven by a tap up to 130 um away, read up to 67 ps of slew
  at SS; `make clock-targets` reports them for information, since they are no register's clock
  pin. The gates' outputs and the SRAM clock pins read 38.7 ps at most.
- No simulation drives an unused spare gate, since nothing loads their outputs; `make spares`
  checks them by structure and the scan shift covers the spare flops. The three cells that
  release 1.5 uses are simulated in the gate-level bench runs and proved by the equivalence
  checks.
- The sign-off's frozen comparison of M1 counts the VIA12 enclosures of the nine rewired nets as
  M1 changes, though each lies inside a cell's M1 pin; those nets stand under `except`, and `make
  masks` shows M1 unchanged by the XOR of its merged geometry. The same comparison reports 2 cells
  added and 2 removed while its `base_layers` item finds 0 changes; we take these to be the
  revision ties of bits 0 and 1, whose output nets moved, but did not confirm it in the tool.
- `make equiv ECO=1` names the spare flop after the RTL register that it implements in the
  netlist that the checker reads (`EQUIV_RENAME`); without the name the proof ended without an
  answer. A wrong name would fail the proof.
- The setup slack of `vec_ready` at 800 ps is 11.1 ps against release 1.4's 12.3 ps, on a path
  whose cells and wires the patch did not touch.
- The strobe test cannot see which cycle a slot is reserved in, nor which cycle counts as the
  same cycle as a `TIMEOUT` write; it checks that each case changes its outcome once and that a
  held level counts once. At the end of a core reset the one count has no slot to advance, so
  the test shows only that a held level counts no more than once.
- `views/esc.lef` holds the same lines as release 1.4's in another order of pins, because the
  database that writes it is read from the spliced DEF.
- The ECO stage's hold margin is the largest gap between its own and the sign-off's hold slack on
  the sign-off's 35 worst hold paths a corner; ends outside them are taken to show no larger gap.
  Its repair round repeats while its own extraction shows a miss, up to three times.
- `scan_in`'s crossings into the lane and register port clocks keep the scan clock's 10 ns as
  their bound in `func`, since the sign-off requires a bound on every crossing; into `clk_core`
  registers `scan_in` is not timed.
- The sign-off's `rtl` check leaves 24 registers of the parser's CRC on random cycles. The scan
  ports' exception does not rest on it: the sign-off's `equiv` check proves those registers'
  next states against the synthesized netlist, and the project's proof covers the outputs
  (design review).
- A bank's clock gate is open in 6.4% of the workload's cycles at 941.176 ps against 5.2% with
  `ce_in` high (release 1.3, run l02): the enable leaves out the ready flop.
- The SRAM simulation models take the core period from `+period_ns`; without it (four-state and
  scan shift runs) they take the 10 ns scan clock. Verilator with a random reset value can fire
  the wrappers' gate assertion at time 0; the sign-off runs the RTL bench from zeros.
- The twelve bench runs took 47 s inside the sign-off of run n01 under `esc_eco`, over the
  sign-off's 40 s guide (a note).
- The workload's slot latency depends on the lanes' random phases: 17 cycles at seed 1, 18 at
  worst over seeds 1 to 12 at both clocks (`make seed-sweep`), within the limit of 20.
- The `registers` sweeps that step a counter clear and a W1C write against the event that sets
  the same bit move the report 1 ns at a time, so the case of both in one core cycle is not
  certain to be met at either clock; the sweeps check that both outcomes come, in order.
- At 941.176 ps the lane reset sweep runs at four of the sixteen phases that the 16:17 ratio
  gives; at 800 ps it runs at all four. The timeout run tries one lane phase a run.
- In `shift` mode the reset wires keep the statement's 941.176 ps bound at both grades.
- The port budgets count from the register whose clock arrival is nearest the mean over the
  corners, so a change anywhere can move every port path's margin by about 1 ps.
- The ready flop is clocked ahead of the core registers at SS, listed under `[[timing.offset]]`.
- The project's own equivalence proof (mode replace, registers free) is slow to refute a wrong
  netlist, so its bad input is one changed gate.
- Releases 1.0 to 1.3, and the synthesis (which takes release 1.1's constraints from its commit),
  build only in a clone that has the release commits in its history; `.ci/run` fetches the
  history of a shallow clone.
- Mutants: 27 of 30 and 19 of 20 caught under `esc_eco` (release 1.4: 28 and 19). The
  survivors are lane 3's clock inverted at its multiplexer, the unpacker's write-valid reset and
  the parser's return to idle after a report's last word, as in release 1.3 (Protocol models,
  section Mutants that no port shows, gives the case tried for each), and revision bit 0 stuck at
  0, which changes nothing at revision 0x02, whose bit 0 is 0, so no test can catch it. No
  mutant fell in the slot tracker's new rise logic.
- Hold repair after the clock tree uses the HB delay cells, which the flow's cell list otherwise
  bars; only that repair step allows them.
- The B-read room check in the transpose reader never holds a read back (the read-pipeline model
  shows it); it is kept as margin.
- SRAM timing, power and IR drop rest on the kit's typical-only views and the specification's
  macro powers.

## Building

`make` rebuilds every result from the committed files into `build/` (which may be a link to a
cache folder):

| target | result |
|---|---|
| `make synth` | the synthesized netlist `build/flow/synth/esc.v` (release 1.1's constraints from its commit by `git show`) |
| `make synth-check` | that netlist compared with release 1.4's (md5 c674d67f...) |
| `make place` | the placed layout, timing summary and picture in `build/flow/place_report/` |
| `make route` | the routed layout in `build/flow/detail_route/` |
| `make parasitics` | the sign-off's extraction and timing of the routed layout under `esc_1250` (slack alone), which the ECO stage repairs on |
| `make final`, `make all` | the final layout, GDS and netlist in `build/flow/final/`, and the views |
| `make views` | hand-off views in `build/views/` (release 1.4; with `ECO=1` release 1.5's in `build/eco/views/`): GDS, LEF, Liberty per corner, netlist, SPEF, SDC for `func` at both grades (`esc_func.sdc`, `esc_func_1250.sdc`) and `shift`; `make views-commit ECO=1` copies release 1.5's LEF and Liberty to `views/` |
| `make view-check` | the Liberty models against the block's own port timing at SS and FF |
| `make timing-compare` | the flow's worst slacks of the final layout on its own extraction beside the sign-off's |
| `make release-1.1` | releases 1.0 and 1.1 rebuilt from commit d29b0dc, their final DEFs checked against the releases' checksums |
| `make release-1.2` | release 1.2.1 rebuilt from commit aa01f87, its final DEF checked against release 1.2's checksum (4457a40e...) |
| `make release-1.3` | release 1.3 rebuilt from commit ccecf11, its final DEF checked against release 1.3's checksum (841d51d4...) |
| `make spares` | the spare clusters of the final layout against the spares stage's manifest: cells by type, ties, clocks, chains and reach, with two bad inputs |
| `make revision`, `make revision-pairs` | the trace of `ID`'s revision bits to their ties on the final netlist, gate-level reads of `ID`, and the pairs side by side, each with its bad inputs |
| `make seed-sweep` | the workload's slot latency at seeds 1 to 12 at both core periods, within 20 cycles |
| `make cells` | placed cells by class and hold cells by class on the final layout (`flow/report_cells.tcl`) |
| `make power-groups` | the sign-off's power by group and each SRAM's `ce_in` duty and clock activity, for both configurations (after `make signoff`) |
| `make bench-cases` | the bench's lane reset and timeout sweeps and its stalls run in the simulator at both core periods, on the RTL and on a bad input each (`tests/cases/`) that must fail them |
| `make eco-src`, `make eco-synth` | the patched copy of `rtl/`, `model/` and `tb/` in `build/eco/src` (patches in `eco/`), and its synthesis in `build/eco/synth` |
| `make patch` | release 1.5's layout in `build/flow/patch_final/`: the patch stage on release 1.4's final layout, the changed nets routed with every other wire held, the spliced DEF, checkpoint, netlist and GDS |
| `make release-1.4-check` | release 1.4's synthesized netlist and final DEF against their checksums (the patch runs it first) |
| `make eco-record`, `make eco-record-commit` | the record of the patch from both releases' final DEFs, compared with (or copied to) `eco/strobe_rise.txt`, and a moved spare gate that must fail it |
| `make masks` | every GDS layer of release 1.5 against release 1.4's by the XOR of its merged geometry, with three derived inputs |
| `make <check> ECO=1` | any of the project's own checks on release 1.5's patched copy and layout |
| `make signoff` | everything from a clean tree, then the whole sign-off with the release bars under `esc_eco` and `esc_eco_1250`, the project's own checks with `ECO=1`, `make masks` and `make eco-record` |
| `make signoff-1.4` | release 1.4's sign-off from the same tree: the release bars under `esc` and `esc_1250` and its own checks on its layout |
| `make model` | the Murphi protocol models, the SRAM clock gates' rule among them (outside CI; needs the `rumur` package) |
| `make ci` | the checks of every landing (below) |

The test command is `make ci` (`.ci/run` installs what it needs and calls it). It runs the
sign-off command on the lock, design, bench, coverage and mutants under `esc`, on the design
and bench under `esc_1250`, and on the lock, design, bench and mutants under `esc_eco` with the
patched copy (`make eco-src`), the flow through placement with its own checks of constraints (both
grades and shift), macros, supplies, floorplan and scan targets, the equivalence proof of the
synthesized netlist against the RTL, the early sign-off of the placed layout, the four-state
reset check and the bench sweeps against their bad inputs. The clone needs its history, since
synthesis takes release 1.1's constraints from its commit; `.ci/run` fetches it into a shallow
clone.

## Tools

The sign-off is the machine's `signoff` command. `signoff/esc_eco.toml` signs release 1.5 off at
941.176 ps and `signoff/esc_eco_1250.toml` at 800 ps, with the limits in
`signoff/esc_eco.limits.toml` and `signoff/esc_eco_1250.limits.toml` (the same as the
specification's and the grade's), a `[frozen]` table against release 1.4's final DEF and this
release's power goal. `signoff/esc.toml` and `signoff/esc_1250.toml` sign release 1.4 off with
`signoff/esc.limits.toml` and `signoff/esc_1250.limits.toml`. All four include
`signoff/block.toml`, the part that they share. Only `SIGNOFF PASS` is signed off. Items left open
stand in `signoff/pending` (release 1.4's power target) or `tb/pending` (none).
Synthesis, place and route, simulation and the equivalence check run on the tools named in `tools/README.rst`, with their versions and the
step each runs. Pictures come from OpenROAD, the GDS merge from KLayout, the bench also runs in
Verilator, and `make model` needs rumur.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/esc.v` is the top |
| `sim/` | simulation models of the SRAMs and of the kit cells used by the wrappers |
| `tb/`, `model/` | the self-checking testbench, the reference model and the Murphi models |
| `tests/` | the project's own checks and their bad inputs (`tests/cases/`) |
| `constraints/` | SDC for the `func` and `shift` modes, and the core period of each grade (`grade_1062.sdc`, `grade_1250.sdc`) |
| `flow/` | one Tcl script per layout stage, and the reports of cells, path classes and flow against sign-off |
| `tools/` | the tool include, synthesis script and tool notes |
| `signoff/` | sign-off configuration, limits and open items |
| `views/` | the committed LEF abstract and Liberty models of release 1.5, generated by `make views ECO=1`; release 1.4's in `views/release-1.4/` |
| `eco/` | the ECOs: release 1.5's RTL, model and bench patches and the generated record of its metal-only patch, and release 1.1's functional ECO (rebuilt by `make release-1.1`) |
| `doc/` | specification (`plan.rst`), interface, design review, protocol models, integration notes |
| `runs/` | the runs table and the records of runs that decided something |
